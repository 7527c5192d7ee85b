// Discriminator package

package discriminator_pkg;

  // Lane count, 4 or 8
  localparam int MAC_LANES = 8;

  // Stream
  localparam int TONES = 8;
  localparam int QUADRATURES = 2 * TONES;
  localparam int SAMPLE_WIDTH = 16;
  localparam int STREAM_WIDTH = QUADRATURES * SAMPLE_WIDTH;
  localparam int FACE_WIDTH = STREAM_WIDTH / 2;
  localparam int STRIDE_INDEX_WIDTH = 4;
  localparam int COLUMN_WIDTH = 4;

  // Matrix and MAC lanes
  localparam int COEFFICIENT_WIDTH = 12;
  localparam int BANK_ROWS = 8;
  localparam int BANK_DATA_WIDTH = BANK_ROWS * COEFFICIENT_WIDTH;
  localparam int ROWS_PER_LANE = QUADRATURES / MAC_LANES;
  localparam int SLOT_WIDTH = $clog2(ROWS_PER_LANE);
  localparam int SLOTS_PER_BANK = BANK_ROWS / MAC_LANES;
  localparam int STRIDE_CYCLES = QUADRATURES * ROWS_PER_LANE;
  localparam int READ_INDEX_WIDTH = $clog2(STRIDE_CYCLES);
  localparam int ROW_SUM_WIDTH = 32;
  localparam int ROUND_SHIFT = 10;
  localparam int ROW_RESULT_WIDTH = 22;

  // Accumulator file
  localparam int ENTRIES = 16;
  localparam int ENTRY_WIDTH = 4;
  localparam int SUM_WIDTH = 24;
  localparam int READ_PORTS = 8;
  localparam int SCORE_OPERANDS = 6;
  localparam int WRITE_BACK_PORT = 6;
  localparam int RING_PORT = 7;

  // Memories
  localparam int MEMORY_ADDRESS_WIDTH = 8;
  localparam int WIDE_WIDTH = 128;
  localparam int NARROW_WIDTH = 64;
  localparam int WEIGHT_ROW_WIDTH = WIDE_WIDTH + NARROW_WIDTH;
  localparam int RECORD_WIDTH = WEIGHT_ROW_WIDTH / 2;

  // Scoring
  localparam int SCORE_WIDTH = 30;
  localparam int PAIRS = 28;
  localparam int PAIR_WIDTH = 5;
  localparam int TONE_WIDTH = 3;
  localparam int DECISION_WIDTH = 72;

  // Pipeline latencies in clock cycles
  localparam int MAC_LANE_LATENCY = 3;
  localparam int SCORE_LANE_LATENCY = 4;

  // Ring requests
  localparam int REQUEST_DATA_WIDTH = 135;
  localparam int RESPONSE_WIDTH = 30;
  localparam logic [2:0] OPCODE_WRITE_ROW = 3'd1;
  localparam logic [2:0] OPCODE_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OPCODE_READ_ENTRY = 3'd3;
  localparam logic [2:0] OPCODE_WRITE_REG = 3'd4;
  localparam logic [2:0] OPCODE_READ_REG = 3'd5;
  localparam logic [2:0] SELECT_MATRIX_BANK_0 = 3'd0;
  localparam logic [2:0] SELECT_LANE_A_WIDE = 3'd2;
  localparam logic [2:0] SELECT_LANE_B_NARROW = 3'd5;

  // Control and status registers
  localparam logic [7:0] REGISTER_STATUS = 8'd0;
  localparam logic [7:0] REGISTER_DROPPED = 8'd1;
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_BUSY_WRITE = 1;
  localparam int STATUS_WINDOW_DISCARD = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_PENDING_FINAL = 4;
  localparam int DROPPED_WIDTH = 16;

  // Stride tag, carried from the stride buffer to the output register
  typedef struct packed {
    logic [STRIDE_INDEX_WIDTH-1:0] index;
    logic                          is_final;
    logic                          restart;
  } stride_tag_t;

  // Scoring lane tag, one per pair
  typedef struct packed {
    logic                  is_final;
    logic                  stride_last;
    logic                  tone_last;
    logic [1:0]            number;
    logic [TONE_WIDTH-1:0] tone;
  } pair_tag_t;

  localparam int PAIR_TAG_WIDTH = $bits(pair_tag_t);

endpackage
