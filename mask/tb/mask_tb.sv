// Tone mask testbench

module mask_tb;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int STRIDE_CYCLES = 256 / discriminator_pkg::MAC_LANES;
  localparam int LATENCY_LIMIT = STRIDE_CYCLES + 56;
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DROPPED = 1;
  localparam int REGISTER_TONE_MASK = 2;
  localparam int STATUS_WINDOW_DISCARD = 2;
  localparam int WATCHDOG_NS = 600_000;
  localparam int REPORT_LIMIT = 40;
  localparam int REQUEST_GAP_WORDS = 8;
  localparam real RESET_NS = 100.0;
  localparam int DATA_LIMIT = 4000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [14:0] STICKY_BITS = 15'h003C;
  localparam logic [14:0] VALID_ONLY = 15'd1 << STATUS_RETURN_VALID;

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
  } fetch_t;

  // A TONE_MASK write on its way, with its execution cycle E once the fourth core edge after the check word has passed
  typedef struct {
    bit active;
    logic [7:0] old_mask;
    logic [7:0] new_mask;
    longint executed;
  } mask_write_t;

  function automatic string test_plusarg();
    string name;
    if ($value$plusargs("test=%s", name))
      return name;
    return "patterns";
  endfunction

  function automatic real period_plusarg();
    real period;
    if ($value$plusargs("period_ns=%f", period))
      return period;
    return 0.8;
  endfunction

  // Clocks
  string test_name = test_plusarg();
  real clk_period_ns = period_plusarg();
  real ring_period_ns = 10.0;
  logic clk = 0;
  logic ring_clk = 0;

  initial
    forever #(clk_period_ns / 2.0) clk = ~clk;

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

  // Reset synchronizer mirrors
  logic core_async1 = 0;
  logic core_async2 = 0;
  logic core_plain1 = 0;
  logic core_plain2 = 0;
  logic core_in_reset = 1;
  logic ring_async1 = 0;
  logic ring_async2 = 0;
  logic ring_plain1 = 0;
  logic ring_plain2 = 0;
  logic ring_core_async1 = 0;
  logic ring_core_async2 = 0;
  logic ring_core_plain1 = 0;
  logic ring_core_plain2 = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_async1 <= 0;
      core_async2 <= 0;
    end
    else begin
      core_async1 <= 1;
      core_async2 <= core_async1;
    end

  always @(posedge clk) begin
    core_plain1 <= core_async2;
    core_plain2 <= core_plain1;
    core_in_reset <= !core_plain2;
  end

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_async1 <= 0;
      ring_async2 <= 0;
    end
    else begin
      ring_async1 <= 1;
      ring_async2 <= ring_async1;
    end

  always @(posedge ring_clk) begin
    ring_plain1 <= ring_async2;
    ring_plain2 <= ring_plain1;
  end

  always @(posedge ring_clk or negedge rst_n)
    if (!rst_n) begin
      ring_core_async1 <= 0;
      ring_core_async2 <= 0;
    end
    else begin
      ring_core_async1 <= 1;
      ring_core_async2 <= ring_core_async1;
    end

  always @(posedge ring_clk) begin
    ring_core_plain1 <= ring_core_async2;
    ring_core_plain2 <= ring_core_plain1;
  end

  // Core edge count: the cycle that begins at an edge carries the count after it
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Result bookkeeping
  discriminator_model model;
  int errors = 0;
  bit monitors_on = 0;
  received_t received [$];
  longint capture_cycle [int];
  int words_checked = 0;
  int masked_shown = 0;
  longint previous_word_cycle = 0;

  // The mask as the bench holds it, and a write that words in formation may or may not take yet
  logic [7:0] mask_held = '0;
  mask_write_t mask_write = '{0, 8'h00, 8'h00, NEVER};

  // Words that met a write, by S - E and by the first tone that took the new mask
  int split_seen [int][int];
  int later_edge_words = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Erase the masked tones of a model word, keeping each decision bit
  function automatic logic [71:0] masked(logic [71:0] word, logic [7:0] mask);
    logic [71:0] result;
    result = word;
    for (int t = 0; t < 8; t++)
      if (mask[t])
        result[9 * t + 1 +: 8] = '0;
    return result;
  endfunction

  function automatic logic [7:0] current_mask();
    return mask_write.active ? mask_write.new_mask : mask_held;
  endfunction

  function automatic string tone_list(logic [71:0] word);
    string text;
    text = "";
    for (int t = 0; t < 8; t++)
      text = {text, $sformatf(" %0d/%0d", word[9 * t], word[9 * t + 1 +: 8])};
    return text;
  endfunction

  // Compare one word with the masked model. While a write is open each tone may take the old or the
  // new mask where its mask cycle allows it, and the new mask never precedes the old one in tone order.
  function automatic void compare_word(received_t seen, stride_result_t wanted);
    logic [7:0] old_mask;
    logic [7:0] new_mask;
    logic [71:0] old_word;
    logic [71:0] new_word;
    longint capture;
    longint first_done;
    longint earliest;
    longint latest;
    longint latency;
    longint executed;
    bit old_allowed [8];
    bit new_allowed [8];
    bit old_fits [8];
    bit new_fits [8];
    bit fits;
    bit strict_fits;
    bit strict_found;
    int split;
    int distance;

    words_checked++;
    capture = capture_cycle.exists(wanted.number) ? capture_cycle[wanted.number] : 0;
    old_mask = mask_write.active ? mask_write.old_mask : mask_held;
    new_mask = current_mask();
    old_word = masked(wanted.word, old_mask);
    new_word = masked(wanted.word, new_mask);
    executed = mask_write.executed;

    // Mask cycles: tone 7 two cycles before the word, tone 0 after tone 7 of the word before, none before the beat
    first_done = previous_word_cycle - 1 > capture ? previous_word_cycle - 1 : capture;
    latest = seen.cycle - 2;
    for (int t = 0; t < 8; t++) begin
      earliest = t == 7 ? latest : first_done;

      // At the ring ports E may also be one cycle later, so a tone whose mask cycle is E + 1 takes either
      old_allowed[t] = !mask_write.active || executed == NEVER || earliest <= executed + 1;
      new_allowed[t] = !mask_write.active || (executed != NEVER && latest >= executed + 1);
      old_fits[t] = seen.word[9 * t +: 9] === old_word[9 * t +: 9];
      new_fits[t] = seen.word[9 * t +: 9] === new_word[9 * t +: 9];
    end

    // Find the first tone that took the new mask, taking the highest split where masks agree on a tone
    split = -1;
    strict_found = 0;
    for (int k = 0; k <= 8; k++) begin
      fits = 1;
      strict_fits = 1;
      for (int t = 0; t < 8; t++)
        if (t < k) begin
          fits &= old_allowed[t] && old_fits[t];
          strict_fits &= old_fits[t] && (!mask_write.active || executed == NEVER || (t == 7 ? latest : first_done) <= executed);
        end
        else begin
          fits &= new_allowed[t] && new_fits[t];
          strict_fits &= new_allowed[t] && new_fits[t];
        end
      if (fits && (split < 0 || (k > 0 && old_word[9 * (k - 1) +: 9] != new_word[9 * (k - 1) +: 9])))
        split = k;
      strict_found |= strict_fits;
    end
    if (split >= 0 && !strict_found)
      later_edge_words++;

    if (split < 0 && !mask_write.active) begin
      for (int t = 0; t < 8; t++)
        if (!new_fits[t])
          fail($sformatf("stride %0d (index %0d) tone %0d, mask %h: dut decision %0d confidence %0d, masked model decision %0d confidence %0d",
                         wanted.number, wanted.stride, t, new_mask, seen.word[9 * t], seen.word[9 * t + 1 +: 8],
                         new_word[9 * t], new_word[9 * t + 1 +: 8]));
    end
    else if (split < 0)
      fail($sformatf("stride %0d (index %0d) sent in cycle %0d, previous word %0d, beat %0d, mask write %h to %h executed in cycle %0d: dut%s, old mask%s, new mask%s",
                     wanted.number, wanted.stride, seen.cycle, previous_word_cycle, capture, old_mask, new_mask,
                     executed, tone_list(seen.word), tone_list(old_word), tone_list(new_word)));

    // Keep the split of each word that met a write whose masks differ in every tone
    if (mask_write.active && executed != NEVER && (old_mask ^ new_mask) == 8'hFF && split >= 0) begin
      distance = int'(seen.cycle - executed);
      if (!split_seen.exists(distance) || !split_seen[distance].exists(split))
        split_seen[distance][split] = 0;
      split_seen[distance][split]++;
    end

    // Tones whose mask shows, because they scored a confidence and no flag erased them
    for (int t = 0; t < 8; t++)
      if ((t < split ? old_mask[t] : new_mask[t]) && !wanted.erased[t] && wanted.scored_word[9 * t + 1 +: 8] != '0)
        masked_shown++;

    // Every later word takes the new mask once tone 0 of this one took its mask after E + 1
    if (mask_write.active && executed != NEVER && first_done >= executed + 2) begin
      mask_held = mask_write.new_mask;
      mask_write.active = 0;
    end

    if (seen.final_word !== wanted.final_stride)
      fail($sformatf("stride %0d (index %0d): dut dec_final %0d, model %0d",
                     wanted.number, wanted.stride, seen.final_word, wanted.final_stride));
    latency = seen.cycle + 1 - capture;
    if (capture != 0 && wanted.final_stride && latency > LATENCY_LIMIT)
      fail($sformatf("stride %0d: final word sampled %0d edges after its beat, limit %0d",
                     wanted.number, latency, LATENCY_LIMIT));
    previous_word_cycle = seen.cycle;
  endfunction

  function automatic void compare_words();
    while (received.size() != 0 && model.expected.size() != 0)
      compare_word(received.pop_front(), model.expected.pop_front());
    if (received.size() != 0) begin
      fail($sformatf("decision word %h with no stride expected", received[0].word));
      received.delete();
    end
  endfunction

  // Decision monitor. Until the core works again, the previous word counts as sent in its first working cycle.
  always @(negedge clk) begin
    if (core_in_reset)
      previous_word_cycle = cycle + 1;
    if (monitors_on) begin
      if (core_in_reset && (dec_valid || dec_final || dec_data != '0))
        fail("decision outputs not zero during core reset");
      if (scan_out != '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (dec_valid)
        received.push_back('{dec_data, dec_final, cycle});
      else if (dec_final || dec_data != '0)
        fail("dec_final or dec_data not zero while dec_valid is low");
      compare_words();
    end
  end

  // Ring driver: idle words carry noise below the frame bit
  logic [15:0] ring_tx [$];

  always @(negedge ring_clk) begin
    if (ring_tx.size() != 0)
      ring_in <= ring_tx.pop_front();
    else
      ring_in <= {1'b0, 15'($urandom)};
  end

  // FETCH replies of this slice, which leave it with hop count 15
  bit reply_in_frame = 0;
  bit reply_ours = 0;
  int reply_position = 0;
  int reply_length = 0;
  frame_t reply_words;
  fetch_t fetch_replies [$];

  always @(negedge ring_clk) begin
    if (monitors_on) begin
      if (!ring_out[15])
        reply_in_frame = 0;
      else if (!reply_in_frame || reply_position == reply_length) begin
        reply_in_frame = 1;
        reply_position = 1;
        reply_length = ring_frame::length(int'(ring_out[10:8]));
        if (reply_length == 0)
          reply_length = 1 << 30;
        reply_ours = ring_out[14:11] == 4'hF && int'(ring_out[10:8]) == FETCH;
        reply_words.delete();
        reply_words.push_back(ring_out);
      end
      else begin
        reply_position++;
        if (reply_ours) begin
          reply_words.push_back(ring_out);
          if (reply_position == reply_length) begin
            if (ring_out[14:0] != ring_frame::check(reply_words, 4))
              fail($sformatf("FETCH reply with check word %h, expected %h", ring_out,
                             {1'b1, ring_frame::check(reply_words, 4)}));
            else
              fetch_replies.push_back('{reply_words[1][14:0], {reply_words[3][14:0], reply_words[2][14:0]}});
          end
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Ring host
  task automatic ring_send(frame_t words);
    foreach (words[i])
      ring_tx.push_back(words[i]);
  endtask

  task automatic ring_idle(int words);
    repeat (words)
      ring_tx.push_back({1'b0, 15'($urandom)});
  endtask

  // Wait until the last queued word has been sampled
  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Leave the last request time to return to idle before the next request frame
  task automatic ring_settle();
    ring_drain();
    repeat (REQUEST_GAP_WORDS)
      @(posedge ring_clk);
  endtask

  // Ring host process. A poll keeps the sticky bits of every reply, since each FETCH clears the ones that it returns.
  localparam int JOB_NONE = 0;
  localparam int JOB_FETCH = 1;
  localparam int JOB_POLL = 2;
  localparam int JOB_REQUEST = 3;
  int ring_job = JOB_NONE;
  frame_t ring_job_words;
  fetch_t ring_job_response;

  initial begin
    int waited;
    logic [14:0] sticky;
    fetch_t reply;
    forever begin
      while (ring_job == JOB_NONE)
        @(negedge ring_clk);
      if (ring_job == JOB_REQUEST) begin
        ring_settle();
        ring_send(ring_job_words);
        ring_drain();
      end
      sticky = '0;
      for (int poll = 0; poll < 20; poll++) begin
        fetch_replies.delete();
        ring_send(ring_frame::fetch(0));
        waited = 0;
        while (fetch_replies.size() == 0 && waited <= 200) begin
          @(negedge ring_clk);
          waited++;
        end
        if (fetch_replies.size() == 0) begin
          fail("no FETCH reply on ring_out");
          reply = '{15'h7FFF, 30'h0};
          break;
        end
        reply = fetch_replies.pop_front();
        sticky |= reply.status & STICKY_BITS;
        if (ring_job == JOB_FETCH || !reply.status[STATUS_PENDING])
          break;
        if (poll == 19)
          fail("request still pending after 20 fetches");
      end
      ring_job_response = '{reply.status | sticky, reply.data};
      ring_job = JOB_NONE;
    end
  end

  task automatic ring_job_run(int job, output fetch_t response);
    ring_job = job;
    while (ring_job != JOB_NONE)
      @(negedge ring_clk);
    response = ring_job_response;
  endtask

  // Fetch until no request is pending
  task automatic ring_poll(output fetch_t response);
    ring_job_run(JOB_POLL, response);
  endtask

  task automatic ring_request(frame_t words, output fetch_t response);
    ring_job_words = words;
    ring_job_run(JOB_REQUEST, response);
  endtask

  function automatic void expect_status(fetch_t response, logic [14:0] wanted, string what);
    if (response.status !== wanted)
      fail($sformatf("%s: ring status %b, expected %b", what, response.status[5:0], wanted[5:0]));
  endfunction

  task automatic read_register(int register, output logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::read_reg(0, register), response);
    expect_status(response, VALID_ONLY, $sformatf("READ_REG %0d", register));
    value = response.data;
  endtask

  task automatic expect_register(int register, logic [29:0] wanted, string what);
    logic [29:0] value;
    read_register(register, value);
    if (value !== wanted)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, register, value, wanted));
  endtask

  task automatic expect_mask(string what);
    expect_register(REGISTER_TONE_MASK, {22'd0, current_mask()}, what);
  endtask

  task automatic write_register(int register, logic [29:0] value, string what);
    fetch_t response;
    ring_request(ring_frame::write_reg(0, register, value), response);
    expect_status(response, VALID_ONLY, $sformatf("%s: WRITE_REG %0d", what, register));
    if (response.data !== '0)
      fail($sformatf("%s: WRITE_REG %0d returned %h, expected 0", what, register, response.data));
  endtask

  // Load rows with idle words behind each, because a request frame that meets a pending request is refused
  task automatic load_rows(row_list_t rows);
    foreach (rows[i]) begin
      model.write_row(rows[i].select, rows[i].address, rows[i].data);
      ring_send(ring_frame::write_row(0, rows[i].select, rows[i].address, rows[i].data));
      ring_idle(REQUEST_GAP_WORDS);
    end
  endtask

  task automatic load_finish(string what);
    fetch_t response;
    ring_drain();
    ring_poll(response);
    expect_status(response, VALID_ONLY, what);
  endtask

  task automatic load_strides(int first, int last, int matrix_limit);
    $display("%s: loading strides %0d to %0d", test_name, first, last);
    for (int s = first; s <= last; s++) begin
      load_rows(stimulus::random_matrix_rows(s, matrix_limit));
      load_rows(stimulus::weight_rows(s, stimulus::gap_records()));
    end
    load_finish("loading");
  endtask

  //--------------------------------------------------------------------------
  // Mask writes
  //--------------------------------------------------------------------------

  // Cycle E of a check word sampled at check_ns, which begins at the fourth core edge after it
  function automatic longint execution_cycle(real check_ns);
    return longint'($floor(check_ns / clk_period_ns - 0.5)) + 5;
  endfunction

  // Count the fourth core edge after the check word, and check it against the arithmetic
  task automatic watch_execution(real check_ns);
    longint predicted;
    predicted = execution_cycle(check_ns);
    #((check_ns - $realtime + 0.001) * 1ns);
    repeat (4)
      @(posedge clk);
    #(0.01ns);
    if (cycle != predicted)
      fail($sformatf("bench: write execution counted at cycle %0d, predicted %0d", cycle, predicted));
    mask_write.executed = cycle;
  endtask

  // Take the open write as held once no stride that could mix masks is in flight
  task automatic close_mask_write(string what);
    int waited;
    waited = 0;
    while (mask_write.active) begin
      if (mask_write.executed != NEVER && mask_write.executed + 2 <= cycle && model.expected.size() == 0 &&
          received.size() == 0) begin
        mask_held = mask_write.new_mask;
        mask_write.active = 0;
      end
      else begin
        @(negedge clk);
        waited++;
        if (waited > 8 * LATENCY_LIMIT) begin
          fail($sformatf("%s: the mask write of cycle %0d is still open", what, mask_write.executed));
          mask_held = mask_write.new_mask;
          mask_write.active = 0;
        end
      end
    end
  endtask

  // Queue a frame that writes TONE_MASK now, just after a ring edge with the ring idle, and follow it
  task automatic start_mask_frame(frame_t words, logic [7:0] value, output real check_ns);
    check_ns = $realtime - 0.01 + real'(words.size()) * ring_period_ns;
    mask_write = '{1, mask_held, value, NEVER};
    ring_send(words);
    fork
      automatic real watched_ns = check_ns;
      watch_execution(watched_ns);
    join_none
  endtask

  task automatic start_mask_write(logic [29:0] value, output real check_ns);
    start_mask_frame(ring_frame::write_reg(0, REGISTER_TONE_MASK, value), value[7:0], check_ns);
  endtask

  task automatic finish_mask_write(string what);
    fetch_t response;
    ring_drain();
    ring_poll(response);
    expect_status(response, VALID_ONLY, $sformatf("%s: WRITE_REG to TONE_MASK", what));
    if (response.data !== '0)
      fail($sformatf("%s: WRITE_REG to TONE_MASK returned %h, expected 0", what, response.data));
  endtask

  task automatic write_mask(logic [29:0] value, string what);
    real check_ns;
    close_mask_write(what);
    ring_settle();
    @(posedge ring_clk);
    #(0.01ns);
    start_mask_write(value, check_ns);
    finish_mask_write(what);
  endtask

  //--------------------------------------------------------------------------
  // Stream driver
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

  // Drive a beat on the next falling edge and give it to the model
  task automatic send_beat(beat_t beat);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdata = beat.data;
    s_axis_tuser = 4'(beat.tuser);
    s_axis_tlast = beat.tlast;
    if (model.beat(beat.data, beat.tuser, beat.tlast))
      capture_cycle[model.history[$].number] = cycle + 1;
  endtask

  // Send strides one period apart
  task automatic send_window(int stride [$], bit close);
    beat_t beat;
    foreach (stride[i]) begin
      beat.data = stimulus::random_data(DATA_LIMIT);
      beat.tuser = stride[i];
      beat.tlast = close && i == stride.size() - 1;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
  endtask

  task automatic drain_decisions(string what);
    int waited;
    waited = 0;
    while (model.expected.size() != 0 && waited < 4 * LATENCY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (model.expected.size() != 0) begin
      fail($sformatf("%s: %0d decision words missing, first stride %0d (index %0d)", what,
                     model.expected.size(), model.expected[0].number, model.expected[0].stride));
      model.expected.delete();
    end
  endtask

  // Forget the strides that a core reset cut off, which must not include any older than the latency bound
  task automatic core_reset_flush(longint reset_cycle, string what);
    while (!core_in_reset)
      @(negedge clk);
    @(negedge clk);
    compare_words();
    foreach (model.expected[i])
      if (capture_cycle.exists(model.expected[i].number) &&
          capture_cycle[model.expected[i].number] + LATENCY_LIMIT < reset_cycle)
        fail($sformatf("%s: stride %0d should have left before the reset", what, model.expected[i].number));
    model.core_reset();
    received.delete();
  endtask

  // Return just after the edge that releases the core, so the next falling edge drives the first cycle
  task automatic wait_core_released();
    do begin
      @(posedge clk);
      #(0.01ns);
    end while (!core_plain2);
  endtask

  task automatic wait_ring_released();
    do begin
      @(posedge ring_clk);
      #(0.01ns);
    end while (!ring_plain2);
  endtask

  // Return just after the edge from which a word reaches the agent `lead` edges before it stops seeing the core reset
  task automatic wait_ring_core_released(int lead);
    do begin
      @(posedge ring_clk);
      #(0.01ns);
    end while (!(lead >= 2 ? ring_core_async2 : lead == 1 ? ring_core_plain1 : ring_core_plain2));
  endtask

  // Send a window whose first beat lands in the first cycle after a core reset
  task automatic window_after_core_reset(int stride [$]);
    beat_t beat;
    wait_core_released();
    foreach (stride[i]) begin
      beat.data = stimulus::random_data(DATA_LIMIT);
      beat.tuser = stride[i];
      beat.tlast = i == stride.size() - 1;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
  endtask

  // Check that a window's words show the mask, so that no case passes by chance
  function automatic void expect_shown(int shown_before, string what);
    if (current_mask() != '0 && masked_shown == shown_before)
      fail($sformatf("%s: no masked tone had a confidence to erase", what));
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Mask patterns written between windows, each read back and then seen in a window's words
  task automatic test_patterns();
    logic [7:0] pattern [$];
    int strides [$];
    int shown_before;

    load_strides(0, 1, 2047);
    pattern.push_back(8'h00);
    for (int t = 0; t < 8; t++)
      pattern.push_back(8'd1 << t);
    pattern.push_back(8'h81);
    pattern.push_back(8'hFF);
    pattern.push_back(8'h00);
    strides = '{0, 1, 1};
    expect_mask("after power-up");
    foreach (pattern[i]) begin
      $display("patterns: mask %b", pattern[i]);
      write_mask({22'd0, pattern[i]}, $sformatf("pattern %b", pattern[i]));
      expect_mask($sformatf("pattern %b", pattern[i]));
      shown_before = masked_shown;
      send_window(strides, 1);
      drain_decisions($sformatf("pattern %b", pattern[i]));
      expect_shown(shown_before, $sformatf("pattern %b", pattern[i]));
    end
    $display("patterns: %0d patterns, %0d masked tones shown as confidence 0", pattern.size(), masked_shown);
  endtask

  //--------------------------------------------------------------------------

  // Masks together with saturation erasures. Strides 0 and 4 hold rows 0-7 at +2047 and rows 8-15 at -2048,
  // so a ramp of eight strides at full scale brings every entry near a bound. The identity stride then
  // adds x[r] to entry r alone and moves each entry to an exact goal.
  localparam int RAMP_STRIDE = 4;
  localparam int IDENTITY_STRIDE = 5;
  localparam int SAFE_MARGIN = 20000;

  typedef int entry_values_t [16];
  int both_erased = 0;

  // Check that a case's flags erase the tones it means to, so that no mistake in it goes unseen
  function automatic void expect_flags(bit [7:0] tones, string what);
    if (model.history[$].erased != tones)
      fail($sformatf("flags: %s: the model erases tones %b, the case means %b", what, model.history[$].erased, tones));
    for (int t = 0; t < 8; t++)
      if (tones[t] && current_mask()[t])
        both_erased++;
  endfunction

  task automatic ramp(int sign);
    beat_t beat;
    for (int position = 0; position < 8; position++) begin
      beat.data = {16{sign > 0 ? 16'h7FFF : 16'h8001}};
      beat.tuser = position == 0 ? 0 : RAMP_STRIDE;
      beat.tlast = 0;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
      expect_flags(8'h00, $sformatf("ramp stride %0d", position));
    end
  endtask

  function automatic entry_values_t safe_goals(int sign);
    entry_values_t goal;
    for (int r = 0; r < 16; r++)
      goal[r] = ((r < 8) == (sign > 0)) ? ACCUMULATOR_MAX - SAFE_MARGIN : ACCUMULATOR_MIN + SAFE_MARGIN;
    return goal;
  endfunction

  function automatic entry_values_t held_goals();
    entry_values_t goal;
    for (int r = 0; r < 16; r++)
      goal[r] = model.accumulator[r];
    return goal;
  endfunction

  // Send one identity stride that moves each entry to its goal, which may lie beyond a bound
  task automatic step_to(entry_values_t goal, bit tlast, bit [7:0] tones, string what);
    int x [16];
    longint move;
    beat_t beat;
    for (int r = 0; r < 16; r++) begin
      move = longint'(goal[r]) - longint'(model.accumulator[r]);
      if (move < -32768 || move > 32767) begin
        fail($sformatf("flags: %s: entry %0d is %0d from its goal, more than one stride moves it", what, r, move));
        move = 0;
      end
      x[r] = int'(move);
    end
    beat.data = stimulus::pack_data(x);
    beat.tuser = IDENTITY_STRIDE;
    beat.tlast = tlast;
    send_beat(beat);
    stream_idle(STRIDE_CYCLES - 1);
    expect_flags(tones, what);
  endtask

  // Change the mask inside a window while no stride is in flight
  task automatic pause_and_mask(logic [7:0] value, string what);
    drain_decisions(what);
    write_mask({22'd0, value}, what);
    close_mask_write(what);
  endtask

  task automatic test_flags();
    int element [16][16];
    entry_values_t goal;
    int shown_before;

    $display("flags: loading strides 0, 4 and 5");
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = r < 8 ? 2047 : -2048;
    load_rows(stimulus::matrix_rows(0, element));
    load_rows(stimulus::matrix_rows(RAMP_STRIDE, element));
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = r == c ? 1024 : 0;
    load_rows(stimulus::matrix_rows(IDENTITY_STRIDE, element));
    load_rows(stimulus::weight_rows(0, stimulus::gap_records()));
    load_rows(stimulus::weight_rows(RAMP_STRIDE, stimulus::gap_records()));
    load_rows(stimulus::weight_rows(IDENTITY_STRIDE, stimulus::gap_records()));
    load_finish("loading");
    shown_before = masked_shown;

    // Tone 3 masked, then flagged as well by entry 6, which tones 2 and 4 also read
    $display("flags: tone 3 masked, entry 6 clips under tones 2 to 4");
    write_mask(30'h08, "tone 3");
    ramp(1);
    step_to(safe_goals(1), 0, 8'h00, "entries inside the bounds");
    goal = held_goals();
    goal[6] = ACCUMULATOR_MAX + 2000;
    step_to(goal, 0, 8'b0001_1100, "entry 6 clips");
    step_to(held_goals(), 0, 8'b0001_1100, "flags of entry 6 kept");

    // Mask changes in the paused window while the flags stay
    $display("flags: mask changes inside the window while the flags of entry 6 stay");
    pause_and_mask(8'h10, "tone 4 in the window");
    step_to(held_goals(), 0, 8'b0001_1100, "tone 4 masked and flagged");
    pause_and_mask(8'h00, "no mask in the window");
    step_to(held_goals(), 0, 8'b0001_1100, "flags alone");
    pause_and_mask(8'h63, "tones 0, 1, 5 and 6 in the window");
    step_to(held_goals(), 1, 8'b0001_1100, "flags beside masked neighbours");
    drain_decisions("tone 3 window");

    // Tone 2 masked between flagged neighbours: entry 1 flags tones 0 and 1, entry 12 tones 5 to 7
    $display("flags: tone 2 masked, entry 1 clips under tones 0 and 1, then entry 12 under tones 5 to 7");
    write_mask(30'h04, "tone 2");
    ramp(1);
    step_to(safe_goals(1), 0, 8'h00, "entries inside the bounds");
    goal = held_goals();
    goal[1] = ACCUMULATOR_MAX + 1;
    step_to(goal, 0, 8'b0000_0011, "entry 1 clips by one");
    goal = held_goals();
    goal[12] = ACCUMULATOR_MIN - 3000;
    step_to(goal, 1, 8'b1110_0011, "entry 12 clips in the final stride");
    drain_decisions("tone 2 window");

    // Edge tones masked and flagged: entry 14 under tones 6 and 7, entry 0 under tones 0 and 1
    $display("flags: tones 0 and 7 masked, entries 14 and 0 clip toward the opposite bounds");
    write_mask(30'h81, "tones 0 and 7");
    ramp(-1);
    step_to(safe_goals(-1), 0, 8'h00, "entries inside the bounds");
    goal = held_goals();
    goal[14] = ACCUMULATOR_MAX + 5000;
    step_to(goal, 0, 8'b1100_0000, "entry 14 clips");
    goal = held_goals();
    goal[0] = ACCUMULATOR_MIN - 1000;
    step_to(goal, 1, 8'b1100_0011, "entry 0 clips in the final stride");
    drain_decisions("edge tone window");

    // Every tone masked over the flags of entry 8, then the mask cleared inside the window
    $display("flags: every tone masked, entry 8 clips under tones 3 to 5, then the mask is cleared");
    write_mask(30'hFF, "every tone");
    ramp(1);
    goal = safe_goals(1);
    goal[8] = ACCUMULATOR_MIN - 1;
    step_to(goal, 0, 8'b0011_1000, "entry 8 clips by one");
    pause_and_mask(8'h00, "mask cleared in the window");
    step_to(held_goals(), 1, 8'b0011_1000, "flags of entry 8 alone");
    drain_decisions("every tone window");

    // The next window's first stride clears the flags, and the mask alone stays
    $display("flags: next window clears the flags under a mask of tones 3 and 4");
    write_mask(30'h18, "tones 3 and 4");
    ramp(1);
    step_to(safe_goals(1), 1, 8'h00, "no flag after the restart");
    drain_decisions("window after the flags");

    $display("flags: %0d tones erased by a flag and the mask at once, %0d masked tones shown as confidence 0",
             both_erased, masked_shown - shown_before);
    if (both_erased == 0)
      fail("flags: no tone was erased by a flag and the mask at once");
  endtask

  //--------------------------------------------------------------------------

  // A WRITE_REG to TONE_MASK at every cycle of a stride while strides stream one period apart. The ring
  // edge of each write is chosen so that its execution cycle E falls at a given offset from the beats.
  localparam int SWEEP_ROUNDS = 2;
  bit stream_running = 0;
  longint stream_phase = -1;

  task automatic stream_traffic();
    beat_t beat;
    int position;
    position = 0;
    while (stream_running || position != 0) begin
      beat.data = stimulus::random_data(DATA_LIMIT);
      beat.tuser = position == 0 ? 0 : 1;
      beat.tlast = position == 7;
      send_beat(beat);
      if (stream_phase < 0)
        stream_phase = (cycle + 1) % STRIDE_CYCLES;
      stream_idle(STRIDE_CYCLES - 1);
      position = (position + 1) % 8;
    end
  endtask

  task automatic test_write_sweep();
    int phase_hits [32];
    int phase;
    int offset;
    real check_ns;
    longint predicted;
    logic [7:0] value;
    int trials;
    int words_before;

    load_strides(0, 1, 2047);
    foreach (phase_hits[i])
      phase_hits[i] = 0;
    trials = 0;
    words_before = words_checked;
    stream_running = 1;
    fork
      stream_traffic();
      begin
        repeat (4 * STRIDE_CYCLES)
          @(negedge clk);
        for (int round = 0; round < SWEEP_ROUNDS; round++) begin
          $display("write_sweep: round %0d, a write at each of the %0d cycles of a stride", round, STRIDE_CYCLES);
          for (int step = 0; step < STRIDE_CYCLES; step++) begin
            offset = (7 * step + round) % STRIDE_CYCLES;
            close_mask_write("write sweep");
            ring_settle();

            // Wait for the ring edge whose check word puts E at the offset, which moves 12.5 cycles per ring edge
            do begin
              @(posedge ring_clk);
              #(0.01ns);
              check_ns = $realtime - 0.01 + 5.0 * ring_period_ns;
              predicted = execution_cycle(check_ns);
            end while (int'((predicted - stream_phase) % STRIDE_CYCLES) != offset);

            // Flip every tone, so that each shows which mask it took
            value = ~mask_held;
            start_mask_write({22'($urandom), value}, check_ns);
            finish_mask_write($sformatf("write at offset %0d", offset));
            phase = int'((mask_write.executed - stream_phase) % STRIDE_CYCLES);
            if (mask_write.executed == NEVER)
              fail("write sweep: no execution cycle was counted");
            else if (phase != offset)
              fail($sformatf("write sweep: write planned for offset %0d executed at offset %0d", offset, phase));
            else
              phase_hits[phase]++;
            trials++;
          end
        end
        close_mask_write("write sweep");
        stream_running = 0;
      end
    join
    drain_decisions("write sweep");
    close_mask_write("write sweep");
    expect_mask("after the sweep");

    // Splits by the distance from E to the word: tones below k took the old mask, k and above the new one
    $display("write_sweep: %0d writes, %0d words checked", trials, words_checked - words_before);
    foreach (split_seen[distance]) begin
      string text;
      int splits [int];
      text = "";
      splits = split_seen[distance];
      foreach (splits[k])
        text = {text, $sformatf(" k=%0d (%0d)", k, splits[k])};
      $display("write_sweep: S - E = %0d:%s", distance, text);
    end
    $display("write_sweep: %0d words explained only by E one edge later", later_edge_words);
    foreach (phase_hits[i])
      if (phase_hits[i] == 0)
        fail($sformatf("write sweep: no write executed %0d cycles after a beat", i));
  endtask

  //--------------------------------------------------------------------------

  // Register map with TONE_MASK: read-back, bits above 7, unused addresses, and no alias with STATUS or DROPPED
  task automatic test_registers();
    beat_t beat;
    int strides [$];
    logic [29:0] status;
    int shown_before;

    load_strides(0, 0, 2047);
    strides = '{0};
    $display("registers: power-up values");
    expect_mask("after power-up");
    expect_register(REGISTER_STATUS, 30'd0, "STATUS after power-up");
    expect_register(REGISTER_DROPPED, 30'd0, "DROPPED after power-up");

    // Three beats discarded between windows set window_discard and count in DROPPED
    $display("registers: STATUS and DROPPED set by discarded beats");
    for (int i = 0; i < 3; i++) begin
      beat.data = stimulus::random_data(DATA_LIMIT);
      beat.tuser = 5;
      beat.tlast = 0;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
    status = 30'd1 << STATUS_WINDOW_DISCARD;
    expect_register(REGISTER_STATUS, status, "STATUS after discards");
    expect_register(REGISTER_DROPPED, 30'd3, "DROPPED after discards");

    // Bits 29:8 of a write are ignored
    $display("registers: TONE_MASK write with bits 29:8 set");
    write_mask(30'h3FFF_FF5A, "mask with high bits");
    expect_mask("mask with high bits");
    expect_register(REGISTER_STATUS, status, "STATUS after the mask write");
    expect_register(REGISTER_DROPPED, 30'd3, "DROPPED after the mask write");
    shown_before = masked_shown;
    send_window(strides, 1);
    drain_decisions("window under mask 5A");
    expect_shown(shown_before, "window under mask 5A");

    // Addresses 3 to 15 read 0 and ignore writes
    $display("registers: addresses 3 to 15");
    for (int address = 3; address < 16; address++) begin
      write_register(address, 30'h3FFF_FFFF, $sformatf("address %0d", address));
      expect_register(address, 30'd0, $sformatf("address %0d after a write", address));
    end
    expect_mask("after writes to addresses 3 to 15");
    expect_register(REGISTER_STATUS, status, "STATUS after writes to addresses 3 to 15");
    expect_register(REGISTER_DROPPED, 30'd3, "DROPPED after writes to addresses 3 to 15");
    send_window(strides, 1);
    drain_decisions("window after writes to addresses 3 to 15");

    // STATUS and DROPPED writes leave the mask
    $display("registers: STATUS and DROPPED cleared beside the mask");
    write_register(REGISTER_STATUS, 30'd1 << STATUS_WINDOW_DISCARD, "clear window_discard");
    expect_register(REGISTER_STATUS, 30'd0, "STATUS cleared");
    expect_mask("after the STATUS write");
    write_register(REGISTER_DROPPED, 30'h3FFF_FFFF, "clear DROPPED");
    expect_register(REGISTER_DROPPED, 30'd0, "DROPPED cleared");
    expect_mask("after the DROPPED write");

    // High bits alone clear the mask
    $display("registers: TONE_MASK write of bits 29:8 alone");
    write_mask(30'h3FFF_FF00, "high bits alone");
    expect_mask("high bits alone");
    send_window(strides, 1);
    drain_decisions("window with no mask");
  endtask

  //--------------------------------------------------------------------------

  // The register word's bits 14:8 are not used, so 16'h8702 and 16'hFF02 still name TONE_MASK. Bits 7:0 are
  // the address, so 16'h8012 and 16'h80F2 name addresses 18 and 242, which read 0 and ignore writes.
  task automatic test_register_word();
    int strides [$];
    frame_t words;
    fetch_t response;
    real check_ns;
    int shown_before;

    load_strides(0, 0, 2047);
    strides = '{0};
    $display("register_word: TONE_MASK named with the unused bits of the register word set");
    close_mask_write("unused bits");
    words.delete();
    words.push_back(ring_frame::header(0, WRITE_REG, 0));
    words.push_back(16'h8702);
    words.push_back({1'b1, 15'h00A5});
    words.push_back({1'b1, 15'h0000});
    ring_settle();
    @(posedge ring_clk);
    #(0.01ns);
    start_mask_frame(ring_frame::seal(words), 8'hA5, check_ns);
    finish_mask_write("unused bits");
    expect_mask("after a write with the unused bits set");
    words.delete();
    words.push_back(ring_frame::header(0, READ_REG, 0));
    words.push_back(16'hFF02);
    ring_request(ring_frame::seal(words), response);
    expect_status(response, VALID_ONLY, "READ_REG with the unused bits set");
    if (response.data !== 30'h0A5)
      fail($sformatf("READ_REG with the unused bits set returned %h, expected 0a5", response.data));

    // Addresses whose low four bits are 2 must not reach TONE_MASK
    $display("register_word: addresses 18 and 242, whose low bits name TONE_MASK");
    for (int i = 0; i < 2; i++) begin
      automatic logic [15:0] register_word = i == 0 ? 16'h8012 : 16'h80F2;
      words.delete();
      words.push_back(ring_frame::header(0, WRITE_REG, 0));
      words.push_back(register_word);
      words.push_back({1'b1, 15'h005A});
      words.push_back({1'b1, 15'h0000});
      ring_request(ring_frame::seal(words), response);
      expect_status(response, VALID_ONLY, $sformatf("WRITE_REG with register word %h", register_word));
      if (response.data !== '0)
        fail($sformatf("WRITE_REG with register word %h returned %h, expected 0", register_word, response.data));
      words.delete();
      words.push_back(ring_frame::header(0, READ_REG, 0));
      words.push_back(register_word);
      ring_request(ring_frame::seal(words), response);
      expect_status(response, VALID_ONLY, $sformatf("READ_REG with register word %h", register_word));
      if (response.data !== '0)
        fail($sformatf("READ_REG with register word %h returned %h, expected 0", register_word, response.data));
      expect_mask($sformatf("after a write with register word %h", register_word));
    end
    shown_before = masked_shown;
    send_window(strides, 1);
    drain_decisions("window under mask A5");
    expect_shown(shown_before, "window under mask A5");
  endtask

  //--------------------------------------------------------------------------

  // A core reset alone and a ring reset alone in mid-traffic, each with a mask set
  task automatic test_one_reset();
    int strides [$];
    longint reset_cycle;
    fetch_t response;
    real check_ns;
    int shown_before;

    load_strides(0, 2, 2047);

    // Core reset alone, with a refused mask write while the ring side sees it
    $display("one_reset: mask 08, core reset in mid-window");
    write_mask(30'h08, "before the core reset");
    expect_mask("before the core reset");
    strides = '{0, 1, 2, 0, 1};
    send_window(strides, 0);
    stream_idle(20);
    rst_n = 0;
    reset_cycle = cycle;
    core_reset_flush(reset_cycle, "core reset");
    while (ring_core_plain2)
      @(posedge ring_clk);
    $display("one_reset: mask write refused during the core reset");
    ring_request(ring_frame::write_reg(0, REGISTER_TONE_MASK, 30'hFF), response);
    expect_status(response, (15'd1 << STATUS_CORE_RESET) | VALID_ONLY, "mask write during the core reset");
    #(RESET_NS * 1ns);
    @(negedge clk);
    rst_n = 1;

    // Start a window in the first cycle after the reset, whose words keep tone 3 erased
    $display("one_reset: window from the first cycle after the core reset");
    shown_before = masked_shown;
    strides = '{0, 1, 2, 1, 2};
    fork
      window_after_core_reset(strides);
      begin
        wait_ring_core_released(2);
        ring_send(ring_frame::read_reg(0, REGISTER_TONE_MASK));
        ring_drain();
        ring_poll(response);
        expect_status(response, VALID_ONLY, "first mask read after the core reset");
        if (response.data !== 30'h08)
          fail($sformatf("first mask read after the core reset returned %h, expected 008", response.data));
      end
    join
    drain_decisions("window after the core reset");
    expect_shown(shown_before, "window after the core reset");
    expect_mask("after the core reset");

    // Ring reset alone, cutting a mask write before its check word
    $display("one_reset: mask 91, ring reset in mid-traffic cutting a mask write");
    write_mask(30'h91, "before the ring reset");
    shown_before = masked_shown;
    strides = '{0, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1};
    fork
      send_window(strides, 1);
      begin
        repeat (3) @(posedge ring_clk);
        ring_settle();
        @(posedge ring_clk);
        #(0.01ns);
        ring_send(ring_frame::write_reg(0, REGISTER_TONE_MASK, 30'h7E));
        repeat (3) @(negedge ring_clk);
        #(1ns);
        ring_rst_n = 0;
        ring_tx.delete();
        #(9.0 * ring_period_ns * 1ns);
        ring_rst_n = 1;

        // A read whose header arrives in the first cycle after the ring reset
        wait_ring_released();
        ring_send(ring_frame::read_reg(0, REGISTER_TONE_MASK));
        ring_drain();
        ring_poll(response);
        expect_status(response, VALID_ONLY, "first mask read after the ring reset");
        if (response.data !== 30'h91)
          fail($sformatf("first mask read after the ring reset returned %h, expected 091", response.data));
      end
    join
    drain_decisions("traffic across the ring reset");
    expect_shown(shown_before, "traffic across the ring reset");
    expect_mask("after the ring reset");
    $display("one_reset: %0d masked tones shown as confidence 0", masked_shown);
  endtask

  //--------------------------------------------------------------------------

  // Assert and release the resets at times from now, then wait until both domains work
  task automatic reset_sequence(real core_fall, real core_rise, real ring_fall, real ring_rise, string what);
    real start;
    longint reset_cycle;
    start = $realtime;
    $display("both_resets: %s", what);
    fork
      begin
        #(core_fall * 1ns);
        rst_n = 0;
        reset_cycle = cycle;
        core_reset_flush(reset_cycle, what);
        #((start + core_rise - $realtime) * 1ns);
        rst_n = 1;
      end
      begin
        #(ring_fall * 1ns);
        ring_rst_n = 0;
        ring_tx.delete();
        #((ring_rise - ring_fall) * 1ns);
        ring_rst_n = 1;
      end
    join
    wait_core_released();
    wait_ring_released();
    wait_ring_core_released(0);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic reset_outcome(logic [7:0] held, string what);
    int strides [$];
    int shown_before;
    mask_held = held;
    mask_write.active = 0;
    expect_mask(what);
    strides = '{0, 1, 1};
    shown_before = masked_shown;
    send_window(strides, 1);
    drain_decisions(what);
    expect_shown(shown_before, what);
  endtask

  task automatic test_both_resets();
    int strides [$];
    longint reset_cycle;
    int shown_before;

    load_strides(0, 1, 2047);

    // Each reset alone, one after the other, clears nothing
    write_mask(30'hA5, "before separate resets");
    reset_sequence(300.0, 300.0 + RESET_NS, 0.0, 90.0, "ring reset, then a core reset 210 ns after it ends");
    reset_outcome(8'hA5, "after a ring reset and then a core reset");
    reset_sequence(0.0, RESET_NS, 300.0, 390.0, "core reset, then a ring reset 200 ns after it ends");
    reset_outcome(8'hA5, "after a core reset and then a ring reset");

    // Overlapping resets clear the mask
    reset_sequence(0.0, 130.0, 40.0, 140.0, "core reset, with a ring reset from 40 ns to 140 ns");
    reset_outcome(8'h00, "after overlapping resets");

    // Both together in mid-traffic, then a window from the first cycle after
    write_mask(30'h3C, "before both resets in traffic");
    $display("both_resets: both resets together in mid-window");
    strides = '{0, 1, 1, 1};
    send_window(strides, 0);
    stream_idle(10);
    rst_n = 0;
    ring_rst_n = 0;
    reset_cycle = cycle;
    ring_tx.delete();
    core_reset_flush(reset_cycle, "both resets in traffic");
    #(RESET_NS * 1ns);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    mask_held = '0;
    mask_write.active = 0;
    strides = '{0, 1, 1};
    window_after_core_reset(strides);
    drain_decisions("window after both resets");
    wait_ring_released();
    wait_ring_core_released(0);
    expect_mask("after both resets in traffic");

    // A mask written after the clear applies again
    write_mask(30'hC3, "after both resets");
    reset_outcome(8'hC3, "mask written after both resets");
  endtask

  //--------------------------------------------------------------------------

  // Outputs before any reset has acted, which show whether the registers started from random values
  logic [89:0] start_outputs = '0;
  bit start_unknown = 0;

  initial begin
    #0.05;
    start_unknown = $isunknown({dec_valid, dec_final, dec_data, ring_out});
    start_outputs = {dec_valid, dec_final, dec_data, ring_out};
  end

  // Power-up from random registers: both resets clear the mask, which then works as after any power-up
  task automatic test_random_start();
    int strides [$];
    int shown_before;

    if (start_unknown)
      $display("random_start: outputs unknown before the reset, a four-state start");
    else if (start_outputs != '0)
      $display("random_start: outputs random before the reset, %0d of 90 bits high", $countones(start_outputs));
    else
      fail("random_start: every output was 0 before the reset, so the registers did not start from random values");

    load_strides(0, 1, 2047);
    expect_mask("after power-up from a random start");
    strides = '{0, 1, 1};
    send_window(strides, 1);
    drain_decisions("window with no mask");
    write_mask(30'h5A, "after a random start");
    expect_mask("after a random start");
    shown_before = masked_shown;
    send_window(strides, 1);
    drain_decisions("window under mask 5A");
    expect_shown(shown_before, "window under mask 5A");
  endtask

  //--------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "patterns": test_patterns();
      "flags": test_flags();
      "write_sweep": test_write_sweep();
      "registers": test_registers();
      "register_word": test_register_word();
      "one_reset": test_one_reset();
      "both_resets": test_both_resets();
      "random_start": test_random_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    model = new();
    $display("run %s: clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period_ns, ring_period_ns);

    // Both resets from the start
    #(10 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    wait_ring_released();
    wait_core_released();
    repeat (4) @(negedge ring_clk);
    monitors_on = 1;

    run_test();

    drain_decisions("end of run");
    close_mask_write("end of run");
    ring_drain();
    repeat (4) @(negedge ring_clk);
    if (received.size() != 0)
      fail($sformatf("%0d decision words left unchecked", received.size()));
    $display("run %s: %0d decision words checked, %0d masked tones shown as confidence 0, %0d errors",
             test_name, words_checked, masked_shown, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
