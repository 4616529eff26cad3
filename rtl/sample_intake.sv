module sample_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_valid,
  input  logic        ring_busy,
  output logic        ring_write,
  output logic [7:0]  ring_address,
  output logic [31:0] ring_data,
  output logic        block_ahead,
  output logic        block_done,
  output logic [15:0] block_number,
  output logic [15:0] block_count,
  output logic        overrun_set
);

  // sample port
  // Two stages ahead of the reset check match the retiming of the core reset, so a sample is taken
  // exactly when rst_n is high in its own cycle.
  logic       pin_valid;
  logic [7:0] pin_i;
  logic [7:0] pin_q;
  logic       aligned_valid;
  logic [7:0] aligned_i;
  logic [7:0] aligned_q;
  logic       arrived;
  logic [7:0] arrived_i;
  logic [7:0] arrived_q;

  always_ff @(posedge clk) begin
    pin_valid <= sample_valid;
    pin_i <= sample_i;
    pin_q <= sample_q;
    aligned_valid <= pin_valid;
    aligned_i <= pin_i;
    aligned_q <= pin_q;
  end

  // intake gate
  // The two stages above stay on the free clock, as a sample can come in any cycle. The gate opens
  // behind them for each sample, while the queue holds a sample and until a block's completion has passed.
  logic       intake_gate_open;
  logic       intake_clk;
  logic [4:0] queue_count;
  logic [1:0] completion_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      intake_gate_open <= 1'b1;
    else
      intake_gate_open <= pin_valid || aligned_valid || arrived || queue_count != 5'd0 || completion_hold != 2'd0;
  end

  clock_gate #(.DRIVE(1)) u_intake_clock_gate (
    .clk(clk),
    .enable(intake_gate_open || !rst_n),
    .test_enable(test_enable),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n)
      arrived <= 1'b0;
    else
      arrived <= aligned_valid;
  end

  // only read with arrived, so they follow the aligned stage while the gate is open
  always_ff @(posedge intake_clk) begin
    arrived_i <= aligned_i;
    arrived_q <= aligned_q;
  end

  // arrival index, counting dropped samples too
  logic [15:0] arrival_index;

  always_ff @(posedge intake_clk) begin
    if (!rst_n)
      arrival_index <= 16'd0;
    else if (arrived)
      arrival_index <= arrival_index + 16'd1;
  end

  // write queue
  logic [31:0] queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic        push;
  logic        pop;

  // After a completing write the ring is left alone for two cycles, until the broadcast has started
  // reading the block's oldest sample, which the next write would overwrite.
  assign push = arrived && queue_count != 5'd16;
  assign pop = queue_count != 5'd0 && !ring_busy && completion_hold == 2'd0;

  always_ff @(posedge intake_clk) begin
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

  always_ff @(posedge intake_clk) begin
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

  always_ff @(posedge intake_clk) begin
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

  assign block_ahead = completes;
  assign block_number = block_count;

endmodule
