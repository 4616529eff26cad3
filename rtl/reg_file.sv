module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_edge,
  input  logic        test_enable,

  output logic        core_active,
  input  logic        write_accept,
  input  logic        write_request,
  input  logic [13:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        write_epoch,
  output logic        core_write_busy,
  output logic        write_response,
  output logic        write_error,
  output logic        write_response_epoch,
  input  logic        read_accept,
  input  logic        read_request,
  input  logic [13:0] read_address,
  input  logic        read_epoch,
  output logic        core_read_busy,
  output logic        read_response,
  output logic        read_error,
  output logic [31:0] read_response_data,
  output logic        read_response_epoch,

  output logic        map_hold,
  output logic [3:0]  aiding_shift,
  output logic [3:0]  dwell_m1,
  output logic [3:0]  prod_shift,
  output logic [4:0]  mag_shift,
  output logic [1:0]  segment_offset,

  input  logic        held,
  input  logic        sample_overrun_set,
  input  logic        block_overrun_set,
  input  logic        meas_lost_set,
  input  logic        peak_sat_set,
  input  logic [15:0] block_count,
  input  logic [15:0] held_count,
  input  logic [31:0] meas_count,
  input  logic [15:0] map_count,
  input  logic [31:0] carrier_in_force,
  input  logic [15:0] code_phase_in_force,

  output logic        code_access_valid,
  output logic        code_access_write,
  output logic [7:0]  code_access_bin,
  output logic [1:0]  code_access_segment,
  output logic [31:0] code_access_data,
  output logic [3:0]  code_access_strobe,
  input  logic        code_access_done,
  input  logic        code_access_done_write,
  input  logic [31:0] code_access_read_data,

  output logic        map_read_ahead,
  output logic        map_read_request,
  output logic [11:0] map_read_address,
  input  logic        map_read_taken,
  input  logic        map_read_valid,
  input  logic [15:0] map_read_data
);

  localparam logic [31:0] DESIGN_ID = 32'h0DD7_0002;

  // The axi domain launches on the edges where axi_edge is high. Requests are taken on the edge after,
  // and responses change only there too, so every crossing is a single-cycle path with a stable value.
  logic axi_step;

  assign axi_step = !axi_edge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_active <= 1'b0;
    else if (axi_step)
      core_active <= 1'b1;
  end

  // address regions
  function automatic logic is_register(input logic [13:0] address);
    return address[13:4] == 10'd0 && address[3:0] <= 4'd11;
  endfunction

  function automatic logic is_code(input logic [13:0] address);
    return address[13:10] == 4'b0001;
  endfunction

  function automatic logic is_map(input logic [13:0] address);
    return address[13:12] == 2'b01;
  endfunction

  // slot states
  logic write_pending;
  logic read_pending;
  logic read_code_wait;
  logic read_map_wait;
  logic read_finished;

  // access gate
  // The slave's ready is high in the cycle before the core takes a request, so the gate opens on it
  // for the slot's capture. It stays open while a slot's result or error is still to be formed, and
  // for the axi step that passes a finished read to the response registers.
  logic access_gate_open;
  logic access_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_gate_open <= 1'b1;
    else
      access_gate_open <= ((write_accept || read_accept) && axi_edge) || ((write_request || read_request) && axi_step)
                          || write_pending || read_pending || read_code_wait || read_map_wait
                          || (read_finished && axi_edge);
  end

  clock_gate #(.DRIVE(1)) u_access_clock_gate (
    .clk(clk),
    .enable(access_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  // write slot
  logic        write_code_wait;
  logic        write_finished;
  logic        write_failed;
  logic [13:0] write_slot_address;
  logic [31:0] write_slot_data;
  logic [3:0]  write_slot_strobe;
  logic        write_slot_epoch;
  logic        register_write;

  assign register_write = write_pending && is_register(write_slot_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_code_wait <= 1'b0;
      write_finished <= 1'b0;
      core_write_busy <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (axi_step) begin
        write_response <= write_finished;
        if (write_finished) begin
          write_finished <= 1'b0;
          core_write_busy <= 1'b0;
        end
        if (write_request) begin
          write_pending <= 1'b1;
          core_write_busy <= 1'b1;
        end
      end

      if (write_pending) begin
        write_pending <= 1'b0;
        if (is_code(write_slot_address))
          write_code_wait <= 1'b1;
        else
          write_finished <= 1'b1;
      end

      if (write_code_wait && code_access_done && code_access_done_write) begin
        write_code_wait <= 1'b0;
        write_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (axi_step && write_request) begin
      write_slot_address <= write_address;
      write_slot_data <= write_data;
      write_slot_strobe <= write_strobe;
      write_slot_epoch <= write_epoch;
    end

    if (write_pending)
      write_failed <= !is_register(write_slot_address) && !is_code(write_slot_address);

    if (axi_step) begin
      write_error <= write_failed;
      write_response_epoch <= write_slot_epoch;
    end
  end

  // configuration registers
  logic status_sample_overrun;
  logic status_block_overrun;
  logic status_meas_lost;
  logic status_peak_sat;
  logic status_clear;

  assign status_clear = register_write && write_slot_address[3:0] == 4'd5 && write_slot_strobe[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_hold <= 1'b0;
      aiding_shift <= 4'd10;
      dwell_m1 <= 4'd0;
      prod_shift <= 4'd7;
      mag_shift <= 5'd8;
      segment_offset <= 2'd0;
      status_sample_overrun <= 1'b0;
      status_block_overrun <= 1'b0;
      status_meas_lost <= 1'b0;
      status_peak_sat <= 1'b0;
    end else begin
      if (register_write) begin
        case (write_slot_address[3:0])
          4'd1: begin
            if (write_slot_strobe[0])
              map_hold <= write_slot_data[0];
            if (write_slot_strobe[1])
              aiding_shift <= write_slot_data[11:8];
          end
          4'd2: begin
            if (write_slot_strobe[0])
              dwell_m1 <= write_slot_data[3:0];
          end
          4'd3: begin
            if (write_slot_strobe[0])
              prod_shift <= write_slot_data[3:0];
            if (write_slot_strobe[1])
              mag_shift <= write_slot_data[12:8];
          end
          4'd4: begin
            if (write_slot_strobe[0])
              segment_offset <= write_slot_data[1:0];
          end
          default: ;
        endcase
      end

      // a flag raised in the cycle of its clear stays set
      status_sample_overrun <= sample_overrun_set || (status_sample_overrun && !(status_clear && write_slot_data[1]));
      status_block_overrun <= block_overrun_set || (status_block_overrun && !(status_clear && write_slot_data[2]));
      status_meas_lost <= meas_lost_set || (status_meas_lost && !(status_clear && write_slot_data[3]));
      status_peak_sat <= peak_sat_set || (status_peak_sat && !(status_clear && write_slot_data[4]));
    end
  end

  // register read
  logic [31:0] register_value;
  logic [13:0] read_slot_address;

  always_comb begin
    case (read_slot_address[3:0])
      4'd0: register_value = DESIGN_ID;
      4'd1: register_value = {20'd0, aiding_shift, 7'd0, map_hold};
      4'd2: register_value = {28'd0, dwell_m1};
      4'd3: register_value = {19'd0, mag_shift, 4'd0, prod_shift};
      4'd4: register_value = {30'd0, segment_offset};
      4'd5: register_value = {27'd0, status_peak_sat, status_meas_lost, status_block_overrun, status_sample_overrun, held};
      4'd6: register_value = {16'd0, block_count};
      4'd7: register_value = {16'd0, held_count};
      4'd8: register_value = meas_count;
      4'd9: register_value = {16'd0, map_count};
      4'd10: register_value = carrier_in_force;
      4'd11: register_value = {16'd0, code_phase_in_force};
      default: register_value = 32'd0;
    endcase
  end

  // read slot
  // A read starts only when no write waits, so a write taken with it is seen.
  logic        read_failed;
  logic [31:0] read_result;
  logic        read_slot_epoch;
  logic        read_start;

  assign read_start = read_pending && !write_pending && !write_code_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_code_wait <= 1'b0;
      map_read_request <= 1'b0;
      read_map_wait <= 1'b0;
      read_finished <= 1'b0;
      core_read_busy <= 1'b0;
      read_response <= 1'b0;
    end else begin
      if (axi_step) begin
        read_response <= read_finished;
        if (read_finished) begin
          read_finished <= 1'b0;
          core_read_busy <= 1'b0;
        end
        if (read_request) begin
          read_pending <= 1'b1;
          core_read_busy <= 1'b1;
        end
      end

      if (read_start) begin
        read_pending <= 1'b0;
        if (is_code(read_slot_address))
          read_code_wait <= 1'b1;
        else if (is_map(read_slot_address))
          map_read_request <= 1'b1;
        else
          read_finished <= 1'b1;
      end

      if (map_read_taken) begin
        map_read_request <= 1'b0;
        read_map_wait <= 1'b1;
      end

      // map data that no read waits for is dropped
      if (read_map_wait && map_read_valid) begin
        read_map_wait <= 1'b0;
        read_finished <= 1'b1;
      end

      if (read_code_wait && code_access_done && !code_access_done_write) begin
        read_code_wait <= 1'b0;
        read_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (axi_step && read_request) begin
      read_slot_address <= read_address;
      read_slot_epoch <= read_epoch;
    end

    if (read_start) begin
      read_failed <= !is_register(read_slot_address) && !is_code(read_slot_address) && !is_map(read_slot_address);
      read_result <= is_register(read_slot_address) ? register_value : 32'd0;
    end else if (read_map_wait && map_read_valid) begin
      read_result <= {16'd0, map_read_data};
    end else if (read_code_wait && code_access_done && !code_access_done_write) begin
      read_result <= code_access_read_data;
    end

    if (axi_step) begin
      read_error <= read_failed;
      read_response_data <= read_result;
      read_response_epoch <= read_slot_epoch;
    end
  end

  assign map_read_ahead = read_start && is_map(read_slot_address);
  assign map_read_address = read_slot_address[11:0];

  // code store access, writes first
  assign code_access_valid = write_code_wait || read_code_wait;
  assign code_access_write = write_code_wait;
  assign code_access_bin = write_code_wait ? write_slot_address[7:0] : read_slot_address[7:0];
  assign code_access_segment = write_code_wait ? write_slot_address[9:8] : read_slot_address[9:8];
  assign code_access_data = write_slot_data;
  assign code_access_strobe = write_slot_strobe;

endmodule
