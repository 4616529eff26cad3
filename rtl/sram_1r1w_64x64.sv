module sram_1r1w_64x64 #(
  parameter bit GATED = 1
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // macro clocks, each gated by its own port's enable
  // A user that reads and writes in every cycle takes the clock as it comes, since its gates would never
  // close.
  logic read_clk;
  logic write_clk;

  if (GATED) begin : gates
    clock_gate #(.DRIVE(4)) u_read_clock_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    clock_gate #(.DRIVE(4)) u_write_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end else begin : free
    assign read_clk = clk;
    assign write_clk = clk;
  end

  fakeregfile_64x64 regfile (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
