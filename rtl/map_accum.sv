module map_accum
  import dd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         element_valid,
  input  logic                         element_inverse,
  input  logic [2:0]                   element_pass,
  input  logic                         element_write,
  input  logic                         element_first,
  input  logic                         element_last,
  input  logic [4:0]                   element_mag_shift,
  input  logic [7:0]                   element_position,
  input  logic signed [WORD_WIDTH-1:0] element_real,
  input  logic signed [WORD_WIDTH-1:0] element_imag,

  output logic                         accum_request,
  output logic [6:0]                   accum_lag,
  output logic [1:0]                   accum_banks,
  input  logic [1:0]                   read_enable,
  input  logic [6:0]                   read_address,
  output logic [127:0]                 read_cells,
  output logic                         write_valid,
  output logic [15:0]                  write_value,
  output logic [6:0]                   write_lag,
  output logic [2:0]                   write_bin,
  output logic                         write_block_last,
  output logic                         write_first_cell,
  output logic                         write_last_cell
);

  localparam int W = WORD_WIDTH;
  localparam int SQUARE_WIDTH = 2 * W;
  localparam int STAGES = 5;

  // even positions of inverse frames are lags 0 to 127
  logic       take;
  logic [6:0] lag;

  assign take = element_valid && element_inverse && element_write && !element_position[0];

  always_comb
    for (int b = 0; b < 7; b++)
      lag[b] = element_position[7-b];

  // control pipeline
  // A control word holds the take's lag, bin, first and last flags, shift, and first and last cells.
  localparam int CONTROL_WIDTH = 19;

  logic                     valid_pipe [STAGES];
  logic [CONTROL_WIDTH-1:0] control_in;
  logic [CONTROL_WIDTH-1:0] control_pipe [STAGES];
  logic [6:0]               lag_pipe [STAGES];
  logic [2:0]               bin_pipe [STAGES];
  logic                     first_pipe [STAGES];
  logic                     last_pipe [STAGES];
  logic [4:0]               shift_pipe [STAGES];
  logic                     first_cell_pipe [STAGES];
  logic                     last_cell_pipe [STAGES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (!rst_n)
        valid_pipe[s] <= 1'b0;
      else if (s == 0)
        valid_pipe[s] <= take;
      else
        valid_pipe[s] <= valid_pipe[s-1];
    end
  end

  assign control_in = {lag, element_pass, element_first, element_last, element_mag_shift,
                       element_pass == 3'd0 && element_position == 8'd0,
                       element_pass == 3'd7 && element_position == 8'd254};

  always_comb
    for (int s = 0; s < STAGES; s++)
      {lag_pipe[s], bin_pipe[s], first_pipe[s], last_pipe[s], shift_pipe[s], first_cell_pipe[s],
       last_cell_pipe[s]} = control_pipe[s];

  // stage gates
  // Takes come at most every other cycle, so stages 1 and 3 load in the same cycles and share a gate,
  // and stages 2 and 4 share the other. Stage 0 and the squarers take the element in the cycle of its
  // take, which no register announces a cycle ahead, so they stay on the free clock.
  logic stage_odd_gate_open;
  logic stage_even_gate_open;
  logic stage_odd_clk;
  logic stage_even_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_odd_gate_open <= 1'b0;
      stage_even_gate_open <= 1'b0;
    end else begin
      stage_odd_gate_open <= take || valid_pipe[1];
      stage_even_gate_open <= valid_pipe[0] || valid_pipe[2];
    end
  end

  clock_gate #(.DRIVE(1)) u_stage_odd_clock_gate (
    .clk         (clk),
    .enable      (stage_odd_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_odd_clk)
  );

  clock_gate #(.DRIVE(1)) u_stage_even_clock_gate (
    .clk         (clk),
    .enable      (stage_even_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_even_clk)
  );

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [CONTROL_WIDTH-1:0] control;

    if (s == 0) begin : free
      always_ff @(posedge clk)
        control <= control_in;
    end else if (s % 2 == 1) begin : odd
      always_ff @(posedge stage_odd_clk)
        control <= control_pipe[s-1];
    end else begin : even
      always_ff @(posedge stage_even_clk)
        control <= control_pipe[s-1];
    end

    assign control_pipe[s] = control;
  end

  // old cell read, not needed for the first block of a dwell
  assign accum_request = valid_pipe[0] && !first_pipe[0];
  assign accum_lag = lag_pipe[0];
  assign accum_banks = {bin_pipe[0][2], !bin_pipe[0][2]};

  // squares
  logic signed [SQUARE_WIDTH-1:0] square_real;
  logic signed [SQUARE_WIDTH-1:0] square_imag;

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(W)) u_square_real (
    .clk     (clk),
    .a       (element_real),
    .b       (element_real),
    .product (square_real)
  );

  split_multiplier #(.A_WIDTH(W), .B_WIDTH(W)) u_square_imag (
    .clk     (clk),
    .a       (element_imag),
    .b       (element_imag),
    .product (square_imag)
  );

  logic [SQUARE_WIDTH:0] power;

  always_ff @(posedge stage_even_clk)
    power <= (SQUARE_WIDTH+1)'(unsigned'(square_real)) + (SQUARE_WIDTH+1)'(unsigned'(square_imag));

  // scale and saturate to 16 bits
  logic [SQUARE_WIDTH:0] scaled;
  logic [15:0]           magnitude;

  assign scaled = power >> shift_pipe[2];

  always_ff @(posedge stage_odd_clk)
    magnitude <= (scaled > (SQUARE_WIDTH+1)'(16'hFFFF)) ? 16'hFFFF : scaled[15:0];

  // read-add-write
  logic [15:0] old_cell;
  logic [16:0] total;
  logic [15:0] new_cell;

  assign old_cell = read_cells[{bin_pipe[3], 4'd0} +: 16];
  assign total = {1'b0, old_cell} + {1'b0, magnitude};
  assign new_cell = first_pipe[3] ? magnitude : (total[16] ? 16'hFFFF : total[15:0]);

  logic        write_low;
  logic        write_high;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= valid_pipe[3] && !bin_pipe[3][2];
      write_high <= valid_pipe[3] && bin_pipe[3][2];
    end
  end

  always_ff @(posedge stage_even_clk) begin
    ram_write_data <= {4{new_cell}};
    ram_write_mask <= 64'hFFFF << {bin_pipe[3][1:0], 4'd0};
  end

  assign write_valid = valid_pipe[4];
  assign write_value = ram_write_data[15:0];
  assign write_lag = lag_pipe[4];
  assign write_bin = bin_pipe[4];
  assign write_block_last = last_pipe[4];
  assign write_first_cell = first_cell_pipe[4];
  assign write_last_cell = last_cell_pipe[4];

  // bins 0 to 3 in the low bank, 4 to 7 in the high bank
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;

  sram_1r1w_128x64 u_bank_low (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (low_read_data),
    .write_enable  (write_low),
    .write_address (lag_pipe[4]),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  sram_1r1w_128x64 u_bank_high (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (high_read_data),
    .write_enable  (write_high),
    .write_address (lag_pipe[4]),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  // read register, loaded in the cycle after a read enable, when the read data arrives
  // A bank that was not read keeps its output, so its half loads the same word again.
  logic read_cells_gate_open;
  logic read_cells_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_cells_gate_open <= 1'b0;
    else
      read_cells_gate_open <= read_enable[0] || read_enable[1];
  end

  clock_gate #(.DRIVE(1)) u_read_cells_clock_gate (
    .clk         (clk),
    .enable      (read_cells_gate_open || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_cells_clk)
  );

  always_ff @(posedge read_cells_clk)
    read_cells <= {high_read_data, low_read_data};

endmodule
