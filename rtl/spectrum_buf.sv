module spectrum_buf
  import dd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         write_enable,
  input  logic [7:0]                   write_position,
  input  logic signed [WORD_WIDTH-1:0] write_real,
  input  logic signed [WORD_WIDTH-1:0] write_imag,
  input  logic                         read_enable,
  input  logic [7:0]                   read_address,
  output logic signed [WORD_WIDTH-1:0] read_real,
  output logic signed [WORD_WIDTH-1:0] read_imag
);

  localparam int W = WORD_WIDTH;

  // natural order from the bit-reversed forward output
  logic [7:0] write_address;

  always_comb
    for (int b = 0; b < 8; b++)
      write_address[b] = write_position[7-b];

  // port registers
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_enable || read_enable;
      ram_write <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= write_enable ? write_address : read_address;
    ram_write_data <= {16'(write_imag), 16'(write_real)};
  end

  sram_1rw_256x32 u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  always_ff @(posedge clk) begin
    read_real <= ram_read_data[W-1:0];
    read_imag <= ram_read_data[W+15:16];
  end

  // The block schedule keeps the forward writes clear of the pass reads. Checks start eight cycles
  // after the reset, since a start state before it can hold any request.
  no_read_during_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_enable && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      |-> !write_enable)
    else $error("spectrum buffer read and write in one cycle");

endmodule
