module code_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         code_read,
  input  logic [7:0]   code_bin,
  output logic [127:0] code_word,
  input  logic         code_busy,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_bin,
  input  logic [1:0]   access_segment,
  input  logic [31:0]  access_data,
  input  logic [3:0]   access_strobe,
  output logic         access_done,
  output logic         access_done_write,
  output logic [31:0]  access_read_data
);

  // access sequence, read-modify-write for writes
  // An access takes the port for four cycles after it is granted, and code_busy rises eight cycles
  // before the first code read, so the code passes never meet an access.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    MERGE,
    DONE
  } access_state_t;

  access_state_t state;
  logic          op_write;
  logic [7:0]    op_bin;
  logic [1:0]    op_segment;
  logic [31:0]   op_data;
  logic [3:0]    op_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_valid && !code_busy)
            state <= READ;
        end
        READ: state <= WAIT;
        WAIT: state <= MERGE;
        MERGE: state <= DONE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      op_write <= access_write;
      op_bin <= access_bin;
      op_segment <= access_segment;
      op_data <= access_data;
      op_strobe <= access_strobe;
    end
  end

  assign access_done = state == DONE;
  assign access_done_write = op_write;

  // macro port
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  assign ram_write = state == MERGE && op_write;
  assign ram_enable = code_read || state == READ || ram_write;
  assign ram_address = code_read ? code_bin : op_bin;

  sram_1rw_256x128 u_sram (
    .clk(clk),
    .test_enable(test_enable),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    code_word <= ram_read_data;
  end

  // merge of the written lane
  always_comb begin
    ram_write_data = code_word;
    for (int segment = 0; segment < 4; segment++) begin
      for (int b = 0; b < 4; b++) begin
        if (op_segment == 2'(segment) && op_strobe[b])
          ram_write_data[32 * segment + 8 * b +: 8] = op_data[8 * b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      case (op_segment)
        2'd0: access_read_data <= code_word[31:0];
        2'd1: access_read_data <= code_word[63:32];
        2'd2: access_read_data <= code_word[95:64];
        default: access_read_data <= code_word[127:96];
      endcase
    end
  end

  // Checks start eight cycles after the reset, since a start state before it can hold any request.
  no_access_in_passes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    code_read && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
      |-> state == IDLE || state == DONE)
    else $error("code store access during the code passes");

endmodule
