// Discriminator top-level testbench

module discriminator_tb;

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
  localparam int WATCHDOG_NS = 3_000_000;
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
  } fetch_t;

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

  // Mark each edge at which the core registers saw their reset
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

  // Core edge count
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Result bookkeeping
  discriminator_model model;
  string test_name = "workload";
  int errors = 0;
  bit monitors_on = 0;
  bit deferred = 0;
  received_t received [$];
  longint capture_cycle [int];
  bit latency_exempt [int];
  longint decision_cycles [$];
  longint max_final_latency = 0;
  longint max_latency = 0;
  int words_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Compare one decision word with the model, tone by tone
  function automatic void compare_word(received_t seen, stride_result_t wanted);
    longint latency;
    words_checked++;
    decision_cycles.push_back(seen.cycle);
    for (int t = 0; t < 8; t++)
      if (seen.word[9 * t +: 9] != wanted.word[9 * t +: 9])
        fail($sformatf("stride %0d (index %0d) tone %0d: dut decision %0d confidence %0d, model decision %0d confidence %0d",
                       wanted.number, wanted.stride, t, seen.word[9 * t], seen.word[9 * t + 1 +: 8],
                       wanted.word[9 * t], wanted.word[9 * t + 1 +: 8]));
    if (seen.final_word != wanted.final_stride)
      fail($sformatf("stride %0d (index %0d): dut dec_final %0d, model %0d",
                     wanted.number, wanted.stride, seen.final_word, wanted.final_stride));
    if (!capture_cycle.exists(wanted.number))
      return;
    latency = seen.cycle + 1 - capture_cycle[wanted.number];
    if (latency_exempt.exists(wanted.number))
      return;
    if (latency > max_latency)
      max_latency = latency;
    if (wanted.final_stride && latency > max_final_latency)
      max_final_latency = latency;
    if (wanted.final_stride && latency > LATENCY_LIMIT)
      fail($sformatf("stride %0d: final word sampled %0d edges after its beat, limit %0d",
                     wanted.number, latency, LATENCY_LIMIT));
  endfunction

  function automatic void compare_words();
    while (received.size() != 0 && model.expected.size() != 0)
      compare_word(received.pop_front(), model.expected.pop_front());
    if (!deferred && received.size() != 0) begin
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

  // Ring slice mirror, which gives what ring_out must show after each ring edge
  logic [15:0] ring_expect = '0;
  int ring_expect_kind = 0;
  bit parse_in_frame = 0;
  bit parse_fetch_target = 0;
  int parse_position = 0;
  int parse_length = 0;
  frame_t fetch_input;
  bit fetch_input_good = 1;
  frame_t fetch_words;
  fetch_t fetch_responses [$];

  localparam int EXPECT_WORD = 0;
  localparam int EXPECT_SLOT = 1;
  localparam int EXPECT_CHECK = 2;

  always @(posedge ring_clk) begin
    if (!ring_plain2) begin
      parse_in_frame = 0;
      ring_expect <= '0;
      ring_expect_kind <= EXPECT_WORD;
    end
    else if (!ring_in[15]) begin
      parse_in_frame = 0;
      ring_expect <= ring_in;
      ring_expect_kind <= EXPECT_WORD;
    end
    else if (!parse_in_frame || parse_position == parse_length) begin
      parse_in_frame = 1;
      parse_position = 1;
      parse_length = ring_frame::length(int'(ring_in[10:8]));

      // Run a reserved opcode to the next idle word, since it has no length
      if (parse_length == 0)
        parse_length = 1 << 30;
      parse_fetch_target = int'(ring_in[14:11]) == 0 && int'(ring_in[10:8]) == FETCH;
      fetch_input.delete();
      fetch_input.push_back(ring_in);
      ring_expect <= {1'b1, ring_in[14:11] - 4'd1, ring_in[10:0]};
      ring_expect_kind <= EXPECT_WORD;
    end
    else begin
      parse_position++;
      ring_expect <= ring_in;
      if (parse_fetch_target && parse_position == parse_length) begin
        fetch_input_good = ring_in[14:0] == ring_frame::check(fetch_input, fetch_input.size()) && fetch_input[0][4:0] == 5'd0;
        ring_expect_kind <= EXPECT_CHECK;
      end
      else if (parse_fetch_target) begin
        fetch_input.push_back(ring_in);
        ring_expect_kind <= EXPECT_SLOT;
      end
      else
        ring_expect_kind <= EXPECT_WORD;
    end
  end

  // Ring monitor, checking every forwarded word and collecting FETCH returns
  always @(negedge ring_clk) begin
    if (monitors_on) begin
      case (ring_expect_kind)
        EXPECT_WORD: begin
          if (ring_out != ring_expect)
            fail($sformatf("ring_out %h, expected %h", ring_out, ring_expect));
          if (ring_expect[15] && ring_expect[10:8] == 3'(FETCH) && ring_expect[14:11] == 4'hF) begin
            fetch_words.delete();
            fetch_words.push_back(ring_out);
          end
        end
        EXPECT_SLOT: begin
          if (!ring_out[15])
            fail($sformatf("FETCH slot %h without frame bit", ring_out));
          fetch_words.push_back(ring_out);
        end
        EXPECT_CHECK: begin
          logic [14:0] check;
          check = ring_frame::check(fetch_words, fetch_words.size());
          if (!fetch_input_good)
            check = ~check;
          if (ring_out !== {1'b1, check})
            fail($sformatf("FETCH check word %h, expected %h", ring_out, {1'b1, check}));
          if (fetch_words.size() != 4)
            fail("FETCH return with a missing header");
          else if (fetch_input_good)
            fetch_responses.push_back('{fetch_words[1][14:0], {fetch_words[3][14:0], fetch_words[2][14:0]}});
        end
        default: ;
      endcase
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

  // Wait until the last queued word has been sampled
  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Leave the last request time to return to idle before the next request frame
  localparam int REQUEST_GAP_WORDS = 8;

  task automatic ring_settle();
    ring_drain();
    repeat (REQUEST_GAP_WORDS)
      @(posedge ring_clk);
  endtask

  // Ring host process. Requests and FETCH polls run here, so callers stay small.
  localparam int JOB_NONE = 0;
  localparam int JOB_FETCH = 1;
  localparam int JOB_REQUEST = 2;
  int ring_job = JOB_NONE;
  frame_t ring_job_words;
  fetch_t ring_job_response;

  initial begin
    int waited;
    forever begin
      while (ring_job == JOB_NONE)
        @(negedge ring_clk);
      if (ring_job == JOB_REQUEST) begin
        ring_settle();
        ring_send(ring_job_words);
        ring_drain();
      end

      // Fetch until the request is no longer pending
      for (int poll = 0; poll < 20; poll++) begin
        fetch_responses.delete();
        ring_send(ring_frame::fetch(0));
        waited = 0;
        while (fetch_responses.size() == 0 && waited <= 200) begin
          @(negedge ring_clk);
          waited++;
        end
        if (fetch_responses.size() == 0) begin
          fail("no FETCH return on ring_out");
          ring_job_response = '{15'h7FFF, 30'h0};
          break;
        end
        ring_job_response = fetch_responses.pop_front();
        if (ring_job == JOB_FETCH || !ring_job_response.status[STATUS_PENDING])
          break;
        if (poll == 19)
          fail("request still pending after 20 fetches");
      end
      ring_job = JOB_NONE;
    end
  end

  task automatic ring_fetch(output fetch_t response);
    ring_job = JOB_FETCH;
    while (ring_job != JOB_NONE)
      @(negedge ring_clk);
    response = ring_job_response;
  endtask

  // Send a request frame, then fetch until it is no longer pending
  task automatic ring_request(frame_t words, output fetch_t response);
    ring_job_words = words;
    ring_job = JOB_REQUEST;
    while (ring_job != JOB_NONE)
      @(negedge ring_clk);
    response = ring_job_response;
  endtask

  function automatic void expect_status(fetch_t response, logic [14:0] wanted, string what);
    if (response.status != wanted)
      fail($sformatf("%s: ring status %b, expected %b", what, response.status[5:0], wanted[5:0]));
  endfunction

  task automatic read_register(int register, output logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::read_reg(0, register), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("READ_REG %0d", register));
    value = response.data;
  endtask

  task automatic write_register(int register, logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::write_reg(0, register, value), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("WRITE_REG %0d", register));
    if (response.data != '0)
      fail($sformatf("WRITE_REG %0d returned %h, expected 0", register, response.data));
  endtask

  task automatic expect_register(int register, logic [29:0] mask, logic [29:0] wanted, string what);
    logic [29:0] value;
    read_register(register, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, register, value, wanted, mask));
  endtask

  task automatic read_entry(int entry, output logic [29:0] value);
    fetch_t response;
    ring_request(ring_frame::read_entry(0, entry), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("READ_ENTRY %0d", entry));
    value = response.data;
  endtask

  // Read every entry back and compare with the model's running sums
  task automatic check_entries(string what);
    logic [29:0] value;
    for (int entry = 0; entry < 16; entry++) begin
      read_entry(entry, value);
      if (value != model.read_entry(entry))
        fail($sformatf("%s: entry %0d reads %0d, model %0d", what, entry,
                       $signed(value), $signed(model.read_entry(entry))));
    end
  endtask

  // Load a row over the ring, with idle words after it because a request frame whose header meets a pending request is refused
  task automatic load_row(int select, int address, logic [134:0] data);
    model.write_row(select, address, data);
    ring_send(ring_frame::write_row(0, select, address, data));
    repeat (REQUEST_GAP_WORDS)
      ring_tx.push_back({1'b0, 15'($urandom)});
  endtask

  task automatic load_rows(row_list_t rows);
    foreach (rows[i])
      load_row(rows[i].select, rows[i].address, rows[i].data);
  endtask

  task automatic load_finish(string what);
    fetch_t response;
    ring_drain();
    ring_job = JOB_REQUEST;
    ring_job_words.delete();
    while (ring_job != JOB_NONE)
      @(negedge ring_clk);
    response = ring_job_response;
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, what);
    if (response.data != '0)
      fail($sformatf("%s: WRITE_ROW returned %h, expected 0", what, response.data));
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

  // Drive a beat and give it to the model when the core takes it
  task automatic send_beat(beat_t beat, bit to_model = 1);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdata = beat.data;
    s_axis_tuser = 4'(beat.tuser);
    s_axis_tlast = beat.tlast;
    if (to_model && model.beat(beat.data, beat.tuser, beat.tlast))
      capture_cycle[model.history[$].number] = cycle + 1;
  endtask

  // Send strides one period apart
  task automatic send_window(int stride [$], int limit, int spacing, bit close);
    beat_t beat;
    foreach (stride[i]) begin
      beat.data = stimulus::random_data(limit);
      beat.tuser = stride[i];
      beat.tlast = close && i == stride.size() - 1;
      send_beat(beat);
      stream_idle(spacing - 1);
    end
  endtask

  // Wait until every expected word has arrived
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

  // Forget the strides that a core reset cut off; those older than the latency bound must have left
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

  // Return just after the edge that releases the ring side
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

  // Wait until an absolute time, then align to a falling core edge
  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #((time_ns - $realtime) * 1ns);
    @(negedge clk);
  endtask

  // Queue a frame just after a ring edge and give the time its last word is sampled
  real ring_push_edge_ns = 0.0;

  task automatic ring_send_timed(frame_t words, output real end_ns);
    @(posedge ring_clk);
    #(0.01ns);
    ring_push_edge_ns = $realtime - 0.01;
    ring_send(words);
    end_ns = ring_push_edge_ns + real'(ring_tx.size()) * ring_period_ns;
  endtask

  // Queue a frame behind the last timed one, in the same instant
  task automatic ring_send_more(frame_t words, output real end_ns);
    ring_send(words);
    end_ns = ring_push_edge_ns + real'(ring_tx.size()) * ring_period_ns;
  endtask

  // Running sum of one entry from a written value through strides first to last
  function automatic int chain(int value, int entry, int first, int last);
    int sum;
    sum = value;
    for (int n = first; n <= last; n++)
      sum = saturate24(longint'(sum) + longint'(model.history[n].row_result[entry]));
    return sum;
  endfunction

  // Send beats on consecutive cycles without telling the model
  task automatic send_burst(beat_t beat [$], output longint capture [$]);
    capture.delete();
    foreach (beat[i]) begin
      @(negedge clk);
      s_axis_tvalid = 1;
      s_axis_tdata = beat[i].data;
      s_axis_tuser = 4'(beat[i].tuser);
      s_axis_tlast = beat[i].tlast;
      capture.push_back(cycle + 1);
    end
  endtask

  // Send beats at the given cycle offsets from the first, without telling the model
  task automatic send_spaced(beat_t beat [$], int offset [$], output longint capture [$]);
    capture.delete();
    foreach (beat[i]) begin
      if (i > 0)
        stream_idle(offset[i] - offset[i - 1] - 1);
      @(negedge clk);
      s_axis_tvalid = 1;
      s_axis_tdata = beat[i].data;
      s_axis_tuser = 4'(beat[i].tuser);
      s_axis_tlast = beat[i].tlast;
      capture.push_back(cycle + 1);
    end
  endtask

  // Give the model the first `taken` beats as strides and drop the rest. Queued strides
  // wait behind faster beats, so `exempt` keeps their latency out of the bound.
  task automatic give_model(beat_t beat [$], longint capture [$], int taken, bit exempt);
    foreach (beat[i])
      if (i < taken) begin
        if (model.beat(beat[i].data, beat[i].tuser, beat[i].tlast)) begin
          capture_cycle[model.history[$].number] = capture[i];
          if (exempt)
            latency_exempt[model.history[$].number] = 1;
        end
      end
      else begin
        if (beat[i].tlast)
          latency_exempt[model.history[$].number] = 1;
        model.drop(beat[i].tlast);
      end
  endtask

  // Give the model a burst once DROPPED has told how many beats were lost
  task automatic account_burst(beat_t beat [$], longint capture [$], int lost, string what);
    int taken;
    taken = beat.size() - lost;
    $display("%s: %0d of %0d beats taken, %0d dropped", what, taken, beat.size(), lost);
    if (taken < 2 || lost < 1)
      fail($sformatf("%s: %0d beats taken from a burst of %0d, expected two or more and at least one drop",
                     what, taken, beat.size()));
    give_model(beat, capture, taken, 0);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int strides [$];
    real start_ns;
    real stride_cycles;

    // Load every row of all six macros
    $display("workload: loading 16 strides over the ring");
    for (int s = 0; s < 16; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::mixed_records()));
      for (int lane = 0; lane < 2; lane++)
        for (int row = 14; row < 16; row++) begin
          load_row(2 * lane + 2, {s[3:0], 4'(row)}, {7'd0, {4{$urandom}}});
          load_row(2 * lane + 3, {s[3:0], 4'(row)}, {71'd0, {2{$urandom}}});
        end
    end
    load_finish("loading");
    $display("workload: loaded at %0.1f ns", $realtime);

    // Back-to-back windows at the full stride rate
    for (int s = 0; s < 16; s++)
      strides.push_back(s);
    start_ns = $realtime;
    decision_cycles.delete();
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    for (int window = 0; window < 8; window++) begin
      $display("workload: window %0d, 16 strides, one every %0d cycles", window, STRIDE_CYCLES);
      send_window(strides, 32767, STRIDE_CYCLES, 1);
    end
    drain_decisions("workload");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Throughput and latency
    stride_cycles = real'(decision_cycles[$] - decision_cycles[0]) / real'(decision_cycles.size() - 1);
    $display("workload: %0d words, %0.2f cycles apart, worst final latency %0d cycles, worst latency %0d cycles",
             decision_cycles.size(), stride_cycles, max_final_latency, max_latency);
    if (decision_cycles.size() != 128)
      fail($sformatf("workload: %0d words, expected 128", decision_cycles.size()));
    $display("FIGURE stride_cycles %0d", $rtoi(stride_cycles + 0.5));
    $display("FIGURE mac_lanes %0d", discriminator_pkg::MAC_LANES);
    $display("FIGURE decision_latency_cycles %0d", max_final_latency);

    // Status after a clean run
    $display("workload: registers and file read-back");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'h0, "status after workload");
    expect_register(REGISTER_DROPPED, 30'h3FFF_FFFF, 30'h0, "dropped after workload");
    check_entries("workload");
  endtask

  //--------------------------------------------------------------------------

  localparam int READ_COMPLETED = 0;
  localparam int READ_ABANDONED = 1;
  localparam int READ_REFUSED = 2;

  // The ring side sees a core reset from the third ring edge after rst_n falls, so a request
  // whose check word is sampled more than two ring periods after the fall must be refused
  function automatic bit refusal_due(real reset_ns, real check_ns);
    return check_ns - reset_ns > 2.0 * ring_period_ns;
  endfunction

  // Check whether a READ_ENTRY that met a core reset was refused when due, then sort it
  function automatic int read_outcome(fetch_t response, logic [29:0] candidate [$], logic [29:0] previous,
                                      bit refused_due, string what);
    int outcome;
    outcome = read_sort(response, candidate, previous, what);
    if (refused_due && outcome != READ_REFUSED)
      fail($sformatf("%s: check word sampled after the ring side saw the core reset, but the read was not refused",
                     what));
    if (!refused_due && outcome == READ_REFUSED)
      fail($sformatf("%s: check word sampled before the ring side saw the core reset, but the read was refused",
                     what));
    return outcome;
  endfunction

  // Sort a READ_ENTRY that met a core reset into completed, abandoned or refused
  function automatic int read_sort(fetch_t response, logic [29:0] candidate [$], logic [29:0] previous, string what);
    logic [14:0] valid_only;
    valid_only = 15'd1 << STATUS_RETURN_VALID;
    if (response.status == valid_only) begin
      foreach (candidate[i])
        if (response.data == candidate[i])
          return READ_COMPLETED;
      fail($sformatf("%s: read completed with %0d, not a value the entry held", what, $signed(response.data)));
      return READ_COMPLETED;
    end
    if (response.status == ((15'd1 << STATUS_CORE_RESET) | (15'd1 << STATUS_ABANDONED)))
      return READ_ABANDONED;
    if (response.status == ((15'd1 << STATUS_CORE_RESET) | valid_only) && response.data == previous)
      return READ_REFUSED;
    fail($sformatf("%s: ring status %b with return %h after a read met a core reset", what,
                   response.status[5:0], response.data));
    return READ_REFUSED;
  endfunction

  task automatic test_core_reset();
    int strides [$];
    fetch_t response;
    real check_ns;
    real reset_ns;
    beat_t beat;
    longint reset_cycle;
    logic [29:0] previous;
    logic [29:0] candidate [$];
    logic [14:0] valid_bit;
    int outcome;
    int outcomes [3];
    int first_number;
    real offset [$];

    $display("core_reset: loading strides 0 to 3");
    for (int s = 0; s < 4; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::mixed_records()));
    end
    load_finish("loading");
    strides = '{0, 1, 2, 3};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("first window");
    read_entry(6, previous);

    // Reset in mid-window with a passing frame and a READ_ENTRY in flight
    $display("core_reset: reset in mid-window with a passing frame and a READ_ENTRY in flight");
    ring_send_timed(ring_frame::write_row(2, 4, {4'd3, 4'd5}, stimulus::random_row(128)), check_ns);
    ring_send_more(ring_frame::read_entry(0, 6), check_ns);
    reset_ns = check_ns - 8.0;
    candidate.delete();
    candidate.push_back(model.read_entry(6));
    first_number = model.strides_seen;
    strides = '{0, 1, 2};
    fork
      begin
        #((reset_ns - $realtime) * 1ns);
        rst_n = 0;
        reset_cycle = cycle;
      end
      begin
        wait_until(reset_ns - 85.0 * clk_period_ns);
        send_window(strides, 32767, STRIDE_CYCLES, 0);
      end
    join
    for (int n = first_number; n < model.strides_seen; n++)
      candidate.push_back(30'(model.history[n].accumulator[6]));
    core_reset_flush(reset_cycle, "mid-window reset");

    // The read ends before the core reset is over
    #(80ns);
    ring_fetch(response);
    outcome = read_outcome(response, candidate, previous, refusal_due(reset_ns, check_ns), "read in flight");
    $display("core_reset: read in flight was %s", outcome == READ_COMPLETED ? "completed" :
             outcome == READ_ABANDONED ? "abandoned" : "refused");
    valid_bit = response.status & (15'd1 << STATUS_RETURN_VALID);

    // A write during the reset is refused and changes nothing
    $display("core_reset: write during the reset");
    ring_request(ring_frame::write_row(0, 2, {4'd3, 4'd5}, stimulus::random_row(128)), response);
    expect_status(response, (15'd1 << STATUS_CORE_RESET) | valid_bit, "write during core reset");
    #(200ns);

    // A beat and a ring access in the first cycle after the reset
    $display("core_reset: beat and ring access in the first cycle after the reset");
    @(negedge clk);
    rst_n = 1;
    wait_core_released();
    beat.data = stimulus::random_data(32767);
    beat.tuser = 3;
    beat.tlast = 1;
    send_beat(beat);
    stream_idle(1);
    wait_ring_core_released(2);
    ring_send(ring_frame::read_reg(0, REGISTER_DROPPED));
    ring_drain();
    ring_fetch(response);
    while (response.status[STATUS_PENDING])
      ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "first access after core reset");
    if (response.data != 30'd1)
      fail($sformatf("first access after core reset: DROPPED reads %0d, expected 1", response.data));

    // The broken window gives nothing more, the file was cleared, and the next window restarts
    beat.tuser = 1;
    beat.tlast = 0;
    send_beat(beat);
    stream_idle(STRIDE_CYCLES - 1);
    check_entries("cleared by the reset");
    strides = '{0, 1, 2, 3};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window after reset");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_WINDOW_DISCARD, "status after reset");
    expect_register(REGISTER_DROPPED, 30'h3FFF_FFFF, 30'd2, "dropped after reset");
    write_register(REGISTER_STATUS, 30'd1 << STATUS_WINDOW_DISCARD);
    write_register(REGISTER_DROPPED, 30'd0);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status cleared");
    expect_register(REGISTER_DROPPED, 30'h3FFF_FFFF, 30'd0, "dropped cleared");
    check_entries("after reset");

    // Core resets at several points of a READ_ENTRY's crossing
    $display("core_reset: resets across a READ_ENTRY's crossing");
    offset = '{-25.0, -21.0, -19.0, -15.0, -11.0, -8.0, -4.0, -1.0, 2.0, 6.0};
    outcomes = '{0, 0, 0};
    foreach (offset[i]) begin
      read_entry(9, previous);
      ring_send_timed(ring_frame::read_entry(0, 9), check_ns);
      candidate.delete();
      candidate.push_back(model.read_entry(9));
      #((check_ns + offset[i] - $realtime) * 1ns);
      rst_n = 0;
      reset_cycle = cycle;
      core_reset_flush(reset_cycle, "read reset");
      #(80ns);
      ring_fetch(response);
      outcome = read_outcome(response, candidate, previous, refusal_due(check_ns + offset[i], check_ns),
                             $sformatf("reset %0.1f ns from the check word", offset[i]));
      outcomes[outcome]++;
      #(40ns);
      @(negedge clk);
      rst_n = 1;

      // Start a one-stride window in the first cycle after the reset
      wait_core_released();
      beat.data = stimulus::random_data(32767);
      beat.tuser = 0;
      beat.tlast = 1;
      send_beat(beat);
      stream_idle(1);
      drain_decisions("one-stride window after reset");
    end
    $display("core_reset: reads completed %0d, abandoned %0d, refused %0d",
             outcomes[READ_COMPLETED], outcomes[READ_ABANDONED], outcomes[READ_REFUSED]);
    if (outcomes[READ_ABANDONED] == 0)
      fail("no core reset abandoned a pending READ_ENTRY");
    check_entries("after the resets");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_ring_reset();
    int strides [$];
    logic [134:0] data;
    real end_a;
    real end_b;
    real end_c;
    fetch_t response;
    bit stream_running;

    $display("ring_reset: loading strides 0, 1, 2 and 5");
    for (int s = 0; s < 6; s++)
      if (s < 3 || s == 5) begin
        load_rows(stimulus::random_matrix_rows(s, 2047));
        load_rows(stimulus::weight_rows(s, stimulus::mixed_records()));
      end
    load_finish("loading");

    stream_running = 1;
    strides = '{0, 1, 2};
    fork
      begin
        while (stream_running)
          send_window(strides, 32767, STRIDE_CYCLES, 1);
      end
      begin
        repeat (10) @(posedge ring_clk);

        // A write whose request has crossed, then a frame cut by the reset
        $display("ring_reset: reset with a write crossing and a frame cut short");
        data = stimulus::random_row(128);
        ring_send_timed(ring_frame::write_row(0, 2, {4'd5, 4'd3}, data), end_a);
        model.write_row(2, {4'd5, 4'd3}, data);
        repeat (REQUEST_GAP_WORDS)
          ring_tx.push_back(16'h0000);
        ring_send_more(ring_frame::write_row(0, 0, {4'd5, 4'd7}, stimulus::random_row(96)), end_b);
        #((end_b - 8.5 * ring_period_ns - $realtime) * 1ns);
        ring_rst_n = 0;
        ring_tx.delete();
        #(9.0 * ring_period_ns * 1ns);
        ring_rst_n = 1;

        // Ring access in the first cycle after the reset
        wait_ring_released();
        ring_send(ring_frame::read_reg(0, REGISTER_STATUS));
        ring_drain();
        ring_fetch(response);
        while (response.status[STATUS_PENDING])
          ring_fetch(response);
        expect_status(response, 15'd1 << STATUS_RETURN_VALID, "first access after ring reset");
        if (response.data[2:0] != 3'b010)
          fail($sformatf("first access after ring reset: STATUS reads %b, expected busy_write alone of the sticky bits",
                         response.data[4:0]));
        write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);
        expect_register(REGISTER_STATUS, 30'h7, 30'h0, "busy_write cleared while busy");

        // A reset with a read's return on its way loads no return
        $display("ring_reset: reset while a read returns");
        ring_send_timed(ring_frame::read_entry(0, 3), end_c);
        #((end_c + 0.3 * ring_period_ns - $realtime) * 1ns);
        ring_rst_n = 0;
        #(9.0 * ring_period_ns * 1ns);
        ring_rst_n = 1;
        wait_ring_released();
        fetch_responses.delete();
        ring_send(ring_frame::fetch(0));
        while (fetch_responses.size() == 0)
          @(negedge ring_clk);
        response = fetch_responses.pop_front();
        expect_status(response, 15'd0, "FETCH in the first cycle after ring reset");
        if (response.data != '0)
          fail($sformatf("return word %h after a ring reset, expected 0", response.data));
        repeat (20) @(posedge ring_clk);
        stream_running = 0;
      end
    join
    drain_decisions("stream during ring resets");

    // The crossed write was executed and the cut frame was not
    $display("ring_reset: window on the rewritten stride");
    strides = '{0, 5};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("rewritten stride");
  endtask

  //--------------------------------------------------------------------------

  // Send a frame that the slice must discard and flag
  task automatic expect_discarded(frame_t words, string what);
    fetch_t response;
    ring_send(words);
    ring_drain();
    repeat (2) @(posedge ring_clk);
    ring_fetch(response);
    expect_status(response, (15'd1 << STATUS_FRAME_ERROR) | (15'd1 << STATUS_RETURN_VALID), what);
    ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, {what, ", second fetch"});
  endtask

  task automatic test_frames();
    int strides [$];
    frame_t words;
    logic [134:0] data;
    logic [29:0] value;
    logic [29:0] first_value;
    logic [29:0] second_value;
    fetch_t response;
    int refusals;

    $display("frames: loading strides 0 and 1");
    for (int s = 0; s < 2; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::near_records(40, 150)));
    end
    load_finish("loading");
    strides = '{0, 1};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("first window");
    read_entry(0, value);

    // Frames that must be discarded
    $display("frames: cut, corrupted and malformed frames");
    words = ring_frame::write_row(0, 0, {4'd1, 4'd4}, stimulus::random_row(96));
    words = words[0:5];
    expect_discarded(words, "cut WRITE_ROW");
    words = ring_frame::write_row(0, 2, {4'd1, 4'd2}, stimulus::random_row(128));
    words[$] = words[$] ^ 16'h0001;
    expect_discarded(words, "WRITE_ROW with a bad check word");
    words = ring_frame::write_entry(0, 5, 30'h12345);
    words[$] = words[$] ^ 16'h4000;
    expect_discarded(words, "WRITE_ENTRY with a bad check word");
    expect_discarded(ring_frame::write_row(0, 6, {4'd1, 4'd0}, stimulus::random_row(64)), "WRITE_ROW to select 6");
    expect_discarded(ring_frame::write_row(0, 7, {4'd1, 4'd0}, stimulus::random_row(64)), "WRITE_ROW to select 7");
    data = stimulus::random_row(64);
    data[64] = 1'b1;
    expect_discarded(ring_frame::write_row(0, 3, {4'd1, 4'd6}, data), "WRITE_ROW above the narrow macro's width");
    data = stimulus::random_row(128);
    data[128] = 1'b1;
    expect_discarded(ring_frame::write_row(0, 4, {4'd1, 4'd6}, data), "WRITE_ROW above the wide macro's width");
    words = ring_frame::write_row(0, 1, {4'd1, 4'd9}, stimulus::random_row(96));
    words.pop_back();
    words[0][0] = 1'b1;
    expect_discarded(ring_frame::seal(words), "header with a reserved bit set");
    expect_discarded(ring_frame::write_entry(0, 5, 30'h100_0000), "WRITE_ENTRY with bit 24 set");
    expect_discarded(ring_frame::write_entry(0, 5, 30'h2000_0000), "WRITE_ENTRY with bit 29 set");
    words.delete();
    words.push_back(ring_frame::header(0, RESERVED, 0));
    expect_discarded(ring_frame::seal(words), "reserved opcode");
    words = ring_frame::fetch(0);
    words = words[0:2];
    expect_discarded(words, "cut FETCH");

    // A FETCH with a bad check word returns the complement and clears nothing
    words = ring_frame::write_row(0, 6, {4'd1, 4'd0}, stimulus::random_row(64));
    ring_send(words);
    words = ring_frame::fetch(0);
    words[$] = words[$] ^ 16'h0100;
    ring_send(words);
    ring_drain();
    repeat (4) @(posedge ring_clk);
    if (fetch_responses.size() != 0)
      fail("a FETCH with a bad check word gave a reply with a good one");
    ring_fetch(response);
    expect_status(response, (15'd1 << STATUS_FRAME_ERROR) | (15'd1 << STATUS_RETURN_VALID), "after a bad FETCH");
    check_entries("after discarded frames");

    // Unused bits of the address, entry and select fields are not checked
    $display("frames: unused field bits are ignored");
    words = ring_frame::read_entry(0, 7);
    words.pop_back();
    words[0][7:5] = 3'd5;
    ring_request(ring_frame::seal(words), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "READ_ENTRY with its select field set");
    if (response.data != model.read_entry(7))
      fail($sformatf("READ_ENTRY with its select field set returned %h, model %h", response.data, model.read_entry(7)));
    words = ring_frame::read_entry(0, 8);
    words.pop_back();
    words[1][14:4] = 11'h5A5;
    ring_request(ring_frame::seal(words), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "READ_ENTRY with entry word bits [14:4] set");
    if (response.data != model.read_entry(8))
      fail($sformatf("READ_ENTRY with entry word bits [14:4] set returned %h, model %h", response.data, model.read_entry(8)));
    words = ring_frame::write_reg(0, REGISTER_DROPPED, 30'd0);
    words.pop_back();
    words[1][14:4] = 11'h2AA;
    ring_request(ring_frame::seal(words), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "WRITE_REG with register word bits [14:4] set");
    data = stimulus::random_row(96);
    words = ring_frame::write_row(0, 1, {4'd1, 4'd9}, data);
    words.pop_back();
    words[1][14:8] = 7'h55;
    model.write_row(1, {4'd1, 4'd9}, data);
    ring_request(ring_frame::seal(words), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "WRITE_ROW with unused address bits set");

    // The select field of other requests is ignored, and no request with it set writes a macro row
    $display("frames: select field set on requests other than WRITE_ROW");
    for (int select = 1; select < 8; select++) begin
      words = ring_frame::read_entry(0, select);
      words.pop_back();
      words[0][7:5] = 3'(select);
      ring_request(ring_frame::seal(words), response);
      expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("READ_ENTRY with select %0d", select));
      if (response.data != model.read_entry(select))
        fail($sformatf("READ_ENTRY %0d with select %0d returned %h, model %h", select, select, response.data,
                       model.read_entry(select)));
      words = ring_frame::write_entry(0, 8 + select, 30'(select * 1001));
      words.pop_back();
      words[0][7:5] = 3'(select);
      ring_request(ring_frame::seal(words), response);
      expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("WRITE_ENTRY with select %0d", select));
      model.write_entry(8 + select, select * 1001);
      words = ring_frame::read_reg(0, REGISTER_STATUS);
      words.pop_back();
      words[0][7:5] = 3'(select);
      ring_request(ring_frame::seal(words), response);
      expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("READ_REG with select %0d", select));
      if (response.data != '0)
        fail($sformatf("STATUS read with select %0d returned %h, expected 0", select, response.data));
      words = ring_frame::write_reg(0, REGISTER_DROPPED, 30'd0);
      words.pop_back();
      words[0][7:5] = 3'(select);
      ring_request(ring_frame::seal(words), response);
      expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("WRITE_REG with select %0d", select));
    end
    check_entries("after requests with a select field");

    // Frames for other slices pass through untouched
    $display("frames: frames for other slices and NOP");
    read_register(REGISTER_DROPPED, first_value);
    ring_request(ring_frame::write_row(3, 1, {4'd1, 4'd4}, stimulus::random_row(96)), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "WRITE_ROW for slice 3");
    ring_request(ring_frame::write_entry(1, 2, 30'h0AB_CDEF), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "WRITE_ENTRY for slice 1");
    ring_request(ring_frame::read_entry(15, 2), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "READ_ENTRY for slice 15");
    if (response.data != first_value)
      fail("a READ_ENTRY for another slice changed the return word");
    ring_send(ring_frame::fetch(1));
    ring_send(ring_frame::nop(0));
    ring_send(ring_frame::nop(4));
    ring_drain();
    repeat (4) @(posedge ring_clk);
    if (fetch_responses.size() != 0)
      fail("a FETCH for another slice was answered here");
    ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "after passing frames and NOP");
    check_entries("after passing frames");

    // A FETCH right behind a request sees it pending
    $display("frames: FETCH and NOP while a request is pending");
    ring_settle();
    fetch_responses.delete();
    ring_send(ring_frame::read_entry(0, 3));
    ring_send(ring_frame::nop(0));
    ring_send(ring_frame::fetch(0));
    while (fetch_responses.size() == 0)
      @(negedge ring_clk);
    response = fetch_responses.pop_front();
    expect_status(response, 15'd1 << STATUS_PENDING, "FETCH right behind a READ_ENTRY");
    ring_fetch(response);
    while (response.status[STATUS_PENDING])
      ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "READ_ENTRY behind which a FETCH ran");
    if (response.data != model.read_entry(3))
      fail($sformatf("READ_ENTRY 3 with a FETCH behind it returned %h, model %h", response.data, model.read_entry(3)));

    // A request frame whose header arrives while one is pending is refused
    $display("frames: request behind a pending request");
    read_entry(3, first_value);
    read_entry(12, second_value);
    if (first_value == second_value)
      fail("entries 3 and 12 hold one value, so the refused read cannot be told apart");
    ring_settle();
    ring_send(ring_frame::read_entry(0, 3));
    ring_send(ring_frame::read_entry(0, 12));
    ring_drain();
    ring_fetch(response);
    while (response.status[STATUS_PENDING])
      ring_fetch(response);
    expect_status(response, (15'd1 << STATUS_REFUSED) | (15'd1 << STATUS_RETURN_VALID), "read behind a pending read");
    if (response.data != first_value)
      fail($sformatf("read behind a pending read: return %h, expected the first read's %h", response.data, first_value));
    ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "after the refused read");

    // A request stays pending until its acknowledge has fallen too. For each gap, a FETCH
    // shows whether the first read is pending on the edge where the second header lands.
    $display("frames: request header against the end of a pending request");
    refusals = 0;
    for (int gap = 1; gap <= 6; gap++) begin
      bit pending_seen;
      bit refused;
      ring_settle();
      fetch_responses.delete();
      ring_send(ring_frame::read_entry(0, 3));
      repeat (gap - 1)
        ring_tx.push_back({1'b0, 15'($urandom)});
      ring_send(ring_frame::fetch(0));
      while (fetch_responses.size() == 0)
        @(negedge ring_clk);
      response = fetch_responses.pop_front();
      pending_seen = response.status[STATUS_PENDING];
      ring_fetch(response);
      while (response.status[STATUS_PENDING])
        ring_fetch(response);
      ring_settle();
      ring_send(ring_frame::read_entry(0, 3));
      repeat (gap)
        ring_tx.push_back({1'b0, 15'($urandom)});
      ring_send(ring_frame::read_entry(0, 12));
      ring_drain();

      // Keep a refusal that an earlier poll returned and cleared
      refused = 0;
      do begin
        ring_fetch(response);
        refused |= response.status[STATUS_REFUSED];
      end while (response.status[STATUS_PENDING]);
      response.status[STATUS_REFUSED] = refused;
      $display("frames: %0d idle words between the reads, first read %s pending there, second read %s", gap,
               pending_seen ? string'("still") : string'("no longer"),
               refused ? string'("refused") : string'("executed"));
      if (refused != pending_seen)
        fail($sformatf("second read %0d idle words behind the first: %s, while FETCH saw the first %s", gap,
                       refused ? string'("refused") : string'("executed"),
                       pending_seen ? string'("pending") : string'("complete")));
      if (refused && (response.status != ((15'd1 << STATUS_REFUSED) | (15'd1 << STATUS_RETURN_VALID)) ||
                      response.data != first_value))
        fail($sformatf("refused read %0d idle words behind: status %b, return %h, expected the first read's %h",
                       gap, response.status[5:0], response.data, first_value));
      if (!refused && (response.status != (15'd1 << STATUS_RETURN_VALID) || response.data != second_value))
        fail($sformatf("read %0d idle words behind: status %b, return %h, expected entry 12's %h", gap,
                       response.status[5:0], response.data, second_value));
      refusals += refused;
    end
    if (refusals == 0 || refusals == 6)
      fail("gaps from 1 to 6 idle words did not reach the end of a pending request");
    ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "after the reads against the end of a request");

    // Registers at other addresses
    expect_register(5, 30'h3FFF_FFFF, 30'd0, "register 5");
    write_register(5, 30'h3FFF_FFFF);
    expect_register(5, 30'h3FFF_FFFF, 30'd0, "register 5 after a write");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after register 5");

    // Rows written twice keep the second contents
    $display("frames: rows written twice, then a window on them");
    for (int select = 0; select < 6; select++) begin
      logic [134:0] width_mask;
      width_mask = select < 2 ? {39'd0, {96{1'b1}}} : (select == 3 || select == 5) ? {71'd0, {64{1'b1}}} : {7'd0, {128{1'b1}}};
      data = stimulus::random_row(128) & width_mask;
      load_row(select, {4'd1, 4'd4}, data);
      load_row(select, {4'd1, 4'd4}, ~data & width_mask);
    end
    load_finish("rows written twice");
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window after frames");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_busy_write();
    int strides [$];
    beat_t beat;
    real end_ns;
    logic [134:0] data;
    fetch_t response;

    $display("busy_write: loading strides 0 to 4");
    for (int s = 0; s < 5; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::near_records(40, 150)));
    end
    load_finish("loading");
    beat.data = stimulus::random_data(32767);

    // A row write between the final beat and dec_final
    $display("busy_write: row write after the final beat");
    strides = '{0, 1, 2};
    send_window(strides, 32767, STRIDE_CYCLES, 0);
    data = stimulus::random_row(128);
    ring_send_timed(ring_frame::write_row(0, 4, {4'd4, 4'd7}, data), end_ns);
    model.write_row(4, {4'd4, 4'd7}, data);
    wait_until(end_ns - 30.0);
    beat.tuser = 3;
    beat.tlast = 1;
    send_beat(beat);
    stream_idle(1);
    drain_decisions("window with a late write");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY_WRITE, "status after a late write");
    write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "busy_write cleared");

    // Status read while the final stride is in flight
    $display("busy_write: status while the final stride is in flight");
    send_window(strides, 32767, STRIDE_CYCLES, 0);
    ring_send_timed(ring_frame::read_reg(0, REGISTER_STATUS), end_ns);
    wait_until(end_ns - 30.0);
    beat.data = stimulus::random_data(32767);
    send_beat(beat);
    stream_idle(1);
    ring_drain();
    ring_fetch(response);
    while (response.status[STATUS_PENDING])
      ring_fetch(response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, "status read in flight");
    if (response.data != ((30'd1 << STATUS_BUSY) | (30'd1 << STATUS_PENDING_FINAL)))
      fail($sformatf("STATUS read while the final stride is in flight: %b, expected busy and pending_final",
                     response.data[4:0]));
    drain_decisions("window with a status read");

    // A row write after dec_final leaves busy_write clear
    $display("busy_write: row write between windows");
    stream_idle(10);
    data = stimulus::random_row(96);
    load_row(1, {4'd4, 4'd2}, data);
    load_finish("write between windows");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after a write between windows");

    // A register write in a window leaves busy_write clear
    $display("busy_write: register write in a window");
    strides = '{0};
    send_window(strides, 32767, STRIDE_CYCLES, 0);
    write_register(REGISTER_DROPPED, 30'd0);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY, "status in an open window");
    strides = '{4, 1};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window after a register write");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after a register write");

    // A row write just after the first beat of a window
    $display("busy_write: row write after the first beat");
    strides = '{0};
    data = stimulus::random_row(64);
    ring_send_timed(ring_frame::write_row(0, 5, {4'd4, 4'd9}, data), end_ns);
    model.write_row(5, {4'd4, 4'd9}, data);
    wait_until(end_ns - 20.0);
    send_window(strides, 32767, STRIDE_CYCLES, 0);
    ring_drain();
    strides = '{1, 2};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window with an early write");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY_WRITE, "status after an early write");

    // The three rewritten rows are in use
    $display("busy_write: window on the rewritten stride");
    strides = '{0, 4, 4};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("rewritten stride");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_overrun();
    int strides [$];
    beat_t burst [$];
    beat_t beat;
    longint capture [$];
    logic [29:0] dropped;
    logic [29:0] dropped_before;
    int discards;
    int offset [$];
    int lost;
    int marks;

    $display("overrun: loading strides 0 to 3");
    for (int s = 0; s < 4; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::near_records(40, 150)));
    end
    load_finish("loading");

    // A burst whose final beat is dropped, then a stride 0 that finds the buffer full and starts nothing
    $display("overrun: burst of four with its final beat dropped, then a stride 0");
    burst.delete();
    for (int s = 0; s < 5; s++) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = s % 4;
      beat.tlast = s == 3;
      burst.push_back(beat);
    end
    deferred = 1;
    send_burst(burst, capture);
    stream_idle(150);
    read_register(REGISTER_DROPPED, dropped);
    account_burst(burst, capture, int'(dropped), "overrun");
    deferred = 0;
    compare_words();
    drain_decisions("burst window");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_OVERRUN, "status after the burst");

    // The next window restarts its sums
    $display("overrun: the next window restarts");
    strides = '{0, 1, 2, 3};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window after the burst");

    // A burst inside a window, then the window ends as usual
    $display("overrun: burst inside a window");
    dropped_before = dropped;
    strides = '{0};
    send_window(strides, 32767, 40, 0);
    burst.delete();
    strides = '{1, 2, 3, 1};
    foreach (strides[i]) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = strides[i];
      beat.tlast = 0;
      burst.push_back(beat);
    end
    deferred = 1;
    send_burst(burst, capture);
    stream_idle(150);
    read_register(REGISTER_DROPPED, dropped);
    account_burst(burst, capture, int'(dropped - dropped_before), "burst inside a window");
    deferred = 0;
    compare_words();
    strides = '{2, 3};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window with a burst");

    // Strides that wait in either buffer entry keep their own tags
    $display("overrun: pairs of beats one cycle apart, the second waiting in each buffer entry");
    strides = '{0, 1, 2, 3, 1, 2, 3};
    foreach (strides[i]) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = strides[i];
      beat.tlast = i == strides.size() - 1;
      send_beat(beat);

      // Send stride 2 on the cycle after stride 1, then leave both entries time to empty
      if (strides[i] != 1)
        stream_idle(2 * STRIDE_CYCLES - 1);
    end
    drain_decisions("window with pairs");

    // Drop a final beat around the cycle in which the waiting stride enters the lanes, so that
    // the mark reaches it in the buffer, on its way to the lanes or in the lanes
    $display("overrun: final beat dropped around the start of the waiting stride");
    marks = 0;
    for (int spacing = 30; spacing <= 37; spacing++) begin
      burst.delete();
      for (int s = 0; s < 3; s++) begin
        beat.data = stimulus::random_data(32767);
        beat.tuser = s;
        beat.tlast = s == 2;
        burst.push_back(beat);
      end
      offset = '{0, 1, spacing};
      dropped_before = dropped;
      deferred = 1;
      send_spaced(burst, offset, capture);
      stream_idle(150);
      read_register(REGISTER_DROPPED, dropped);
      lost = int'(dropped - dropped_before);
      $display("overrun: final beat %0d cycles after the first, %s", spacing,
               lost == 0 ? string'("taken") : string'("dropped"));
      if (lost > 1)
        fail($sformatf("final beat %0d cycles after the first: %0d beats dropped, expected at most 1", spacing, lost));
      give_model(burst, capture, 3 - lost, 1);
      deferred = 0;
      compare_words();
      drain_decisions("final beat against the start of a stride");
      marks += lost;
    end
    if (marks == 0 || marks == 8)
      fail("final beats 30 to 37 cycles behind did not reach the start of the waiting stride");

    // DROPPED saturates
    $display("overrun: 65600 beats between windows");
    discards = 65600;
    beat.tuser = 5;
    beat.tlast = 0;
    for (int i = 0; i < discards; i++) begin
      beat.data = {8{$urandom}};
      send_beat(beat);
    end
    stream_idle(10);
    expect_register(REGISTER_DROPPED, 30'h3FFF_FFFF, 30'd65535, "dropped saturated");
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, (30'd1 << STATUS_OVERRUN) | (30'd1 << STATUS_WINDOW_DISCARD),
                    "status after discards");

    // Clearing
    write_register(REGISTER_DROPPED, 30'h1234);
    expect_register(REGISTER_DROPPED, 30'h3FFF_FFFF, 30'd0, "dropped after a write");
    write_register(REGISTER_STATUS, 30'd1 << STATUS_OVERRUN);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_WINDOW_DISCARD, "overrun cleared alone");
    write_register(REGISTER_STATUS, 30'h3FFF_FFFF);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status cleared");
    strides = '{0, 1, 2, 3};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("last window");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_file_writes();
    int strides [$];
    int written [$];
    int value [$];
    int after [$];
    logic [29:0] readback;
    logic [29:0] final_value;
    real end_ns;
    beat_t beat;
    int found;
    int last;
    int first_number;
    int write_number [$];
    logic [29:0] early [$];

    $display("file_writes: loading strides 0 to 7");
    written = '{0, 9, 15};
    for (int s = 0; s < 8; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      load_rows(stimulus::weight_rows(s, stimulus::without_entries(stimulus::mixed_records(), written)));
    end
    load_finish("loading");

    // Idle write and read-back, sign extension included
    $display("file_writes: write and read back while idle");
    write_entry_check(4, -1234567);
    write_entry_check(11, 8388607);
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after idle writes");

    // Writes timed into the write-back of a stride, each read back at once
    $display("file_writes: writes during a window");
    value = '{-3000000, 3500000, 8000000};
    first_number = model.strides_seen;
    write_number.delete();
    early.delete();
    for (int s = 0; s < 8; s++) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = s;
      beat.tlast = s == 7;
      if (s == 1 || s == 3 || s == 5) begin
        int i;
        i = (s - 1) / 2;
        ring_send_timed(ring_frame::nop(5), end_ns);
        ring_send_more(ring_frame::nop(5), end_ns);
        ring_send_more(ring_frame::write_entry(0, written[i], 30'(value[i] & 24'hFF_FFFF)), end_ns);
        wait_until(end_ns - 36.0 - real'(written[i]));
        send_beat(beat);
        stream_idle(1);
        write_number.push_back(model.history[$].number);
        read_entry(written[i], readback);
        early.push_back(readback);
        stream_idle(STRIDE_CYCLES);
      end
      else begin
        send_beat(beat);
        stream_idle(STRIDE_CYCLES - 1);
      end
    end
    drain_decisions("window with writes");
    last = model.strides_seen - 1;

    // Each write lands before one stride of the window and every later stride adds to it
    foreach (written[i]) begin
      read_entry(written[i], final_value);
      found = -1;
      for (int j = write_number[i]; j <= write_number[i] + 2 && j <= last + 1; j++)
        if (30'(chain(value[i], written[i], j, last)) == final_value)
          found = j;
      if (found < 0)
        fail($sformatf("entry %0d: reads %0d after the window, no stride order starting from the written %0d gives it",
                       written[i], $signed(final_value), value[i]));
      else begin
        bit matched;
        matched = 0;
        for (int m = found - 1; m <= last; m++)
          if (30'(chain(value[i], written[i], found, m)) == early[i])
            matched = 1;
        if (!matched)
          fail($sformatf("entry %0d: read %0d during the window, not on the path from %0d", written[i],
                         $signed(early[i]), value[i]));
        $display("file_writes: entry %0d write landed before stride %0d of the window", written[i], found - first_number);
      end
    end
    for (int entry = 0; entry < 16; entry++) begin
      bit skip;
      skip = 0;
      foreach (written[i])
        if (written[i] == entry)
          skip = 1;
      if (!skip) begin
        read_entry(entry, readback);
        if (readback != model.read_entry(entry))
          fail($sformatf("entry %0d reads %0d, model %0d", entry, $signed(readback), $signed(model.read_entry(entry))));
      end
    end
    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY_WRITE, "status after writes in a window");
    write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);

    // A new window restarts every entry
    $display("file_writes: next window restarts every entry");
    strides = '{0, 1, 2, 3, 4, 5, 6, 7};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("window after writes");
    check_entries("after restart");
  endtask

  task automatic write_entry_check(int entry, int value);
    fetch_t response;
    logic [29:0] readback;
    ring_request(ring_frame::write_entry(0, entry, 30'(value & 24'hFF_FFFF)), response);
    expect_status(response, 15'd1 << STATUS_RETURN_VALID, $sformatf("WRITE_ENTRY %0d", entry));
    if (response.data != '0)
      fail($sformatf("WRITE_ENTRY %0d returned %h, expected 0", entry, response.data));
    model.write_entry(entry, value);
    read_entry(entry, readback);
    if (readback != 30'(value))
      fail($sformatf("entry %0d reads %0d after writing %0d", entry, $signed(readback), value));
  endtask

  //--------------------------------------------------------------------------

  task automatic test_ties();
    tone_records_t record;
    logic [95:0] base;
    int low [$];
    int high [$];
    int choice;
    int top;
    int strides [$];
    longint best;
    int ties_seen;

    // Opposite-bit pairs: across lanes and pair cycles, and within one pair cycle
    low = '{1, 3, 5, 1, 3, 1, 0, 2, 2, 6, 0, 4};
    high = '{2, 4, 6, 4, 6, 6, 7, 5, 3, 7, 1, 5};

    // Every tone shares one set of weights, so the biases alone order the hypotheses for any operands
    $display("ties: loading strides 0 to 3");
    for (int s = 0; s < 4; s++) begin
      load_rows(stimulus::random_matrix_rows(s, 2047));
      for (int t = 0; t < 8; t++) begin
        base = stimulus::random_record(2047, 0);
        choice = (s == 1) ? t - 1 : t + 5;
        if (t == 0)
          choice = (s == 1) ? 0 : 10;
        if (t == 7)
          choice = (s == 1) ? 8 : 11;
        if (t == 7 && s == 3)
          choice = 10;
        if (t == 0 && s == 3)
          choice = 8;
        top = t % 2;
        for (int h = 0; h < 8; h++) begin
          case (s)
            0: record[t][h] = stimulus::with_bias(base, -2000000);
            2: begin
              record[t][h] = stimulus::with_bias(base, -100000);
              if ((h % 2) == top && h >= 2)
                record[t][h] = stimulus::with_bias(base, 500000);
              if ((h % 2) != top && h <= 3)
                record[t][h] = stimulus::with_bias(base, 500000 - 3 * (t + 1));
            end
            default: begin
              record[t][h] = stimulus::with_bias(base, 1000000 - stimulus::random_range(1, 400));
              if (h == low[choice] || h == high[choice])
                record[t][h] = stimulus::with_bias(base, 1000000);
            end
          endcase
        end
      end
      load_rows(stimulus::weight_rows(s, record));
    end
    load_finish("loading");

    $display("ties: three windows");
    strides = '{0, 1, 2, 3};
    send_window(strides, 4000, STRIDE_CYCLES, 1);
    strides = '{0, 3, 0, 1, 1};
    send_window(strides, 4000, STRIDE_CYCLES, 1);
    strides = '{0, 2, 3, 3, 1};
    send_window(strides, 32767, STRIDE_CYCLES, 1);
    drain_decisions("ties");

    // Count top ties between opposite bits outside the all-tie stride, to see that the run does what it sets out to
    ties_seen = 0;
    foreach (model.history[n])
      if (model.history[n].stride != 0)
        for (int t = 0; t < 8; t++) begin
          best = model.history[n].score[t][0];
          for (int h = 1; h < hypotheses(t); h++)
            if (model.history[n].score[t][h] > best)
              best = model.history[n].score[t][h];
          for (int a = 0; a < hypotheses(t); a++)
            for (int b = a + 1; b < hypotheses(t); b++)
              if (model.history[n].score[t][a] == best && model.history[n].score[t][b] == best && (a % 2) != (b % 2))
                ties_seen++;
        end
    $display("ties: %0d top ties between hypotheses of opposite bits", ties_seen);
    if (ties_seen < 60)
      fail("ties: too few opposite-bit ties at the top");
  endtask

  //--------------------------------------------------------------------------

  task automatic test_saturation();
    int element [16][16];
    tone_records_t record;
    int x [16];
    int strides [$];
    beat_t beat;

    $display("saturation: loading strides 0 to 4");

    // Strides 0 and 4: rows 0-7 all +2047, rows 8-15 all -2048; stride 1: all -2048
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = r < 8 ? 2047 : -2048;
    load_rows(stimulus::matrix_rows(0, element));
    load_rows(stimulus::matrix_rows(4, element));
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = -2048;
    load_rows(stimulus::matrix_rows(1, element));

    // Stride 2: single products that land on the rounding point
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        element[r][c] = r < 5 ? 0 : stimulus::random_range(-64, 64);
    element[0][0] = 32;
    element[1][1] = 64;
    element[2][2] = 64;
    element[3][3] = -64;
    element[4][4] = 32;
    load_rows(stimulus::matrix_rows(2, element));
    load_rows(stimulus::random_matrix_rows(3, 2047));

    // Band-edge tones weigh their clamped entries at full scale
    for (int s = 0; s < 5; s++) begin
      record = (s == 2) ? stimulus::near_records(60, 100) : stimulus::near_records(0, 300);
      for (int h = 0; h < 8; h++)
        for (int k = 0; k < 6; k++) begin
          if (s != 2 && operand_entry(0, k) == 0)
            record[0][h][12 * k +: 12] = (k % 2) ? 12'h800 : 12'h7FF;
          if (s != 2 && operand_entry(7, k) == 15)
            record[7][h][12 * k +: 12] = (k % 2) ? 12'h7FF : 12'h800;
        end
      load_rows(stimulus::weight_rows(s, record));
    end
    load_finish("loading");

    // Both limits, held, and back
    $display("saturation: window through both limits");
    strides = '{0, 4, 4, 4, 4, 4, 4, 4, 4, 4, 1, 1, 4, 4, 3, 3};
    foreach (strides[i]) begin
      if (i < 10)
        beat.data = {16{16'h7FFF}};
      else if (i < 14)
        beat.data = {16{16'h8000}};
      else
        beat.data = stimulus::random_data(32767);
      beat.tuser = strides[i];
      beat.tlast = i == 15;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
    drain_decisions("saturating window");
    check_entries("after saturation");

    // Restart from saturated sums
    $display("saturation: restart from saturated sums");
    x = '{32752, -16392, 16376, 16392, 32751, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int q = 5; q < 16; q++)
      x[q] = stimulus::random_range(-1000, 1000);
    strides = '{0, 2, 2};
    foreach (strides[i]) begin
      beat.data = stimulus::pack_data(x);
      beat.tuser = strides[i];
      beat.tlast = i == 2;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
    drain_decisions("restart window");

    // Rounding points seen through the operands: the first stride adds nothing
    $display("saturation: rounding at bit 10");
    beat.data = '0;
    beat.tuser = 0;
    beat.tlast = 0;
    send_beat(beat);
    stream_idle(STRIDE_CYCLES - 1);
    beat.data = stimulus::pack_data(x);
    beat.tuser = 2;
    beat.tlast = 1;
    send_beat(beat);
    stream_idle(STRIDE_CYCLES - 1);
    drain_decisions("rounding window");
    if (model.accumulator[0] != 1024 || model.accumulator[1] != -1024 || model.accumulator[4] != 1023)
      fail("saturation: rounding stride does not hit the rounding points");

    // Negative limit on rows 0-7 and positive on rows 8-15
    $display("saturation: window to the opposite limits");
    strides = '{0, 4, 4, 4, 4, 4, 4, 4, 4, 4};
    foreach (strides[i]) begin
      beat.data = {16{16'h8000}};
      beat.tuser = strides[i];
      beat.tlast = i == 9;
      send_beat(beat);
      stream_idle(STRIDE_CYCLES - 1);
    end
    drain_decisions("opposite limits");
    check_entries("at the opposite limits");
    $display("FIGURE decision_latency_cycles %0d", max_final_latency);
  endtask

  //--------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "frames": test_frames();
      "busy_write": test_busy_write();
      "overrun": test_overrun();
      "file_writes": test_file_writes();
      "ties": test_ties();
      "saturation": test_saturation();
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
