module peak_merge
  import dd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        west_valid,
  input  logic        west_kind,
  input  logic [91:0] west_data,
  input  logic        east_valid,
  input  logic        east_kind,
  input  logic [91:0] east_data,
  output logic        peak_ahead,
  output logic        peak_valid,
  output logic [91:0] peak_record,
  output logic        read_valid,
  output logic [15:0] read_data
);

  // records of the current dwell
  logic        west_take;
  logic        east_take;
  logic        west_full;
  logic        east_full;
  logic [91:0] west_record;
  logic [91:0] east_record;
  logic        both_full;
  logic        west_full_next;
  logic        east_full_next;

  assign west_take = west_valid && west_kind == RC_PEAK;
  assign east_take = east_valid && east_kind == RC_PEAK;
  assign both_full = west_full && east_full;
  assign west_full_next = west_take || (west_full && !both_full);
  assign east_full_next = east_take || (east_full && !both_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_full <= 1'b0;
      east_full <= 1'b0;
    end else begin
      west_full <= west_full_next;
      east_full <= east_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_record <= west_data;
    end
    if (east_take) begin
      east_record <= east_data;
    end
  end

  // merged record gate
  // The records and read data above are captured on the free clock, since the return chain can
  // deliver in any cycle. The gate follows both_full and stays open one cycle more for peak_valid.
  logic merge_gate_open;
  logic merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_gate_open <= 1'b1;
    else
      merge_gate_open <= (west_full_next && east_full_next) || both_full;
  end

  clock_gate #(.DRIVE(1)) u_merge_clock_gate (
    .clk(clk),
    .enable(merge_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(merge_clk)
  );

  assign peak_ahead = both_full;

  // larger value, then lower partition
  logic west_wins;

  assign west_wins = west_record[15:0] > east_record[15:0]
                     || (west_record[15:0] == east_record[15:0] && west_record[27:26] < east_record[27:26]);

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= both_full;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (both_full) begin
      peak_record <= west_wins ? west_record : east_record;
    end
  end

  // map read data
  logic west_read;
  logic east_read;

  assign west_read = west_valid && west_kind == RC_READ;
  assign east_read = east_valid && east_kind == RC_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= west_read || east_read;
    end
  end

  always_ff @(posedge clk) begin
    if (west_read || east_read) begin
      read_data <= west_read ? west_data[15:0] : east_data[15:0];
    end
  end

endmodule
