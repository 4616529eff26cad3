`timescale 1ns/1ps

module scan_tb;

  localparam int TOP_CHAINS = 56;
  localparam int PART_CHAINS = 12;
  localparam int ALTERNATING = 64;

  logic clk = 1'b0;
  logic [TOP_CHAINS-1:0] top_scan_in = '0;
  logic [TOP_CHAINS-1:0] top_scan_out;
  logic [PART_CHAINS-1:0] part_scan_in = '0;
  logic [PART_CHAINS-1:0] part_scan_out;
  int cycles = 1200;
  int trace;
  string trace_name = "scan_trace.txt";

  // whole design in shift mode, functional inputs held low
  dd_tracker u_top (
    .clk(clk),
    .por_n(1'b0),
    .rst_n(1'b0),
    .axi_rst_n(1'b0),
    .sample_i(8'd0),
    .sample_q(8'd0),
    .sample_valid(1'b0),
    .nco_carrier_freq(),
    .nco_code_freq(),
    .nco_code_phase(),
    .nco_valid(),
    .meas_data(),
    .meas_valid(),
    .meas_ready(1'b0),
    .axi_aclk(),
    .axi_awaddr(16'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr(16'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(top_scan_in),
    .scan_out(top_scan_out)
  );

  // one partition on its own
  corr_part u_part (
    .clk(clk),
    .rst_n(1'b0),
    .part_id(2'd0),
    .scan_en(1'b1),
    .scan_in(part_scan_in),
    .scan_out(part_scan_out),
    .bc_in_data(40'd0),
    .bc_out_data(),
    .rc_in_valid(1'b0),
    .rc_in_kind(1'b0),
    .rc_in_data(92'd0),
    .rc_out_valid(),
    .rc_out_kind(),
    .rc_out_data(),
    .nxi_lag_out_valid(),
    .nxi_lag_out(),
    .nxi_lag_in_valid(1'b0),
    .nxi_lag_in(7'd0),
    .nxi_value_out_valid(),
    .nxi_value_out(),
    .nxi_value_in_valid(1'b0),
    .nxi_value_in(16'd0),
    .nxo_lag_out_valid(),
    .nxo_lag_out(),
    .nxo_lag_in_valid(1'b0),
    .nxo_lag_in(7'd0),
    .nxo_value_out_valid(),
    .nxo_value_out(),
    .nxo_value_in_valid(1'b0),
    .nxo_value_in(16'd0)
  );

  // 200 MHz shift clock
  always #2.5 clk = !clk;

  // Each line holds the bits sampled before a rising edge and the bits shifted in at it. The first
  // bits alternate, the rest are random, so every chain sees both and its length is unambiguous.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("trace=%s", trace_name));
    trace = $fopen(trace_name, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle < ALTERNATING) begin
        top_scan_in = {TOP_CHAINS{cycle[0]}};
        part_scan_in = {PART_CHAINS{cycle[0]}};
      end else begin
        top_scan_in = {$urandom, $urandom};
        part_scan_in = $urandom;
      end
      #1;
      $fwrite(trace, "%014h %014h %03h %03h\n", top_scan_out, top_scan_in, part_scan_out, part_scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
