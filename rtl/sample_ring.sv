module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
    .test_enable(test_enable),
    .enable(read_enable || write_enable),
    .write(!read_enable),
    .address(read_enable ? read_address : write_address),
    .write_data(write_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
  end

  // Checks start eight cycles after the reset, since a start state before it can hold any request.
  no_read_during_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_enable && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      |-> !write_enable)
    else $error("sample ring read and write in one cycle");

endmodule
