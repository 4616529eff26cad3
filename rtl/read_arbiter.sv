module read_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accum_request,
  input  logic [6:0] accum_lag,
  input  logic [1:0] accum_banks,
  input  logic       exchange_request,
  input  logic [6:0] exchange_lag,
  input  logic [1:0] exchange_banks,
  output logic       exchange_grant,
  input  logic       peak_request,
  input  logic [6:0] peak_lag,
  input  logic [1:0] peak_banks,
  output logic       peak_grant,
  input  logic       reader_request,
  input  logic [6:0] reader_lag,
  input  logic [1:0] reader_banks,
  output logic       reader_grant,
  output logic [1:0] read_enable,
  output logic [6:0] read_address
);

  // accumulation first, then neighbour answers, own neighbours and map reads
  assign exchange_grant = exchange_request && !accum_request;
  assign peak_grant = peak_request && !accum_request && !exchange_request;
  assign reader_grant = reader_request && !accum_request && !exchange_request && !peak_request;

  // each request names the banks it needs, so the other bank's read clock stays off
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable <= 2'b00;
    else if (accum_request)
      read_enable <= accum_banks;
    else if (exchange_request)
      read_enable <= exchange_banks;
    else if (peak_request)
      read_enable <= peak_banks;
    else if (reader_request)
      read_enable <= reader_banks;
    else
      read_enable <= 2'b00;
  end

  always_ff @(posedge clk) begin
    if (accum_request)
      read_address <= accum_lag;
    else if (exchange_request)
      read_address <= exchange_lag;
    else if (peak_request)
      read_address <= peak_lag;
    else
      read_address <= reader_lag;
  end

endmodule
