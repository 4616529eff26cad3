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
  output logic [1:0]   request_banks,
  input  logic         grant,
  input  logic [127:0] read_cells,
  output logic         data_valid_next,
  output logic         data_valid,
  output logic [15:0]  data
);

  localparam int READ_LATENCY = 3;

  // one read outstanding in the whole tracker
  logic       own_read;
  logic [2:0] request_bin;

  assign own_read = read_valid && read_part == part_id;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (own_read)
      request <= 1'b1;
    else if (grant)
      request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (own_read) begin
      request_lag <= read_lag;
      request_bin <= read_bin;
    end
  end

  assign request_banks = request_bin[2] ? 2'b10 : 2'b01;

  logic       return_valid [READ_LATENCY];
  logic [2:0] return_bin [READ_LATENCY];

  // cell of the requested bin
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

  assign data_valid_next = return_valid[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= data_valid_next;
  end

  always_ff @(posedge clk)
    if (return_valid[READ_LATENCY-1])
      data <= read_cells[{return_bin[READ_LATENCY-1], 4'd0} +: 16];

endmodule
