module fft_delay_sram #(
  parameter int WIDTH = 28
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] write_data;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [63:0] read_data;
  logic [WIDTH-1:0] read_register;

  // row counters
  // an element written in cycle t+1 is read in cycle t+62 and leaves the read register in cycle t+64
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 6'd63;
      read_row <= 6'd2;
    end else begin
      write_row <= write_row + 6'd1;
      read_row <= read_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= in_data;
  end

  sram_1r1w_64x64 #(.GATED(0)) memory (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(1'b1),
    .read_address(read_row),
    .read_data(read_data),
    .write_enable(1'b1),
    .write_address(write_row),
    .write_data(64'(write_data)),
    .write_mask({64{1'b1}})
  );

  // read data straight into a flop
  always_ff @(posedge clk) begin
    read_register <= read_data[WIDTH-1:0];
  end

  assign out_data = read_register;

endmodule
