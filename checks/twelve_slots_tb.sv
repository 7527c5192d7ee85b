// Twelve slots on one ring

`timescale 1ns/1ps

// Expected ring_out of one slice, from the word at its ring_in
module ring_slice_mirror (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  input  logic [15:0] ring_out,
  input  bit          checking,
  input  int          slice,
  output int          errors,
  output int          words,
  output int          fetches
);

  import ring_frames_pkg::*;

  localparam int EXPECT_WORD = 0;
  localparam int EXPECT_STATUS = 1;
  localparam int EXPECT_SLOT = 2;
  localparam int EXPECT_CHECK = 3;
  localparam int REPORT_LIMIT = 3;

  initial begin
    errors = 0;
    words = 0;
    fetches = 0;
  end

  // Enter reset at the third edge after the port falls, and work again from the fifth after it rises
  logic [1:0] release_stage = 2'b00;
  logic [1:0] retime_stage = 2'b00;

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};

  always @(posedge ring_clk)
    retime_stage <= {retime_stage[0], release_stage[1]};

  // Frame state
  bit in_frame = 0;
  int position;
  int length;
  int opcode;
  int select;
  bit target;
  bit bad;
  bit good;
  frame_t frame_words;

  // Predicted ring status
  bit frame_error = 0;
  bit has_return = 0;
  bit carried_error;
  bit status_error;
  bit status_return;

  // Expected output
  logic [15:0] expect_word = '0;
  int expect_kind = EXPECT_WORD;
  frame_t reply;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("twelve-slots: ring_out of slice %0d at %0.1f ns: %s", slice, $realtime, message);
  endfunction

  // Bits that a frame must carry as 0
  function automatic logic [14:0] reserved_bits(int word_position);
    bit narrow;
    narrow = select == 3 || select == 5;
    if (opcode == WRITE_ROW && narrow && word_position == 6)
      return 15'h7FF0;
    if (opcode == WRITE_ROW && narrow && word_position > 6)
      return 15'h7FFF;
    if (opcode == WRITE_ROW && !narrow && word_position == 10)
      return 15'h7F00;
    if (opcode == WRITE_ENTRY && word_position == 3)
      return 15'h7E00;
    return 15'h0000;
  endfunction

  // Note a frame that its target discards
  function automatic void discard();
    if (target)
      frame_error = 1;
  endfunction

  always @(posedge ring_clk) begin
    if (!retime_stage[1]) begin
      in_frame = 0;
      frame_error = 0;
      has_return = 0;
      expect_word = '0;
      expect_kind = EXPECT_WORD;
    end
    else if (!ring_in[15]) begin

      // End a frame early at an idle word
      if (in_frame)
        discard();
      in_frame = 0;
      expect_word = ring_in;
      expect_kind = EXPECT_WORD;
    end
    else if (!in_frame) begin

      // Start a frame at its header
      in_frame = 1;
      position = 0;
      opcode = int'(ring_in[10:8]);
      select = int'(ring_in[7:5]);
      length = ring_frame::length(opcode);
      target = ring_in[14:11] == 4'd0;
      bad = ring_in[4:0] != 5'd0 || opcode == RESERVED || (opcode == WRITE_ROW && select > 5);
      frame_words.delete();
      frame_words.push_back(ring_in);
      expect_word = {1'b1, ring_in[14:11] - 4'd1, ring_in[10:0]};
      expect_kind = EXPECT_WORD;
      reply.delete();
      reply.push_back(expect_word);
      if (target && opcode == FETCH)
        fetches++;
    end
    else begin
      position++;
      if (length != 0 && position == length - 1) begin

        // Judge the frame at its check word
        good = !bad && ring_in[14:0] == ring_frame::check(frame_words, frame_words.size());
        if (!good)
          discard();
        else if (target && opcode >= WRITE_ROW && opcode <= READ_REG)
          has_return = 1;
        else if (target && opcode == FETCH)
          frame_error = frame_error && !carried_error;
        in_frame = 0;
        expect_word = ring_in;
        expect_kind = target && opcode == FETCH ? EXPECT_CHECK : EXPECT_WORD;
      end
      else begin

        // Replace the slots of a FETCH at its target, forward all else
        bad = bad || (ring_in[14:0] & reserved_bits(position)) != 15'd0;
        frame_words.push_back(ring_in);
        expect_word = ring_in;
        expect_kind = EXPECT_WORD;
        if (target && opcode == FETCH) begin
          expect_kind = position == 1 ? EXPECT_STATUS : EXPECT_SLOT;
          if (position == 1) begin
            carried_error = frame_error;
            status_error = frame_error;
            status_return = has_return;
          end
        end
      end
    end
  end

  // Compare the slice's output half a cycle later
  always @(negedge ring_clk) begin
    logic [14:0] check;
    if (checking) begin
      words++;
      case (expect_kind)
        EXPECT_WORD: begin
          if (ring_out !== expect_word)
            fail($sformatf("%h, expected %h", ring_out, expect_word));
        end
        EXPECT_STATUS: begin
          if (ring_out[15] !== 1'b1 || ring_out[14:3] !== 12'd0 || ring_out[2] !== status_error)
            fail($sformatf("FETCH status %h, expected frame_error %0d alone of the sticky bits", ring_out, status_error));
          if (!ring_out[1] && ring_out[0] !== status_return)
            fail($sformatf("FETCH status %h, expected return_valid %0d when not pending", ring_out, status_return));
          reply.push_back(ring_out);
        end
        EXPECT_SLOT: begin
          if (ring_out[15] !== 1'b1)
            fail($sformatf("FETCH slot %h without frame bit", ring_out));
          reply.push_back(ring_out);
        end
        default: begin
          check = ring_frame::check(reply, reply.size());
          if (!good)
            check = ~check;
          if (ring_out !== {1'b1, check})
            fail($sformatf("FETCH check word %h, expected %h", ring_out, {1'b1, check}));
        end
      endcase
    end
  end

endmodule

module twelve_slots_tb;

  import ring_frames_pkg::*;
  import discriminator_model_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int SLICES = 12;
  localparam int FIRST_SLICE = 0;
  localparam int MIDDLE_SLICE = 6;
  localparam int LAST_SLICE = 11;
  localparam int RESET_SLICE = MIDDLE_SLICE;
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DROPPED = 1;
  localparam int ROWS_PER_MACRO = 3;
  localparam int REPORT_LIMIT = 20;
  localparam int ERROR_LIMIT = 200;
  localparam int WATCHDOG_NS = 400_000;

  // Word kinds on their way round
  localparam int WORD_SAME = 0;
  localparam int WORD_HEADER = 1;
  localparam int WORD_SLOT = 2;
  localparam int WORD_CHECK = 3;

  typedef struct {
    logic [15:0] word;
    int kind;
    int frame;
    bit may_cut;
  } flight_t;

  typedef struct {
    logic [14:0] status;
    logic [29:0] data;
    bit arrived;
  } reply_t;

  // Clocks, offset since they are asynchronous
  logic clk = 0;
  logic ring_clk = 0;

  // The core clock's period, 1 ns unless +period_ns gives a grade's
  real clk_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("twelve-slots: clk at %0.3f ns, ring_clk at 10.000 ns", clk_period_ns);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // Chain
  logic rst_n = 0;
  logic [SLICES-1:0] ring_rst_n = '0;
  logic [15:0] host_word = '0;
  logic [SLICES:0][15:0] ring;
  logic [SLICES-1:0] dec_valid;
  logic [SLICES-1:0] dec_final;
  logic [SLICES-1:0][7:0] scan_out;

  twelve_slots_chain chain (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(4'd0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .host_word(host_word),
    .ring(ring),
    .dec_valid(dec_valid),
    .dec_final(dec_final),
    .scan_out(scan_out)
  );

  // One mirror per slice, between its ring nets
  bit checking = 0;
  int mirror_errors [SLICES];
  int mirror_words [SLICES];
  int mirror_fetches [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : gen_mirror
    ring_slice_mirror u_mirror (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n[k]),
      .ring_in(ring[k]),
      .ring_out(ring[k + 1]),
      .checking(checking),
      .slice(k),
      .errors(mirror_errors[k]),
      .words(mirror_words[k]),
      .fetches(mirror_fetches[k])
    );
  end

  // SRAM contents of every slice, in the select order of WRITE_ROW. The ring has no read of
  // an SRAM row, so the rows are read from the macro models.
  logic [127:0] image [SLICES][MACROS][256];
  event image_request;
  int images_taken = 0;

  for (genvar k = 0; k < SLICES; k++) begin : gen_image
    always @(image_request) begin
      for (int a = 0; a < 256; a++) begin
        image[k][0][a] = chain.gen_slice[k].u_slice.u_matrix_memory.gen_bank[0].u_bank.u_macro.storage[a];
        image[k][1][a] = chain.gen_slice[k].u_slice.u_matrix_memory.gen_bank[1].u_bank.u_macro.storage[a];
        image[k][2][a] = chain.gen_slice[k].u_slice.u_weight_memory.gen_lane[0].u_wide.u_macro.storage[a];
        image[k][3][a] = {64'd0, chain.gen_slice[k].u_slice.u_weight_memory.gen_lane[0].u_narrow.u_macro.storage[a]};
        image[k][4][a] = chain.gen_slice[k].u_slice.u_weight_memory.gen_lane[1].u_wide.u_macro.storage[a];
        image[k][5][a] = {64'd0, chain.gen_slice[k].u_slice.u_weight_memory.gen_lane[1].u_narrow.u_macro.storage[a]};
      end
      images_taken++;
    end
  end

  // Bookkeeping
  discriminator_model model [SLICES];
  int errors = 0;
  int rows_loaded = 0;
  int entries_loaded = 0;
  int entries_read = 0;
  int rows_compared = 0;
  int returned_words = 0;
  int cut_words = 0;
  logic [29:0] last_return [SLICES];
  bit has_return [SLICES];

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("twelve-slots: %s", message);
  endfunction

  function automatic int all_errors();
    int sum;
    sum = errors;
    foreach (mirror_errors[k])
      sum += mirror_errors[k];
    return sum;
  endfunction

  // Print a step's outcome, its errors counted since the last report
  int reported_errors = 0;

  function automatic void report(string step, string outcome);
    if (all_errors() == reported_errors)
      $display("twelve-slots: %s: %s", step, outcome);
    else
      $display("twelve-slots: %s: FAILED with %0d errors", step, all_errors() - reported_errors);
    reported_errors = all_errors();
  endfunction

  // Ring edge count, read at falling edges
  int ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle++;

  // Host queues
  flight_t host_queue [$];
  flight_t flight [$];
  bit host_on = 0;
  bit cut_allowed = 0;
  int frames_queued = 0;
  frame_t reply_words;
  int reply_frame = -1;
  reply_t replies [int];

  // Check a word back at the host, 12 cycles after it left
  function automatic void check_return(flight_t sent, logic [15:0] seen);
    logic [15:0] wanted;
    bit same;
    returned_words++;
    wanted = sent.word;
    if (sent.kind == WORD_HEADER)
      wanted[14:11] = sent.word[14:11] - 4'(SLICES);
    same = seen === wanted;
    if (sent.kind == WORD_SLOT)
      same = seen[15] === 1'b1;
    if (sent.kind == WORD_CHECK)
      same = reply_frame == sent.frame && reply_words.size() == 4 &&
             seen === {1'b1, ring_frame::check(reply_words, 4)};

    // Collect FETCH replies
    if (sent.kind == WORD_HEADER) begin
      reply_words.delete();
      reply_frame = same ? sent.frame : -1;
    end
    if (reply_frame == sent.frame && sent.kind != WORD_CHECK)
      reply_words.push_back(seen);
    if (sent.kind == WORD_CHECK && same)
      replies[sent.frame] = '{reply_words[1][14:0], {reply_words[3][14:0], reply_words[2][14:0]}, 1'b1};

    if (same)
      return;
    if (sent.may_cut)
      cut_words++;
    else
      fail($sformatf("word %h returned to the host at %0.1f ns, expected %h", seen, $realtime, wanted));
  endfunction

  // Drive the host's word at each falling edge, idle with noise when nothing waits
  always @(negedge ring_clk) begin
    flight_t sent;
    if (host_on) begin
      if (flight.size() == SLICES)
        check_return(flight.pop_front(), ring[SLICES]);
      if (host_queue.size() != 0)
        sent = host_queue.pop_front();
      else
        sent = '{{1'b0, 15'($urandom)}, WORD_SAME, -1, 1'b0};
      sent.may_cut = cut_allowed;
      host_word <= sent.word;
      flight.push_back(sent);
    end
  end

  // Queue a frame behind the words already waiting and give its number
  function automatic int queue_frame(frame_t words);
    int frame;
    bit answered;
    int kind;
    frame = frames_queued++;
    answered = words[0][10:8] == 3'(FETCH) && int'(words[0][14:11]) < SLICES;
    foreach (words[i]) begin
      kind = WORD_SAME;
      if (i == 0)
        kind = WORD_HEADER;
      else if (answered)
        kind = i == words.size() - 1 ? WORD_CHECK : WORD_SLOT;
      host_queue.push_back('{words[i], kind, frame, 1'b0});
    end
    return frame;
  endfunction

  function automatic void queue_idle(int count);
    repeat (count)
      host_queue.push_back('{{1'b0, 15'($urandom)}, WORD_SAME, -1, 1'b0});
  endfunction

  // Ring cycle at whose falling edge the next queued word leaves, valid just after a rising edge
  function automatic int next_cycle();
    return ring_cycle + host_queue.size();
  endfunction

  // Step to just after a rising edge
  task automatic align();
    @(posedge ring_clk);
    #1;
  endtask

  // Reach the falling edge at which the ring cycle count is `cycle`
  task automatic wait_cycle(int cycle);
    do
      @(negedge ring_clk);
    while (ring_cycle < cycle);
    if (ring_cycle != cycle)
      fail($sformatf("ring cycle %0d passed, now %0d", cycle, ring_cycle));
  endtask

  // Wait until every queued word has returned
  task automatic ring_drain();
    while (host_queue.size() != 0)
      @(negedge ring_clk);
    repeat (SLICES + 1)
      @(negedge ring_clk);
  endtask

  task automatic wait_replies(int frame [$]);
    int waited;
    int limit;
    bit open;
    waited = 0;
    limit = host_queue.size() + 4 * SLICES;
    do begin
      @(negedge ring_clk);
      waited++;
      open = 0;
      foreach (frame[i])
        if (!replies.exists(frame[i]))
          open = 1;
    end while (open && waited < limit);
  endtask

  // FETCH from the slices together and wait for the replies
  task automatic fetch(int slice [$], output reply_t reply [$]);
    int frame [$];
    align();
    foreach (slice[i])
      frame.push_back(queue_frame(ring_frame::fetch(slice[i])));
    wait_replies(frame);
    reply.delete();
    foreach (frame[i]) begin
      if (replies.exists(frame[i]))
        reply.push_back(replies[frame[i]]);
      else begin
        fail($sformatf("no FETCH reply from slice %0d", slice[i]));
        reply.push_back('{15'h7FFF, 30'h0, 1'b0});
      end
    end
  endtask

  // Fetch from each slice until its request has completed, and give the return words
  task automatic confirm(int slice [$], string what, output logic [29:0] data [$]);
    int open [$];
    int still [$];
    int asked [$];
    reply_t reply [$];
    data.delete();
    foreach (slice[i]) begin
      data.push_back('0);
      open.push_back(i);
    end
    for (int poll = 0; poll < 10 && open.size() != 0; poll++) begin
      asked.delete();
      still.delete();
      foreach (open[i])
        asked.push_back(slice[open[i]]);
      fetch(asked, reply);
      foreach (open[i]) begin
        int k;
        k = slice[open[i]];
        if (!reply[i].arrived)
          continue;
        if (reply[i].status[STATUS_PENDING]) begin
          still.push_back(open[i]);
          continue;
        end
        if (!reply[i].status[STATUS_RETURN_VALID] || reply[i].status[14:3] != '0)
          fail($sformatf("%s in slice %0d: ring status %b, expected return_valid and no error", what, k,
                         reply[i].status[5:0]));
        data[open[i]] = reply[i].data;
        last_return[k] = reply[i].data;
        has_return[k] = 1;
      end
      open = still;
    end
    foreach (open[i])
      fail($sformatf("%s in slice %0d: request still pending", what, slice[open[i]]));
  endtask

  // Compare every macro row of every slice with the slice's model
  task automatic compare_images(string what);
    int target;
    target = images_taken + SLICES;
    -> image_request;
    wait (images_taken == target);
    for (int k = 0; k < SLICES; k++)
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++) begin
          rows_compared++;
          if (image[k][m][a] !== model[k].macro_row[m][a])
            fail($sformatf("%s: slice %0d select %0d row %h holds %h, expected %h", what, k, m, a,
                           image[k][m][a], model[k].macro_row[m][a]));
        end
    report(what, $sformatf("%0d macro rows of 12 slices as loaded", SLICES * MACROS * 256));
  endtask

  // Take the contents that no frame has written yet as each slice's start
  task automatic start_images();
    int target;
    target = images_taken + SLICES;
    -> image_request;
    wait (images_taken == target);
    for (int k = 0; k < SLICES; k++)
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++)
          model[k].macro_row[m][a] = image[k][m][a];
  endtask

  function automatic int row_bits(int select);
    if (select == 3 || select == 5)
      return 64;
    return select < 2 ? 96 : 128;
  endfunction

  function automatic frame_t bad_check(frame_t words);
    frame_t changed;
    int last;
    changed = words;
    last = changed.size() - 1;
    changed[last] = changed[last] ^ 16'h0001;
    return changed;
  endfunction

  //--------------------------------------------------------------------------
  // Steps
  //--------------------------------------------------------------------------

  // Send a FETCH to every hop count, of which 12 to 15 address no slice
  task automatic ring_order();
    int slice [$];
    reply_t reply [$];
    int answered [SLICES];
    for (int hop = 0; hop < 16; hop++)
      slice.push_back(hop);
    answered = mirror_fetches;
    fetch(slice[0:SLICES-1], reply);
    foreach (reply[k])
      if (reply[k].arrived && (reply[k].status != '0 || reply[k].data != '0))
        fail($sformatf("ring order: slice %0d status %b data %h after reset, expected 0", k, reply[k].status[5:0],
                       reply[k].data));
    align();
    for (int hop = SLICES; hop < 16; hop++)
      void'(queue_frame(ring_frame::fetch(hop)));
    ring_drain();
    for (int k = 0; k < SLICES; k++)
      if (mirror_fetches[k] - answered[k] != 1)
        fail($sformatf("ring order: slice %0d answered %0d FETCH frames, expected 1", k, mirror_fetches[k] - answered[k]));
    report("ring order", "FETCH to hops 0 to 15 returned after 12 cycles, hop k answered at slice k");
  endtask

  // Load rows and entries into the first, middle and last slice, one request to each at a time
  task automatic load(int slice [$]);
    row_write_t rows [$];
    logic [23:0] value [16];
    logic [29:0] data [$];
    int rounds;
    for (int m = 0; m < MACROS; m++)
      for (int i = 0; i < ROWS_PER_MACRO; i++)
        rows.push_back('{m, i == 0 ? 0 : i == 1 ? 255 : 1 + int'($urandom_range(253)), '0});
    rounds = rows.size() + 16;
    for (int r = 0; r < rounds; r++) begin
      align();
      foreach (slice[i]) begin
        int k;
        k = slice[i];
        if (r < rows.size()) begin
          rows[r].data = stimulus::random_row(row_bits(rows[r].select));
          model[k].write_row(rows[r].select, rows[r].address, rows[r].data);
          void'(queue_frame(ring_frame::write_row(k, rows[r].select, rows[r].address, rows[r].data)));
          rows_loaded++;
        end
        else begin
          value[r - rows.size()] = 24'($urandom);
          if (value[r - rows.size()] == 24'd0)
            value[r - rows.size()] = 24'd1;
          model[k].write_entry(r - rows.size(), int'($signed(value[r - rows.size()])));
          void'(queue_frame(ring_frame::write_entry(k, r - rows.size(), {6'd0, value[r - rows.size()]})));
          entries_loaded++;
        end
      end
      confirm(slice, r < rows.size() ? "WRITE_ROW" : "WRITE_ENTRY", data);
      foreach (data[i])
        if (data[i] != '0)
          fail($sformatf("write in slice %0d returned %h, expected 0", slice[i], data[i]));
      if (all_errors() > ERROR_LIMIT)
        return;
    end
    report("load", $sformatf("%0d rows (every select, rows 00, ff and one between) and 16 entries in each of slices %0d, %0d and %0d",
                             rows.size(), slice[0], slice[1], slice[2]));
  endtask

  // Read the file entries back, and STATUS and DROPPED
  task automatic read_back(int slice [$]);
    logic [29:0] data [$];
    for (int entry = 0; entry < 16; entry++) begin
      align();
      foreach (slice[i])
        void'(queue_frame(ring_frame::read_entry(slice[i], entry)));
      confirm(slice, "READ_ENTRY", data);
      foreach (data[i]) begin
        entries_read++;
        if (data[i] != model[slice[i]].read_entry(entry))
          fail($sformatf("slice %0d entry %0d reads %h, expected %h", slice[i], entry, data[i],
                         model[slice[i]].read_entry(entry)));
      end
      if (all_errors() > ERROR_LIMIT)
        return;
    end
    for (int address = REGISTER_STATUS; address <= REGISTER_DROPPED; address++) begin
      align();
      foreach (slice[i])
        void'(queue_frame(ring_frame::read_reg(slice[i], address)));
      confirm(slice, "READ_REG", data);
      foreach (data[i])
        if (data[i] != '0)
          fail($sformatf("slice %0d register %0d reads %h, expected 0", slice[i], address, data[i]));
    end

    // Leave a file entry as the last return word
    align();
    foreach (slice[i])
      void'(queue_frame(ring_frame::read_entry(slice[i], 15)));
    confirm(slice, "READ_ENTRY", data);
    report("read back", $sformatf("16 entries, STATUS and DROPPED of slices %0d, %0d and %0d", slice[0], slice[1], slice[2]));
  endtask

  // FETCH every slice after a ring reset and check what the reset must leave alone
  task automatic status_after(string what, int reset_slice, output reply_t reply [$]);
    int slice [$];
    string flagged;
    for (int k = 0; k < SLICES; k++)
      slice.push_back(k);
    fetch(slice, reply);
    foreach (reply[k]) begin
      logic [29:0] wanted;
      bit valid;
      wanted = k == reset_slice ? 30'd0 : has_return[k] ? last_return[k] : 30'd0;
      valid = k != reset_slice && has_return[k];
      if (!reply[k].arrived)
        continue;
      if (reply[k].status[1:0] != {1'b0, valid} || reply[k].status[14:3] != '0 || reply[k].data != wanted)
        fail($sformatf("%s: slice %0d ring status %b return %h, expected return_valid %0d and return %h", what, k,
                       reply[k].status[5:0], reply[k].data, valid, wanted));
      if (k == reset_slice)
        has_return[k] = 0;
      if (reply[k].status[STATUS_FRAME_ERROR])
        flagged = {flagged, $sformatf(" %0d", k)};
    end
    report(what, $sformatf("ring status and return word of the 12 slices as specified, frame_error in slices%s",
                           flagged == "" ? " none" : flagged));
  endtask

  // Ring reset of the middle slice while three frames pass it
  task automatic reset_mid_frame();
    int start;
    int reset_cycle;
    int first_slice;
    int downstream;
    logic [134:0] cut_row;
    logic [134:0] swallowed_row;
    logic [134:0] upstream_row;
    logic [29:0] data [$];
    reply_t reply [$];

    // Set frame_error upstream and in the reset slice
    align();
    void'(queue_frame(bad_check(ring_frame::read_reg(FIRST_SLICE, REGISTER_STATUS))));
    void'(queue_frame(bad_check(ring_frame::read_reg(RESET_SLICE, REGISTER_STATUS))));
    ring_drain();

    // Queue a write to the last slice, one to slice 3 and one to slice 9, back to back
    first_slice = 3;
    downstream = 9;
    cut_row = stimulus::random_row(128);
    upstream_row = stimulus::random_row(96);
    swallowed_row = stimulus::random_row(128);
    cut_allowed = 1;
    align();
    start = next_cycle();
    void'(queue_frame(ring_frame::write_row(LAST_SLICE, 2, 'h42, cut_row)));
    void'(queue_frame(ring_frame::write_row(first_slice, 0, 'h17, upstream_row)));
    void'(queue_frame(ring_frame::write_row(downstream, 4, 'h33, swallowed_row)));
    queue_idle(3);
    model[first_slice].write_row(0, 'h17, upstream_row);
    has_return[first_slice] = 1;
    last_return[first_slice] = '0;

    // Hold the reset slice's ring domain from word 5 of the first frame to word 4 of the third
    reset_cycle = start + 9;
    wait_cycle(reset_cycle);
    ring_rst_n[RESET_SLICE] = 0;
    $display("twelve-slots: ring reset of slice %0d from word 5 of a WRITE_ROW to slice %0d", RESET_SLICE, LAST_SLICE);
    wait_cycle(reset_cycle + 22);
    ring_rst_n[RESET_SLICE] = 1;
    while (host_queue.size() != 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
    cut_allowed = 0;
    ring_drain();
    report("ring reset", $sformatf("%0d returned words cut or read anew, as the reset allows", cut_words));

    // Check that only the upstream write took effect
    compare_images("after the ring reset");
    status_after("after the ring reset", RESET_SLICE, reply);
    if (!reply[FIRST_SLICE].status[STATUS_FRAME_ERROR])
      fail("frame_error of the first slice was lost in another slice's ring reset");
    if (!reply[LAST_SLICE].status[STATUS_FRAME_ERROR])
      fail("the frame cut short on its way to the last slice set no frame_error there");

    // Send the cut and swallowed writes again
    align();
    void'(queue_frame(ring_frame::write_row(LAST_SLICE, 2, 'h42, cut_row)));
    void'(queue_frame(ring_frame::write_row(downstream, 4, 'h33, swallowed_row)));
    model[LAST_SLICE].write_row(2, 'h42, cut_row);
    model[downstream].write_row(4, 'h33, swallowed_row);
    confirm('{LAST_SLICE, downstream}, "WRITE_ROW sent again", data);
    compare_images("after the writes sent again");
  endtask

  // Ring reset of the middle slice with a FETCH whose header arrives in its first cycle
  task automatic reset_first_cycle();
    int reset_cycle;
    logic [134:0] row;
    logic [29:0] data [$];
    reply_t reply [$];
    int frame [$];

    // Load a return word and set frame_error in the reset slice
    align();
    void'(queue_frame(ring_frame::read_entry(RESET_SLICE, 5)));
    confirm('{RESET_SLICE}, "READ_ENTRY", data);
    if (data[0] == '0)
      fail("READ_ENTRY 5 returned 0 before the second ring reset");
    align();
    void'(queue_frame(bad_check(ring_frame::read_entry(RESET_SLICE, 5))));
    ring_drain();

    // Assert for 10 cycles, and queue the FETCH to reach the slice at its first working edge
    cut_allowed = 1;
    align();
    reset_cycle = ring_cycle + 5;
    wait_cycle(reset_cycle);
    ring_rst_n[RESET_SLICE] = 0;
    do
      align();
    while (ring_cycle < reset_cycle + 10 + 4 - RESET_SLICE);
    if (ring_cycle != reset_cycle + 10 + 4 - RESET_SLICE || host_queue.size() != 0)
      fail("the FETCH for the first cycle after the ring reset missed its cycle");
    cut_allowed = 0;
    row = stimulus::random_row(64);
    frame.push_back(queue_frame(ring_frame::fetch(RESET_SLICE)));
    frame.push_back(queue_frame(ring_frame::write_row(RESET_SLICE, 5, 'h21, row)));
    model[RESET_SLICE].write_row(5, 'h21, row);
    wait_cycle(reset_cycle + 10);
    ring_rst_n[RESET_SLICE] = 1;
    wait_replies(frame[0:0]);
    if (!replies.exists(frame[0]))
      fail("no reply to the FETCH in the first cycle after the ring reset");
    else if (replies[frame[0]].status != '0 || replies[frame[0]].data != '0)
      fail($sformatf("FETCH in the first cycle after the ring reset: status %b return %h, expected both 0",
                     replies[frame[0]].status[5:0], replies[frame[0]].data));
    has_return[RESET_SLICE] = 0;
    report("first cycle", $sformatf("FETCH after the ring reset of slice %0d shows a cleared ring status and return word",
                                    RESET_SLICE));

    // Confirm the write that followed it, and the entry that the ring reset left alone
    confirm('{RESET_SLICE}, "WRITE_ROW after the ring reset", data);
    align();
    void'(queue_frame(ring_frame::read_entry(RESET_SLICE, 5)));
    confirm('{RESET_SLICE}, "READ_ENTRY after the ring reset", data);
    if (data[0] != model[RESET_SLICE].read_entry(5))
      fail($sformatf("entry 5 of slice %0d reads %h after the ring reset, expected %h", RESET_SLICE, data[0],
                     model[RESET_SLICE].read_entry(5)));
    report("first cycles", "WRITE_ROW right behind that FETCH executed, entry 5 kept");
    compare_images("after the second ring reset");
  endtask

  // Read one entry of every slice, then every slice's STATUS
  task automatic sweep();
    int slice [$];
    logic [29:0] data [$];
    for (int k = 0; k < SLICES; k++)
      slice.push_back(k);
    align();
    foreach (slice[k])
      void'(queue_frame(ring_frame::read_entry(k, k + 3)));
    confirm(slice, "READ_ENTRY", data);
    foreach (data[k])
      if (data[k] != model[k].read_entry(k + 3))
        fail($sformatf("sweep: slice %0d entry %0d reads %h, expected %h", k, k + 3, data[k], model[k].read_entry(k + 3)));
    align();
    foreach (slice[k])
      void'(queue_frame(ring_frame::read_reg(k, REGISTER_STATUS)));
    confirm(slice, "READ_REG", data);
    foreach (data[k])
      if (data[k] != '0)
        fail($sformatf("sweep: slice %0d STATUS reads %h, expected 0", k, data[k]));
    report("sweep", "one entry and STATUS of each of the 12 slices as expected");
  endtask

  // Stop early once the run has clearly failed
  bit stopping = 0;

  task automatic finish_run();
    int words;
    words = 0;
    foreach (mirror_words[k])
      words += mirror_words[k];
    $display("twelve-slots: %0d rows and %0d entries loaded, %0d entries read, %0d macro rows compared",
             rows_loaded, entries_loaded, entries_read, rows_compared);
    $display("twelve-slots: %0d frames, %0d words checked at slice outputs, %0d at the host, %0d errors",
             frames_queued, words, returned_words, all_errors());
    if (all_errors() != 0) begin
      $display("TWELVE SLOTS FAIL");
      $fatal(1, "twelve-slots: %0d errors", all_errors());
    end
    $display("TWELVE SLOTS PASS");
    $finish;
  endtask

  always @(negedge ring_clk)
    if (!stopping && all_errors() > ERROR_LIMIT) begin
      stopping = 1;
      $display("twelve-slots: more than %0d errors, stopping", ERROR_LIMIT);
      finish_run();
    end

  // Decision and scan outputs stay low without a stream
  always @(negedge clk)
    if (checking && (dec_valid != '0 || dec_final != '0 || scan_out != '0))
      fail("a decision or scan output is not 0");

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog at %0d ns", WATCHDOG_NS));
    finish_run();
  end

  reply_t last_replies [$];

  initial begin
    for (int k = 0; k < SLICES; k++) begin
      model[k] = new();
      has_return[k] = 0;
      last_return[k] = '0;
    end

    // Reset every slice, then start the host and the mirrors
    $display("twelve-slots: 12 slices on one ring, ring reset in slice %0d", RESET_SLICE);
    #100ns;
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = '1;
    repeat (10)
      @(negedge ring_clk);
    host_on = 1;
    checking = 1;
    start_images();

    ring_order();
    load('{FIRST_SLICE, MIDDLE_SLICE, LAST_SLICE});
    compare_images("after the loads");
    read_back('{FIRST_SLICE, MIDDLE_SLICE, LAST_SLICE});
    reset_mid_frame();
    reset_first_cycle();
    status_after("after the second ring reset", -1, last_replies);
    sweep();
    ring_drain();
    finish_run();
  end

endmodule
