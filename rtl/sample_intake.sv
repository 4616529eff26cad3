module sample_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_valid,
  input  logic        ring_busy,
  output logic        ring_write,
  output logic [7:0]  ring_address,
  output logic [31:0] ring_data,
  output logic        block_done,
  output logic [15:0] block_number,
  output logic [15:0] block_count,
  output logic        overrun_set
);

  // sample port
  logic       arrived;
  logic [7:0] arrived_i;
  logic [7:0] arrived_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrived <= 1'b0;
    else
      arrived <= sample_valid;
  end

  always_ff @(posedge clk) begin
    arrived_i <= sample_i;
    arrived_q <= sample_q;
  end

  // arrival index, counting dropped samples too
  logic [15:0] arrival_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_index <= 16'd0;
    else if (arrived)
      arrival_index <= arrival_index + 16'd1;
  end

  // write queue
  logic [31:0] queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        push;
  logic        pop;
  logic [1:0]  completion_hold;

  // After a completing write the ring is left alone for two cycles, until the broadcast has started
  // reading the block's oldest sample, which the next write would overwrite.
  assign push = arrived && queue_count != 5'd16;
  assign pop = queue_count != 5'd0 && !ring_busy && completion_hold == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
      overrun_set <= 1'b0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 4'd1;
      if (pop)
        queue_head <= queue_head + 4'd1;
      if (push && !pop)
        queue_count <= queue_count + 5'd1;
      else if (pop && !push)
        queue_count <= queue_count - 5'd1;
      overrun_set <= arrived && queue_count == 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_tail] <= {arrival_index, arrived_q, arrived_i};
  end

  // ring writes
  logic [7:0] write_address;
  logic       ring_primed;
  logic       completes;

  assign ring_write = pop;
  assign ring_address = write_address;
  assign ring_data = queue[queue_head];
  assign completes = pop && write_address[6:0] == 7'd127 && (ring_primed || write_address[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      ring_primed <= 1'b0;
      completion_hold <= 2'd0;
      block_done <= 1'b0;
      block_count <= 16'd0;
    end else begin
      if (pop)
        write_address <= write_address + 8'd1;
      if (pop && write_address == 8'd255)
        ring_primed <= 1'b1;
      completion_hold <= {completion_hold[0], completes};
      block_done <= completes;
      if (block_done)
        block_count <= block_count + 16'd1;
    end
  end

  assign block_number = block_count;

endmodule
