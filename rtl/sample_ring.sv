module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_word,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] ram_read_data;

  sram_1rw_256x32 u_sram (
    .clk(clk),
    .enable(read_enable || write_enable),
    .write(!read_enable),
    .address(read_enable ? read_address : write_address),
    .write_data(write_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(read_enable && write_enable))
        else $error("sample ring read and write in one cycle");
  end

endmodule
