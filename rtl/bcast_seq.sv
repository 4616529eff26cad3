module bcast_seq
  import dd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         block_ahead,
  input  logic         block_done,
  input  logic [15:0]  block_number,

  input  logic         map_hold,
  input  logic [3:0]   dwell_m1,
  input  logic [3:0]   prod_shift,
  input  logic [4:0]   mag_shift,
  input  logic [1:0]   segment_offset,

  output logic         ring_read,
  output logic [7:0]   ring_address,
  input  logic [31:0]  ring_word,

  output logic         code_read,
  output logic [7:0]   code_bin,
  input  logic [127:0] code_word,
  output logic         code_busy,

  input  logic         map_read_ahead,
  input  logic         map_read_request,
  input  logic [11:0]  map_read_address,
  output logic         map_read_taken,

  output logic [39:0]  west_beat,
  output logic [39:0]  east_beat,

  input  logic [31:0]  carrier_in_force,
  input  logic [15:0]  code_phase_in_force,
  input  logic         measurement_valid,
  output logic [15:0]  dwell_block,
  output logic [31:0]  dwell_carrier,
  output logic [15:0]  dwell_code_phase,
  output logic [3:0]   dwell_length_m1,

  output logic         held,
  output logic         block_overrun_set,
  output logic [15:0]  held_count,
  output logic [15:0]  map_count
);

  localparam int GAP_LAST = CODE_GAP - 1;
  localparam int CODE_LAST = PASS_COUNT * FRAME_LENGTH - 1;
  localparam int CODE_GUARD = 8;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SAMPLES,
    GAP,
    CODE
  } phase_t;

  phase_t      phase;
  logic [10:0] count;
  logic        last_code;
  logic [2:0]  kind_read;

  // flags the last code beat one cycle ahead, since a block decision waits on it
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_code <= 1'b0;
    else
      last_code <= phase == CODE && count == 11'(CODE_LAST - 1);
  end

  // block kind
  logic        dwell_open;
  logic [3:0]  dwell_remaining;
  logic        awaiting_measurement;
  logic [1:0]  settle_count;
  logic        hold_now;
  logic        settling;
  logic        accept;
  logic        drop;
  logic        held_block;
  logic        block_write;
  logic        block_first;
  logic        block_last;

  assign hold_now = map_hold && !dwell_open && !awaiting_measurement;
  assign settling = settle_count != 2'd0;
  assign held_block = block_done && hold_now;
  assign accept = block_done && !hold_now && (phase == IDLE || last_code);
  assign drop = block_done && !hold_now && !(phase == IDLE || last_code);
  assign block_write = !settling;
  assign block_first = !settling && !dwell_open;
  assign block_last = !settling && (dwell_open ? dwell_remaining == 4'd1 : dwell_m1 == 4'd0);

  // words of the open dwell
  logic [31:0] open_carrier;
  logic [15:0] open_code_phase;
  logic [3:0]  open_m1;

  // block gate
  // Block decisions change only with block_done, and the payload stages only for a header or a read
  // beat, so the gate opens a cycle ahead of each and closes once they have passed.
  logic block_gate_open;
  logic block_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_gate_open <= 1'b1;
    else
      block_gate_open <= block_ahead || block_done || phase == HEADER || kind_read == BEAT_HEADER
                         || map_read_ahead || map_read_request || kind_read == BEAT_READ;
  end

  clock_gate #(.DRIVE(1)) u_block_clock_gate (
    .clk(clk),
    .enable(block_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(block_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_measurement <= 1'b0;
      held <= 1'b0;
    end else begin
      if (accept && block_first)
        awaiting_measurement <= 1'b1;
      else if (measurement_valid)
        awaiting_measurement <= 1'b0;
      held <= hold_now && phase == IDLE;
    end
  end

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      dwell_open <= 1'b0;
      dwell_remaining <= 4'd0;
      settle_count <= 2'd0;
      held_count <= 16'd0;
      block_overrun_set <= 1'b0;
      dwell_block <= 16'd0;
      dwell_carrier <= 32'd0;
      dwell_code_phase <= 16'd0;
      dwell_length_m1 <= 4'd0;
    end else begin
      if (block_done && settling)
        settle_count <= settle_count - 2'd1;

      if (accept && block_write) begin
        dwell_open <= !block_last;
        dwell_remaining <= block_first ? dwell_m1 : dwell_remaining - 4'd1;
      end

      if (accept && block_last) begin
        settle_count <= 2'(SETTLE_BLOCKS);
        dwell_block <= block_number;
        dwell_carrier <= block_first ? carrier_in_force : open_carrier;
        dwell_code_phase <= block_first ? code_phase_in_force : open_code_phase;
        dwell_length_m1 <= block_first ? dwell_m1 : open_m1;
      end

      if (held_block)
        held_count <= held_count + 16'd1;
      block_overrun_set <= drop;
    end
  end

  always_ff @(posedge block_clk) begin
    if (accept && block_first) begin
      open_carrier <= carrier_in_force;
      open_code_phase <= code_phase_in_force;
      open_m1 <= dwell_m1;
    end
  end

  // header of the accepted block
  logic [27:0] header_payload;
  logic [1:0]  block_segment;
  logic [7:0]  window_start;

  always_ff @(posedge block_clk) begin
    if (accept) begin
      header_payload <= {mag_shift, prod_shift, block_last, block_first, block_write, block_number};
      block_segment <= block_number[1:0] + segment_offset;
      window_start <= {block_number[0], 7'd0};
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 11'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept)
            phase <= HEADER;
        end
        HEADER: begin
          phase <= SAMPLES;
          count <= 11'd0;
        end
        SAMPLES: begin
          count <= count + 11'd1;
          if (count[7:0] == 8'd255) begin
            phase <= GAP;
            count <= 11'd0;
          end
        end
        GAP: begin
          count <= count + 11'd1;
          if (count[8:0] == 9'(GAP_LAST)) begin
            phase <= CODE;
            count <= 11'd0;
          end
        end
        default: begin
          count <= count + 11'd1;
          if (last_code)
            phase <= accept ? HEADER : IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == HEADER)
      ring_address <= window_start;
    else
      ring_address <= ring_address + 8'd1;
  end

  assign ring_read = phase == SAMPLES;
  assign code_read = phase == CODE;
  assign code_bin = count[7:0];
  assign code_busy = phase == CODE || (phase == GAP && count[8:0] >= 9'(CODE_GAP - CODE_GUARD));

  // map reads go out on idle and gap beats
  assign map_read_taken = map_read_request && (phase == IDLE || phase == GAP);

  // beat pipeline, aligned with the two-cycle memory reads
  logic [2:0]  kind_issue;
  logic [27:0] payload_issue;
  logic [27:0] payload_read;
  logic [1:0]  segment_read;
  logic        last_read;
  logic [2:0]  kind_data;
  logic [27:0] payload_data;
  logic [1:0]  segment_data;
  logic        last_data;

  always_comb begin
    payload_issue = 28'd0;
    case (phase)
      HEADER: begin
        kind_issue = BEAT_HEADER;
        payload_issue = header_payload;
      end
      SAMPLES: kind_issue = BEAT_SAMPLE;
      CODE: kind_issue = BEAT_CODE;
      default: begin
        kind_issue = map_read_taken ? BEAT_READ : BEAT_IDLE;
        if (map_read_taken)
          payload_issue = {16'd0, map_read_address};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_read <= BEAT_IDLE;
      kind_data <= BEAT_IDLE;
      last_read <= 1'b0;
      last_data <= 1'b0;
    end else begin
      kind_read <= kind_issue;
      kind_data <= kind_read;
      last_read <= last_code;
      last_data <= last_read;
    end
  end

  always_ff @(posedge block_clk) begin
    payload_read <= payload_issue;
    payload_data <= payload_read;
    segment_read <= block_segment;
    segment_data <= segment_read;
  end

  logic [39:0] beat;

  always_comb begin
    case (kind_data)
      BEAT_SAMPLE: beat = {BEAT_SAMPLE, 21'd0, ring_word[15:0]};
      BEAT_CODE: beat = {BEAT_CODE, 5'd0, code_word[{segment_data, 5'd0} +: 32]};
      BEAT_HEADER: beat = {BEAT_HEADER, 9'd0, payload_data};
      BEAT_READ: beat = {BEAT_READ, 9'd0, payload_data};
      default: beat = 40'd0;
    endcase
  end

  // one launch register for each inner partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_beat <= 40'd0;
      east_beat <= 40'd0;
      map_count <= 16'd0;
    end else begin
      west_beat <= beat;
      east_beat <= beat;
      if (last_data)
        map_count <= map_count + 16'd1;
    end
  end

endmodule
