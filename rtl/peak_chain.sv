module peak_chain
  import dd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [1:0]              part_id,

  input  logic                    record_valid_next,
  input  logic                    record_valid,
  input  logic [RECORD_WIDTH-1:0] record,
  input  logic                    read_data_valid_next,
  input  logic                    read_data_valid,
  input  logic [15:0]             read_data,

  input  logic                    rc_in_valid,
  input  logic                    rc_in_kind,
  input  logic [RECORD_WIDTH-1:0] rc_in_data,
  output logic                    rc_out_valid,
  output logic                    rc_out_kind,
  output logic [RECORD_WIDTH-1:0] rc_out_data
);

  // partitions 0 and 3 have no outer record
  logic outer_present;

  assign outer_present = part_id[1] ^ part_id[0];

  // pin registers
  logic                    in_valid;
  logic                    in_kind;
  logic [RECORD_WIDTH-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rc_in_valid;
  end

  always_ff @(posedge clk) begin
    in_kind <= rc_in_kind;
    in_data <= rc_in_data;
  end

  // record gates, open exactly in the cycles that load each record
  // The outer record's gate reads the ports, since its record loads in the cycle of the pin registers.
  logic own_record_gate_open;
  logic outer_record_gate_open;
  logic own_record_clk;
  logic outer_record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_record_gate_open <= 1'b0;
      outer_record_gate_open <= 1'b0;
    end else begin
      own_record_gate_open <= record_valid_next;
      outer_record_gate_open <= rc_in_valid && rc_in_kind == RC_PEAK;
    end
  end

  clock_gate #(.DRIVE(1)) u_own_record_clock_gate (
    .clk         (clk),
    .enable      (own_record_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (own_record_clk)
  );

  clock_gate #(.DRIVE(1)) u_outer_record_clock_gate (
    .clk         (clk),
    .enable      (outer_record_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (outer_record_clk)
  );

  // own and outer records, merged in the cycle the later one arrives
  logic                    own_pending;
  logic [RECORD_WIDTH-1:0] own_record;
  logic                    outer_pending;
  logic [RECORD_WIDTH-1:0] outer_record;
  logic                    outer_arrival;
  logic                    own_present;
  logic                    outer_ready;
  logic [RECORD_WIDTH-1:0] own_current;
  logic [RECORD_WIDTH-1:0] outer_current;
  logic                    merge;
  logic                    outer_wins;

  assign outer_arrival = in_valid && in_kind == RC_PEAK;
  assign own_present = own_pending || record_valid;
  assign outer_ready = outer_pending || outer_arrival;
  assign own_current = record_valid ? record : own_record;
  assign outer_current = outer_arrival ? in_data : outer_record;
  assign merge = own_present && (outer_ready || !outer_present);

  always_comb begin
    if (!outer_present)
      outer_wins = 1'b0;
    else if (outer_current[15:0] != own_current[15:0])
      outer_wins = outer_current[15:0] > own_current[15:0];
    else
      outer_wins = outer_current[27:26] < own_current[27:26];
  end

  always_ff @(posedge own_record_clk)
    own_record <= record;

  always_ff @(posedge outer_record_clk)
    outer_record <= in_data;

  // merged record and own read data wait behind forwarded read data
  logic                    send_pending;
  logic                    send_pending_next;
  logic [RECORD_WIDTH-1:0] send_record;
  logic                    read_pending;
  logic                    read_pending_next;
  logic [15:0]             read_value;
  logic                    forward_read;
  logic                    send_read;
  logic                    send_peak;

  assign forward_read = in_valid && in_kind == RC_READ;
  assign send_read = read_pending && !forward_read;
  assign send_peak = send_pending && !forward_read && !read_pending;
  assign send_pending_next = merge || (send_pending && !send_peak);
  assign read_pending_next = read_data_valid || (read_pending && !send_read);

  // chain gate, open for a record or read data arriving, a transfer at the pin registers and
  // every cycle with a send pending
  logic chain_gate_open;
  logic chain_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      chain_gate_open <= 1'b0;
    else
      chain_gate_open <= record_valid_next || read_data_valid_next || rc_in_valid
                         || send_pending_next || read_pending_next;
  end

  clock_gate #(.DRIVE(1)) u_chain_clock_gate (
    .clk         (clk),
    .enable      (chain_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      own_pending <= 1'b0;
      outer_pending <= 1'b0;
    end else begin
      own_pending <= own_present && !merge;
      outer_pending <= outer_ready && !merge;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      send_pending <= send_pending_next;
      read_pending <= read_pending_next;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (merge)
      send_record <= outer_wins ? outer_current : own_current;
    if (read_data_valid)
      read_value <= read_data;
  end

  // return chain launch
  always_ff @(posedge clk) begin
    if (!rst_n)
      rc_out_valid <= 1'b0;
    else
      rc_out_valid <= forward_read || send_read || send_peak;
  end

  always_ff @(posedge chain_clk) begin
    if (forward_read) begin
      rc_out_kind <= RC_READ;
      rc_out_data <= in_data;
    end else if (send_read) begin
      rc_out_kind <= RC_READ;
      rc_out_data <= {{(RECORD_WIDTH-16){1'b0}}, read_value};
    end else if (send_peak) begin
      rc_out_kind <= RC_PEAK;
      rc_out_data <= send_record;
    end
  end

endmodule
