// Review testbench

module review_tb;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int STRIDE_CYCLES = 256 / discriminator_pkg::MAC_LANES;
  localparam int LATENCY_LIMIT = STRIDE_CYCLES + 56;
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DROPPED = 1;
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_BUSY_WRITE = 1;
  localparam int STATUS_WINDOW_DISCARD = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_PENDING_FINAL = 4;
  localparam int HOLDOFF_CYCLES = 63;
  localparam int RELEASE_CYCLE = 35;
  localparam int FETCH_POLLS = 20;
  localparam int WATCHDOG_NS = 400_000;
  localparam int REPORT_LIMIT = 40;

  typedef struct {
    logic [255:0] data;
    int tuser;
    bit tlast;
  } beat_t;

  typedef struct {
    logic [71:0] word;
    bit final_word;
    longint cycle;
  } received_t;

  typedef struct {
    logic [14:0] status;
    logic [29:0] data;
    bit good;
  } reply_t;

  // Clocks
  real clk_period_ns = 1.0;
  real ring_period_ns = 10.0;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock between core edges, since the two are asynchronous
  initial begin
    #0.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic s_axis_tvalid = 0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 0;
  logic [3:0] s_axis_tuser = '0;
  logic dec_valid;
  logic dec_final;
  logic [71:0] dec_data;
  logic [15:0] ring_in = '0;
  logic [15:0] ring_out;
  logic [7:0] scan_out;

  discriminator dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .dec_valid(dec_valid),
    .dec_final(dec_final),
    .dec_data(dec_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Reset synchronizers as the specification gives them, on the core clock and on the ring clock
  logic [1:0] core_release = '0;
  logic [1:0] core_assert = '0;
  logic [1:0] ring_release = '0;
  logic [1:0] ring_assert = '0;
  logic [1:0] ring_core_release = '0;
  logic [1:0] ring_core_assert = '0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_release <= '0;
    else
      core_release <= {core_release[0], 1'b1};

  always @(posedge clk)
    core_assert <= {core_assert[0], core_release[1]};

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n)
      ring_release <= '0;
    else
      ring_release <= {ring_release[0], 1'b1};

  always @(posedge ring_clk)
    ring_assert <= {ring_assert[0], ring_release[1]};

  always @(posedge ring_clk or negedge rst_n)
    if (!rst_n)
      ring_core_release <= '0;
    else
      ring_core_release <= {ring_core_release[0], 1'b1};

  always @(posedge ring_clk)
    ring_core_assert <= {ring_core_assert[0], ring_core_release[1]};

  // Mark each edge at which the core registers saw their reset
  logic core_in_reset = 1;

  always @(posedge clk)
    core_in_reset <= !core_assert[1];

  // Core edge count
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Bookkeeping
  discriminator_model model;
  string test_name = "busy_rows";
  int errors = 0;
  bit monitors_on = 0;
  bit model_on = 0;
  received_t received [$];
  int words_seen = 0;
  int finals_seen = 0;
  int words_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Compare the words in order with the model's strides while the model is on
  function automatic void compare_words();
    stride_result_t wanted;
    received_t seen;
    while (model_on && received.size() != 0 && model.expected.size() != 0) begin
      seen = received.pop_front();
      wanted = model.expected.pop_front();
      words_checked++;
      if (seen.word != wanted.word)
        fail($sformatf("stride %0d (index %0d): word %h, model %h", wanted.number, wanted.stride, seen.word,
                       wanted.word));
      if (seen.final_word != wanted.final_stride)
        fail($sformatf("stride %0d (index %0d): dec_final %0d, model %0d", wanted.number, wanted.stride,
                       seen.final_word, wanted.final_stride));
    end
    if (model_on && received.size() != 0) begin
      fail($sformatf("decision word %h with no stride expected", received[0].word));
      received.delete();
    end
  endfunction

  // Decision monitor
  always @(negedge clk) begin
    if (monitors_on) begin
      if (core_in_reset && (dec_valid || dec_final || dec_data != '0))
        fail("decision outputs not zero during core reset");
      if (dec_valid) begin
        words_seen++;
        if (dec_final)
          finals_seen++;
        if (model_on)
          received.push_back('{dec_data, dec_final, cycle});
      end
      else if (dec_final || dec_data != '0)
        fail("dec_final or dec_data not zero while dec_valid is low");
      compare_words();
    end
  end

  // Ring driver, idle words carrying noise below the frame bit
  logic [15:0] ring_tx [$];

  always @(negedge ring_clk) begin
    if (ring_tx.size() != 0)
      ring_in <= ring_tx.pop_front();
    else
      ring_in <= {1'b0, 15'($urandom) & 15'h7FFF};
  end

  // Expected ring_out after each ring edge, from the frame rules. FETCH slots of this slice are
  // left to the reply check.
  logic [15:0] ring_expect = '0;
  bit ring_expect_known = 0;
  bit ring_expect_reply = 0;
  bit parse_in_frame = 0;
  bit parse_fetch_target = 0;
  int parse_position = 0;
  int parse_length = 0;

  always @(posedge ring_clk) begin
    ring_expect_reply <= 0;
    if (!ring_assert[1]) begin
      parse_in_frame = 0;
      ring_expect <= '0;
      ring_expect_known <= 1;
    end
    else if (!ring_in[15]) begin
      parse_in_frame = 0;
      ring_expect <= ring_in;
      ring_expect_known <= 1;
    end
    else if (!parse_in_frame || parse_position == parse_length) begin
      parse_in_frame = 1;
      parse_position = 1;
      parse_length = ring_frame::length(int'(ring_in[10:8]));

      // Follow a reserved opcode to the next idle word, since it has no length
      if (parse_length == 0)
        parse_length = 1 << 30;
      parse_fetch_target = ring_in[14:11] == 4'd0 && ring_in[10:8] == 3'(FETCH);
      ring_expect <= {1'b1, ring_in[14:11] - 4'd1, ring_in[10:0]};
      ring_expect_known <= 1;
      ring_expect_reply <= parse_fetch_target;
    end
    else begin
      parse_position++;
      ring_expect <= ring_in;
      ring_expect_known <= !parse_fetch_target;
    end
  end

  // Ring monitor and FETCH replies, which begin where a FETCH to this slice left it
  reply_t replies [$];
  logic [15:0] reply_words [$];
  bit reply_open = 0;

  always @(negedge ring_clk) begin
    if (monitors_on && ring_expect_known && ring_out != ring_expect)
      fail($sformatf("ring_out %h, expected %h", ring_out, ring_expect));
    if (reply_open) begin
      reply_words.push_back(ring_out);
      if (!ring_out[15]) begin
        fail("FETCH reply cut short");
        reply_open = 0;
      end
      else if (reply_words.size() == 5) begin
        replies.push_back('{reply_words[1][14:0], {reply_words[3][14:0], reply_words[2][14:0]},
                            reply_words[4][14:0] == ring_frame::check(reply_words, 4)});
        reply_open = 0;
      end
    end
    else if (ring_expect_reply) begin
      reply_words.delete();
      reply_words.push_back(ring_out);
      reply_open = 1;
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Ring host
  //--------------------------------------------------------------------------

  task automatic ring_send(frame_t words);
    foreach (words[i])
      ring_tx.push_back(words[i]);
  endtask

  // Wait until the last queued word has been sampled
  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_fetch(output reply_t reply);
    int waited;
    replies.delete();
    ring_send(ring_frame::fetch(0));
    waited = 0;
    while (replies.size() == 0 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (replies.size() == 0) begin
      fail("no FETCH reply on ring_out");
      reply = '{15'h7FFF, 30'h0, 0};
      return;
    end
    reply = replies.pop_front();
    if (!reply.good)
      fail("FETCH reply with a wrong check word");
  endtask

  // Send a request frame and fetch until the slice no longer reports it pending
  bit request_stuck = 0;

  task automatic ring_request(frame_t words, string what, output reply_t reply);
    ring_send(words);
    ring_drain();
    for (int poll = 0; poll < FETCH_POLLS; poll++) begin
      ring_fetch(reply);
      if (!reply.status[STATUS_PENDING])
        return;
    end
    fail($sformatf("%s: still pending after %0d fetches", what, FETCH_POLLS));
    request_stuck = 1;
  endtask

  task automatic expect_done(reply_t reply, string what);
    if (reply.status != (15'd1 << STATUS_RETURN_VALID))
      fail($sformatf("%s: ring status %b, expected only return_valid", what, reply.status[5:0]));
  endtask

  task automatic read_register(int register, output logic [29:0] value);
    reply_t reply;
    string what;
    what = $sformatf("READ_REG %0d", register);
    ring_request(ring_frame::read_reg(0, register), what, reply);
    expect_done(reply, what);
    value = reply.data;
  endtask

  task automatic write_register(int register, logic [29:0] value);
    reply_t reply;
    string what;
    what = $sformatf("WRITE_REG %0d", register);
    ring_request(ring_frame::write_reg(0, register, value), what, reply);
    expect_done(reply, what);
  endtask

  task automatic expect_register(int register, logic [29:0] wanted, string what);
    logic [29:0] value;
    read_register(register, value);
    if (value != wanted)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, register, value, wanted));
  endtask

  task automatic read_entry(int entry, output logic [29:0] value);
    reply_t reply;
    string what;
    what = $sformatf("READ_ENTRY %0d", entry);
    ring_request(ring_frame::read_entry(0, entry), what, reply);
    expect_done(reply, what);
    value = reply.data;
  endtask

  task automatic write_entry(int entry, logic [29:0] value);
    reply_t reply;
    string what;
    what = $sformatf("WRITE_ENTRY %0d", entry);
    ring_request(ring_frame::write_entry(0, entry, value), what, reply);
    expect_done(reply, what);
    model.write_entry(entry, int'($signed(value[23:0])));
  endtask

  task automatic write_row(row_write_t row, string what);
    reply_t reply;
    ring_request(ring_frame::write_row(0, row.select, row.address, row.data), what, reply);
    expect_done(reply, what);
    model.write_row(row.select, row.address, row.data);
  endtask

  // Clear the sticky status bits and the drop count
  task automatic clear_status();
    write_register(REGISTER_STATUS, 30'h7);
    write_register(REGISTER_DROPPED, 30'd0);
  endtask

  //--------------------------------------------------------------------------
  // Stream host
  //--------------------------------------------------------------------------

  task automatic stream_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tvalid = 0;
      s_axis_tdata = {8{$urandom}};
      s_axis_tuser = 4'($urandom);
      s_axis_tlast = 1'($urandom);
    end
  endtask

  // Drive a beat for the next rising edge, and give it to the model when asked
  task automatic send_beat(beat_t beat, bit to_model);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdata = beat.data;
    s_axis_tuser = 4'(beat.tuser);
    s_axis_tlast = beat.tlast;
    if (to_model)
      void'(model.beat(beat.data, beat.tuser, beat.tlast));
  endtask

  function automatic beat_t make_beat(int tuser, bit tlast);
    beat_t beat;
    beat.data = stimulus::random_data(32767);
    beat.tuser = tuser;
    beat.tlast = tlast;
    return beat;
  endfunction

  // Wait until no word has left for a while, so the pipeline is empty
  task automatic wait_quiet(int cycles);
    int quiet;
    stream_idle(1);
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      quiet = dec_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic drain_model(string what);
    int waited;
    waited = 0;
    while (model.expected.size() != 0 && waited < 4 * LATENCY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (model.expected.size() != 0) begin
      fail($sformatf("%s: %0d decision words missing", what, model.expected.size()));
      model.expected.delete();
    end
  endtask

  // Hold rst_n low long enough for both domains, then wait until the ring side no longer sees it
  task automatic core_reset(string what);
    $display("%s: core reset", what);
    @(negedge clk);
    rst_n = 0;
    #(200ns);
    @(negedge clk);
    rst_n = 1;
    while (!ring_core_assert[1])
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    model.core_reset();
    received.delete();
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Row writes during a window, each started at another phase of the macros' reads. Every write must
  // complete, whether or not its first cycle meets a read of its macro.
  task automatic test_busy_rows();
    row_list_t rows [2];
    row_write_t row;
    bit stream_done;
    int writes;
    int windows;

    // Give the core a request of another kind first, so no row write follows unknown request registers
    clear_status();
    $display("busy_rows: loading strides 0 and 1");
    for (int s = 0; s < 2; s++) begin
      rows[s] = stimulus::random_matrix_rows(s, 2047);
      rows[s] = {rows[s], stimulus::weight_rows(s, stimulus::mixed_records())};
      for (int i = 0; i < rows[s].size(); i++)
        write_row(rows[s][i], $sformatf("loading stride %0d row %0d", s, i));
    end
    clear_status();
    model_on = 1;

    // Windows of eight strides, 33 cycles apart, so the reads of each bank change phase from stride to stride
    stream_done = 0;
    writes = 0;
    windows = 0;
    fork
      begin
        while (!stream_done) begin
          for (int i = 0; i < 8; i++) begin
            send_beat(make_beat(i % 2, i == 7), 1);
            stream_idle(STRIDE_CYCLES);
          end
          windows++;
        end
      end
      begin
        for (int round = 0; round < 4 && !request_stuck; round++) begin
          $display("busy_rows: round %0d, one row of each macro rewritten with its own contents", round);
          for (int select = 0; select < 6 && !request_stuck; select++) begin
            do
              row = rows[round % 2][$urandom_range(rows[round % 2].size() - 1)];
            while (row.select != select);
            write_row(row, $sformatf("round %0d select %0d", round, select));
            writes++;
            ring_send(ring_frame::nop(5));
            repeat ($urandom_range(7)) @(posedge ring_clk);
          end
        end
        stream_done = 1;
      end
    join
    drain_model("busy_rows");
    $display("busy_rows: %0d rows rewritten during %0d windows, %0d words checked", writes, windows, words_checked);
    if (writes != 24)
      fail($sformatf("busy_rows: %0d of 24 row writes done", writes));
    expect_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE, "status after the rewrites");
  endtask

  // A request raised as soon as the ring side stops seeing a core reset must wait for the hold-off.
  // Beats with stride index 1 arrive in every cycle, so DROPPED counts the cycles since the core works again.
  task automatic test_holdoff();
    reply_t reply;
    beat_t beat;
    int least;

    for (int trial = 0; trial < 3; trial++) begin
      $display("holdoff: trial %0d, core reset with a discarded beat in every cycle", trial);
      @(negedge clk);
      rst_n = 0;
      beat = make_beat(1, 0);
      s_axis_tvalid = 1;
      s_axis_tdata = beat.data;
      s_axis_tuser = 4'd1;
      s_axis_tlast = 0;
      #(200ns);
      repeat (trial * 3) @(negedge clk);
      rst_n = 1;

      // Queue the READ_REG so that its check word is sampled at the first ring edge that no longer sees the reset
      while (!ring_core_release[1])
        @(posedge ring_clk);
      #(0.01ns);
      ring_request(ring_frame::read_reg(0, REGISTER_DROPPED), "READ_REG 1 after a core reset", reply);
      s_axis_tvalid = 0;
      expect_done(reply, "READ_REG 1 after a core reset");

      // The copy comes 63 cycles after the first working cycle at the earliest. Counting a beat takes the
      // capture edge and the count edge, so 62 beats at least have been counted by the read.
      least = HOLDOFF_CYCLES - 1;
      $display("holdoff: DROPPED read %0d, at least %0d expected", reply.data, least);
      if (reply.data < 30'(least))
        fail($sformatf("holdoff: DROPPED read %0d after the core reset, so the request ran within the hold-off",
                       reply.data));
      stream_idle(4);
      clear_status();
    end
  endtask

  // A stride buffer entry is freed in cycle 35 of its stride, counted from the edge that samples its beat, so
  // a beat sampled at edge 36 finds it free and one sampled at edge 35 does not. Beat A starts an empty
  // pipeline, B fills the second entry, and C arrives 35 or 36 cycles after A.
  task automatic test_release_cycle();
    logic [29:0] dropped;
    int words_before;

    for (int phase = 0; phase < 4; phase++)
      for (int offset = RELEASE_CYCLE; offset <= RELEASE_CYCLE + 1; offset++) begin
        wait_quiet(2 * LATENCY_LIMIT);
        stream_idle(phase);
        words_before = words_seen;
        send_beat(make_beat(0, 0), 0);
        send_beat(make_beat(1, 0), 0);
        stream_idle(offset - 2);
        send_beat(make_beat(2, 1), 0);
        stream_idle(1);
        wait_quiet(2 * LATENCY_LIMIT);
        read_register(REGISTER_DROPPED, dropped);
        $display("release_cycle: phase %0d, beat C %0d cycles after A: %0d words, DROPPED %0d", phase, offset,
                 words_seen - words_before, dropped);
        if (offset <= RELEASE_CYCLE && (dropped != 1 || words_seen - words_before != 2))
          fail($sformatf("release_cycle: beat C %0d cycles after A was taken, expected a drop", offset));
        if (offset > RELEASE_CYCLE && (dropped != 0 || words_seen - words_before != 3))
          fail($sformatf("release_cycle: beat C %0d cycles after A was dropped, expected it taken", offset));
        clear_status();
      end
  endtask

  // Pairs of one-stride windows, the second beat 32 to 88 cycles after the first. The first window's final
  // word leaves at most 88 cycles after its beat, so in one of the pairs the second final stride is accepted
  // in the cycle in which the first final word leaves. After each pair the block must be idle again.
  task automatic test_final_count();
    int finals_before;

    for (int gap = STRIDE_CYCLES; gap <= LATENCY_LIMIT; gap++) begin
      if (gap % 8 == 0)
        $display("final_count: second beat %0d to %0d cycles after the first", gap, gap + 7);
      finals_before = finals_seen;
      send_beat(make_beat(0, 1), 0);
      stream_idle(gap - 1);
      send_beat(make_beat(0, 1), 0);
      stream_idle(1);
      wait_quiet(2 * LATENCY_LIMIT);
      if (finals_seen - finals_before != 2)
        fail($sformatf("final_count: %0d final words for two windows %0d cycles apart", finals_seen - finals_before,
                       gap));
      expect_register(REGISTER_STATUS, 30'd0, $sformatf("status after two windows %0d cycles apart", gap));
    end
    $display("final_count: %0d final words, the block idle after every pair", finals_seen);
  endtask

  // Sticky bits set after a write to STATUS must stay until the next clear
  task automatic test_status_clear();
    clear_status();

    $display("status_clear: window_discard after a clear of all sticky bits");
    send_beat(make_beat(3, 0), 0);
    stream_idle(20);
    expect_register(REGISTER_STATUS, 30'd1 << STATUS_WINDOW_DISCARD, "discard after a clear");
    expect_register(REGISTER_DROPPED, 30'd1, "one beat discarded");

    $display("status_clear: overrun after a clear of all sticky bits");
    write_register(REGISTER_STATUS, 30'h7);
    send_beat(make_beat(0, 0), 0);
    send_beat(make_beat(1, 0), 0);
    send_beat(make_beat(2, 0), 0);
    send_beat(make_beat(3, 1), 0);
    stream_idle(1);
    wait_quiet(2 * LATENCY_LIMIT);
    expect_register(REGISTER_STATUS, 30'd1 << STATUS_OVERRUN, "overrun after a clear");

    $display("status_clear: a write of 0 clears nothing");
    write_register(REGISTER_STATUS, 30'd0);
    send_beat(make_beat(5, 0), 0);
    stream_idle(20);
    expect_register(REGISTER_STATUS, (30'd1 << STATUS_OVERRUN) | (30'd1 << STATUS_WINDOW_DISCARD),
                    "both bits after a write of 0");
  endtask

  // A reserved opcode runs to the next idle word, however long, and every word after its header passes unchanged
  task automatic test_reserved_run();
    frame_t words;
    reply_t reply;

    for (int target = 0; target < 2; target++) begin
      int hop;
      hop = target == 0 ? 3 : 0;
      for (int length = 16; length <= 40; length += 6) begin
        $display("reserved_run: %0d words with hop count %0d", length, hop);
        words.delete();
        words.push_back(ring_frame::header(hop, RESERVED, 0));

        // Body words that would read as headers, one of them a READ_REG for this slice
        for (int i = 1; i < length; i++)
          words.push_back({1'b1, 4'(i), 3'(i % 6), 8'(i)});
        words[length - 3] = ring_frame::header(0, READ_REG, 0);
        ring_send(words);
        ring_send('{16'h0000, 16'h0000});
        ring_drain();

        // Only the target flags the frame, and nothing in it starts a request
        ring_fetch(reply);
        if ((reply.status & ~15'd1) != (hop == 0 ? 15'd1 << STATUS_FRAME_ERROR : 15'd0))
          fail($sformatf("reserved_run: ring status %b after %0d words to hop %0d", reply.status[5:0], length, hop));
      end
    end
  endtask

  // A core reset clears every file entry
  task automatic test_entry_reset();
    logic [29:0] value;

    $display("entry_reset: a value in every entry");
    for (int entry = 0; entry < 16; entry++)
      write_entry(entry, 30'(24'(32'h5A5A00 + 32'h010101 * entry)));
    for (int entry = 0; entry < 16; entry++) begin
      read_entry(entry, value);
      if (value != 30'($signed(24'(32'h5A5A00 + 32'h010101 * entry))))
        fail($sformatf("entry_reset: entry %0d reads %h before the reset", entry, value));
    end
    core_reset("entry_reset");
    for (int entry = 0; entry < 16; entry++) begin
      read_entry(entry, value);
      if (value != '0)
        fail($sformatf("entry_reset: entry %0d reads %h after a core reset, expected 0", entry, value));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "busy_rows": test_busy_rows();
      "holdoff": test_holdoff();
      "release_cycle": test_release_cycle();
      "final_count": test_final_count();
      "status_clear": test_status_clear();
      "reserved_run": test_reserved_run();
      "entry_reset": test_entry_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    $display("run %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period_ns, ring_period_ns);

    // Both resets from the start
    rst_n = 0;
    ring_rst_n = 0;
    #(10 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    while (!ring_assert[1] || !ring_core_assert[1])
      @(posedge ring_clk);
    repeat (4) @(negedge ring_clk);
    monitors_on = 1;

    run_test();

    wait_quiet(2 * LATENCY_LIMIT);
    ring_drain();
    repeat (4) @(negedge ring_clk);
    if (model_on && received.size() != 0)
      fail($sformatf("%0d decision words left unchecked", received.size()));
    $display("run %s: %0d decision words seen, %0d checked against the model, %0d errors", test_name, words_seen,
             words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
