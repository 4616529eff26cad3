module dd_tracker
  import dd_pkg::*;
(
  input  logic         clk,
  input  logic         por_n,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [7:0]   sample_i,
  input  logic [7:0]   sample_q,
  input  logic         sample_valid,
  output logic [31:0]  nco_carrier_freq,
  output logic [31:0]  nco_code_freq,
  output logic [15:0]  nco_code_phase,
  output logic         nco_valid,
  output logic [127:0] meas_data,
  output logic         meas_valid,
  input  logic         meas_ready,
  output logic         axi_aclk,
  input  logic [15:0]  axi_awaddr,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic [1:0]   axi_bresp,
  output logic [1:0]   axi_rresp,
  output logic [31:0]  axi_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // clocks
  logic axi_enable;
  logic axi_edge;
  logic axi_clk;

  clk_div2 u_clk_div2 (
    .clk(clk),
    .por_n(por_n),
    .enable(axi_enable),
    .axi_edge(axi_edge)
  );

  clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(axi_enable),
    .test_enable(test_mode),
    .gated_clk(axi_clk)
  );

  assign axi_aclk = axi_clk;

  // resets
  logic       core_rst_n;
  logic [3:0] part_rst_n;
  logic       axi_domain_rst_n;
  logic       axi_epoch;

  reset_ctrl u_reset_ctrl (
    .clk(clk),
    .axi_clk(axi_clk),
    .por_n(por_n),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_edge(axi_edge),
    .core_rst_n(core_rst_n),
    .part_rst_n(part_rst_n),
    .axi_domain_rst_n(axi_domain_rst_n),
    .axi_epoch(axi_epoch)
  );

  // axi slave
  logic        core_active;
  logic        write_request;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_epoch;
  logic        core_write_busy;
  logic        write_response;
  logic        write_error;
  logic        write_response_epoch;
  logic        read_request;
  logic [13:0] read_address;
  logic        read_epoch;
  logic        core_read_busy;
  logic        read_response;
  logic        read_error;
  logic [31:0] read_response_data;
  logic        read_response_epoch;

  axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .rst_n(axi_domain_rst_n),
    .epoch(axi_epoch),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .core_active(core_active),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_epoch(write_epoch),
    .core_write_busy(core_write_busy),
    .write_response(write_response),
    .write_error(write_error),
    .write_response_epoch(write_response_epoch),
    .read_request(read_request),
    .read_address(read_address),
    .read_epoch(read_epoch),
    .core_read_busy(core_read_busy),
    .read_response(read_response),
    .read_error(read_error),
    .read_response_data(read_response_data),
    .read_response_epoch(read_response_epoch)
  );

  // registers
  logic         map_hold;
  logic [3:0]   aiding_shift;
  logic [3:0]   dwell_m1;
  logic [3:0]   prod_shift;
  logic [4:0]   mag_shift;
  logic [1:0]   segment_offset;
  logic         held;
  logic         sample_overrun_set;
  logic         block_overrun_set;
  logic         meas_lost;
  logic         peak_sat_set;
  logic [15:0]  block_count;
  logic [15:0]  held_count;
  logic [31:0]  meas_count;
  logic [15:0]  map_count;
  logic [31:0]  carrier_in_force;
  logic [15:0]  code_phase_in_force;
  logic         code_access_valid;
  logic         code_access_write;
  logic [7:0]   code_access_bin;
  logic [1:0]   code_access_segment;
  logic [31:0]  code_access_data;
  logic [3:0]   code_access_strobe;
  logic         code_access_done;
  logic         code_access_done_write;
  logic [31:0]  code_access_read_data;
  logic         map_read_ahead;
  logic         map_read_request;
  logic [11:0]  map_read_address;
  logic         map_read_taken;
  logic         map_read_valid;
  logic [15:0]  map_read_data;

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_edge(axi_edge),
    .test_enable(scan_en),
    .core_active(core_active),
    .write_accept(axi_awready),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_epoch(write_epoch),
    .core_write_busy(core_write_busy),
    .write_response(write_response),
    .write_error(write_error),
    .write_response_epoch(write_response_epoch),
    .read_accept(axi_arready),
    .read_request(read_request),
    .read_address(read_address),
    .read_epoch(read_epoch),
    .core_read_busy(core_read_busy),
    .read_response(read_response),
    .read_error(read_error),
    .read_response_data(read_response_data),
    .read_response_epoch(read_response_epoch),
    .map_hold(map_hold),
    .aiding_shift(aiding_shift),
    .dwell_m1(dwell_m1),
    .prod_shift(prod_shift),
    .mag_shift(mag_shift),
    .segment_offset(segment_offset),
    .held(held),
    .sample_overrun_set(sample_overrun_set),
    .block_overrun_set(block_overrun_set),
    .meas_lost_set(meas_lost),
    .peak_sat_set(peak_sat_set),
    .block_count(block_count),
    .held_count(held_count),
    .meas_count(meas_count),
    .map_count(map_count),
    .carrier_in_force(carrier_in_force),
    .code_phase_in_force(code_phase_in_force),
    .code_access_valid(code_access_valid),
    .code_access_write(code_access_write),
    .code_access_bin(code_access_bin),
    .code_access_segment(code_access_segment),
    .code_access_data(code_access_data),
    .code_access_strobe(code_access_strobe),
    .code_access_done(code_access_done),
    .code_access_done_write(code_access_done_write),
    .code_access_read_data(code_access_read_data),
    .map_read_ahead(map_read_ahead),
    .map_read_request(map_read_request),
    .map_read_address(map_read_address),
    .map_read_taken(map_read_taken),
    .map_read_valid(map_read_valid),
    .map_read_data(map_read_data)
  );

  // samples
  logic        ring_busy;
  logic        ring_write;
  logic [7:0]  ring_write_address;
  logic [31:0] ring_write_data;
  logic [7:0]  ring_read_address;
  logic [31:0] ring_word;
  logic        block_ahead;
  logic        block_done;
  logic [15:0] block_number;

  sample_intake u_sample_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_valid(sample_valid),
    .ring_busy(ring_busy),
    .ring_write(ring_write),
    .ring_address(ring_write_address),
    .ring_data(ring_write_data),
    .block_ahead(block_ahead),
    .block_done(block_done),
    .block_number(block_number),
    .block_count(block_count),
    .overrun_set(sample_overrun_set)
  );

  sample_ring u_sample_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .read_enable(ring_busy),
    .read_address(ring_read_address),
    .read_word(ring_word),
    .write_enable(ring_write),
    .write_address(ring_write_address),
    .write_data(ring_write_data)
  );

  // code store
  logic         code_read;
  logic [7:0]   code_bin;
  logic [127:0] code_word;
  logic         code_busy;

  code_store u_code_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .code_read(code_read),
    .code_bin(code_bin),
    .code_word(code_word),
    .code_busy(code_busy),
    .access_valid(code_access_valid),
    .access_write(code_access_write),
    .access_bin(code_access_bin),
    .access_segment(code_access_segment),
    .access_data(code_access_data),
    .access_strobe(code_access_strobe),
    .access_done(code_access_done),
    .access_done_write(code_access_done_write),
    .access_read_data(code_access_read_data)
  );

  // broadcast
  logic [39:0]  west_beat;
  logic [39:0]  east_beat;
  logic         measurement_valid;
  logic [117:0] measurement;
  logic [15:0]  dwell_block;
  logic [31:0]  dwell_carrier;
  logic [15:0]  dwell_code_phase;
  logic [3:0]   dwell_length_m1;

  // a measurement formed with its peak cell saturated
  assign peak_sat_set = measurement_valid && measurement[116];

  bcast_seq u_bcast_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .block_ahead(block_ahead),
    .block_done(block_done),
    .block_number(block_number),
    .map_hold(map_hold),
    .dwell_m1(dwell_m1),
    .prod_shift(prod_shift),
    .mag_shift(mag_shift),
    .segment_offset(segment_offset),
    .ring_read(ring_busy),
    .ring_address(ring_read_address),
    .ring_word(ring_word),
    .code_read(code_read),
    .code_bin(code_bin),
    .code_word(code_word),
    .code_busy(code_busy),
    .map_read_ahead(map_read_ahead),
    .map_read_request(map_read_request),
    .map_read_address(map_read_address),
    .map_read_taken(map_read_taken),
    .west_beat(west_beat),
    .east_beat(east_beat),
    .carrier_in_force(carrier_in_force),
    .code_phase_in_force(code_phase_in_force),
    .measurement_valid(measurement_valid),
    .dwell_block(dwell_block),
    .dwell_carrier(dwell_carrier),
    .dwell_code_phase(dwell_code_phase),
    .dwell_length_m1(dwell_length_m1),
    .held(held),
    .block_overrun_set(block_overrun_set),
    .held_count(held_count),
    .map_count(map_count)
  );

  // partitions, west to east
  logic [39:0] bc_in [4];
  logic [39:0] bc_out [4];
  logic        rc_in_valid [4];
  logic        rc_in_kind [4];
  logic [91:0] rc_in_data [4];
  logic        rc_out_valid [4];
  logic        rc_out_kind [4];
  logic [91:0] rc_out_data [4];
  logic        nxi_lag_out_valid [4];
  logic [6:0]  nxi_lag_out [4];
  logic        nxi_lag_in_valid [4];
  logic [6:0]  nxi_lag_in [4];
  logic        nxi_value_out_valid [4];
  logic [15:0] nxi_value_out [4];
  logic        nxi_value_in_valid [4];
  logic [15:0] nxi_value_in [4];
  logic        nxo_lag_out_valid [4];
  logic [6:0]  nxo_lag_out [4];
  logic        nxo_lag_in_valid [4];
  logic [6:0]  nxo_lag_in [4];
  logic        nxo_value_out_valid [4];
  logic [15:0] nxo_value_out [4];
  logic        nxo_value_in_valid [4];
  logic [15:0] nxo_value_in [4];
  logic [11:0] part_scan_out [4];

  // broadcast outward
  assign bc_in[1] = west_beat;
  assign bc_in[0] = bc_out[1];
  assign bc_in[2] = east_beat;
  assign bc_in[3] = bc_out[2];

  // return chains inward, open at the outer ends
  assign rc_in_valid[0] = 1'b0;
  assign rc_in_kind[0] = 1'b0;
  assign rc_in_data[0] = 92'd0;
  assign rc_in_valid[1] = rc_out_valid[0];
  assign rc_in_kind[1] = rc_out_kind[0];
  assign rc_in_data[1] = rc_out_data[0];
  assign rc_in_valid[2] = rc_out_valid[3];
  assign rc_in_kind[2] = rc_out_kind[3];
  assign rc_in_data[2] = rc_out_data[3];
  assign rc_in_valid[3] = 1'b0;
  assign rc_in_kind[3] = 1'b0;
  assign rc_in_data[3] = 92'd0;

  // neighbour exchange between outer and inner partitions
  assign nxi_lag_in_valid[0] = nxo_lag_out_valid[1];
  assign nxi_lag_in[0] = nxo_lag_out[1];
  assign nxi_value_in_valid[0] = nxo_value_out_valid[1];
  assign nxi_value_in[0] = nxo_value_out[1];
  assign nxo_lag_in_valid[1] = nxi_lag_out_valid[0];
  assign nxo_lag_in[1] = nxi_lag_out[0];
  assign nxo_value_in_valid[1] = nxi_value_out_valid[0];
  assign nxo_value_in[1] = nxi_value_out[0];
  assign nxi_lag_in_valid[3] = nxo_lag_out_valid[2];
  assign nxi_lag_in[3] = nxo_lag_out[2];
  assign nxi_value_in_valid[3] = nxo_value_out_valid[2];
  assign nxi_value_in[3] = nxo_value_out[2];
  assign nxo_lag_in_valid[2] = nxi_lag_out_valid[3];
  assign nxo_lag_in[2] = nxi_lag_out[3];
  assign nxo_value_in_valid[2] = nxi_value_out_valid[3];
  assign nxo_value_in[2] = nxi_value_out[3];

  // nothing beyond the outer partitions
  assign nxo_lag_in_valid[0] = 1'b0;
  assign nxo_lag_in[0] = 7'd0;
  assign nxo_value_in_valid[0] = 1'b0;
  assign nxo_value_in[0] = 16'd0;
  assign nxo_lag_in_valid[3] = 1'b0;
  assign nxo_lag_in[3] = 7'd0;
  assign nxo_value_in_valid[3] = 1'b0;
  assign nxo_value_in[3] = 16'd0;

  // neighbour exchange across the centre
  nbr_relay u_nbr_relay (
    .clk(clk),
    .rst_n(core_rst_n),
    .west_lag_valid(nxi_lag_out_valid[1]),
    .west_lag(nxi_lag_out[1]),
    .west_value_valid(nxi_value_out_valid[1]),
    .west_value(nxi_value_out[1]),
    .to_east_lag_valid(nxi_lag_in_valid[2]),
    .to_east_lag(nxi_lag_in[2]),
    .to_east_value_valid(nxi_value_in_valid[2]),
    .to_east_value(nxi_value_in[2]),
    .east_lag_valid(nxi_lag_out_valid[2]),
    .east_lag(nxi_lag_out[2]),
    .east_value_valid(nxi_value_out_valid[2]),
    .east_value(nxi_value_out[2]),
    .to_west_lag_valid(nxi_lag_in_valid[1]),
    .to_west_lag(nxi_lag_in[1]),
    .to_west_value_valid(nxi_value_in_valid[1]),
    .to_west_value(nxi_value_in[1])
  );

  corr_part u_corr0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .part_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[8 + 12 * 0 +: 12]),
    .scan_out(part_scan_out[0]),
    .bc_in_data(bc_in[0]),
    .bc_out_data(bc_out[0]),
    .rc_in_valid(rc_in_valid[0]),
    .rc_in_kind(rc_in_kind[0]),
    .rc_in_data(rc_in_data[0]),
    .rc_out_valid(rc_out_valid[0]),
    .rc_out_kind(rc_out_kind[0]),
    .rc_out_data(rc_out_data[0]),
    .nxi_lag_out_valid(nxi_lag_out_valid[0]),
    .nxi_lag_out(nxi_lag_out[0]),
    .nxi_lag_in_valid(nxi_lag_in_valid[0]),
    .nxi_lag_in(nxi_lag_in[0]),
    .nxi_value_out_valid(nxi_value_out_valid[0]),
    .nxi_value_out(nxi_value_out[0]),
    .nxi_value_in_valid(nxi_value_in_valid[0]),
    .nxi_value_in(nxi_value_in[0]),
    .nxo_lag_out_valid(nxo_lag_out_valid[0]),
    .nxo_lag_out(nxo_lag_out[0]),
    .nxo_lag_in_valid(nxo_lag_in_valid[0]),
    .nxo_lag_in(nxo_lag_in[0]),
    .nxo_value_out_valid(nxo_value_out_valid[0]),
    .nxo_value_out(nxo_value_out[0]),
    .nxo_value_in_valid(nxo_value_in_valid[0]),
    .nxo_value_in(nxo_value_in[0])
  );

  corr_part u_corr1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .part_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[8 + 12 * 1 +: 12]),
    .scan_out(part_scan_out[1]),
    .bc_in_data(bc_in[1]),
    .bc_out_data(bc_out[1]),
    .rc_in_valid(rc_in_valid[1]),
    .rc_in_kind(rc_in_kind[1]),
    .rc_in_data(rc_in_data[1]),
    .rc_out_valid(rc_out_valid[1]),
    .rc_out_kind(rc_out_kind[1]),
    .rc_out_data(rc_out_data[1]),
    .nxi_lag_out_valid(nxi_lag_out_valid[1]),
    .nxi_lag_out(nxi_lag_out[1]),
    .nxi_lag_in_valid(nxi_lag_in_valid[1]),
    .nxi_lag_in(nxi_lag_in[1]),
    .nxi_value_out_valid(nxi_value_out_valid[1]),
    .nxi_value_out(nxi_value_out[1]),
    .nxi_value_in_valid(nxi_value_in_valid[1]),
    .nxi_value_in(nxi_value_in[1]),
    .nxo_lag_out_valid(nxo_lag_out_valid[1]),
    .nxo_lag_out(nxo_lag_out[1]),
    .nxo_lag_in_valid(nxo_lag_in_valid[1]),
    .nxo_lag_in(nxo_lag_in[1]),
    .nxo_value_out_valid(nxo_value_out_valid[1]),
    .nxo_value_out(nxo_value_out[1]),
    .nxo_value_in_valid(nxo_value_in_valid[1]),
    .nxo_value_in(nxo_value_in[1])
  );

  corr_part u_corr2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .part_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[8 + 12 * 2 +: 12]),
    .scan_out(part_scan_out[2]),
    .bc_in_data(bc_in[2]),
    .bc_out_data(bc_out[2]),
    .rc_in_valid(rc_in_valid[2]),
    .rc_in_kind(rc_in_kind[2]),
    .rc_in_data(rc_in_data[2]),
    .rc_out_valid(rc_out_valid[2]),
    .rc_out_kind(rc_out_kind[2]),
    .rc_out_data(rc_out_data[2]),
    .nxi_lag_out_valid(nxi_lag_out_valid[2]),
    .nxi_lag_out(nxi_lag_out[2]),
    .nxi_lag_in_valid(nxi_lag_in_valid[2]),
    .nxi_lag_in(nxi_lag_in[2]),
    .nxi_value_out_valid(nxi_value_out_valid[2]),
    .nxi_value_out(nxi_value_out[2]),
    .nxi_value_in_valid(nxi_value_in_valid[2]),
    .nxi_value_in(nxi_value_in[2]),
    .nxo_lag_out_valid(nxo_lag_out_valid[2]),
    .nxo_lag_out(nxo_lag_out[2]),
    .nxo_lag_in_valid(nxo_lag_in_valid[2]),
    .nxo_lag_in(nxo_lag_in[2]),
    .nxo_value_out_valid(nxo_value_out_valid[2]),
    .nxo_value_out(nxo_value_out[2]),
    .nxo_value_in_valid(nxo_value_in_valid[2]),
    .nxo_value_in(nxo_value_in[2])
  );

  corr_part u_corr3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .part_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[8 + 12 * 3 +: 12]),
    .scan_out(part_scan_out[3]),
    .bc_in_data(bc_in[3]),
    .bc_out_data(bc_out[3]),
    .rc_in_valid(rc_in_valid[3]),
    .rc_in_kind(rc_in_kind[3]),
    .rc_in_data(rc_in_data[3]),
    .rc_out_valid(rc_out_valid[3]),
    .rc_out_kind(rc_out_kind[3]),
    .rc_out_data(rc_out_data[3]),
    .nxi_lag_out_valid(nxi_lag_out_valid[3]),
    .nxi_lag_out(nxi_lag_out[3]),
    .nxi_lag_in_valid(nxi_lag_in_valid[3]),
    .nxi_lag_in(nxi_lag_in[3]),
    .nxi_value_out_valid(nxi_value_out_valid[3]),
    .nxi_value_out(nxi_value_out[3]),
    .nxi_value_in_valid(nxi_value_in_valid[3]),
    .nxi_value_in(nxi_value_in[3]),
    .nxo_lag_out_valid(nxo_lag_out_valid[3]),
    .nxo_lag_out(nxo_lag_out[3]),
    .nxo_lag_in_valid(nxo_lag_in_valid[3]),
    .nxo_lag_in(nxo_lag_in[3]),
    .nxo_value_out_valid(nxo_value_out_valid[3]),
    .nxo_value_out(nxo_value_out[3]),
    .nxo_value_in_valid(nxo_value_in_valid[3]),
    .nxo_value_in(nxo_value_in[3])
  );

  // peak, interpolation and prediction
  logic              peak_ahead;
  logic              peak_valid;
  logic [91:0]       peak_record;
  logic              result_ahead;
  logic              result_valid;
  logic [15:0]       peak_value;
  logic [6:0]        peak_lag;
  logic [4:0]        peak_bin;
  logic signed [8:0] lag_offset;
  logic signed [8:0] bin_offset;
  logic              lag_flag;
  logic              bin_flag;
  logic              peak_saturated;
  logic              measurement_busy;

  peak_merge u_peak_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .west_valid(rc_out_valid[1]),
    .west_kind(rc_out_kind[1]),
    .west_data(rc_out_data[1]),
    .east_valid(rc_out_valid[2]),
    .east_kind(rc_out_kind[2]),
    .east_data(rc_out_data[2]),
    .peak_ahead(peak_ahead),
    .peak_valid(peak_valid),
    .peak_record(peak_record),
    .read_valid(map_read_valid),
    .read_data(map_read_data)
  );

  peak_interp u_peak_interp (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .peak_ahead(peak_ahead),
    .peak_valid(peak_valid),
    .peak_record(peak_record),
    .result_ahead(result_ahead),
    .result_valid(result_valid),
    .peak_value(peak_value),
    .peak_lag(peak_lag),
    .peak_bin(peak_bin),
    .lag_offset(lag_offset),
    .bin_offset(bin_offset),
    .lag_flag(lag_flag),
    .bin_flag(bin_flag),
    .peak_saturated(peak_saturated)
  );

  track_predict u_track_predict (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .result_ahead(result_ahead),
    .result_valid(result_valid),
    .peak_value(peak_value),
    .peak_lag(peak_lag),
    .peak_bin(peak_bin),
    .lag_offset(lag_offset),
    .bin_offset(bin_offset),
    .lag_flag(lag_flag),
    .bin_flag(bin_flag),
    .peak_saturated(peak_saturated),
    .dwell_block(dwell_block),
    .dwell_carrier(dwell_carrier),
    .dwell_code_phase(dwell_code_phase),
    .dwell_m1(dwell_length_m1),
    .aiding_shift(aiding_shift),
    .nco_valid(nco_valid),
    .nco_carrier_freq(nco_carrier_freq),
    .nco_code_freq(nco_code_freq),
    .nco_code_phase(nco_code_phase),
    .carrier_in_force(carrier_in_force),
    .code_phase_in_force(code_phase_in_force),
    .measurement_busy(measurement_busy),
    .measurement_valid(measurement_valid),
    .measurement(measurement)
  );

  // measurement port
  meas_out u_meas_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .measurement_busy(measurement_busy),
    .measurement_valid(measurement_valid),
    .measurement(measurement),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(meas_ready),
    .meas_count(meas_count),
    .meas_lost(meas_lost)
  );

  // scan, the top chains are stitched after placement
  assign scan_out = {part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0], 8'd0};

endmodule
