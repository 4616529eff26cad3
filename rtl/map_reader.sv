module map_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   part_id,
  input  logic         read_valid,
  input  logic [6:0]   read_lag,
  input  logic [2:0]   read_bin,
  input  logic [1:0]   read_part,
  output logic         request,
  output logic [6:0]   request_lag,
  input  logic         grant,
  input  logic [127:0] read_cells,
  output logic         data_valid,
  output logic [15:0]  data
);

  localparam int READ_LATENCY = 3;

  // one read outstanding in the whole tracker
  logic [2:0] request_bin;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (read_valid && read_part == part_id)
      request <= 1'b1;
    else if (grant)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_part == part_id) begin
      request_lag <= read_lag;
      request_bin <= read_bin;
    end
  end

  // cell of the requested bin
  logic       return_valid [READ_LATENCY];
  logic [2:0] return_bin [READ_LATENCY];

  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (!rst_n)
        return_valid[s] <= 1'b0;
      else if (s == 0)
        return_valid[s] <= grant;
      else
        return_valid[s] <= return_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_LATENCY; s++) begin
      if (s == 0)
        return_bin[s] <= request_bin;
      else
        return_bin[s] <= return_bin[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= return_valid[READ_LATENCY-1];
  end

  always_ff @(posedge clk)
    if (return_valid[READ_LATENCY-1])
      data <= read_cells[16*return_bin[READ_LATENCY-1] +: 16];

endmodule
