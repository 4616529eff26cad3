`timescale 1ns / 1ps

module fft256_tb;

  parameter int WIDTH = 14;
  localparam int CYCLES_MAX = 65536;
  localparam int FRAMES_MAX = 256;
  localparam int LATENCY_MAX = 290;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_start = 1'b0;
  logic signed [WIDTH-1:0] in_real = '0;
  logic signed [WIDTH-1:0] in_imag = '0;
  logic out_start;
  logic signed [WIDTH-1:0] out_real;
  logic signed [WIDTH-1:0] out_imag;

  logic [35:0] stimulus [CYCLES_MAX];
  logic [31:0] expected [FRAMES_MAX * 256];
  logic [31:0] size [2];
  string folder;

  int cycle = 0;
  int first_cycle = -1;
  int start_cycle [FRAMES_MAX];
  int frames_in = 0;
  int frames_out = 0;
  int element = 256;
  int latency = -1;
  int errors = 0;
  int checked = 0;

  // pair gates, recorded per cycle and compared with the frame windows at the end
  logic pair_start [4][CYCLES_MAX + 1024];
  logic pair_open [4][CYCLES_MAX + 1024];
  int pair_latency [4] = '{-1, -1, -1, -1};
  int pair_pending [4][$];

  fft256 #(
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .in_start(in_start),
    .in_real(in_real),
    .in_imag(in_imag),
    .out_start(out_start),
    .out_real(out_real),
    .out_imag(out_imag)
  );

  always #1 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // monitor, sampling what the design samples
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (in_start) begin
        start_cycle[frames_in] = cycle;
        frames_in++;
      end

      if (out_start) begin
        if (element < 256) begin
          fail($sformatf("out_start after %0d elements of frame %0d", element, frames_out - 1));
        end
        if (frames_out >= frames_in) begin
          fail("out_start without a frame");
        end else if (latency < 0) begin
          latency = cycle - start_cycle[frames_out];
          if (latency > LATENCY_MAX) begin
            fail($sformatf("latency %0d above %0d", latency, LATENCY_MAX));
          end
        end else if (cycle - start_cycle[frames_out] != latency) begin
          fail($sformatf("frame %0d latency %0d, first frame %0d", frames_out, cycle - start_cycle[frames_out], latency));
        end
        frames_out++;
        element = 0;
      end

      if (element < 256) begin
        logic [31:0] want;
        logic signed [WIDTH-1:0] want_real;
        logic signed [WIDTH-1:0] want_imag;
        want = expected[(frames_out - 1) * 256 + element];
        want_real = want[16 +: WIDTH];
        want_imag = want[0 +: WIDTH];
        if (out_real !== want_real || out_imag !== want_imag) begin
          fail($sformatf("frame %0d position %0d: got (%0d, %0d), expected (%0d, %0d)",
                         frames_out - 1, element, out_real, out_imag, want_real, want_imag));
        end
        checked++;
        element++;
      end
    end
  end

  // the last pair runs on the free clock
  for (genvar g = 0; g < 4; g++) begin : gate_monitor
    logic open_now;

    if (g < 3) begin : gated
      assign open_now = dut.pair[g].stage.gated.pair_gate_open;
    end else begin : free
      assign open_now = 1'b1;
    end

    always @(posedge clk) begin
      if (rst_n && cycle < CYCLES_MAX + 1024) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        pair_start[g][cycle] = dut.start[g];
        pair_open[g][cycle] = open_now;
        if (dut.start[g]) begin
          pair_pending[g].push_back(cycle);
        end
        if (dut.start[g+1] && pair_pending[g].size() > 0) begin
          int entered;
          entered = pair_pending[g].pop_front();
          if (pair_latency[g] < 0) begin
            pair_latency[g] = cycle - entered;
          end else if (cycle - entered != pair_latency[g]) begin
            fail($sformatf("pair %0d latency %0d, first frame %0d", g, cycle - entered, pair_latency[g]));
          end
        end
      end
    end
  end

  // Each pair's gate must be open from a frame's start at the pair through the cycle after the
  // pair's last output of that frame, and closed in every other cycle after the reset.
  task automatic check_gates(input int first, input int last);
    for (int g = 0; g < 3; g++) begin
      int open_cycles = 0;
      int window_end = -1;
      int closed_inside = 0;
      int open_outside = 0;
      for (int c = first; c <= last; c++) begin
        if (pair_start[g][c]) begin
          window_end = c + pair_latency[g] + 256;
        end
        if (pair_open[g][c]) begin
          open_cycles++;
        end
        if (c <= window_end && !pair_open[g][c]) begin
          closed_inside++;
          if (closed_inside <= 3) begin
            fail($sformatf("pair %0d gate closed in cycle %0d of a frame", g, c));
          end
        end
        if (c > window_end && pair_open[g][c]) begin
          open_outside++;
          if (open_outside <= 3) begin
            fail($sformatf("pair %0d gate open in cycle %0d outside the frames", g, c));
          end
        end
      end
      $display("W=%0d pair %0d latency %0d, gate open %0d of %0d cycles", WIDTH, g, pair_latency[g],
               open_cycles, last - first + 1);
    end
  endtask

  // stimulus
  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/fft256";
    end
    $readmemh($sformatf("%s/w%0d_size.hex", folder, WIDTH), size);
    $readmemh($sformatf("%s/w%0d_stimulus.hex", folder, WIDTH), stimulus, 0, size[0] - 1);
    $readmemh($sformatf("%s/w%0d_expected.hex", folder, WIDTH), expected, 0, size[1] * 256 - 1);

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < size[0]; i++) begin
      @(posedge clk);
      in_start <= stimulus[i][32];
      in_real <= stimulus[i][16 +: WIDTH];
      in_imag <= stimulus[i][0 +: WIDTH];
    end
    @(posedge clk);
    in_start <= 1'b0;
    repeat (LATENCY_MAX + 300) @(posedge clk);

    if (frames_in != size[1]) begin
      fail($sformatf("%0d frames sent, %0d in the stimulus", frames_in, size[1]));
    end
    if (frames_out != frames_in) begin
      fail($sformatf("%0d frames sent, %0d received", frames_in, frames_out));
    end
    check_gates(first_cycle, cycle - 1);
    $display("W=%0d latency %0d, %0d frames, %0d elements checked, %0d errors", WIDTH, latency, frames_out, checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
