module corr_part
  import dd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_id,
  input  logic                    scan_en,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out,

  input  logic [BEAT_WIDTH-1:0]   bc_in_data,
  output logic [BEAT_WIDTH-1:0]   bc_out_data,

  input  logic                    rc_in_valid,
  input  logic                    rc_in_kind,
  input  logic [RECORD_WIDTH-1:0] rc_in_data,
  output logic                    rc_out_valid,
  output logic                    rc_out_kind,
  output logic [RECORD_WIDTH-1:0] rc_out_data,

  output logic                    nxi_lag_out_valid,
  output logic [6:0]              nxi_lag_out,
  input  logic                    nxi_lag_in_valid,
  input  logic [6:0]              nxi_lag_in,
  output logic                    nxi_value_out_valid,
  output logic [15:0]             nxi_value_out,
  input  logic                    nxi_value_in_valid,
  input  logic [15:0]             nxi_value_in,

  output logic                    nxo_lag_out_valid,
  output logic [6:0]              nxo_lag_out,
  input  logic                    nxo_lag_in_valid,
  input  logic [6:0]              nxo_lag_in,
  output logic                    nxo_value_out_valid,
  output logic [15:0]             nxo_value_out,
  input  logic                    nxo_value_in_valid,
  input  logic [15:0]             nxo_value_in
);

  localparam int W = WORD_WIDTH;

  // the mixer path is padded to the latency of the product path, which keeps
  // the gap between the forward frame and pass 0 at 320 cycles at the transform input
  localparam int SAMPLE_PAD = 5;

  assign scan_out = '0;

  // reset capture
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // broadcast
  logic [BEAT_WIDTH-1:0] beat;

  bcast_relay u_bcast_relay (
    .clk         (clk),
    .rst_n       (reset_n),
    .bc_in_data  (bc_in_data),
    .beat        (beat),
    .bc_out_data (bc_out_data)
  );

  logic        block_write;
  logic        block_first;
  logic        block_last;
  logic [4:0]  block_mag_shift;
  logic        sample_ahead;
  logic        sample_valid;
  logic        sample_first;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic        code_ahead;
  logic        code_valid;
  logic [2:0]  code_pass;
  logic [7:0]  code_bin;
  logic [15:0] code_real;
  logic [15:0] code_imag;
  logic [3:0]  code_shift;
  logic        read_valid;
  logic [6:0]  read_lag;
  logic [2:0]  read_bin;
  logic [1:0]  read_part;

  beat_decoder u_beat_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .beat             (beat),
    .block_write      (block_write),
    .block_first      (block_first),
    .block_last       (block_last),
    .block_mag_shift  (block_mag_shift),
    .sample_ahead     (sample_ahead),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .code_ahead       (code_ahead),
    .code_valid       (code_valid),
    .code_pass        (code_pass),
    .code_bin         (code_bin),
    .code_real        (code_real),
    .code_imag        (code_imag),
    .code_shift       (code_shift),
    .read_valid       (read_valid),
    .read_lag         (read_lag),
    .read_bin         (read_bin),
    .read_part        (read_part)
  );

  // forward path
  logic                mixed_valid;
  logic                mixed_first;
  logic signed [W-1:0] mixed_real;
  logic signed [W-1:0] mixed_imag;

  quarter_mixer #(.INPUT_DELAY(SAMPLE_PAD)) u_quarter_mixer (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .part_id      (part_id),
    .sample_ahead (sample_ahead),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .mixed_valid  (mixed_valid),
    .mixed_first  (mixed_first),
    .mixed_real   (mixed_real),
    .mixed_imag   (mixed_imag)
  );

  // inverse path
  logic                spectrum_read;
  logic [7:0]          spectrum_address;
  logic signed [W-1:0] spectrum_real;
  logic signed [W-1:0] spectrum_imag;
  logic                product_valid;
  logic                product_first;
  logic [2:0]          product_pass;
  logic signed [W-1:0] product_real;
  logic signed [W-1:0] product_imag;

  code_mult u_code_mult (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .code_ahead       (code_ahead),
    .code_valid       (code_valid),
    .code_pass        (code_pass),
    .code_bin         (code_bin),
    .code_real        (code_real),
    .code_imag        (code_imag),
    .code_shift       (code_shift),
    .spectrum_read    (spectrum_read),
    .spectrum_address (spectrum_address),
    .spectrum_real    (spectrum_real),
    .spectrum_imag    (spectrum_imag),
    .product_valid    (product_valid),
    .product_first    (product_first),
    .product_pass     (product_pass),
    .product_real     (product_real),
    .product_imag     (product_imag)
  );

  // transform input, zeros between frames
  logic                fft_in_start;
  logic signed [W-1:0] fft_in_real;
  logic signed [W-1:0] fft_in_imag;
  logic                start_inverse;
  logic [2:0]          start_pass;
  logic                start_write;
  logic                start_first;
  logic                start_last;
  logic [4:0]          start_mag_shift;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fft_in_start <= 1'b0;
    else
      fft_in_start <= (mixed_valid && mixed_first) || (product_valid && product_first);
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      fft_in_real <= product_real;
      fft_in_imag <= product_imag;
    end else if (mixed_valid) begin
      fft_in_real <= mixed_real;
      fft_in_imag <= mixed_imag;
    end else begin
      fft_in_real <= '0;
      fft_in_imag <= '0;
    end
  end

  always_ff @(posedge clk) begin
    start_inverse <= product_valid;
    start_pass <= product_pass;
    start_write <= block_write;
    start_first <= block_first;
    start_last <= block_last;
    start_mag_shift <= block_mag_shift;
  end

  logic                fft_out_start;
  logic signed [W-1:0] fft_out_real;
  logic signed [W-1:0] fft_out_imag;

  fft256 u_fft256 (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_enable (scan_en),
    .in_start  (fft_in_start),
    .in_real   (fft_in_real),
    .in_imag   (fft_in_imag),
    .out_start (fft_out_start),
    .out_real  (fft_out_real),
    .out_imag  (fft_out_imag)
  );

  // transform output
  logic                element_valid;
  logic                element_inverse;
  logic [2:0]          element_pass;
  logic                element_write;
  logic                element_first;
  logic                element_last;
  logic [4:0]          element_mag_shift;
  logic [7:0]          element_position;
  logic signed [W-1:0] element_real;
  logic signed [W-1:0] element_imag;

  frame_tracker u_frame_tracker (
    .clk               (clk),
    .rst_n             (reset_n),
    .frame_start       (fft_in_start),
    .start_inverse     (start_inverse),
    .start_pass        (start_pass),
    .start_write       (start_write),
    .start_first       (start_first),
    .start_last        (start_last),
    .start_mag_shift   (start_mag_shift),
    .out_start         (fft_out_start),
    .out_real          (fft_out_real),
    .out_imag          (fft_out_imag),
    .element_valid     (element_valid),
    .element_inverse   (element_inverse),
    .element_pass      (element_pass),
    .element_write     (element_write),
    .element_first     (element_first),
    .element_last      (element_last),
    .element_mag_shift (element_mag_shift),
    .element_position  (element_position),
    .element_real      (element_real),
    .element_imag      (element_imag)
  );

  spectrum_buf u_spectrum_buf (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .write_enable   (element_valid && !element_inverse),
    .write_position (element_position),
    .write_real     (element_real),
    .write_imag     (element_imag),
    .read_enable    (spectrum_read),
    .read_address   (spectrum_address),
    .read_real      (spectrum_real),
    .read_imag      (spectrum_imag)
  );

  // map
  logic         accum_request;
  logic [6:0]   accum_lag;
  logic [1:0]   accum_banks;
  logic [1:0]   map_read_enable;
  logic [6:0]   map_read_address;
  logic [127:0] read_cells;
  logic         write_valid;
  logic [15:0]  write_value;
  logic [6:0]   write_lag;
  logic [2:0]   write_bin;
  logic         write_block_last;
  logic         write_first_cell;
  logic         write_last_cell;

  map_accum u_map_accum (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .test_enable           (scan_en),
    .element_valid         (element_valid),
    .element_inverse       (element_inverse),
    .element_pass          (element_pass),
    .element_write         (element_write),
    .element_first         (element_first),
    .element_last          (element_last),
    .element_mag_shift     (element_mag_shift),
    .element_position      (element_position),
    .element_real          (element_real),
    .element_imag          (element_imag),
    .accum_request         (accum_request),
    .accum_lag             (accum_lag),
    .accum_banks           (accum_banks),
    .read_enable           (map_read_enable),
    .read_address          (map_read_address),
    .read_cells            (read_cells),
    .write_valid           (write_valid),
    .write_value           (write_value),
    .write_lag             (write_lag),
    .write_bin             (write_bin),
    .write_block_last      (write_block_last),
    .write_first_cell      (write_first_cell),
    .write_last_cell       (write_last_cell)
  );

  logic       exchange_request;
  logic [6:0] exchange_lag;
  logic [1:0] exchange_banks;
  logic       exchange_grant;
  logic       peak_request;
  logic [6:0] peak_read_lag;
  logic [1:0] peak_read_banks;
  logic       peak_grant;
  logic       reader_request;
  logic [6:0] reader_lag;
  logic [1:0] reader_banks;
  logic       reader_grant;

  read_arbiter u_read_arbiter (
    .clk              (clk),
    .rst_n            (reset_n),
    .accum_request    (accum_request),
    .accum_lag        (accum_lag),
    .accum_banks      (accum_banks),
    .exchange_request (exchange_request),
    .exchange_lag     (exchange_lag),
    .exchange_banks   (exchange_banks),
    .exchange_grant   (exchange_grant),
    .peak_request     (peak_request),
    .peak_lag         (peak_read_lag),
    .peak_banks       (peak_read_banks),
    .peak_grant       (peak_grant),
    .reader_request   (reader_request),
    .reader_lag       (reader_lag),
    .reader_banks     (reader_banks),
    .reader_grant     (reader_grant),
    .read_enable      (map_read_enable),
    .read_address     (map_read_address)
  );

  // peak and neighbours
  logic                    peak_ready_next;
  logic                    peak_ready;
  logic [6:0]              peak_lag;
  logic                    exchange_done;
  logic [15:0]             lower_value;
  logic [15:0]             higher_value;
  logic                    record_valid_next;
  logic                    record_valid;
  logic [RECORD_WIDTH-1:0] record;

  peak_track u_peak_track (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .part_id               (part_id),
    .write_valid           (write_valid),
    .write_value           (write_value),
    .write_lag             (write_lag),
    .write_bin             (write_bin),
    .write_block_last      (write_block_last),
    .write_first_cell      (write_first_cell),
    .write_last_cell       (write_last_cell),
    .peak_ready_next       (peak_ready_next),
    .peak_ready            (peak_ready),
    .peak_lag              (peak_lag),
    .read_request          (peak_request),
    .read_lag              (peak_read_lag),
    .read_banks            (peak_read_banks),
    .read_grant            (peak_grant),
    .read_cells            (read_cells),
    .exchange_done         (exchange_done),
    .lower_side_value      (lower_value),
    .higher_side_value     (higher_value),
    .record_valid_next     (record_valid_next),
    .record_valid          (record_valid),
    .record                (record)
  );

  nbr_xchg u_nbr_xchg (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (scan_en),
    .part_id             (part_id),
    .peak_ready_next     (peak_ready_next),
    .peak_ready          (peak_ready),
    .peak_lag            (peak_lag),
    .nxi_lag_out_valid   (nxi_lag_out_valid),
    .nxi_lag_out         (nxi_lag_out),
    .nxi_lag_in_valid    (nxi_lag_in_valid),
    .nxi_lag_in          (nxi_lag_in),
    .nxi_value_out_valid (nxi_value_out_valid),
    .nxi_value_out       (nxi_value_out),
    .nxi_value_in_valid  (nxi_value_in_valid),
    .nxi_value_in        (nxi_value_in),
    .nxo_lag_out_valid   (nxo_lag_out_valid),
    .nxo_lag_out         (nxo_lag_out),
    .nxo_lag_in_valid    (nxo_lag_in_valid),
    .nxo_lag_in          (nxo_lag_in),
    .nxo_value_out_valid (nxo_value_out_valid),
    .nxo_value_out       (nxo_value_out),
    .nxo_value_in_valid  (nxo_value_in_valid),
    .nxo_value_in        (nxo_value_in),
    .read_request        (exchange_request),
    .read_lag            (exchange_lag),
    .read_banks          (exchange_banks),
    .read_grant          (exchange_grant),
    .read_cells          (read_cells),
    .exchange_done       (exchange_done),
    .lower_value         (lower_value),
    .higher_value        (higher_value)
  );

  // map reads
  logic        reader_data_valid_next;
  logic        reader_data_valid;
  logic [15:0] reader_data;

  map_reader u_map_reader (
    .clk             (clk),
    .rst_n           (reset_n),
    .part_id         (part_id),
    .read_valid      (read_valid),
    .read_lag        (read_lag),
    .read_bin        (read_bin),
    .read_part       (read_part),
    .request         (reader_request),
    .request_lag     (reader_lag),
    .request_banks   (reader_banks),
    .grant           (reader_grant),
    .read_cells      (read_cells),
    .data_valid_next (reader_data_valid_next),
    .data_valid      (reader_data_valid),
    .data            (reader_data)
  );

  // return chain
  peak_chain u_peak_chain (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (scan_en),
    .part_id              (part_id),
    .record_valid_next    (record_valid_next),
    .record_valid         (record_valid),
    .record               (record),
    .read_data_valid_next (reader_data_valid_next),
    .read_data_valid      (reader_data_valid),
    .read_data            (reader_data),
    .rc_in_valid          (rc_in_valid),
    .rc_in_kind           (rc_in_kind),
    .rc_in_data           (rc_in_data),
    .rc_out_valid         (rc_out_valid),
    .rc_out_kind          (rc_out_kind),
    .rc_out_data          (rc_out_data)
  );

endmodule
