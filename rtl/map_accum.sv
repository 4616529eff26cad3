module map_accum
  import dd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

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
  input  logic                         read_enable,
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
  logic       valid_pipe [STAGES];
  logic [6:0] lag_pipe [STAGES];
  logic [2:0] bin_pipe [STAGES];
  logic       first_pipe [STAGES];
  logic       last_pipe [STAGES];
  logic [4:0] shift_pipe [STAGES];
  logic       first_cell_pipe [STAGES];
  logic       last_cell_pipe [STAGES];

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

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (s == 0) begin
        lag_pipe[s] <= lag;
        bin_pipe[s] <= element_pass;
        first_pipe[s] <= element_first;
        last_pipe[s] <= element_last;
        shift_pipe[s] <= element_mag_shift;
        first_cell_pipe[s] <= element_pass == 3'd0 && element_position == 8'd0;
        last_cell_pipe[s] <= element_pass == 3'd7 && element_position == 8'd254;
      end else begin
        lag_pipe[s] <= lag_pipe[s-1];
        bin_pipe[s] <= bin_pipe[s-1];
        first_pipe[s] <= first_pipe[s-1];
        last_pipe[s] <= last_pipe[s-1];
        shift_pipe[s] <= shift_pipe[s-1];
        first_cell_pipe[s] <= first_cell_pipe[s-1];
        last_cell_pipe[s] <= last_cell_pipe[s-1];
      end
    end
  end

  // old cell read, not needed for the first block of a dwell
  assign accum_request = valid_pipe[0] && !first_pipe[0];
  assign accum_lag = lag_pipe[0];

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

  always_ff @(posedge clk)
    power <= (SQUARE_WIDTH+1)'(unsigned'(square_real)) + (SQUARE_WIDTH+1)'(unsigned'(square_imag));

  // scale and saturate to 16 bits
  logic [SQUARE_WIDTH:0] scaled;
  logic [15:0]           magnitude;

  assign scaled = power >> shift_pipe[2];

  always_ff @(posedge clk)
    magnitude <= (scaled > (SQUARE_WIDTH+1)'(16'hFFFF)) ? 16'hFFFF : scaled[15:0];

  // read-add-write
  logic [15:0] old_cell;
  logic [16:0] total;
  logic [15:0] new_cell;

  assign old_cell = read_cells[16*bin_pipe[3] +: 16];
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

  always_ff @(posedge clk) begin
    ram_write_data <= {4{new_cell}};
    ram_write_mask <= 64'hFFFF << (16 * bin_pipe[3][1:0]);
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
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (low_read_data),
    .write_enable  (write_low),
    .write_address (lag_pipe[4]),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  sram_1r1w_128x64 u_bank_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (high_read_data),
    .write_enable  (write_high),
    .write_address (lag_pipe[4]),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  always_ff @(posedge clk)
    read_cells <= {high_read_data, low_read_data};

endmodule
