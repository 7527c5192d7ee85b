// Ring frame building and checking

package ring_frames_pkg;

  typedef enum int {
    NOP = 0,
    WRITE_ROW = 1,
    WRITE_ENTRY = 2,
    READ_ENTRY = 3,
    WRITE_REG = 4,
    READ_REG = 5,
    FETCH = 6,
    RESERVED = 7
  } opcode_t;

  localparam logic [14:0] CHECK_START = 15'h2AAA;
  localparam int STATUS_RETURN_VALID = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_FRAME_ERROR = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_ABANDONED = 5;

  typedef logic [15:0] frame_t [$];

  // Static methods stay out of line in the simulator, which keeps the bench quick to build
  class ring_frame;

    // Words of a frame, check word included; 0 for the reserved opcode
    static function int length(int opcode);
      case (opcode)
        NOP: return 2;
        WRITE_ROW: return 12;
        WRITE_ENTRY: return 5;
        READ_ENTRY: return 3;
        WRITE_REG: return 5;
        READ_REG: return 3;
        FETCH: return 5;
        default: return 0;
      endcase
    endfunction

    static function logic [15:0] header(int hop, int opcode, int select);
      return {1'b1, 4'(hop), 3'(opcode), 3'(select), 5'd0};
    endfunction

    // Check word over the first `count` words, the header's hop taken as 0
    static function logic [14:0] check(frame_t words, int count);
      logic [14:0] value;
      logic [14:0] word;
      value = CHECK_START;
      for (int i = 0; i < count; i++) begin
        word = words[i][14:0];
        if (i == 0)
          word[14:11] = 4'd0;
        value = {value[13:0], value[14]} ^ word;
      end
      return value;
    endfunction

    // Close a frame with its check word
    static function frame_t seal(frame_t words);
      frame_t sealed;
      sealed = words;
      sealed.push_back({1'b1, check(words, words.size())});
      return sealed;
    endfunction

    static function frame_t nop(int hop);
      frame_t words;
      words.push_back(header(hop, NOP, 0));
      return seal(words);
    endfunction

    static function frame_t write_row(int hop, int select, int address, logic [134:0] data);
      frame_t words;
      words.push_back(header(hop, WRITE_ROW, select));
      words.push_back({8'h80, address[7:0]});
      for (int i = 0; i < 9; i++)
        words.push_back({1'b1, data[15 * i +: 15]});
      return seal(words);
    endfunction

    static function frame_t write_entry(int hop, int entry, logic [29:0] data);
      frame_t words;
      words.push_back(header(hop, WRITE_ENTRY, 0));
      words.push_back({12'h800, entry[3:0]});
      words.push_back({1'b1, data[14:0]});
      words.push_back({1'b1, data[29:15]});
      return seal(words);
    endfunction

    static function frame_t read_entry(int hop, int entry);
      frame_t words;
      words.push_back(header(hop, READ_ENTRY, 0));
      words.push_back({12'h800, entry[3:0]});
      return seal(words);
    endfunction

    static function frame_t write_reg(int hop, int register, logic [29:0] data);
      frame_t words;
      words.push_back(header(hop, WRITE_REG, 0));
      words.push_back({12'h800, register[3:0]});
      words.push_back({1'b1, data[14:0]});
      words.push_back({1'b1, data[29:15]});
      return seal(words);
    endfunction

    static function frame_t read_reg(int hop, int register);
      frame_t words;
      words.push_back(header(hop, READ_REG, 0));
      words.push_back({12'h800, register[3:0]});
      return seal(words);
    endfunction

    static function frame_t fetch(int hop);
      frame_t words;
      words.push_back(header(hop, FETCH, 0));
      for (int i = 0; i < 3; i++)
        words.push_back(16'h8000);
      return seal(words);
    endfunction

  endclass

endpackage
