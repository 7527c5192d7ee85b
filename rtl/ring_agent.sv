// Ring agent

module ring_agent (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         core_in_reset,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,
  output logic         request,
  output logic [148:0] request_word,
  input  logic         acknowledge,
  input  logic [29:0]  return_word,
  input  logic         scan_en
);

  localparam logic [2:0] OPCODE_NOP = 3'd0;
  localparam logic [2:0] OPCODE_WRITE_ROW = 3'd1;
  localparam logic [2:0] OPCODE_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OPCODE_READ_ENTRY = 3'd3;
  localparam logic [2:0] OPCODE_WRITE_REG = 3'd4;
  localparam logic [2:0] OPCODE_READ_REG = 3'd5;
  localparam logic [2:0] OPCODE_FETCH = 3'd6;
  localparam logic [2:0] OPCODE_RESERVED = 3'd7;
  localparam logic [14:0] CHECK_SEED = 15'h2AAA;
  localparam int DATA_WORDS = 9;

  function automatic logic [14:0] check_step(input logic [14:0] check, input logic [14:0] word);
    return {check[13:0], check[14]} ^ word;
  endfunction

  // Incoming word
  logic       frame_bit;
  logic [3:0] hop;
  logic [2:0] header_opcode;
  logic [2:0] header_select;

  assign frame_bit = ring_in[15];
  assign hop = ring_in[14:11];
  assign header_opcode = ring_in[10:8];
  assign header_select = ring_in[7:5];

  // Frame state
  logic        in_frame;
  logic [3:0]  word_index;
  logic [2:0]  frame_opcode;
  logic [2:0]  frame_select;
  logic        frame_target;
  logic        frame_accept;
  logic        frame_bad;
  logic [14:0] check_in;
  logic [14:0] check_out;

  // Handshake state
  logic        return_valid;
  logic [3:0]  sticky;
  logic [3:0]  fetch_clear;
  logic [1:0]  reset_history;
  logic [29:0] return_register;

  // Word position in the frame
  logic       header;
  logic [3:0] last_index;
  logic       at_last;
  logic       body_word;
  logic       check_word;
  logic       frame_end;

  assign header = frame_bit && !in_frame;

  always_comb begin
    case (frame_opcode)
      OPCODE_NOP: last_index = 4'd1;
      OPCODE_WRITE_ROW: last_index = 4'd11;
      OPCODE_WRITE_ENTRY: last_index = 4'd4;
      OPCODE_READ_ENTRY: last_index = 4'd2;
      OPCODE_WRITE_REG: last_index = 4'd4;
      OPCODE_READ_REG: last_index = 4'd2;
      OPCODE_FETCH: last_index = 4'd4;
      default: last_index = 4'd15;
    endcase
  end

  // A reserved opcode has no length, so its run is followed until the next idle word
  assign at_last = in_frame && word_index == last_index && frame_opcode != OPCODE_RESERVED;
  assign body_word = frame_bit && in_frame && !at_last;
  assign check_word = frame_bit && at_last;
  assign frame_end = in_frame && (!frame_bit || at_last);

  // Header checks
  logic header_request;
  logic header_accept;
  logic bad_select;
  logic header_bad;

  assign header_request = header_opcode >= OPCODE_WRITE_ROW && header_opcode <= OPCODE_READ_REG;
  assign header_accept = hop == 4'd0 && header_request && !request && !acknowledge;
  assign bad_select = header_opcode == OPCODE_WRITE_ROW && header_select > 3'd5;
  assign header_bad = ring_in[4:0] != 5'd0 || header_opcode == OPCODE_RESERVED || bad_select;

  // Reserved bits in the body
  logic        frame_request;
  logic        narrow_row;
  logic [14:0] reserved_mask;
  logic        body_reserved;

  assign frame_request = frame_opcode >= OPCODE_WRITE_ROW && frame_opcode <= OPCODE_READ_REG;
  assign narrow_row = frame_select == 3'd3 || frame_select == 3'd5;

  always_comb begin
    reserved_mask = 15'd0;
    if (frame_opcode == OPCODE_WRITE_ROW && narrow_row && word_index == 4'd6)
      reserved_mask = 15'h7FF0;
    if (frame_opcode == OPCODE_WRITE_ROW && narrow_row && word_index > 4'd6)
      reserved_mask = 15'h7FFF;
    if (frame_opcode == OPCODE_WRITE_ROW && !narrow_row && word_index == 4'd10)
      reserved_mask = 15'h7F00;
    if (frame_opcode == OPCODE_WRITE_ENTRY && word_index == 4'd3)
      reserved_mask = 15'h7E00;
  end

  assign body_reserved = (ring_in[14:0] & reserved_mask) != 15'd0;

  // Frame outcome at this slice
  logic good;
  logic fetch_target;
  logic request_frame;
  logic start_request;
  logic complete;
  logic abandon;
  logic fetch_status;
  logic fetch_done;
  logic [3:0] sticky_set;

  assign good = check_word && ring_in[14:0] == check_in && !frame_bad;
  assign fetch_target = frame_target && frame_opcode == OPCODE_FETCH;
  assign request_frame = frame_target && good && frame_request;
  assign start_request = request_frame && frame_accept && !acknowledge && !core_in_reset;
  assign complete = request && acknowledge;
  assign fetch_status = fetch_target && body_word && word_index == 4'd1;
  assign fetch_done = fetch_target && good;

  // Give an acknowledge that the core raised just before its reset two more cycles to
  // arrive, so that a request the core completed is never reported as abandoned.
  assign abandon = request && !acknowledge && reset_history == 2'b11;

  // Sticky events: frame_error, refused, core_reset, abandoned
  assign sticky_set[0] = frame_target && frame_end && !good;
  assign sticky_set[1] = request_frame && (!frame_accept || acknowledge);
  assign sticky_set[2] = (request_frame && core_in_reset) || abandon;
  assign sticky_set[3] = abandon;

  // Outgoing word
  logic [5:0]  status;
  logic [15:0] ring_next;

  // Report the return word only once the handshake has closed
  assign status = {sticky, request || acknowledge, return_valid && !request && !acknowledge};

  always_comb begin
    ring_next = ring_in;
    if (header)
      ring_next[14:11] = hop - 4'd1;
    if (fetch_target && body_word && word_index == 4'd1)
      ring_next[14:0] = {9'd0, status};
    if (fetch_target && body_word && word_index == 4'd2)
      ring_next[14:0] = return_register[14:0];
    if (fetch_target && body_word && word_index == 4'd3)
      ring_next[14:0] = return_register[29:15];
    if (fetch_target && check_word)
      ring_next[14:0] = good ? check_out : ~check_out;
  end

  // Ring register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_out <= 16'h0000;
    else
      ring_out <= ring_next;
  end

  // Frame tracking
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      in_frame <= 1'b0;
    else if (header)
      in_frame <= 1'b1;
    else if (frame_end)
      in_frame <= 1'b0;
  end

  logic frame_clock;

  clock_gate frame_gate (
    .clk       (ring_clk),
    .enable    (frame_bit),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  // Load the frame fields at a header, then step through the body
  always_ff @(posedge frame_clock) begin
    if (!in_frame) begin
      word_index <= 4'd1;
      frame_opcode <= header_opcode;
      frame_select <= header_select;
      frame_target <= hop == 4'd0;
      frame_accept <= header_accept;
      frame_bad <= header_bad;
      check_in <= check_step(CHECK_SEED, {4'd0, ring_in[10:0]});
      check_out <= check_step(CHECK_SEED, {4'd0, ring_in[10:0]});
    end else begin
      word_index <= word_index + 4'd1;
      frame_bad <= frame_bad || body_reserved;
      check_in <= check_step(check_in, ring_in[14:0]);
      check_out <= check_step(check_out, ring_next[14:0]);
    end
  end

  // Request word capture
  logic        address_clock;
  logic [13:0] request_header;

  clock_gate address_gate (
    .clk       (ring_clk),
    .enable    (frame_accept && body_word && word_index == 4'd1),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_header <= {ring_in[7:0], frame_select, frame_opcode};
  end

  assign request_word[13:0] = request_header;

  for (genvar k = 0; k < DATA_WORDS; k++) begin : data_group
    logic        data_clock;
    logic [14:0] data_word;

    clock_gate data_gate (
      .clk       (ring_clk),
      .enable    (frame_accept && body_word && word_index == 4'(k + 2)),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_word <= ring_in[14:0];
    end

    assign request_word[14 + 15 * k +: 15] = data_word;
  end

  // Request level
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      request <= 1'b0;
    else if (start_request)
      request <= 1'b1;
    else if (complete || abandon)
      request <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      reset_history <= 2'b00;
    else
      reset_history <= {reset_history[0], core_in_reset};
  end

  // Return register
  logic return_clock;

  clock_gate return_gate (
    .clk       (ring_clk),
    .enable    (complete || !ring_reset_n),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (!ring_reset_n)
      return_register <= 30'd0;
    else
      return_register <= return_word;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      return_valid <= 1'b0;
    else if (start_request)
      return_valid <= 1'b0;
    else if (complete)
      return_valid <= 1'b1;
  end

  // Ring status
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      sticky <= 4'd0;
    else if (fetch_done)
      sticky <= (sticky & ~fetch_clear) | sticky_set;
    else
      sticky <= sticky | sticky_set;
  end

  // Remember the sticky bits that a FETCH returns, less those set again since
  always_ff @(posedge ring_clk) begin
    if (fetch_status)
      fetch_clear <= sticky & ~sticky_set;
    else
      fetch_clear <= fetch_clear & ~sticky_set;
  end

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge ring_clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || ring_reset_n == 1'b0};
  end

  // Handshake rules
  request_rises_with_acknowledge_low: assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n || !reset_seen[5])
    !request && acknowledge |=> !request
  );

  request_word_stable: assert property (
    @(posedge ring_clk) disable iff (!ring_reset_n || !reset_seen[5])
    request |=> !request || $stable(request_word)
  );

endmodule
