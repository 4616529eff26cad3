module frame_tracker
  import dd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         frame_start,
  input  logic                         start_inverse,
  input  logic [2:0]                   start_pass,
  input  logic                         start_write,
  input  logic                         start_first,
  input  logic                         start_last,
  input  logic [4:0]                   start_mag_shift,

  input  logic                         out_start,
  input  logic signed [WORD_WIDTH-1:0] out_real,
  input  logic signed [WORD_WIDTH-1:0] out_imag,

  output logic                         element_valid,
  output logic                         element_inverse,
  output logic [2:0]                   element_pass,
  output logic                         element_write,
  output logic                         element_first,
  output logic                         element_last,
  output logic [4:0]                   element_mag_shift,
  output logic [7:0]                   element_position,
  output logic signed [WORD_WIDTH-1:0] element_real,
  output logic signed [WORD_WIDTH-1:0] element_imag
);

  localparam int TAG_WIDTH = 12;

  // frames in flight, at most two because L < 512
  logic [TAG_WIDTH-1:0] start_tag;
  logic [TAG_WIDTH-1:0] queue [2];
  logic [1:0]           queue_count;
  logic [1:0]           queue_free_slot;

  assign start_tag = {start_inverse, start_pass, start_write, start_first, start_last, start_mag_shift};
  assign queue_free_slot = queue_count - {1'b0, out_start};

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + {1'b0, frame_start} - {1'b0, out_start};
  end

  always_ff @(posedge clk) begin
    if (out_start)
      queue[0] <= queue[1];
    if (frame_start && queue_free_slot == 2'd0)
      queue[0] <= start_tag;
    if (frame_start && queue_free_slot == 2'd1)
      queue[1] <= start_tag;
  end

  // output position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_position <= 8'd0;
    end else if (out_start) begin
      element_valid <= 1'b1;
      element_position <= 8'd0;
    end else if (element_valid) begin
      element_valid <= element_position != 8'd255;
      element_position <= element_position + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_start)
      {element_inverse, element_pass, element_write, element_first, element_last, element_mag_shift} <= queue[0];
  end

  always_ff @(posedge clk) begin
    element_real <= out_real;
    element_imag <= out_imag;
  end

  // Checks start eight cycles after the reset, since a start state before it can hold a frame
  // marker without a tag.
  no_frame_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_start && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      |-> queue_count != 2'd0)
    else $error("transform output frame without a tag");

endmodule
