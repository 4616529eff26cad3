module peak_track
  import dd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_id,
  input  logic                    write_valid,
  input  logic [15:0]             write_value,
  input  logic [6:0]              write_lag,
  input  logic [2:0]              write_bin,
  input  logic                    write_block_last,
  input  logic                    write_first_cell,
  input  logic                    write_last_cell,

  output logic                    peak_ready_next,
  output logic                    peak_ready,
  output logic [6:0]              peak_lag,

  output logic                    read_request,
  output logic [6:0]              read_lag,
  output logic [1:0]              read_banks,
  input  logic                    read_grant,
  input  logic [127:0]            read_cells,

  input  logic                    exchange_done,
  input  logic [15:0]             lower_side_value,
  input  logic [15:0]             higher_side_value,

  output logic                    record_valid_next,
  output logic                    record_valid,
  output logic [RECORD_WIDTH-1:0] record
);

  localparam int READ_LATENCY = 3;

  // running peak, ties to the lower bin and then the lower lag
  logic        last_block_write;
  logic [15:0] peak_value;
  logic [2:0]  peak_bin;
  logic        better;

  assign last_block_write = write_valid && write_block_last;

  always_comb begin
    if (write_value != peak_value)
      better = write_value > peak_value;
    else if (write_bin != peak_bin)
      better = write_bin < peak_bin;
    else
      better = write_lag < peak_lag;
  end

  always_ff @(posedge clk) begin
    if (last_block_write && (write_first_cell || better)) begin
      peak_value <= write_value;
      peak_lag <= write_lag;
      peak_bin <= write_bin;
    end
  end

  assign peak_ready_next = last_block_write && write_last_cell;

  always_ff @(posedge clk) begin
    if (!rst_n)
      peak_ready <= 1'b0;
    else
      peak_ready <= peak_ready_next;
  end

  // reads of lag - 1, lag + 1 and lag
  logic       reading;
  logic [1:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 2'd0;
    end else if (peak_ready) begin
      reading <= 1'b1;
      read_index <= 2'd0;
    end else if (read_grant) begin
      reading <= read_index != 2'd2;
      read_index <= read_index + 2'd1;
    end
  end

  assign read_request = reading;

  always_comb begin
    case (read_index)
      2'd0: read_lag = peak_lag - 7'd1;
      2'd1: read_lag = peak_lag + 7'd1;
      default: read_lag = peak_lag;
    endcase
  end

  // banks that hold a used cell: none for a lag outside the map, and both when the lower and higher
  // bins straddle the banks
  always_comb begin
    case (read_index)
      2'd0: read_banks = peak_lag == 7'd0 ? 2'b00 : {peak_bin[2], !peak_bin[2]};
      2'd1: read_banks = peak_lag == 7'd127 ? 2'b00 : {peak_bin[2], !peak_bin[2]};
      default: read_banks = {peak_bin >= 3'd3, peak_bin <= 3'd4};
    endcase
  end

  logic       return_valid [READ_LATENCY];
  logic [1:0] return_index [READ_LATENCY];

  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (!rst_n)
        return_valid[s] <= 1'b0;
      else if (s == 0)
        return_valid[s] <= read_grant;
      else
        return_valid[s] <= return_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (s == 0)
        return_index[s] <= read_index;
      else
        return_index[s] <= return_index[s-1];
    end
  end

  // neighbour cells
  logic        returned;
  logic [15:0] centre_cell;
  logic [15:0] below_cell;
  logic [15:0] above_cell;
  logic [15:0] minus_cell;
  logic [15:0] plus_cell;
  logic [15:0] lower_cell;
  logic [15:0] higher_cell;

  logic [2:0]  below_bin;
  logic [2:0]  above_bin;

  assign returned = return_valid[READ_LATENCY-1];
  assign below_bin = peak_bin - 3'd1;
  assign above_bin = peak_bin + 3'd1;
  assign centre_cell = read_cells[{peak_bin, 4'd0} +: 16];
  assign below_cell = read_cells[{below_bin, 4'd0} +: 16];
  assign above_cell = read_cells[{above_bin, 4'd0} +: 16];

  always_ff @(posedge clk) begin
    if (returned && return_index[READ_LATENCY-1] == 2'd0)
      minus_cell <= peak_lag == 7'd0 ? 16'd0 : centre_cell;
    if (returned && return_index[READ_LATENCY-1] == 2'd1)
      plus_cell <= peak_lag == 7'd127 ? 16'd0 : centre_cell;
    if (returned && return_index[READ_LATENCY-1] == 2'd2)
      lower_cell <= below_cell;
    if (returned && return_index[READ_LATENCY-1] == 2'd2)
      higher_cell <= above_cell;
  end

  // record once the reads and the exchange are both done
  logic reads_done;
  logic exchange_seen;
  logic [15:0] lower_value;
  logic [15:0] higher_value;

  assign record_valid_next = reads_done && (exchange_seen || exchange_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_done <= 1'b0;
      exchange_seen <= 1'b0;
      record_valid <= 1'b0;
    end else if (record_valid_next) begin
      reads_done <= 1'b0;
      exchange_seen <= 1'b0;
      record_valid <= 1'b1;
    end else begin
      if (returned && return_index[READ_LATENCY-1] == 2'd2)
        reads_done <= 1'b1;
      if (exchange_done)
        exchange_seen <= 1'b1;
      record_valid <= 1'b0;
    end
  end

  assign lower_value = peak_bin == 3'd0 ? lower_side_value : lower_cell;
  assign higher_value = peak_bin == 3'd7 ? higher_side_value : higher_cell;

  always_ff @(posedge clk) begin
    if (record_valid_next)
      record <= {higher_value, lower_value, plus_cell, minus_cell, part_id, peak_bin, peak_lag, peak_value};
  end

endmodule
