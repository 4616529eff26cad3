`timescale 1ns / 1ps

module corr_part_tb;
  import dd_pkg::*;

  localparam int TIMEOUT = 200;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // top side: reset retiming, broadcast, neighbour relay
  logic rst_n = 1'b0;
  logic inner_rst_n;
  logic outer_rst_n;
  logic [BEAT_WIDTH-1:0] bc_top = '0;

  always_ff @(posedge clk) begin
    inner_rst_n <= rst_n;
    outer_rst_n <= inner_rst_n;
  end

  logic [BEAT_WIDTH-1:0]   bc_in [4];
  logic [BEAT_WIDTH-1:0]   bc_out [4];
  logic                    rc_in_valid [4];
  logic                    rc_in_kind [4];
  logic [RECORD_WIDTH-1:0] rc_in_data [4];
  logic                    rc_out_valid [4];
  logic                    rc_out_kind [4];
  logic [RECORD_WIDTH-1:0] rc_out_data [4];
  logic                    nxi_lag_out_valid [4];
  logic [6:0]              nxi_lag_out [4];
  logic                    nxi_lag_in_valid [4];
  logic [6:0]              nxi_lag_in [4];
  logic                    nxi_value_out_valid [4];
  logic [15:0]             nxi_value_out [4];
  logic                    nxi_value_in_valid [4];
  logic [15:0]             nxi_value_in [4];
  logic                    nxo_lag_out_valid [4];
  logic [6:0]              nxo_lag_out [4];
  logic                    nxo_lag_in_valid [4];
  logic [6:0]              nxo_lag_in [4];
  logic                    nxo_value_out_valid [4];
  logic [15:0]             nxo_value_out [4];
  logic                    nxo_value_in_valid [4];
  logic [15:0]             nxo_value_in [4];

  assign bc_in[1] = bc_top;
  assign bc_in[2] = bc_top;
  assign bc_in[0] = bc_out[1];
  assign bc_in[3] = bc_out[2];

  assign rc_in_valid[0] = 1'b0;
  assign rc_in_kind[0] = 1'b0;
  assign rc_in_data[0] = '0;
  assign rc_in_valid[3] = 1'b0;
  assign rc_in_kind[3] = 1'b0;
  assign rc_in_data[3] = '0;
  assign rc_in_valid[1] = rc_out_valid[0];
  assign rc_in_kind[1] = rc_out_kind[0];
  assign rc_in_data[1] = rc_out_data[0];
  assign rc_in_valid[2] = rc_out_valid[3];
  assign rc_in_kind[2] = rc_out_kind[3];
  assign rc_in_data[2] = rc_out_data[3];

  // outer pairs joined directly, the inner sides of 1 and 2 through a register each way
  assign nxi_lag_in_valid[0] = nxo_lag_out_valid[1];
  assign nxi_lag_in[0] = nxo_lag_out[1];
  assign nxi_value_in_valid[0] = nxo_value_out_valid[1];
  assign nxi_value_in[0] = nxo_value_out[1];
  assign nxo_lag_in_valid[1] = nxi_lag_out_valid[0];
  assign nxo_lag_in[1] = nxi_lag_out[0];
  assign nxo_value_in_valid[1] = nxi_value_out_valid[0];
  assign nxo_value_in[1] = nxi_value_out[0];

  assign nxi_lag_in_valid[3] = nxo_lag_out_valid[2];
  assign nxi_lag_in[3] = nxo_lag_out[2];
  assign nxi_value_in_valid[3] = nxo_value_out_valid[2];
  assign nxi_value_in[3] = nxo_value_out[2];
  assign nxo_lag_in_valid[2] = nxi_lag_out_valid[3];
  assign nxo_lag_in[2] = nxi_lag_out[3];
  assign nxo_value_in_valid[2] = nxi_value_out_valid[3];
  assign nxo_value_in[2] = nxi_value_out[3];

  assign nxo_lag_in_valid[0] = 1'b0;
  assign nxo_lag_in[0] = '0;
  assign nxo_value_in_valid[0] = 1'b0;
  assign nxo_value_in[0] = '0;
  assign nxo_lag_in_valid[3] = 1'b0;
  assign nxo_lag_in[3] = '0;
  assign nxo_value_in_valid[3] = 1'b0;
  assign nxo_value_in[3] = '0;

  always_ff @(posedge clk) begin
    nxi_lag_in_valid[1] <= nxi_lag_out_valid[2];
    nxi_lag_in[1] <= nxi_lag_out[2];
    nxi_value_in_valid[1] <= nxi_value_out_valid[2];
    nxi_value_in[1] <= nxi_value_out[2];
    nxi_lag_in_valid[2] <= nxi_lag_out_valid[1];
    nxi_lag_in[2] <= nxi_lag_out[1];
    nxi_value_in_valid[2] <= nxi_value_out_valid[1];
    nxi_value_in[2] <= nxi_value_out[1];
  end

  // the four partitions
  for (genvar q = 0; q < 4; q++) begin : g_part
    logic [PART_CHAINS-1:0] scan_out;

    corr_part u_corr (
      .clk                 (clk),
      .rst_n               ((q == 0 || q == 3) ? outer_rst_n : inner_rst_n),
      .part_id             (2'(q)),
      .scan_en             (1'b0),
      .scan_in             ('0),
      .scan_out            (scan_out),
      .bc_in_data          (bc_in[q]),
      .bc_out_data         (bc_out[q]),
      .rc_in_valid         (rc_in_valid[q]),
      .rc_in_kind          (rc_in_kind[q]),
      .rc_in_data          (rc_in_data[q]),
      .rc_out_valid        (rc_out_valid[q]),
      .rc_out_kind         (rc_out_kind[q]),
      .rc_out_data         (rc_out_data[q]),
      .nxi_lag_out_valid   (nxi_lag_out_valid[q]),
      .nxi_lag_out         (nxi_lag_out[q]),
      .nxi_lag_in_valid    (nxi_lag_in_valid[q]),
      .nxi_lag_in          (nxi_lag_in[q]),
      .nxi_value_out_valid (nxi_value_out_valid[q]),
      .nxi_value_out       (nxi_value_out[q]),
      .nxi_value_in_valid  (nxi_value_in_valid[q]),
      .nxi_value_in        (nxi_value_in[q]),
      .nxo_lag_out_valid   (nxo_lag_out_valid[q]),
      .nxo_lag_out         (nxo_lag_out[q]),
      .nxo_lag_in_valid    (nxo_lag_in_valid[q]),
      .nxo_lag_in          (nxo_lag_in[q]),
      .nxo_value_out_valid (nxo_value_out_valid[q]),
      .nxo_value_out       (nxo_value_out[q]),
      .nxo_value_in_valid  (nxo_value_in_valid[q]),
      .nxo_value_in        (nxo_value_in[q])
    );

    always @(posedge clk)
      if (scan_out !== '0)
        fail($sformatf("partition %0d scan_out not low", q));

    // control outputs known once the reset has reached every partition
    always @(posedge clk)
      if (outer_rst_n === 1'b1 && $isunknown({bc_out[q][39:37], rc_out_valid[q], nxi_lag_out_valid[q],
                                               nxi_value_out_valid[q], nxo_lag_out_valid[q], nxo_value_out_valid[q]}))
        fail($sformatf("partition %0d has an unknown control output", q));
  end

  // relay delay: two cycles at every partition
  logic [BEAT_WIDTH-1:0] relay_history [4][2];
  int relay_checked = 0;

  always @(posedge clk) begin
    if (outer_rst_n && cycle > 8) begin
      for (int q = 0; q < 4; q++) begin
        if (bc_out[q] !== relay_history[q][1])
          fail($sformatf("partition %0d relay out %h, two cycles before %h", q, bc_out[q], relay_history[q][1]));
      end
      relay_checked++;
    end
    for (int q = 0; q < 4; q++) begin
      relay_history[q][1] = relay_history[q][0];
      relay_history[q][0] = bc_in[q];
    end
  end


  // transform frame starts of partition 1
  int frame_starts [$];

  always @(posedge clk)
    if (g_part[1].u_corr.fft_in_start)
      frame_starts.push_back(cycle);

  // return chain beats at the top and between partitions
  typedef struct {
    int cycle;
    int source;
    logic [RECORD_WIDTH-1:0] data;
  } beat_t;

  beat_t read_answers [$];
  beat_t records [$];
  beat_t outer_records [$];

  always @(posedge clk) begin
    for (int q = 1; q <= 2; q++) begin
      if (rc_out_valid[q] === 1'b1) begin
        if (rc_out_kind[q])
          read_answers.push_back('{cycle, q, rc_out_data[q]});
        else
          records.push_back('{cycle, q, rc_out_data[q]});
      end
    end
    for (int q = 0; q <= 3; q += 3)
      if (rc_out_valid[q] === 1'b1 && rc_out_kind[q] == RC_PEAK)
        outer_records.push_back('{cycle, q, rc_out_data[q]});
  end

  // last map write of a LAST block in every partition
  int last_write [4];
  int last_write_count [4];

  for (genvar q = 0; q < 4; q++) begin : g_probe
    always @(posedge clk) begin
      if (g_part[q].u_corr.u_map_accum.write_valid && g_part[q].u_corr.u_map_accum.write_last_cell
          && g_part[q].u_corr.u_map_accum.write_block_last) begin
        last_write[q] = cycle;
        last_write_count[q]++;
      end
    end
  end

  // neighbour exchange: lag requests seen at each partition and the answers it sent
  typedef struct {
    int part;
    int outer;
    int lag;
    int value;
  } answer_t;

  int lag_request [4][2];
  int lag_sent [4][2];
  answer_t answers [$];

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (nxi_lag_in_valid[q] === 1'b1)
        lag_request[q][0] = nxi_lag_in[q];
      if (nxo_lag_in_valid[q] === 1'b1)
        lag_request[q][1] = nxo_lag_in[q];
      if (nxi_lag_out_valid[q] === 1'b1)
        lag_sent[q][0]++;
      if (nxo_lag_out_valid[q] === 1'b1)
        lag_sent[q][1]++;
      if (nxi_value_out_valid[q] === 1'b1)
        answers.push_back('{q, 0, lag_request[q][0], nxi_value_out[q]});
      if (nxo_value_out_valid[q] === 1'b1)
        answers.push_back('{q, 1, lag_request[q][1], nxo_value_out[q]});
    end
  end

  // peak chain collisions seen in partition 1
  int forward_collisions = 0;
  int own_collisions = 0;

  always @(posedge clk) begin
    if (g_part[1].u_corr.u_peak_chain.send_pending && g_part[1].u_corr.u_peak_chain.forward_read)
      forward_collisions++;
    if (g_part[1].u_corr.u_peak_chain.send_pending && g_part[1].u_corr.u_peak_chain.read_pending)
      own_collisions++;
  end

  // stimulus
  logic [7:0]  sample_i [256];
  logic [7:0]  sample_q [256];
  logic [15:0] code_real [256];
  logic [15:0] code_imag [256];
  int gap = CODE_GAP;
  int prod_shift = 4;
  int mag_shift = 1;
  int block_number = 0;
  int last_code_cycle;

  // the stimulus resumes after the monitors of the same edge have run
  task automatic send(input logic [BEAT_WIDTH-1:0] beat);
    bc_top <= beat;
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle(input int count);
    for (int n = 0; n < count; n++)
      send('0);
  endtask

  task automatic send_block(input bit write, input bit first, input bit last);
    send({BEAT_HEADER, 9'd0, 5'(mag_shift), 4'(prod_shift), last, first, write, 16'(block_number)});
    for (int n = 0; n < 256; n++)
      send({BEAT_SAMPLE, 21'd0, sample_q[n], sample_i[n]});
    idle(gap);
    for (int c = 0; c < 2048; c++)
      send({BEAT_CODE, 5'd0, code_imag[c % 256], code_real[c % 256]});
    last_code_cycle = cycle - 1;
    block_number++;
  endtask

  // map read through the broadcast and the return chain
  task automatic read_cell(input int part, input int bin, input int lag, output int value);
    int waited;
    int answers_before;
    answers_before = read_answers.size();
    send({BEAT_READ, 25'd0, 2'(part), 3'(bin), 7'(lag)});
    waited = 0;
    while (read_answers.size() == answers_before && waited < TIMEOUT) begin
      send('0);
      waited++;
    end
    value = -1;
    if (read_answers.size() == answers_before) begin
      fail($sformatf("no answer to the read of partition %0d bin %0d lag %0d", part, bin, lag));
    end else begin
      beat_t answer;
      answer = read_answers.pop_front();
      value = int'(answer.data[15:0]);
      if (answer.source != (part < 2 ? 1 : 2))
        fail($sformatf("read of partition %0d answered on side %0d", part, answer.source));
      if (answer.data[RECORD_WIDTH-1:16] != '0)
        fail("read answer with upper bits set");
      if (read_answers.size() != 0)
        fail("more than one read answer");
    end
  endtask

  int map_first [4][8][128];
  int map [4][8][128];

  task automatic read_map(output int cells [4][8][128]);
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < 8; b++)
        for (int l = 0; l < 128; l++)
          read_cell(q, b, l, cells[q][b][l]);
  endtask

  // expected record of partitions first to last from a map readout
  function automatic logic [RECORD_WIDTH-1:0] expected_record(input int cells [4][8][128], input int first, input int last);
    int best_value;
    int best_part;
    int best_bin;
    int best_lag;
    int minus;
    int plus;
    int lower;
    int higher;
    best_value = -1;
    best_part = 0;
    best_bin = 0;
    best_lag = 0;
    for (int q = first; q <= last; q++)
      for (int b = 0; b < 8; b++)
        for (int l = 0; l < 128; l++)
          if (cells[q][b][l] > best_value) begin
            best_value = cells[q][b][l];
            best_part = q;
            best_bin = b;
            best_lag = l;
          end
    minus = best_lag == 0 ? 0 : cells[best_part][best_bin][best_lag - 1];
    plus = best_lag == 127 ? 0 : cells[best_part][best_bin][best_lag + 1];
    if (best_bin > 0)
      lower = cells[best_part][best_bin - 1][best_lag];
    else
      lower = best_part == 0 ? 0 : cells[best_part - 1][7][best_lag];
    if (best_bin < 7)
      higher = cells[best_part][best_bin + 1][best_lag];
    else
      higher = best_part == 3 ? 0 : cells[best_part + 1][0][best_lag];
    return {16'(higher), 16'(lower), 16'(plus), 16'(minus), 2'(best_part), 3'(best_bin), 7'(best_lag), 16'(best_value)};
  endfunction

  function automatic string show(input logic [RECORD_WIDTH-1:0] record);
    return $sformatf("value %0d part %0d bin %0d lag %0d minus %0d plus %0d lower %0d higher %0d",
                     record[15:0], record[27:26], record[25:23], record[22:16],
                     record[43:28], record[59:44], record[75:60], record[91:76]);
  endfunction

  // records of one LAST block, checked against a map readout
  task automatic check_records(input int cells [4][8][128], input string label);
    logic [RECORD_WIDTH-1:0] want;
    if (records.size() != 2) begin
      fail($sformatf("%s: %0d records at the top, expected 2", label, records.size()));
    end else begin
      for (int n = 0; n < 2; n++) begin
        beat_t got;
        got = records[n];
        want = got.source == 1 ? expected_record(cells, 0, 1) : expected_record(cells, 2, 3);
        if (got.data !== want)
          fail($sformatf("%s: record from side %0d\n  got  %s\n  want %s", label, got.source, show(got.data), show(want)));
      end
    end
    if (outer_records.size() != 2) begin
      fail($sformatf("%s: %0d records from the outer partitions, expected 2", label, outer_records.size()));
    end else begin
      for (int n = 0; n < 2; n++) begin
        beat_t got;
        got = outer_records[n];
        want = expected_record(cells, got.source, got.source);
        if (got.data !== want)
          fail($sformatf("%s: record of partition %0d\n  got  %s\n  want %s", label, got.source, show(got.data), show(want)));
      end
    end
  endtask

  // neighbour answers of one LAST block
  task automatic check_answers(input int cells [4][8][128], input string label);
    int expected_count;
    expected_count = 6;
    if (answers.size() != expected_count)
      fail($sformatf("%s: %0d neighbour answers, expected %0d", label, answers.size(), expected_count));
    foreach (answers[n]) begin
      int q;
      int lower_side;
      int bin;
      q = answers[n].part;
      lower_side = (q >= 2) ? !answers[n].outer : answers[n].outer;
      bin = lower_side ? 0 : 7;
      if (q == 0 && answers[n].outer)
        fail($sformatf("%s: partition 0 answered on its outer side", label));
      if (q == 3 && answers[n].outer)
        fail($sformatf("%s: partition 3 answered on its outer side", label));
      if (answers[n].value != cells[q][bin][answers[n].lag])
        fail($sformatf("%s: partition %0d answered %0d for lag %0d, map bin %0d holds %0d", label, q,
                       answers[n].value, answers[n].lag, bin, cells[q][bin][answers[n].lag]));
    end
    for (int q = 0; q < 4; q++)
      for (int side = 0; side < 2; side++)
        if (lag_sent[q][side] != 1)
          fail($sformatf("%s: partition %0d sent its lag %0d times on side %0d", label, q, lag_sent[q][side], side));
  endtask

  task automatic clear_chain();
    records.delete();
    outer_records.delete();
    answers.delete();
    for (int q = 0; q < 4; q++)
      for (int side = 0; side < 2; side++)
        lag_sent[q][side] = 0;
  endtask

  int latency_outer;
  int write_after_code;
  int latency_inner;
  int latency_inner_from_outer;

  initial begin
    int value;
    int seed;
    int saturated;
    int largest;
    string dump_name;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("prod_shift=%d", prod_shift));
    void'($value$plusargs("mag_shift=%d", mag_shift));
    void'($urandom(seed));
    for (int n = 0; n < 256; n++) begin
      sample_i[n] = 8'($urandom);
      sample_q[n] = 8'($urandom);
      code_real[n] = 16'($urandom);
      code_imag[n] = 16'($urandom);
    end

    rst_n = 1'b0;
    idle(40);
    rst_n = 1'b1;
    idle(10);

    // first block of a dwell
    send_block(1'b1, 1'b1, 1'b0);
    idle(400);
    if (frame_starts.size() != 9) begin
      fail($sformatf("%0d transform frames started, expected 9", frame_starts.size()));
    end else begin
      if (frame_starts[1] - frame_starts[0] != 256 + CODE_GAP)
        fail($sformatf("forward frame to pass 0 is %0d cycles", frame_starts[1] - frame_starts[0]));
      for (int n = 2; n < 9; n++)
        if (frame_starts[n] - frame_starts[n-1] != 256)
          fail($sformatf("pass %0d starts %0d cycles after pass %0d", n - 1, frame_starts[n] - frame_starts[n-1], n - 2));
    end
    read_map(map_first);
    largest = 0;
    saturated = 0;
    foreach (map_first[q, b, l]) begin
      if (map_first[q][b][l] > largest)
        largest = map_first[q][b][l];
      if (map_first[q][b][l] == 65535)
        saturated++;
    end
    $display("first block: largest cell %0d, %0d saturated", largest, saturated);
    if ($value$plusargs("dump=%s", dump_name)) begin
      int file;
      file = $fopen(dump_name, "w");
      $fdisplay(file, "shifts %0d %0d %0d", prod_shift, mag_shift, WORD_WIDTH);
      for (int n = 0; n < 256; n++)
        $fdisplay(file, "beat %0d %0d %0d %0d", $signed(sample_i[n]), $signed(sample_q[n]), $signed(code_real[n]), $signed(code_imag[n]));
      foreach (map_first[q, b, l])
        $fdisplay(file, "cell %0d %0d %0d %0d", q, b, l, map_first[q][b][l]);
      $fclose(file);
    end
    if (records.size() != 0 || answers.size() != 0)
      fail("peak record or neighbour answer after a block without LAST");

    // settling block writes nothing
    send_block(1'b0, 1'b0, 1'b0);
    idle(400);
    read_map(map);
    foreach (map[q, b, l])
      if (map[q][b][l] != map_first[q][b][l])
        fail($sformatf("settling block changed partition %0d bin %0d lag %0d", q, b, l));

    // last block of the dwell adds the same cells again
    clear_chain();
    send_block(1'b1, 1'b0, 1'b1);
    idle(400);
    latency_outer = outer_records.size() > 0 ? outer_records[0].cycle - last_write[outer_records[0].source] : -1;
    foreach (records[n]) begin
      if (records[n].source == 1) begin
        latency_inner = records[n].cycle - last_write[1];
        latency_inner_from_outer = records[n].cycle - last_write[0];
      end
    end
    $display("relay delay 2 cycles checked on %0d cycles", relay_checked);
    $display("last map write to peak record on rc_out: outer partition %0d cycles, inner partition %0d cycles (%0d from the outer partition's last write)",
             latency_outer, latency_inner, latency_inner_from_outer);
    write_after_code = last_write[1] - last_code_cycle;
    $display("last map write of partition 1 %0d cycles after the last code beat at its inner edge, partition 0 %0d cycles",
             write_after_code, last_write[0] - last_code_cycle);
    read_map(map);
    saturated = 0;
    foreach (map[q, b, l]) begin
      int want;
      want = 2 * map_first[q][b][l] > 65535 ? 65535 : 2 * map_first[q][b][l];
      if (map[q][b][l] != want)
        fail($sformatf("partition %0d bin %0d lag %0d holds %0d after two blocks of %0d", q, b, l, map[q][b][l], map_first[q][b][l]));
      if (map[q][b][l] == 65535)
        saturated++;
    end
    $display("last block: %0d saturated cells", saturated);
    check_records(map, "two-block dwell");
    check_answers(map, "two-block dwell");
    foreach (records[n])
      $display("record from side %0d: %s", records[n].source, show(records[n].data));

    // one-block dwells with a map read of partition 0 or 1 timed against the record in partition 1
    for (int read_part = 0; read_part < 2; read_part++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int start;
        clear_chain();
        send_block(1'b1, 1'b1, 1'b1);
        start = latency_inner + write_after_code - (read_part == 0 ? 13 : 9) + offset;
        if (start > 0)
          idle(start);
        read_cell(read_part, 3, 17, value);
        if (value != map_first[read_part][3][17])
          fail($sformatf("sweep read returned %0d, map holds %0d", value, map_first[read_part][3][17]));
        idle(100);
        check_records(map_first, $sformatf("one-block dwell, read of partition %0d at offset %0d", read_part, offset));
        check_answers(map_first, $sformatf("one-block dwell, read of partition %0d at offset %0d", read_part, offset));
      end
    end
    $display("read data and peak record met in partition 1 in %0d cycles (forwarded) and %0d cycles (own)",
             forward_collisions, own_collisions);
    if (forward_collisions == 0 || own_collisions == 0)
      fail("the sweep did not make both kinds of read data meet a peak record");

    for (int q = 0; q < 4; q++)
      if (last_write_count[q] != 15)
        fail($sformatf("partition %0d wrote the last cell of %0d LAST blocks", q, last_write_count[q]));

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
