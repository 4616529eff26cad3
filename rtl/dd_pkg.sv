package dd_pkg;

  // sizing
  localparam int WORD_WIDTH = 14;
  localparam int CLAMP_LIMIT = 5 * (1 << (WORD_WIDTH - 4));

  // broadcast beat
  localparam int BEAT_WIDTH = 40;
  localparam logic [2:0] BEAT_IDLE = 3'd0;
  localparam logic [2:0] BEAT_HEADER = 3'd1;
  localparam logic [2:0] BEAT_SAMPLE = 3'd2;
  localparam logic [2:0] BEAT_CODE = 3'd3;
  localparam logic [2:0] BEAT_READ = 3'd4;

  // block schedule
  localparam int FRAME_LENGTH = 256;
  localparam int PASS_COUNT = 8;
  localparam int CODE_GAP = 320;
  localparam int FFT_LATENCY_MAX = 290;
  localparam int SETTLE_BLOCKS = 3;

  // return chain
  localparam int RECORD_WIDTH = 92;
  localparam logic RC_PEAK = 1'b0;
  localparam logic RC_READ = 1'b1;

  // scan
  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_CHAINS + 4 * PART_CHAINS;

endpackage
