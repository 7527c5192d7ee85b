// Testbench of the 1.25 GHz grade: the ring bridge's hold-off after short core resets, and ring file writes
// during traffic. It drives the same top as the locked testbench and judges only at the ports.

module grade_tb;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int STRIDE_CYCLES = 256 / discriminator_pkg::MAC_LANES;
  localparam int LATENCY_LIMIT = STRIDE_CYCLES + 56;
  localparam int REGISTER_STATUS = 0;
  localparam int STATUS_BUSY_WRITE = 1;
  localparam int WATCHDOG_NS = 1_000_000;
  localparam int REPORT_LIMIT = 40;
  localparam int REQUEST_GAP_WORDS = 8;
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

  function automatic string test_plusarg();
    string name;
    if ($value$plusargs("test=%s", name))
      return name;
    return "reset_holdoff";
  endfunction

  function automatic real period_plusarg();
    real period;
    if ($value$plusargs("period_ns=%f", period))
      return period;
    return 1.0;
  endfunction

  // The ring clock's period is the bench's own: reset_holdoff runs it 1% slow unless a run gives a
  // period, or a ratio of the clocks, in which terms the interface states the hold-off rule
  function automatic real ring_plusarg();
    real value;
    if ($value$plusargs("ring_ratio=%f", value))
      return value * period_plusarg();
    if ($value$plusargs("ring_period_ns=%f", value))
      return value;
    return test_plusarg() == "reset_holdoff" ? 10.1 : 10.0;
  endfunction

  // Clocks
  string test_name = test_plusarg();
  real clk_period_ns = period_plusarg();
  real ring_period_ns = ring_plusarg();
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

  // Reset synchronizer mirrors, built as the specification's synchronizer
  logic core_async1 = 0;
  logic core_async2 = 0;
  logic core_plain1 = 0;
  logic core_plain2 = 0;
  logic core_in_reset = 1;
  logic ring_async1 = 0;
  logic ring_async2 = 0;
  logic ring_plain1 = 0;
  logic ring_plain2 = 0;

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

  // Core edge count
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

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic void compare_word(received_t seen, stride_result_t wanted);
    longint latency;
    words_checked++;
    for (int t = 0; t < 8; t++)
      if (seen.word[9 * t +: 9] != wanted.word[9 * t +: 9])
        fail($sformatf("stride %0d (index %0d) tone %0d: dut decision %0d confidence %0d, model decision %0d confidence %0d",
                       wanted.number, wanted.stride, t, seen.word[9 * t], seen.word[9 * t + 1 +: 8],
                       wanted.word[9 * t], wanted.word[9 * t + 1 +: 8]));
    if (seen.final_word != wanted.final_stride)
      fail($sformatf("stride %0d (index %0d): dut dec_final %0d, model %0d",
                     wanted.number, wanted.stride, seen.final_word, wanted.final_stride));
    latency = seen.cycle + 1 - capture_cycle[wanted.number];
    if (wanted.final_stride && latency > LATENCY_LIMIT)
      fail($sformatf("stride %0d: final word sampled %0d edges after its beat, limit %0d",
                     wanted.number, latency, LATENCY_LIMIT));
  endfunction

  function automatic void compare_words();
    while (received.size() != 0 && model.expected.size() != 0)
      compare_word(received.pop_front(), model.expected.pop_front());
    if (received.size() != 0) begin
      fail($sformatf("decision word %h with no stride expected", received[0].word));
      received.delete();
    end
  endfunction

  // Decision monitor
  always @(negedge clk) begin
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

  // Queue a frame just after a ring edge and give the time at which its last word is sampled
  task automatic ring_send_timed(frame_t words, output real end_ns);
    real push_ns;
    ring_drain();
    @(posedge ring_clk);
    #(0.01ns);
    push_ns = $realtime - 0.01;
    ring_send(words);
    end_ns = push_ns + real'(ring_tx.size()) * ring_period_ns;
  endtask

  // Ring host process. FETCH polls run here, so that callers stay small. A poll keeps the sticky
  // bits of every reply, since each FETCH clears the ones that it returns.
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

  task automatic ring_fetch(output fetch_t response);
    ring_job_run(JOB_FETCH, response);
  endtask

  // Fetch until no request is pending
  task automatic ring_poll(output fetch_t response);
    ring_job_run(JOB_POLL, response);
  endtask

  // Send a request frame, then fetch until it is no longer pending
  task automatic ring_request(frame_t words, output fetch_t response);
    ring_job_words = words;
    ring_job_run(JOB_REQUEST, response);
  endtask

  function automatic void expect_status(fetch_t response, logic [14:0] wanted, string what);
    if (response.status != wanted)
      fail($sformatf("%s: ring status %b, expected %b", what, response.status[5:0], wanted[5:0]));
  endfunction

  task automatic read_entry(int entry, output logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::read_entry(0, entry), response);
    expect_status(response, VALID_ONLY, $sformatf("READ_ENTRY %0d", entry));
    value = response.data;
  endtask

  task automatic write_entry_check(int entry, int value, string what);
    fetch_t response;
    logic [29:0] readback;
    ring_request(ring_frame::write_entry(0, entry, 30'(value & 24'hFF_FFFF)), response);
    expect_status(response, VALID_ONLY, $sformatf("%s: WRITE_ENTRY %0d", what, entry));
    read_entry(entry, readback);
    if (readback != 30'(value))
      fail($sformatf("%s: entry %0d reads %0d after a write of %0d", what, entry, $signed(readback), value));
    model.write_entry(entry, value);
  endtask

  task automatic expect_register(int register, logic [29:0] wanted, string what);
    fetch_t response;
    ring_request(ring_frame::read_reg(0, register), response);
    expect_status(response, VALID_ONLY, $sformatf("%s: READ_REG %0d", what, register));
    if (response.data != wanted)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, register, response.data, wanted));
  endtask

  task automatic write_register(int register, logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::write_reg(0, register, value), response);
    expect_status(response, VALID_ONLY, $sformatf("WRITE_REG %0d", register));
  endtask

  task automatic check_entries(string what);
    logic [29:0] value;
    for (int entry = 0; entry < 16; entry++) begin
      read_entry(entry, value);
      if (value != model.read_entry(entry))
        fail($sformatf("%s: entry %0d reads %0d, model %0d", what, entry, $signed(value),
                       $signed(model.read_entry(entry))));
    end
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

  // Stream driver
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

  // Send a window of one stride and count the mismatches that its word shows
  task automatic one_stride_window(int stride, string what, output int mismatches);
    beat_t beat;
    int errors_before;
    errors_before = errors;
    beat.data = stimulus::random_data(4000);
    beat.tuser = stride;
    beat.tlast = 1;
    send_beat(beat);
    stream_idle(1);
    drain_decisions(what);
    mismatches = errors - errors_before;
  endtask

  task automatic wait_ring_released();
    do begin
      @(posedge ring_clk);
      #(0.01ns);
    end while (!ring_plain2);
  endtask

  task automatic wait_core_released();
    do begin
      @(posedge clk);
      #(0.01ns);
    end while (!core_plain2);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Short core resets whose fall is swept over the two ring periods before a request's check word. The
  // ring side takes the frame, then abandons it once it sees the reset, and the core must never
  // execute it. A READ_ENTRY right behind shows the entry that the reset cleared.
  task automatic test_reset_holdoff();
    int points;
    real lead [$];
    real check_ns;
    real fall_ns;
    real rise_ns;
    longint rise_edge;
    int entry;
    int value;
    int row;
    bit row_kind;
    logic [7:0] address;
    logic [127:0] original;
    logic [134:0] data;
    fetch_t response;
    int mismatches;
    int abandoned;
    int executed;
    int first_edge;

    if (!$value$plusargs("holdoff_points=%d", points))
      points = 32;
    $display("reset_holdoff: clk %0.3f ns, ring_clk %0.3f ns, ratio %0.2f, %0d phases and the two latest",
             clk_period_ns, ring_period_ns, ring_period_ns / clk_period_ns, points);

    // Weights with a fixed gap, so that any rewritten record shows in the word
    $display("reset_holdoff: loading stride 0");
    load_rows(stimulus::random_matrix_rows(0, 2047));
    load_rows(stimulus::weight_rows(0, stimulus::gap_records()));
    load_finish("loading");
    one_stride_window(0, "window before the resets", mismatches);

    // Fall of rst_n ahead of the check word: a uniform sweep over two ring periods, then the phases
    // that put the ring side's first edge latest after the fall
    for (int i = 0; i < points; i++)
      lead.push_back(2.0 * ring_period_ns * (real'(i) + 0.5) / real'(points));
    lead.push_back(ring_period_ns - 0.05);
    lead.push_back(2.0 * ring_period_ns - 0.05);

    abandoned = 0;
    executed = 0;
    foreach (lead[i]) begin
      row_kind = i % 2;
      entry = i % 16;
      value = stimulus::random_range(1, ACCUMULATOR_MAX);
      row = i % 14;
      address = {4'd0, 4'(row)};
      original = model.macro_row[2][address];

      // Record 0 of the row wins its pair by far with this bias
      data = {7'd0, original[127:96], 24'h7F_FFFF, 72'd0};

      // Leave the last trial's request complete and clear its sticky bits
      ring_fetch(response);
      if (response.status[STATUS_PENDING])
        fail($sformatf("trial %0d: a request is still pending before the reset", i));
      if (row_kind)
        ring_send_timed(ring_frame::write_row(0, 2, address, data), check_ns);
      else
        ring_send_timed(ring_frame::write_entry(0, entry, 30'(value)), check_ns);

      // Place the later READ_ENTRY's header on the first edge after the abandon, the sixth after the fall
      first_edge = lead[i] < ring_period_ns ? 0 : 1;
      ring_idle(4 - first_edge);
      ring_send(ring_frame::read_entry(0, entry));

      // Pulse rst_n for 0.6 to 1.4 ns, ending 50 ps ahead of a core edge so the core is released earliest
      fall_ns = check_ns - lead[i];
      rise_edge = longint'($ceil((fall_ns + 0.65) / clk_period_ns + 0.5));
      rise_ns = (real'(rise_edge) - 0.5) * clk_period_ns - 0.05;
      #((fall_ns - $realtime) * 1ns);
      rst_n = 0;
      #((rise_ns - fall_ns) * 1ns);
      rst_n = 1;
      model.core_reset();

      // Judge the abandoned request by the later read
      ring_drain();
      ring_poll(response);
      $display("reset_holdoff: trial %0d, %s, rst_n low %0.2f ns from %0.2f ns before the check word, status %b, read %0d",
               i, row_kind ? "WRITE_ROW" : "WRITE_ENTRY", rise_ns - fall_ns, lead[i], response.status[5:0],
               $signed(response.data));
      if (response.status[STATUS_ABANDONED])
        abandoned++;
      else
        fail($sformatf("trial %0d: ring status %b, the request was not abandoned", i, response.status[5:0]));

      // A refused read met the acknowledge of a request that the core took after the abandon; read again
      if (response.status != ((15'd1 << STATUS_ABANDONED) | (15'd1 << STATUS_CORE_RESET) | VALID_ONLY)) begin
        fail($sformatf("trial %0d: ring status %b after the abandon and a later READ_ENTRY, expected 110001", i,
                       response.status[5:0]));
        if (response.status[STATUS_REFUSED] || !response.status[STATUS_RETURN_VALID])
          ring_request(ring_frame::read_entry(0, entry), response);
      end
      if (!row_kind && response.data == 30'(value)) begin
        executed++;
        fail($sformatf("trial %0d: the core executed a WRITE_ENTRY of %0d to entry %0d that the ring side reported as abandoned",
                       i, value, entry));
      end
      else if (response.data != '0)
        fail($sformatf("trial %0d: READ_ENTRY %0d after the reset returned %0d, expected 0", i, entry,
                       $signed(response.data)));

      // A rewritten row shows in the next word; restore the row in any case
      if (row_kind) begin
        one_stride_window(0, $sformatf("trial %0d: window after the abandoned WRITE_ROW", i), mismatches);
        if (mismatches != 0) begin
          executed++;
          fail($sformatf("trial %0d: the core executed a WRITE_ROW to lane A row %0d that the ring side reported as abandoned",
                         i, row));
        end
        ring_request(ring_frame::write_row(0, 2, address, {7'd0, original}), response);
        expect_status(response, VALID_ONLY, $sformatf("trial %0d: restoring the row", i));
      end

      // A write after the hold-off is executed
      write_entry_check(entry, -value, $sformatf("trial %0d: write after the hold-off", i));
    end

    $display("reset_holdoff: %0d short resets, %0d requests abandoned, %0d of them executed by the core",
             lead.size(), abandoned, executed);
    if (abandoned != lead.size())
      fail("not every reset abandoned its request, so some trials missed the phase that they set out to test");
    one_stride_window(0, "window after the resets", mismatches);
  endtask

  //--------------------------------------------------------------------------

  // Ring file writes while strides stream. No weight reads a written entry, so every word can be
  // checked against the model wherever a write lands, and the entry's read-back must follow from the
  // written value, which a write lost inside the read-modify-write does not.
  localparam int TRAFFIC_WINDOWS = 32;
  localparam int RAMP_STRIDE = 1;
  localparam int ROW_STRIDE = 4;
  localparam int RAMP_STRIDES = 10;
  localparam int MAX_WINDOW_STRIDES = 60;
  localparam int TRAFFIC_LIMIT = 2000;
  localparam int WRITE_LIMIT = 3_000_000;

  typedef struct {
    int entry;
    int value;
    real check_ns;
    longint target;
  } file_write_t;

  longint last_capture = 0;
  longint target_capture = 0;
  bit ring_writes_done = 0;

  // Drive a beat in the first cycle that keeps it a stride period behind the last one, unless a
  // requested capture cycle falls within the next period, in which case wait for that cycle
  task automatic send_beat_in_slot(beat_t beat);
    forever begin
      @(negedge clk);
      if (target_capture != 0 && target_capture < cycle + 1) begin
        fail($sformatf("capture cycle %0d for a timed write was missed", target_capture));
        target_capture = 0;
      end
      if (cycle + 1 >= last_capture + STRIDE_CYCLES &&
          (target_capture == 0 || target_capture == cycle + 1 || target_capture >= cycle + 1 + STRIDE_CYCLES))
        break;
      s_axis_tvalid = 0;
      s_axis_tdata = {8{$urandom}};
      s_axis_tuser = 4'($urandom);
      s_axis_tlast = 1'($urandom);
    end
    if (target_capture == cycle + 1)
      target_capture = 0;
    s_axis_tvalid = 1;
    s_axis_tdata = beat.data;
    s_axis_tuser = 4'(beat.tuser);
    s_axis_tlast = beat.tlast;
    if (model.beat(beat.data, beat.tuser, beat.tlast))
      capture_cycle[model.history[$].number] = cycle + 1;
    last_capture = cycle + 1;
  endtask

  // One window: a restart, ramp strides toward the bound of the sign, then small strides until the
  // ring has finished its writes
  task automatic traffic_stream(int sign, output int strides);
    beat_t beat;
    strides = 0;
    forever begin
      beat.tlast = 0;
      if (strides == 0) begin
        beat.tuser = 0;
        beat.data = stimulus::random_data(TRAFFIC_LIMIT);
      end
      else if (strides <= RAMP_STRIDES) begin
        beat.tuser = RAMP_STRIDE;
        beat.data = {16{sign > 0 ? 16'h7FFF : 16'h8001}};
      end
      else begin
        beat.tuser = 2 + strides % 2;
        beat.data = stimulus::random_data(TRAFFIC_LIMIT);
        beat.tlast = ring_writes_done || strides == MAX_WINDOW_STRIDES - 1;
      end
      send_beat_in_slot(beat);
      strides++;
      if (beat.tlast)
        break;
    end
    stream_idle(1);
    if (!ring_writes_done)
      fail($sformatf("the ring's writes did not finish within %0d strides", MAX_WINDOW_STRIDES));
  endtask

  // Queue a WRITE_ENTRY at the first ring edge whose check word falls the given number of cycles after
  // a beat that the stream can still place
  task automatic timed_write(int entry, int value, real offset_cycles, output file_write_t write);
    real push_ns;
    real check_ns;
    longint target;
    frame_t words;
    words = ring_frame::write_entry(0, entry, 30'(value & 24'hFF_FFFF));
    ring_settle();
    do begin
      @(posedge ring_clk);
      #(0.01ns);
      push_ns = $realtime - 0.01;
      check_ns = push_ns + real'(words.size()) * ring_period_ns;
      target = longint'($floor((check_ns - offset_cycles * clk_period_ns) / clk_period_ns + 0.5));
    end while (target < last_capture + STRIDE_CYCLES + 1 || target < cycle + 2);
    ring_send(words);
    target_capture = target;
    write = '{entry, value, check_ns, target};
  endtask

  task automatic test_ring_writes_traffic();
    int written [$];
    int read_order [$];
    int element [16][16];
    file_write_t writes [$];
    file_write_t write;
    int phase_hits [32];
    int landing [7];
    int strides;
    int first_number;
    int last;
    int target_number;
    int found;
    int phase;
    int strides_before;
    int entry;
    logic [29:0] value;
    logic [134:0] data;
    fetch_t response;
    bit matched;
    int erased_shown;

    written = '{15, 0, 14, 7, 10};
    read_order = '{5, 1, 8, 12, 3, 9, 6, 13, 2, 11, 4};

    // Strides 0, 2 and 3 random, stride 1 a ramp on entries 1 to 4, stride 4 for the row writes
    $display("ring_writes_traffic: loading strides 0 to 4");
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = (r >= 1 && r <= 4) ? 2047 : 0;
    load_rows(stimulus::matrix_rows(RAMP_STRIDE, element));
    for (int s = 0; s < 5; s++) begin
      if (s != RAMP_STRIDE)
        load_rows(stimulus::random_matrix_rows(s, 2047));
      if (s == ROW_STRIDE)
        load_rows(stimulus::weight_rows(s, stimulus::near_records(40, 150)));
      else
        load_rows(stimulus::weight_rows(s, stimulus::without_entries(stimulus::near_records(40, 150), written)));
    end
    load_finish("loading");

    foreach (phase_hits[i])
      phase_hits[i] = 0;
    foreach (landing[i])
      landing[i] = 0;
    for (int window = 0; window < TRAFFIC_WINDOWS; window++) begin
      first_number = model.strides_seen;
      writes.delete();
      ring_writes_done = 0;
      fork
        traffic_stream(window % 2 ? -1 : 1, strides);
        begin
          repeat (2 * STRIDE_CYCLES)
            @(negedge clk);

          // Each written entry once, at a phase that steps by one cycle from window to window
          foreach (written[i]) begin
            timed_write(written[i], stimulus::random_range(-WRITE_LIMIT, WRITE_LIMIT),
                        real'((window + 8 * i) % STRIDE_CYCLES) + 0.25 + 0.5 * real'(window % 2), write);
            writes.push_back(write);
          end

          // A row of the stride that no beat of the window uses
          data = stimulus::random_row((window % 6) < 2 ? 96 : (window % 6) % 2 ? 64 : 128);
          ring_settle();
          ring_send(ring_frame::write_row(0, window % 6, {4'(ROW_STRIDE), 4'(window % 14)}, data));
          model.write_row(window % 6, {4'(ROW_STRIDE), 4'(window % 14)}, data);

          // A read through R7 returns the entry from before or after a concurrent write-back
          entry = read_order[window % 11];
          strides_before = model.strides_seen;
          ring_request(ring_frame::read_entry(0, entry), response);
          expect_status(response, VALID_ONLY, $sformatf("window %0d: READ_ENTRY %0d during traffic", window, entry));
          matched = 0;
          for (int n = strides_before - 3; n < model.strides_seen; n++)
            if (n >= first_number - 1 && n >= 0 && response.data == 30'(model.history[n].accumulator[entry]))
              matched = 1;
          if (!matched)
            fail($sformatf("window %0d: READ_ENTRY %0d during traffic returned %0d, not a sum the entry held",
                           window, entry, $signed(response.data)));
          ring_writes_done = 1;
        end
      join
      drain_decisions($sformatf("window %0d", window));
      last = model.strides_seen - 1;

      // Each write lands near the beat it was timed against, and the later strides add to it
      foreach (writes[i]) begin
        target_number = -1;
        for (int n = first_number; n <= last; n++)
          if (capture_cycle[n] == writes[i].target)
            target_number = n;
        if (target_number < 0) begin
          fail($sformatf("window %0d: no beat was captured at cycle %0d for the write to entry %0d", window,
                         writes[i].target, writes[i].entry));
          continue;
        end
        phase = int'($floor((writes[i].check_ns - (real'(writes[i].target) - 0.5) * clk_period_ns) / clk_period_ns));
        if (phase >= 0 && phase < 32)
          phase_hits[phase]++;
        read_entry(writes[i].entry, value);

        // Try the landings nearest the timed beat first, since strides that add 0 leave several alike
        found = -1;
        for (int step = 0; step <= 6; step++) begin
          int j;
          j = target_number + (step % 2 ? -(step + 1) / 2 : step / 2);
          if (found < 0 && j >= first_number && j <= last + 1 &&
              value == 30'(chain(writes[i].value, writes[i].entry, j, last)))
            found = j;
        end
        if (found < 0)
          fail($sformatf("window %0d: entry %0d reads %0d, and no landing near stride %0d takes the written %0d there (write lost or misplaced, %0d cycles after the beat)",
                         window, writes[i].entry, $signed(value), target_number - first_number, writes[i].value, phase));
        else
          landing[found - target_number + 3]++;
      end
      expect_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE, $sformatf("status after window %0d", window));
      write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);
      if (window % 8 == 7)
        $display("ring_writes_traffic: %0d windows, %0d strides in the last", window + 1, strides);
    end

    $display("ring_writes_traffic: %0d writes, landing before stride -3 to +3 of their beat: %0d %0d %0d %0d %0d %0d %0d",
             5 * TRAFFIC_WINDOWS, landing[0], landing[1], landing[2], landing[3], landing[4], landing[5], landing[6]);
    foreach (phase_hits[i])
      if (phase_hits[i] == 0)
        fail($sformatf("no write arrived %0d cycles after a beat", i));

    // Erased tones with a nonzero confidence before erasure, to see that the flags changed in traffic
    erased_shown = 0;
    for (int n = 0; n < model.strides_seen; n++)
      for (int t = 0; t < 8; t++)
        if (model.history[n].erased[t] && model.history[n].scored_word[9 * t + 1 +: 8] != '0)
          erased_shown++;
    $display("ring_writes_traffic: %0d erased tones shown as confidence 0", erased_shown);
    if (erased_shown < TRAFFIC_WINDOWS)
      fail("too few erased tones in the traffic windows");

    // The rows written during traffic are whole
    $display("ring_writes_traffic: window on the rewritten stride");
    for (int i = 0; i < 4; i++) begin
      beat_t beat;
      beat.data = stimulus::random_data(TRAFFIC_LIMIT);
      beat.tuser = i == 0 ? 0 : ROW_STRIDE;
      beat.tlast = i == 3;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
    drain_decisions("window on the rewritten stride");
    check_entries("after the traffic");
  endtask

  // Running sum of one entry from a written value through strides first to last
  function automatic int chain(int value, int entry, int first, int last);
    int sum;
    sum = value;
    for (int n = first; n <= last; n++)
      sum = saturate24(longint'(sum) + longint'(model.history[n].row_result[entry]));
    return sum;
  endfunction

  //--------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "reset_holdoff": test_reset_holdoff();
      "ring_writes_traffic": test_ring_writes_traffic();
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
    ring_drain();
    repeat (4) @(negedge ring_clk);
    if (received.size() != 0)
      fail($sformatf("%0d decision words left unchecked", received.size()));
    $display("run %s: %0d decision words checked, %0d errors", test_name, words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
