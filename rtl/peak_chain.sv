module peak_chain
  import dd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_id,

  input  logic                    record_valid,
  input  logic [RECORD_WIDTH-1:0] record,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_pending <= 1'b0;
      outer_pending <= 1'b0;
    end else begin
      own_pending <= own_present && !merge;
      outer_pending <= outer_ready && !merge;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid)
      own_record <= record;
    if (outer_arrival)
      outer_record <= in_data;
  end

  // merged record and own read data wait behind forwarded read data
  logic                    send_pending;
  logic [RECORD_WIDTH-1:0] send_record;
  logic                    read_pending;
  logic [15:0]             read_value;
  logic                    forward_read;
  logic                    send_read;
  logic                    send_peak;

  assign forward_read = in_valid && in_kind == RC_READ;
  assign send_read = read_pending && !forward_read;
  assign send_peak = send_pending && !forward_read && !read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (merge)
        send_pending <= 1'b1;
      else if (send_peak)
        send_pending <= 1'b0;

      if (read_data_valid)
        read_pending <= 1'b1;
      else if (send_read)
        read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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
