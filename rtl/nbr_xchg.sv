module nbr_xchg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   part_id,

  input  logic         peak_ready_next,
  input  logic         peak_ready,
  input  logic [6:0]   peak_lag,

  output logic         nxi_lag_out_valid,
  output logic [6:0]   nxi_lag_out,
  input  logic         nxi_lag_in_valid,
  input  logic [6:0]   nxi_lag_in,
  output logic         nxi_value_out_valid,
  output logic [15:0]  nxi_value_out,
  input  logic         nxi_value_in_valid,
  input  logic [15:0]  nxi_value_in,

  output logic         nxo_lag_out_valid,
  output logic [6:0]   nxo_lag_out,
  input  logic         nxo_lag_in_valid,
  input  logic [6:0]   nxo_lag_in,
  output logic         nxo_value_out_valid,
  output logic [15:0]  nxo_value_out,
  input  logic         nxo_value_in_valid,
  input  logic [15:0]  nxo_value_in,

  output logic         read_request,
  output logic [6:0]   read_lag,
  output logic [1:0]   read_banks,
  input  logic         read_grant,
  input  logic [127:0] read_cells,

  output logic         exchange_done,
  output logic [15:0]  lower_value,
  output logic [15:0]  higher_value
);

  localparam int READ_LATENCY = 3;

  // side 0 is inner, side 1 is outer
  logic inner_is_lower;
  logic outer_present;

  assign inner_is_lower = part_id[1];
  assign outer_present = part_id[1] ^ part_id[0];

  // pin registers
  logic        lag_in_valid [2];
  logic [6:0]  lag_in [2];
  logic        value_in_valid [2];
  logic [15:0] value_in [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_in_valid[0] <= 1'b0;
      lag_in_valid[1] <= 1'b0;
      value_in_valid[0] <= 1'b0;
      value_in_valid[1] <= 1'b0;
    end else begin
      lag_in_valid[0] <= nxi_lag_in_valid;
      lag_in_valid[1] <= nxo_lag_in_valid;
      value_in_valid[0] <= nxi_value_in_valid;
      value_in_valid[1] <= nxo_value_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lag_in[0] <= nxi_lag_in;
    lag_in[1] <= nxo_lag_in;
    value_in[0] <= nxi_value_in;
    value_in[1] <= nxo_value_in;
  end

  // registers behind the pins run on the exchange clock
  logic exchange_gate_open;
  logic exchange_clk;

  clock_gate #(.DRIVE(1)) u_exchange_clock_gate (
    .clk         (clk),
    .enable      (exchange_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (exchange_clk)
  );

  // own peak lag to both sides
  always_ff @(posedge exchange_clk) begin
    if (!rst_n) begin
      nxi_lag_out_valid <= 1'b0;
      nxo_lag_out_valid <= 1'b0;
    end else begin
      nxi_lag_out_valid <= peak_ready;
      nxo_lag_out_valid <= peak_ready;
    end
  end

  always_ff @(posedge exchange_clk) begin
    if (peak_ready) begin
      nxi_lag_out <= peak_lag;
      nxo_lag_out <= peak_lag;
    end
  end

  // requests wait until the own last cell is written
  logic       pending [2];
  logic [6:0] pending_lag [2];
  logic       armed [2];
  logic       requested [2];
  logic [6:0] requested_lag [2];
  logic       answer_ready [2];
  logic       grant_side;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      requested[side] = pending[side] || lag_in_valid[side];
      requested_lag[side] = pending[side] ? pending_lag[side] : lag_in[side];
      answer_ready[side] = requested[side] && (armed[side] || peak_ready);
    end
  end

  assign read_request = answer_ready[0] || answer_ready[1];
  assign grant_side = !answer_ready[0];
  assign read_lag = requested_lag[grant_side];

  // bin 0 of the low bank for the lower side, bin 7 of the high bank for the higher side
  assign read_banks = (grant_side ^ inner_is_lower) ? 2'b01 : 2'b10;

  always_ff @(posedge exchange_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!rst_n) begin
        pending[side] <= 1'b0;
        armed[side] <= 1'b0;
      end else begin
        pending[side] <= requested[side] && !(read_grant && grant_side == side[0]);
        armed[side] <= (armed[side] || peak_ready) && !(read_grant && grant_side == side[0]);
      end
    end
  end

  always_ff @(posedge exchange_clk)
    for (int side = 0; side < 2; side++)
      if (lag_in_valid[side])
        pending_lag[side] <= lag_in[side];

  // answer with bin 0 to the lower side and bin 7 to the higher side
  logic return_valid [READ_LATENCY];
  logic return_side [READ_LATENCY];
  logic returned;
  logic returned_side;
  logic returned_to_lower;
  logic [15:0] answer;

  always_ff @(posedge exchange_clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (!rst_n)
        return_valid[s] <= 1'b0;
      else if (s == 0)
        return_valid[s] <= read_grant;
      else
        return_valid[s] <= return_valid[s-1];
    end
  end

  always_ff @(posedge exchange_clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (s == 0)
        return_side[s] <= grant_side;
      else
        return_side[s] <= return_side[s-1];
    end
  end

  assign returned = return_valid[READ_LATENCY-1];
  assign returned_side = return_side[READ_LATENCY-1];
  assign returned_to_lower = returned_side ^ inner_is_lower;
  assign answer = returned_to_lower ? read_cells[15:0] : read_cells[127:112];

  always_ff @(posedge exchange_clk) begin
    if (!rst_n) begin
      nxi_value_out_valid <= 1'b0;
      nxo_value_out_valid <= 1'b0;
    end else begin
      nxi_value_out_valid <= returned && !returned_side;
      nxo_value_out_valid <= returned && returned_side;
    end
  end

  always_ff @(posedge exchange_clk) begin
    if (returned && !returned_side)
      nxi_value_out <= answer;
    if (returned && returned_side)
      nxo_value_out <= answer;
  end

  // answers from the neighbours, none from an absent outer side
  logic        waiting;
  logic        received [2];
  logic [15:0] received_value [2];
  logic        got [2];
  logic [15:0] got_value [2];
  logic        complete;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      got[side] = received[side] || value_in_valid[side];
      got_value[side] = value_in_valid[side] ? value_in[side] : received_value[side];
    end
  end

  assign complete = waiting && got[0] && (got[1] || !outer_present);

  always_ff @(posedge exchange_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      received[0] <= 1'b0;
      received[1] <= 1'b0;
      exchange_done <= 1'b0;
    end else if (complete) begin
      waiting <= 1'b0;
      received[0] <= 1'b0;
      received[1] <= 1'b0;
      exchange_done <= 1'b1;
    end else begin
      if (peak_ready)
        waiting <= 1'b1;
      received[0] <= got[0];
      received[1] <= got[1];
      exchange_done <= 1'b0;
    end
  end

  always_ff @(posedge exchange_clk)
    for (int side = 0; side < 2; side++)
      if (value_in_valid[side])
        received_value[side] <= value_in[side];

  always_ff @(posedge exchange_clk) begin
    if (complete) begin
      lower_value <= inner_is_lower ? got_value[0] : (outer_present ? got_value[1] : 16'd0);
      higher_value <= inner_is_lower ? (outer_present ? got_value[1] : 16'd0) : got_value[0];
    end
  end

  // exchange gate
  // Each term announces a cycle in which a register above can change. The ports stand for the pin
  // registers a cycle later, since a lag or an answer is taken in the cycle it reaches them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      exchange_gate_open <= 1'b0;
    else
      exchange_gate_open <= peak_ready_next || peak_ready
                            || nxi_lag_in_valid || nxo_lag_in_valid || nxi_value_in_valid || nxo_value_in_valid
                            || value_in_valid[0] || value_in_valid[1] || read_request
                            || return_valid[0] || return_valid[1] || return_valid[2] || complete;
  end

endmodule
