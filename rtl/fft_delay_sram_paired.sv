module fft_delay_sram_paired #(
  parameter int WIDTH = 28
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic even;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [WIDTH-1:0] newer;
  logic [WIDTH-1:0] older;
  logic [63:0] read_data;
  logic [2*WIDTH-1:0] read_register;

  // row counters
  // the pair of cycles 2m and 2m+1 is written in cycle 2m+2 and read in cycle 2m+125
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even <= 1'b1;
      write_row <= 6'd63;
      read_row <= 6'd2;
    end else begin
      even <= !even;
      if (!even) begin
        write_row <= write_row + 6'd1;
        read_row <= read_row + 6'd1;
      end
    end
  end

  // pair assembly
  always_ff @(posedge clk) begin
    newer <= in_data;
    older <= newer;
  end

  sram_1r1w_64x64 memory (
    .clk(clk),
    .test_enable(test_enable),
    .read_enable(!even),
    .read_address(read_row),
    .read_data(read_data),
    .write_enable(even),
    .write_address(write_row),
    .write_data(64'({newer, older})),
    .write_mask({64{1'b1}})
  );

  // read data straight into a flop, then one element per cycle
  always_ff @(posedge clk) begin
    read_register <= read_data[2*WIDTH-1:0];
    out_data <= even ? read_register[2*WIDTH-1:WIDTH] : read_register[WIDTH-1:0];
  end

endmodule
