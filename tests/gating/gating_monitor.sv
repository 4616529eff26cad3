`timescale 1ps/1ps

module gating_monitor #(
  parameter string KIND = "gate",
  parameter int ENTRY = -1
) (
  input logic clk,
  input logic sample
);

  string path;
  longint start = 0;
  longint step = 0;
  longint count = 0;
  longint total = 0;
  longint last = 0;

  initial begin
    path = $sformatf("%m");
    $display("gating start %s %s %0d", KIND, path, ENTRY);
  end

  // times of the sampled edges, written as arithmetic runs
  // A run line holds its first time and its step in ps and its number of edges, which keeps a gate
  // that passes every cycle or every other cycle to one line.
  always @(posedge clk) begin
    if (sample) begin
      total++;
      if (count == 0) begin
        start = $time;
        step = 0;
        count = 1;
      end else if (count == 1) begin
        step = $time - start;
        count = 2;
      end else if ($time - last == step) begin
        count++;
      end else begin
        $display("gating run %s %s %0d %0d %0d %0d", KIND, path, ENTRY, start, step, count);
        start = $time;
        step = 0;
        count = 1;
      end
      last = $time;
    end
  end

  final begin
    if (count > 0) begin
      $display("gating run %s %s %0d %0d %0d %0d", KIND, path, ENTRY, start, step, count);
    end
    $display("gating end %s %s %0d %0d", KIND, path, ENTRY, total);
  end

endmodule
