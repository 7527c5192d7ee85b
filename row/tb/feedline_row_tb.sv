// Feedline row testbench

module feedline_row_tb;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int SLICES = 12;
  localparam int STRIDE_CYCLES = 256 / discriminator_pkg::MAC_LANES;
  localparam int LATENCY_LIMIT = STRIDE_CYCLES + 56;
  localparam int WINDOW_STRIDES = 4;
  localparam int WORKLOAD_WINDOWS = 5;
  localparam int SATURATION_STRIDES = 24;
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DROPPED = 1;
  localparam int REGISTER_TONE_MASK = 2;
  localparam int STATUS_OVERRUN = 0;
  localparam int STATUS_BUSY_WRITE = 1;
  localparam int STATUS_WINDOW_DISCARD = 2;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_PENDING_FINAL = 4;
  localparam int REQUEST_GAP_WORDS = 8;
  localparam int FETCH_POLLS = 30;
  localparam int REPORT_LIMIT = 20;
  localparam int ERROR_LIMIT = 10;
  localparam int WATCHDOG_NS = 600_000;

  // Ring status bits of a FETCH reply
  localparam logic [14:0] VALID = 15'd1 << STATUS_RETURN_VALID;
  localparam logic [14:0] PENDING = 15'd1 << STATUS_PENDING;
  localparam logic [14:0] FRAME_ERROR = 15'd1 << STATUS_FRAME_ERROR;
  localparam logic [14:0] REFUSED = 15'd1 << STATUS_REFUSED;
  localparam logic [14:0] CORE_RESET = 15'd1 << STATUS_CORE_RESET;
  localparam logic [14:0] ABANDONED = 15'd1 << STATUS_ABANDONED;

  // Tone masks of the slices, all different
  localparam logic [7:0] SLICE_MASK [SLICES] = '{8'h00, 8'h01, 8'h82, 8'h04, 8'h28, 8'h10,
                                                8'h21, 8'h40, 8'h80, 8'h06, 8'h18, 8'h60};

  // Slices that load a second stride, and its index
  localparam int SECOND_STRIDE [SLICES] = '{-1, -1, -1, -1, -1, 15, -1, -1, -1, -1, -1, -1};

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
  } reply_t;

  typedef reply_t replies_t [SLICES];
  typedef int slice_list_t [$];

  // Stream steps of one slice
  localparam int STEP_IDLE = 0;
  localparam int STEP_BEAT = 1;
  localparam int STEP_RELEASE = 2;

  typedef struct {
    int kind;
    int count;
    beat_t beat;
    bit to_model;
    bit exempt;
  } step_t;

  // A word on the ring as the host sent it, or unknown where a slice answers a FETCH
  typedef struct {
    logic [15:0] value;
    bit known;
    int frame;
  } ring_word_t;

  // Stream steps, decision words and workload word cycles of one slice. The simulator loses a push to
  // a queue reached through an array with a variable index, so the queues sit in an object that is
  // reached through a local handle.
  class slice_traffic;
    step_t schedule [$];
    received_t received [$];
    longint workload_cycles [$];
  endclass

  // A frame the host sent, and what its target and the host made of it
  class frame_record;
    int hop;
    int opcode;
    bit collect;
    bit judged;
    bit good;
    bit carried_error;
    logic [15:0] reply [$];
    bit arrived;
    logic [14:0] status;
    logic [29:0] data;
  endclass

  //--------------------------------------------------------------------------
  // Clocks and the row
  //--------------------------------------------------------------------------

  real clk_period_ns = 1.0;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit tone_mask_present = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock between core edges, since the two are asynchronous
  initial begin
    #0.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  logic [SLICES-1:0] rst_n = '0;
  logic [SLICES-1:0] ring_rst_n = '0;
  logic [SLICES-1:0] s_axis_tvalid = '0;
  logic [SLICES*256-1:0] s_axis_tdata = '0;
  logic [SLICES-1:0] s_axis_tlast = '0;
  logic [SLICES*4-1:0] s_axis_tuser = '0;
  logic [SLICES-1:0] dec_valid;
  logic [SLICES-1:0] dec_final;
  logic [SLICES*72-1:0] dec_data;
  logic [15:0] ring_in = '0;
  logic [15:0] ring_out;
  logic [7:0] scan_out;

  feedline_row dut (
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

  //--------------------------------------------------------------------------
  // Resets as each slice's domains see them, built as the specification's synchronizer
  //--------------------------------------------------------------------------

  // 1 while the registers of the domain work normally at the next edge
  logic [SLICES-1:0] core_view;
  logic [SLICES-1:0] ring_view;
  logic [SLICES-1:0] ring_core_view;
  logic [SLICES-1:0] core_in_reset = '1;

  for (genvar k = 0; k < SLICES; k++) begin : g_view
    logic [1:0] core_release = 2'b00;
    logic [1:0] core_assert = 2'b00;
    logic [1:0] ring_release = 2'b00;
    logic [1:0] ring_assert = 2'b00;
    logic [1:0] ring_core_release = 2'b00;
    logic [1:0] ring_core_assert = 2'b00;

    always @(posedge clk or negedge rst_n[k])
      if (!rst_n[k])
        core_release <= 2'b00;
      else
        core_release <= {core_release[0], 1'b1};

    always @(posedge clk)
      core_assert <= {core_assert[0], core_release[1]};

    always @(posedge ring_clk or negedge ring_rst_n[k])
      if (!ring_rst_n[k])
        ring_release <= 2'b00;
      else
        ring_release <= {ring_release[0], 1'b1};

    always @(posedge ring_clk)
      ring_assert <= {ring_assert[0], ring_release[1]};

    always @(posedge ring_clk or negedge rst_n[k])
      if (!rst_n[k])
        ring_core_release <= 2'b00;
      else
        ring_core_release <= {ring_core_release[0], 1'b1};

    always @(posedge ring_clk)
      ring_core_assert <= {ring_core_assert[0], ring_core_release[1]};

    // Decision outputs are 0 from the edge at which the core registers take the reset
    always @(posedge clk)
      core_in_reset[k] <= !core_assert[1];

    assign core_view[k] = core_assert[1];
    assign ring_view[k] = ring_assert[1];
    assign ring_core_view[k] = ring_core_assert[1];
  end

  //--------------------------------------------------------------------------
  // Bookkeeping
  //--------------------------------------------------------------------------

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  discriminator_model model [SLICES];
  slice_traffic traffic [SLICES];
  logic [7:0] mask_now [SLICES];
  logic [29:0] last_return [SLICES];
  int errors = 0;
  bit monitors_on = 1'b0;
  bit stopping = 1'b0;
  string phase = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (%s): %s", $realtime, phase, message);
  endfunction

  // Stop a run that has clearly failed, so that a broken row does not run to its watchdog
  always @(negedge ring_clk)
    if (!stopping && errors > ERROR_LIMIT) begin
      stopping = 1'b1;
      $display("row: more than %0d errors, stopping", ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: still in %s at %0.1f ns", phase, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Streams
  //--------------------------------------------------------------------------

  bit continuous [SLICES];
  longint capture_cycle [longint];
  bit latency_exempt [longint];

  function automatic longint stride_key(int k, int number);
    return longint'(k) * 64'd1_000_000 + longint'(number);
  endfunction

  function automatic logic [71:0] masked(logic [71:0] word, logic [7:0] mask);
    logic [71:0] result;
    result = word;
    for (int t = 0; t < 8; t++)
      if (mask[t])
        result[9 * t + 1 +: 8] = '0;
    return result;
  endfunction

  // Give a beat to the model, with the mask in force while no stride of the slice is in flight
  function automatic void give_beat(int k, beat_t beat, longint capture, bit exempt);
    discriminator_model slice_model;
    slice_model = model[k];
    if (slice_model.beat(beat.data, beat.tuser, beat.tlast)) begin
      slice_model.expected[$].word = masked(slice_model.expected[$].word, mask_now[k]);
      capture_cycle[stride_key(k, slice_model.history[$].number)] = capture;
      if (exempt)
        latency_exempt[stride_key(k, slice_model.history[$].number)] = 1'b1;
    end
  endfunction

  function automatic int window_stride(int k, int position);
    if (SECOND_STRIDE[k] >= 0 && (position == 1 || position == 2))
      return SECOND_STRIDE[k];
    return 0;
  endfunction

  // Records whose confidences follow the running sums: one weight and the bias of each hypothesis a
  // small step from the tone's base, so that small inputs leave the gaps below saturation, and exact
  // ties in every fourth tone
  function automatic tone_records_t varied_records(int k);
    tone_records_t record;
    logic [95:0] base;
    int bias;
    int index;
    int weight;
    for (int t = 0; t < 8; t++) begin
      base = stimulus::random_record(2047, 1 << 20);
      bias = int'($signed(base[95:72]));
      for (int h = 0; h < 8; h++) begin
        record[t][h] = base;
        if ((t + k) % 4 == 0)
          record[t][h] = stimulus::with_bias(base, bias - 100 * (h % 3));
        else begin
          index = stimulus::random_range(0, 5);
          weight = int'($signed(base[12 * index +: 12])) + stimulus::random_range(-48, 48);
          if (weight > 2047)
            weight = 2047;
          if (weight < -2048)
            weight = -2048;
          record[t][h][12 * index +: 12] = 12'(weight);
          record[t][h] = stimulus::with_bias(record[t][h], bias - stimulus::random_range(0, 300));
        end
      end
    end
    return record;
  endfunction

  // Input range of a window: full scale for the arithmetic, smaller for confidences below saturation
  function automatic int window_limit(int choice);
    case (choice % 3)
      0: return 32767;
      1: return 2048;
      default: return 256;
    endcase
  endfunction

  function automatic void push_idle(int k, int count);
    slice_traffic lane;
    step_t step;
    if (count <= 0)
      return;
    step = '{STEP_IDLE, count, '{'0, 0, 1'b0}, 1'b0, 1'b0};
    lane = traffic[k];
    lane.schedule.push_back(step);
  endfunction

  function automatic void push_beat(int k, beat_t beat, bit to_model, bit exempt);
    slice_traffic lane;
    step_t step;
    step = '{STEP_BEAT, 1, beat, to_model, exempt};
    lane = traffic[k];
    lane.schedule.push_back(step);
  endfunction

  function automatic void push_release(int k);
    slice_traffic lane;
    step_t step;
    step = '{STEP_RELEASE, 0, '{'0, 0, 1'b0}, 1'b0, 1'b0};
    lane = traffic[k];
    lane.schedule.push_back(step);
  endfunction

  // One window of the slice's stride pattern, a beat every stride period
  function automatic void push_window(int k, int strides, int limit);
    beat_t beat;
    for (int i = 0; i < strides; i++) begin
      beat.data = stimulus::random_data(limit);
      beat.tuser = window_stride(k, i);
      beat.tlast = i == strides - 1;
      push_beat(k, beat, 1'b1, 1'b0);
      push_idle(k, STRIDE_CYCLES - 1);
    end
  endfunction

  function automatic void stream_noise(int k);
    s_axis_tvalid[k] = 1'b0;
    s_axis_tdata[256 * k +: 256] = {8{$urandom}};
    s_axis_tuser[4 * k +: 4] = 4'($urandom);
    s_axis_tlast[k] = 1'($urandom);
  endfunction

  // Stream driver: one step of each slice at every falling edge
  always @(negedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      slice_traffic lane;
      step_t step;
      bit driven;
      lane = traffic[k];
      if (lane.schedule.size() == 0 && continuous[k])
        push_window(k, WINDOW_STRIDES, window_limit($urandom_range(2)));
      driven = 1'b0;
      while (!driven && lane.schedule.size() != 0) begin
        step = lane.schedule.pop_front();
        case (step.kind)
          STEP_RELEASE: begin
            if (!core_view[k]) begin
              lane.schedule.push_front(step);
              driven = 1'b1;
            end
          end
          STEP_IDLE: begin
            if (step.count > 1) begin
              step.count--;
              lane.schedule.push_front(step);
            end
            driven = 1'b1;
          end
          default: begin
            s_axis_tvalid[k] = 1'b1;
            s_axis_tdata[256 * k +: 256] = step.beat.data;
            s_axis_tuser[4 * k +: 4] = 4'(step.beat.tuser);
            s_axis_tlast[k] = step.beat.tlast;
            if (step.to_model)
              give_beat(k, step.beat, cycle + 1, step.exempt);
            driven = 1'b1;
          end
        endcase
        if (driven && step.kind != STEP_BEAT && s_axis_tvalid[k])
          stream_noise(k);
      end
      if (!driven && s_axis_tvalid[k])
        stream_noise(k);
    end
  end

  task automatic wait_streams(slice_list_t slice);
    bit busy;
    do begin
      @(negedge clk);
      busy = 1'b0;
      foreach (slice[i])
        if (traffic[slice[i]].schedule.size() != 0)
          busy = 1'b1;
    end while (busy);
  endtask

  //--------------------------------------------------------------------------
  // Decisions
  //--------------------------------------------------------------------------

  bit deferred [SLICES];
  bit measuring = 1'b0;
  longint max_final_latency = 0;
  longint workload_final_latency = 0;
  int words_checked = 0;

  function automatic void compare_word(int k, received_t seen, stride_result_t wanted);
    slice_traffic lane;
    longint latency;
    longint key;
    words_checked++;
    lane = traffic[k];
    if (measuring)
      lane.workload_cycles.push_back(seen.cycle);
    for (int t = 0; t < 8; t++)
      if (seen.word[9 * t +: 9] != wanted.word[9 * t +: 9])
        fail($sformatf("slice %0d stride %0d (index %0d) tone %0d: decision %0d confidence %0d, model %0d confidence %0d",
                       k, wanted.number, wanted.stride, t, seen.word[9 * t], seen.word[9 * t + 1 +: 8],
                       wanted.word[9 * t], wanted.word[9 * t + 1 +: 8]));
    if (seen.final_word != wanted.final_stride)
      fail($sformatf("slice %0d stride %0d: dec_final %0d, model %0d", k, wanted.number, seen.final_word,
                     wanted.final_stride));
    key = stride_key(k, wanted.number);
    if (!capture_cycle.exists(key) || latency_exempt.exists(key))
      return;
    latency = seen.cycle + 1 - capture_cycle[key];
    if (wanted.final_stride) begin
      if (latency > max_final_latency)
        max_final_latency = latency;
      if (measuring && latency > workload_final_latency)
        workload_final_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("slice %0d stride %0d: final word sampled %0d edges after its beat, limit %0d", k,
                       wanted.number, latency, LATENCY_LIMIT));
    end
  endfunction

  function automatic void compare_words(int k);
    slice_traffic lane;
    discriminator_model slice_model;
    lane = traffic[k];
    slice_model = model[k];
    while (lane.received.size() != 0 && slice_model.expected.size() != 0)
      compare_word(k, lane.received.pop_front(), slice_model.expected.pop_front());
    if (!deferred[k] && lane.received.size() != 0) begin
      fail($sformatf("slice %0d: decision word %h with no stride expected", k, lane.received[0].word));
      lane.received.delete();
    end
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (scan_out != '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (dec_valid != '0 || dec_final != '0 || dec_data != '0)
        for (int k = 0; k < SLICES; k++) begin
          slice_traffic lane;
          logic [71:0] data;
          data = dec_data[72 * k +: 72];
          if (core_in_reset[k] && (dec_valid[k] || dec_final[k] || data != '0))
            fail($sformatf("slice %0d: decision outputs not 0 during its core reset", k));
          if (dec_valid[k]) begin
            lane = traffic[k];
            lane.received.push_back('{data, dec_final[k], cycle});
            compare_words(k);
          end
          else if (dec_final[k] || data != '0)
            fail($sformatf("slice %0d: dec_final or dec_data not 0 while dec_valid is low", k));
        end
    end
  end

  // Wait until every stride of the slices has given its word
  task automatic drain_decisions(slice_list_t slice, string what);
    int waited;
    bit left;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      left = 1'b0;
      foreach (slice[i])
        if (model[slice[i]].expected.size() != 0)
          left = 1'b1;
    end while (left && waited < 4 * LATENCY_LIMIT);
    foreach (slice[i])
      if (model[slice[i]].expected.size() != 0) begin
        discriminator_model slice_model;
        slice_model = model[slice[i]];
        fail($sformatf("%s: slice %0d misses %0d decision words", what, slice[i], slice_model.expected.size()));
        slice_model.expected.delete();
      end
  endtask

  // Forget the strides that a core reset cut off; those older than the latency bound must have left
  task automatic core_reset_flush(int k, longint reset_cycle);
    slice_traffic lane;
    while (!core_in_reset[k])
      @(negedge clk);
    @(negedge clk);
    compare_words(k);
    foreach (model[k].expected[i]) begin
      longint key;
      key = stride_key(k, model[k].expected[i].number);
      if (capture_cycle.exists(key) && capture_cycle[key] + LATENCY_LIMIT < reset_cycle)
        fail($sformatf("slice %0d: stride %0d should have left before the core reset", k,
                       model[k].expected[i].number));
    end
    model[k].core_reset();
    lane = traffic[k];
    lane.received.delete();
  endtask

  //--------------------------------------------------------------------------
  // Ring: host, a model of the twelve ring registers, and the check at ring_out
  //--------------------------------------------------------------------------

  frame_record frames [$];
  ring_word_t host_queue [$];
  ring_word_t host_word = '{16'h0000, 1'b1, -1};
  ring_word_t stage [SLICES+1];
  bit ring_checking = 1'b0;
  int ring_cycle = 0;

  // Frame state of each slice as the specification describes it
  bit parse_in_frame [SLICES];
  int parse_index [SLICES];
  int parse_opcode [SLICES];
  int parse_select [SLICES];
  bit parse_target [SLICES];
  bit parse_bad [SLICES];
  logic [14:0] parse_check [SLICES];
  int parse_frame [SLICES];
  bit frame_error [SLICES];
  bit reported_error [SLICES];

  function automatic logic [14:0] check_step(logic [14:0] value, logic [14:0] word);
    return {value[13:0], value[14]} ^ word;
  endfunction

  // Bits of body word `index` that must be 0
  function automatic logic [14:0] reserved_bits(int opcode, int select, int index);
    bit narrow;
    narrow = select == 3 || select == 5;
    if (opcode == WRITE_ROW && narrow && index == 6)
      return 15'h7FF0;
    if (opcode == WRITE_ROW && narrow && index > 6)
      return 15'h7FFF;
    if (opcode == WRITE_ROW && !narrow && index == 10)
      return 15'h7F00;
    if (opcode == WRITE_ENTRY && index == 3)
      return 15'h7E00;
    return 15'h0000;
  endfunction

  function automatic void judge(int frame, bit good);
    if (frame >= 0 && frame < frames.size()) begin
      frames[frame].judged = 1'b1;
      frames[frame].good = good;
    end
  endfunction

  // What slice k puts in its ring register at an edge, from the word at its ring_in
  function automatic ring_word_t slice_forward(int k, ring_word_t in);
    ring_word_t out;
    bit last;
    bit answer;
    bit good;
    out = in;
    if (!ring_view[k]) begin
      parse_in_frame[k] = 1'b0;
      frame_error[k] = 1'b0;
      reported_error[k] = 1'b0;
      out = '{16'h0000, 1'b1, -1};
      return out;
    end
    if (!in.value[15]) begin
      if (parse_in_frame[k] && parse_target[k]) begin
        frame_error[k] = 1'b1;
        judge(parse_frame[k], 1'b0);
      end
      parse_in_frame[k] = 1'b0;
      return out;
    end

    // Header
    if (!parse_in_frame[k]) begin
      if (!in.known)
        fail($sformatf("bench: slice %0d would read a header from a word the model does not know", k));
      parse_in_frame[k] = 1'b1;
      parse_index[k] = 1;
      parse_opcode[k] = int'(in.value[10:8]);
      parse_select[k] = int'(in.value[7:5]);
      parse_target[k] = in.value[14:11] == 4'd0;
      parse_bad[k] = in.value[4:0] != 5'd0 || parse_opcode[k] == RESERVED ||
                     (parse_opcode[k] == WRITE_ROW && parse_select[k] > 5);
      parse_check[k] = check_step(CHECK_START, {4'd0, in.value[10:0]});
      parse_frame[k] = in.frame;
      out.value[14:11] = in.value[14:11] - 4'd1;
      return out;
    end

    // Check word
    answer = parse_target[k] && parse_opcode[k] == FETCH;
    last = parse_opcode[k] != RESERVED && parse_index[k] == ring_frame::length(parse_opcode[k]) - 1;
    if (last) begin
      good = in.known && !parse_bad[k] && in.value[14:0] == parse_check[k];
      parse_in_frame[k] = 1'b0;
      if (parse_target[k]) begin
        if (!good)
          frame_error[k] = 1'b1;
        else if (answer)
          frame_error[k] = frame_error[k] && !reported_error[k];
        judge(parse_frame[k], good);
      end
      if (answer)
        out.known = 1'b0;
      return out;
    end

    // Body word, with the slots of a FETCH replaced at its target
    if (in.known) begin
      if ((in.value[14:0] & reserved_bits(parse_opcode[k], parse_select[k], parse_index[k])) != 15'd0)
        parse_bad[k] = 1'b1;
      parse_check[k] = check_step(parse_check[k], in.value[14:0]);
    end
    if (answer) begin
      if (parse_index[k] == 1) begin
        reported_error[k] = frame_error[k];
        if (parse_frame[k] >= 0)
          frames[parse_frame[k]].carried_error = frame_error[k];
      end
      out.known = 1'b0;
    end
    parse_index[k]++;
    return out;
  endfunction

  // Ring registers, the slice nearest ring_out first
  always @(posedge ring_clk) begin
    ring_cycle++;
    for (int k = SLICES - 1; k >= 0; k--)
      stage[k + 1] = slice_forward(k, k == 0 ? host_word : stage[k]);
  end

  // Host: the next queued word at each falling edge, idle with noise when nothing waits
  always @(negedge ring_clk) begin
    if (host_queue.size() != 0)
      host_word = host_queue.pop_front();
    else
      host_word = '{{1'b0, 15'($urandom)}, 1'b1, -1};
    ring_in <= host_word.value;
  end

  // Collect a FETCH reply at the host and check its check word
  function automatic void collect(ring_word_t expected, logic [15:0] seen);
    frame_record record;
    logic [14:0] check;
    if (expected.frame < 0 || expected.frame >= frames.size())
      return;
    record = frames[expected.frame];
    if (!record.collect || record.arrived)
      return;
    record.reply.push_back(seen);
    if (record.reply.size() < 5)
      return;
    check = ring_frame::check(record.reply, 4);
    if (!record.good)
      check = ~check;
    if (seen !== {1'b1, check})
      fail($sformatf("FETCH of slice %0d: check word %h, expected %h", record.hop, seen, {1'b1, check}));
    record.status = record.reply[1][14:0];
    record.data = {record.reply[3][14:0], record.reply[2][14:0]};
    if (record.status[14:6] != '0)
      fail($sformatf("FETCH of slice %0d: ring status %h has bits above 5", record.hop, record.status));
    if (record.status[STATUS_FRAME_ERROR] != record.carried_error)
      fail($sformatf("FETCH of slice %0d: frame_error %0d, expected %0d from the frames it was sent", record.hop,
                     record.status[STATUS_FRAME_ERROR], record.carried_error));
    record.arrived = 1'b1;
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t expected;
    if (ring_checking) begin
      expected = stage[SLICES];
      if (expected.known && ring_out !== expected.value)
        fail($sformatf("ring_out %h, expected %h", ring_out, expected.value));
      if (!expected.known && ring_out[15] !== 1'b1)
        fail($sformatf("ring_out %h in a FETCH reply without its frame bit", ring_out));
      collect(expected, ring_out);
    end
  end

  //--------------------------------------------------------------------------
  // Ring host tasks
  //--------------------------------------------------------------------------

  function automatic int queue_frame(frame_t words);
    frame_record record;
    int id;
    record = new();
    id = frames.size();
    record.hop = int'(words[0][14:11]);
    record.opcode = int'(words[0][10:8]);
    record.collect = record.opcode == FETCH && record.hop < SLICES && words.size() == 5;
    frames.push_back(record);
    foreach (words[i])
      host_queue.push_back('{words[i], 1'b1, id});
    return id;
  endfunction

  function automatic void queue_idle(int count);
    repeat (count)
      host_queue.push_back('{{1'b0, 15'($urandom)}, 1'b1, -1});
  endfunction

  task automatic ring_drain();
    while (host_queue.size() != 0)
      @(posedge ring_clk);
    repeat (SLICES + 2)
      @(posedge ring_clk);
  endtask

  // Return 1 ns after ring edge n, so that a word queued now is driven at the falling edge after it.
  // The count is read 1 ns after each edge, once the ring model has counted the edge.
  task automatic wait_ring_cycle(int n);
    if (ring_cycle > n)
      fail($sformatf("bench: ring cycle %0d has passed, now %0d", n, ring_cycle));
    while (ring_cycle < n) begin
      @(posedge ring_clk);
      #1ns;
    end
  endtask

  // Queue a frame whose header is driven at the falling edge after ring edge n
  task automatic queue_at(int n, frame_t words, output int id);
    wait_ring_cycle(n);
    if (host_queue.size() != 0)
      fail("bench: the ring host is still busy at a timed frame");
    id = queue_frame(words);
  endtask

  task automatic wait_replies(int id [$]);
    int waited;
    int limit;
    bit missing;
    waited = 0;
    limit = host_queue.size() + 4 * SLICES + 40;
    do begin
      @(negedge ring_clk);
      waited++;
      missing = 1'b0;
      foreach (id[i])
        if (!frames[id[i]].arrived)
          missing = 1'b1;
    end while (missing && waited < limit);
    foreach (id[i])
      if (!frames[id[i]].arrived)
        fail($sformatf("no reply to a FETCH of slice %0d", frames[id[i]].hop));
  endtask

  // FETCH each slice once
  task automatic fetch(slice_list_t slice, output replies_t reply);
    int id [$];
    foreach (slice[i])
      id.push_back(queue_frame(ring_frame::fetch(slice[i])));
    wait_replies(id);
    foreach (slice[i])
      reply[slice[i]] = '{frames[id[i]].status, frames[id[i]].data};
  endtask

  // FETCH until no request of the slices is pending. The sticky bits of every poll are kept, since
  // each FETCH clears those it reports.
  task automatic settle(slice_list_t slice, output replies_t reply);
    slice_list_t waiting;
    replies_t polled;
    logic [14:0] sticky [SLICES];
    waiting = slice;
    foreach (slice[i])
      sticky[slice[i]] = '0;
    for (int poll = 0; poll < FETCH_POLLS && waiting.size() != 0; poll++) begin
      slice_list_t still;
      fetch(waiting, polled);
      foreach (waiting[i]) begin
        sticky[waiting[i]] |= polled[waiting[i]].status & ~(VALID | PENDING);
        reply[waiting[i]] = polled[waiting[i]];
        reply[waiting[i]].status |= sticky[waiting[i]];
        if (polled[waiting[i]].status[STATUS_PENDING])
          still.push_back(waiting[i]);
      end
      waiting = still;
    end
    foreach (waiting[i])
      fail($sformatf("slice %0d: request still pending after %0d FETCH frames", waiting[i], FETCH_POLLS));
  endtask

  // Send one frame to each slice, back to back, and FETCH until they have completed
  task automatic send_requests(slice_list_t slice, frame_t frame [$], output replies_t reply);
    foreach (frame[i])
      void'(queue_frame(frame[i]));
    queue_idle(REQUEST_GAP_WORDS);
    settle(slice, reply);
    foreach (slice[i])
      last_return[slice[i]] = reply[slice[i]].data;
  endtask

  // Status bits other than frame_error, which the ring model checks in every reply
  function automatic void expect_reply(int k, reply_t reply, logic [14:0] status, string what);
    logic [14:0] compared;
    compared = ~FRAME_ERROR;
    if ((reply.status & compared) != (status & compared))
      fail($sformatf("%s: slice %0d ring status %b, expected %b", what, k, reply.status[5:0], status[5:0]));
  endfunction

  // A register frame with all eight address bits
  function automatic frame_t register_frame(int opcode, int hop, int address, logic [29:0] value);
    frame_t words;
    words.push_back(ring_frame::header(hop, opcode, 0));
    words.push_back({8'h80, address[7:0]});
    if (opcode == WRITE_REG) begin
      words.push_back({1'b1, value[14:0]});
      words.push_back({1'b1, value[29:15]});
    end
    return ring_frame::seal(words);
  endfunction

  function automatic frame_t bad_check(frame_t words);
    frame_t changed;
    changed = words;
    changed[changed.size() - 1] = changed[changed.size() - 1] ^ 16'h0001;
    return changed;
  endfunction

  // Drop the check word and close the frame again
  function automatic frame_t reseal(frame_t words);
    frame_t body;
    body = words;
    void'(body.pop_back());
    return ring_frame::seal(body);
  endfunction

  function automatic slice_list_t all_slices();
    slice_list_t slice;
    for (int k = 0; k < SLICES; k++)
      slice.push_back(k);
    return slice;
  endfunction

  task automatic read_registers(slice_list_t slice, int address, output logic [29:0] value [SLICES]);
    frame_t frame [$];
    replies_t reply;
    foreach (slice[i])
      frame.push_back(register_frame(READ_REG, slice[i], address, '0));
    send_requests(slice, frame, reply);
    foreach (slice[i]) begin
      expect_reply(slice[i], reply[slice[i]], VALID, $sformatf("READ_REG %0d", address));
      value[slice[i]] = reply[slice[i]].data;
    end
  endtask

  task automatic write_registers(slice_list_t slice, int address, logic [29:0] value [SLICES]);
    frame_t frame [$];
    replies_t reply;
    foreach (slice[i])
      frame.push_back(register_frame(WRITE_REG, slice[i], address, value[slice[i]]));
    send_requests(slice, frame, reply);
    foreach (slice[i]) begin
      expect_reply(slice[i], reply[slice[i]], VALID, $sformatf("WRITE_REG %0d", address));
      if (reply[slice[i]].data != '0)
        fail($sformatf("WRITE_REG %0d of slice %0d returned %h, expected 0", address, slice[i], reply[slice[i]].data));
    end
  endtask

  // Compare each slice's STATUS with the model; bits under `loose` may take either value
  task automatic expect_status_registers(slice_list_t slice, logic [29:0] busy_write [SLICES], logic [29:0] loose,
                                         string what);
    logic [29:0] value [SLICES];
    read_registers(slice, REGISTER_STATUS, value);
    foreach (slice[i]) begin
      int k;
      logic [29:0] wanted;
      k = slice[i];
      wanted = '0;
      wanted[STATUS_OVERRUN] = model[k].overrun;
      wanted[STATUS_BUSY_WRITE] = busy_write[k][0];
      wanted[STATUS_WINDOW_DISCARD] = model[k].window_discard;
      wanted[STATUS_BUSY] = model[k].in_window || model[k].expected.size() != 0;
      if ((value[k] & ~loose) != (wanted & ~loose))
        fail($sformatf("%s: slice %0d STATUS %b, expected %b", what, k, value[k][4:0], wanted[4:0]));
    end
  endtask

  task automatic expect_dropped(slice_list_t slice, string what);
    logic [29:0] value [SLICES];
    read_registers(slice, REGISTER_DROPPED, value);
    foreach (slice[i])
      if (value[slice[i]] != 30'(model[slice[i]].dropped))
        fail($sformatf("%s: slice %0d DROPPED %0d, expected %0d", what, slice[i], value[slice[i]],
                       model[slice[i]].dropped));
  endtask

  // Read entry `entry[k]` of each slice and compare it with the model
  task automatic check_entries(slice_list_t slice, int entry [SLICES], string what);
    frame_t frame [$];
    replies_t reply;
    foreach (slice[i])
      frame.push_back(ring_frame::read_entry(slice[i], entry[slice[i]]));
    send_requests(slice, frame, reply);
    foreach (slice[i]) begin
      int k;
      k = slice[i];
      expect_reply(k, reply[k], VALID, $sformatf("%s: READ_ENTRY %0d", what, entry[k]));
      if (reply[k].data != model[k].read_entry(entry[k]))
        fail($sformatf("%s: slice %0d entry %0d reads %0d, model %0d", what, k, entry[k], $signed(reply[k].data),
                       $signed(model[k].read_entry(entry[k]))));
    end
  endtask

  //--------------------------------------------------------------------------
  // Phases
  //--------------------------------------------------------------------------

  logic [29:0] no_busy_write [SLICES];

  // Both resets of every slice from the start, then every hop count answered where it should be
  task automatic power_up();
    replies_t reply;
    int id [$];
    phase = "power-up";
    rst_n = '0;
    ring_rst_n = '0;
    #(10 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n = '1;
    ring_rst_n = '1;
    while (ring_view != '1 || core_view != '1 || ring_core_view != '1)
      @(posedge ring_clk);
    repeat (2)
      @(negedge ring_clk);
    monitors_on = 1'b1;
    ring_checking = 1'b1;

    // FETCH to hop counts 0 to 15, of which 12 to 15 address no slice and return unchanged but for the hop
    for (int hop = 0; hop < 16; hop++)
      id.push_back(queue_frame(ring_frame::fetch(hop)));
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(ring_frame::nop(k)));
    wait_replies(id[0:SLICES-1]);
    ring_drain();
    for (int k = 0; k < SLICES; k++)
      if (frames[id[k]].status != '0 || frames[id[k]].data != '0)
        fail($sformatf("slice %0d: ring status %b return %h after power-up, expected 0", k,
                       frames[id[k]].status[5:0], frames[id[k]].data));
    $display("row: hop counts 0 to 15 sent, slices 0 to 11 answered in order, 12 to 15 returned with hop + 4");
  endtask

  // Every file entry of every slice reads 0 after the resets
  task automatic cleared_entries();
    int entry [SLICES];
    phase = "cleared entries";
    for (int e = 0; e < 16; e++) begin
      for (int k = 0; k < SLICES; k++)
        entry[k] = (e + k) % 16;
      check_entries(all_slices(), entry, "after power-up");
    end
    $display("row: 16 file entries of every slice read 0 after power-up (at %0.1f us)", $realtime / 1000.0);
  endtask

  // Different matrices, weights and biases in every slice, one WRITE_ROW to each slice in turn
  task automatic load();
    row_list_t rows [SLICES];
    int longest;
    int per_stride;
    int frame_count;
    replies_t reply;
    logic [29:0] value [SLICES];
    phase = "load";
    longest = 0;
    frame_count = 0;
    for (int k = 0; k < SLICES; k++) begin
      rows[k] = stimulus::random_matrix_rows(0, 2047);
      rows[k] = {rows[k], stimulus::weight_rows(0, varied_records(k))};
      if (SECOND_STRIDE[k] >= 0) begin
        rows[k] = {rows[k], stimulus::random_matrix_rows(SECOND_STRIDE[k], 2047)};
        rows[k] = {rows[k], stimulus::weight_rows(SECOND_STRIDE[k], stimulus::mixed_records())};
      end
      if (rows[k].size() > longest)
        longest = rows[k].size();
    end
    $display("row: loading stride 0 into every slice and stride 15 into slice 5 too");
    per_stride = rows[0].size();
    for (int r = 0; r < per_stride; r++) begin

      // A slice with a second stride gets its row of that stride at the end of the round, six
      // frames after its first, so that its request has closed
      for (int part = 0; part < longest / per_stride; part++)
        for (int k = 0; k < SLICES; k++)
          if (part * per_stride + r < rows[k].size()) begin
            row_write_t row;
            row = rows[k][part * per_stride + r];
            model[k].write_row(row.select, row.address, row.data);
            void'(queue_frame(ring_frame::write_row(k, row.select, row.address, row.data)));
            frame_count++;
          end

      // Keep the queue short, so that the host's memory stays small
      while (host_queue.size() > 400)
        @(posedge ring_clk);
    end

    // Tone mask of each slice, or no register at its address before 2.1. Bits 29:8 of the write are
    // ignored.
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(register_frame(WRITE_REG, k, REGISTER_TONE_MASK, {22'h2AAAAA, SLICE_MASK[k]})));
    queue_idle(REQUEST_GAP_WORDS);
    settle(all_slices(), reply);
    for (int k = 0; k < SLICES; k++) begin
      expect_reply(k, reply[k], VALID, "after the loads");
      if (reply[k].data != '0)
        fail($sformatf("slice %0d: WRITE_REG returned %h, expected 0", k, reply[k].data));
    end
    $display("row: %0d rows loaded (at %0.1f us)", frame_count, $realtime / 1000.0);
    read_registers(all_slices(), REGISTER_TONE_MASK, value);
    for (int k = 0; k < SLICES; k++) begin
      logic [29:0] wanted;
      wanted = tone_mask_present ? 30'(SLICE_MASK[k]) : 30'd0;
      if (value[k] != wanted)
        fail($sformatf("slice %0d: register 2 reads %h, expected %h", k, value[k], wanted));
      mask_now[k] = tone_mask_present ? SLICE_MASK[k] : 8'h00;
    end
    if (tone_mask_present)
      $display("row: a different TONE_MASK written and read back in every slice");
    else
      $display("row: register 2 ignores writes and reads 0 in every slice");
  endtask

  // All twelve streams at the full stride rate, with STATUS read on the ring meanwhile
  task automatic workload();
    real start_ns;
    real worst_stride;
    logic [29:0] value [SLICES];
    phase = "workload";
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    measuring = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      push_idle(k, 3 * k);
      for (int w = 0; w < WORKLOAD_WINDOWS; w++)
        push_window(k, WINDOW_STRIDES, window_limit(w + k));
    end
    $display("row: %0d windows of %0d strides on each of the 12 streams, one stride every %0d cycles",
             WORKLOAD_WINDOWS, WINDOW_STRIDES, STRIDE_CYCLES);
    repeat (2)
      @(posedge ring_clk);
    read_registers(all_slices(), REGISTER_STATUS, value);
    for (int k = 0; k < SLICES; k++)
      if (value[k][3:0] != 4'b1000)
        fail($sformatf("slice %0d: STATUS %b during the workload, expected busy alone", k, value[k][4:0]));
    wait_streams(all_slices());
    drain_decisions(all_slices(), "workload");
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Throughput and latency of the worst slice
    worst_stride = 0.0;
    for (int k = 0; k < SLICES; k++) begin
      real stride;
      if (traffic[k].workload_cycles.size() != WORKLOAD_WINDOWS * WINDOW_STRIDES) begin
        fail($sformatf("slice %0d: %0d workload words, expected %0d", k, traffic[k].workload_cycles.size(),
                       WORKLOAD_WINDOWS * WINDOW_STRIDES));
        continue;
      end
      stride = real'(traffic[k].workload_cycles[$] - traffic[k].workload_cycles[0]) /
               real'(traffic[k].workload_cycles.size() - 1);
      if (stride > worst_stride)
        worst_stride = stride;
    end
    $display("row: %0d words checked, worst slice %0.2f cycles a stride, worst final latency %0d cycles",
             words_checked, worst_stride, workload_final_latency);
    $display("FIGURE stride_cycles %0d", $rtoi(worst_stride + 0.5));
    $display("FIGURE mac_lanes %0d", discriminator_pkg::MAC_LANES);
    $display("FIGURE decision_latency_cycles %0d", workload_final_latency);
  endtask

  // Two file entries of every slice, then STATUS and DROPPED of all
  task automatic read_back();
    int entry [SLICES];
    phase = "read-back";
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < SLICES; k++)
        entry[k] = (k + 5 * pass) % 16;
      check_entries(all_slices(), entry, "read-back");
    end
    expect_status_registers(all_slices(), no_busy_write, '0, "after the workload");
    expect_dropped(all_slices(), "after the workload");
    $display("row: two file entries, STATUS and DROPPED of every slice as the model has them (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // A WRITE_ENTRY and a WRITE_ROW inside an open window, which the window's next stride uses
  task automatic writes_in_window();
    frame_t frame [$];
    replies_t reply;
    int entry [SLICES];
    logic [29:0] value [SLICES];
    logic [29:0] busy_write [SLICES];
    beat_t beat;
    phase = "writes in a window";

    // Open a window in every slice and let its first stride finish
    for (int k = 0; k < SLICES; k++) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = 0;
      beat.tlast = 1'b0;
      push_beat(k, beat, 1'b1, 1'b0);
    end
    wait_streams(all_slices());
    drain_decisions(all_slices(), "first stride");

    // Write one entry of each slice, then rewrite one matrix column of stride 0. Eleven frames lie
    // between the two frames to a slice, so the first request has closed when the second arrives.
    for (int k = 0; k < SLICES; k++) begin
      logic [23:0] written;
      entry[k] = int'($urandom_range(15));
      written = 24'($urandom);
      model[k].write_entry(entry[k], int'($signed(written)));
      frame.push_back(ring_frame::write_entry(k, entry[k], {6'd0, written}));
    end
    for (int k = 0; k < SLICES; k++) begin
      int bank;
      int address;
      logic [134:0] data;
      bank = k % 2;
      address = int'($urandom_range(15));
      data = stimulus::random_row(96);
      model[k].write_row(bank, address, data);
      frame.push_back(ring_frame::write_row(k, bank, address, data));
    end
    foreach (frame[i])
      void'(queue_frame(frame[i]));
    queue_idle(REQUEST_GAP_WORDS);
    settle(all_slices(), reply);
    for (int k = 0; k < SLICES; k++) begin
      expect_reply(k, reply[k], VALID, "WRITE_ENTRY and WRITE_ROW in a window");
      last_return[k] = reply[k].data;
    end

    // Both writes came while busy
    for (int k = 0; k < SLICES; k++)
      busy_write[k] = 30'd1;

    // Close the window; its last stride adds to the written entry and reads the new row
    for (int k = 0; k < SLICES; k++) begin
      beat.data = stimulus::random_data(32767);
      beat.tuser = window_stride(k, 1);
      beat.tlast = 1'b1;
      push_beat(k, beat, 1'b1, 1'b0);
    end
    wait_streams(all_slices());
    drain_decisions(all_slices(), "window with writes");
    check_entries(all_slices(), entry, "entry after the window");
    expect_status_registers(all_slices(), busy_write, '0, "after the window");

    // Clear busy_write, writing 1 to it alone; the next STATUS read shows it
    for (int k = 0; k < SLICES; k++)
      value[k] = 30'd1 << STATUS_BUSY_WRITE;
    write_registers(all_slices(), REGISTER_STATUS, value);
    $display("row: WRITE_ENTRY and WRITE_ROW inside a window in every slice, busy_write set and cleared (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // Overrun sweep, discards, overruns between windows, and windows that clip their sums
  task automatic stream_cases();
    beat_t beat;
    beat_t late [SLICES];
    beat_t first [SLICES];
    beat_t second [SLICES];
    logic [29:0] value [SLICES];
    replies_t reply;
    int row [SLICES];
    int first_number [SLICES];
    int dropped_count;
    int clipped;
    phase = "stream cases";

    // A window's third beat, with TLAST, 27 + k cycles after its first: dropped while both entries are full
    for (int k = 0; k < SLICES; k++) begin
      deferred[k] = 1'b1;
      first[k] = '{stimulus::random_data(32767), 0, 1'b0};
      second[k] = '{stimulus::random_data(32767), window_stride(k, 1), 1'b0};
      late[k] = '{stimulus::random_data(32767), window_stride(k, 2), 1'b1};
      push_beat(k, first[k], 1'b0, 1'b1);
      push_beat(k, second[k], 1'b0, 1'b1);
      push_idle(k, 25 + k);
      push_beat(k, late[k], 1'b0, 1'b1);
      push_idle(k, 4 * LATENCY_LIMIT);
    end
    wait_streams(all_slices());
    read_registers(all_slices(), REGISTER_DROPPED, value);
    dropped_count = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (value[k] > 30'd1) begin
        fail($sformatf("slice %0d: DROPPED %0d after one late beat", k, value[k]));
        value[k] = 30'd1;
      end
      give_beat(k, first[k], 0, 1'b1);
      give_beat(k, second[k], 0, 1'b1);
      if (value[k] == 30'd1) begin
        model[k].drop(1'b1);
        dropped_count++;
      end
      else
        give_beat(k, late[k], 0, 1'b1);
      deferred[k] = 1'b0;
      compare_words(k);
    end
    drain_decisions(all_slices(), "overrun sweep");
    $display("row: late TLAST beat 27 to 38 cycles after a window's first, dropped in %0d slices, taken in %0d",
             dropped_count, SLICES - dropped_count);

    // Beats between windows: stride index 1 discarded, and three one-stride windows of which the third overruns
    for (int k = 0; k < SLICES; k++) begin
      beat = '{stimulus::random_data(32767), 1 + k % 15, 1'b0};
      push_beat(k, beat, 1'b1, 1'b0);
      push_idle(k, 2);
      beat = '{stimulus::random_data(32767), 15 - k % 15, 1'b1};
      push_beat(k, beat, 1'b1, 1'b0);
      push_idle(k, 2 * STRIDE_CYCLES);
      for (int i = 0; i < 3; i++) begin
        beat = '{stimulus::random_data(32767), 0, 1'b1};
        if (i < 2)
          push_beat(k, beat, 1'b1, 1'b1);
        else
          push_beat(k, beat, 1'b0, 1'b0);
      end
      push_idle(k, 2 * STRIDE_CYCLES);

      // The third starts no window, so the model only counts it
      model[k].drop(1'b0);
    end
    wait_streams(all_slices());
    drain_decisions(all_slices(), "beats between windows");

    // Sums that clip high, then low, then a window that restarts them
    clipped = 0;
    for (int k = 0; k < SLICES; k++) begin
      int x [16];
      first_number[k] = model[k].history.size();
      row[k] = (3 * k + 1) % 16;
      for (int c = 0; c < 16; c++)
        x[c] = model[k].matrix(0, row[k], c) < 0 ? -32767 : 32767;
      for (int sign = 0; sign < 2; sign++) begin
        for (int i = 0; i < SATURATION_STRIDES; i++) begin
          beat.data = stimulus::pack_data(x);
          beat.tuser = 0;
          beat.tlast = i == SATURATION_STRIDES - 1;
          push_beat(k, beat, 1'b1, 1'b0);
          push_idle(k, STRIDE_CYCLES - 1);
        end
        foreach (x[c])
          x[c] = -x[c];
      end
      push_window(k, WINDOW_STRIDES, 32767);
    end
    wait_streams(all_slices());
    drain_decisions(all_slices(), "clipped sums");
    for (int k = 0; k < SLICES; k++) begin
      int seen;
      seen = 0;
      for (int i = first_number[k]; i < model[k].history.size(); i++)
        if (model[k].history[i].accumulator[row[k]] == ACCUMULATOR_MAX ||
            model[k].history[i].accumulator[row[k]] == ACCUMULATOR_MIN)
          seen++;
      if (seen != 0)
        clipped++;
    end
    $display("row: %0d-stride windows driven high and low in entry 3k + 1 of each slice, clipped in %0d slices",
             SATURATION_STRIDES, clipped);

    // STATUS and DROPPED, then clear them part by part
    expect_status_registers(all_slices(), no_busy_write, '0, "after the stream cases");
    expect_dropped(all_slices(), "after the stream cases");
    for (int k = 0; k < SLICES; k++)
      value[k] = 30'd1 << STATUS_OVERRUN;
    write_registers(all_slices(), REGISTER_STATUS, value);
    for (int k = 0; k < SLICES; k++)
      model[k].overrun = 1'b0;
    expect_status_registers(all_slices(), no_busy_write, '0, "overrun cleared");
    for (int k = 0; k < SLICES; k++) begin
      logic [29:0] clear;
      clear = (30'd1 << STATUS_WINDOW_DISCARD) | (30'd1 << STATUS_BUSY) | (30'd1 << STATUS_PENDING_FINAL);
      void'(queue_frame(register_frame(WRITE_REG, k, REGISTER_STATUS, clear)));
    end
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(register_frame(WRITE_REG, k, REGISTER_DROPPED, 30'($urandom))));
    queue_idle(REQUEST_GAP_WORDS);
    settle(all_slices(), reply);
    for (int k = 0; k < SLICES; k++) begin
      expect_reply(k, reply[k], VALID, "STATUS and DROPPED writes");
      last_return[k] = reply[k].data;
      model[k].window_discard = 1'b0;
      model[k].dropped = 0;
    end
    $display("row: overrun, window_discard and DROPPED counted and cleared in every slice (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // Frames that the target must discard, five of the nine kinds in each slice and each kind in six or
  // seven slices, then a refused request and registers with no address
  task automatic frame_cases();
    replies_t reply;
    logic [29:0] value [SLICES];
    phase = "frame cases";
    for (int batch = 0; batch < 5; batch++) begin
      for (int k = 0; k < SLICES; k++) begin
        frame_t words;
        logic [134:0] data;
        int select;
        int kind;
        kind = (k + 2 * batch) % 9;
        case (kind)
          0: words = bad_check(register_frame(READ_REG, k, REGISTER_STATUS, '0));
          1: begin
            words = ring_frame::read_entry(k, 3);
            words[0][k % 5] = 1'b1;
            words = reseal(words);
          end
          2: words = ring_frame::write_row(k, 6 + k % 2, 8'h10, '0);
          3: begin
            select = k % 2 == 0 ? 3 : 5;
            data = '0;
            data[64 + (5 * k) % 71] = 1'b1;
            words = ring_frame::write_row(k, select, 8'h20 + k, data);
          end
          4: begin
            select = k % 3 == 0 ? 0 : k % 3 == 1 ? 2 : 4;
            data = '0;
            data[128 + k % 7] = 1'b1;
            words = ring_frame::write_row(k, select, 8'h30 + k, data);
          end
          5: words = ring_frame::write_entry(k, k, 30'(1 << (24 + k % 6)));
          6: begin
            words.push_back(ring_frame::header(k, RESERVED, 0));
            repeat (2 + k % 4)
              words.push_back({1'b1, 15'($urandom)});
            words.push_back({1'b1, ring_frame::check(words, words.size())});
          end
          7: begin
            words = ring_frame::write_row(k, 2, 8'h40, stimulus::random_row(128));
            words = words[0:2 + k % 8];
          end
          default: words = bad_check(ring_frame::fetch(k));
        endcase
        void'(queue_frame(words));
        if (kind == 6 || kind == 7)
          queue_idle(1);
      end
      queue_idle(REQUEST_GAP_WORDS);
      fetch(all_slices(), reply);
      for (int k = 0; k < SLICES; k++) begin
        expect_reply(k, reply[k], VALID, $sformatf("discarded frame of kind %0d", (k + 2 * batch) % 9));
        if (!reply[k].status[STATUS_FRAME_ERROR])
          fail($sformatf("slice %0d: no frame_error after a discarded frame of kind %0d", k, (k + 2 * batch) % 9));
        if (reply[k].data != last_return[k])
          fail($sformatf("slice %0d: return word %h after a discarded frame, expected %h", k, reply[k].data,
                         last_return[k]));
      end
    end
    $display("row: bad check words, header bits, selects, row and entry bits, reserved opcode, cut frames and a bad FETCH discarded (at %0.1f us)",
             $realtime / 1000.0);

    // Good NOP frames change nothing, and a request frame right behind another to the same slice is
    // refused
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(ring_frame::nop(k)));
    for (int k = 0; k < SLICES; k++) begin
      void'(queue_frame(register_frame(READ_REG, k, REGISTER_TONE_MASK, '0)));
      void'(queue_frame(register_frame(READ_REG, k, REGISTER_DROPPED, '0)));
    end
    queue_idle(REQUEST_GAP_WORDS);
    settle(all_slices(), reply);
    for (int k = 0; k < SLICES; k++) begin
      logic [29:0] wanted;
      wanted = tone_mask_present ? 30'(SLICE_MASK[k]) : 30'd0;
      expect_reply(k, reply[k], VALID | REFUSED, "second of two request frames");
      if (reply[k].data != wanted)
        fail($sformatf("slice %0d: the first request returned %h, expected %h", k, reply[k].data, wanted));
    end
    fetch(all_slices(), reply);
    for (int k = 0; k < SLICES; k++)
      expect_reply(k, reply[k], VALID, "refused cleared by its FETCH");

    // Register addresses 3 and 18 name no register, and a write to 18 leaves the mask
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(register_frame(WRITE_REG, k, 18, 30'h3FFFFFFF)));
    for (int k = 0; k < SLICES; k++)
      void'(queue_frame(register_frame(READ_REG, k, 18, '0)));
    queue_idle(REQUEST_GAP_WORDS);
    settle(all_slices(), reply);
    for (int k = 0; k < SLICES; k++) begin
      expect_reply(k, reply[k], VALID, "register 18");
      if (reply[k].data != '0)
        fail($sformatf("slice %0d: register 18 reads %h, expected 0", k, reply[k].data));
    end
    read_registers(all_slices(), 3, value);
    for (int k = 0; k < SLICES; k++)
      if (value[k] != '0)
        fail($sformatf("slice %0d: register 3 reads %h, expected 0", k, value[k]));
    read_registers(all_slices(), REGISTER_TONE_MASK, value);
    for (int k = 0; k < SLICES; k++) begin
      last_return[k] = value[k];
      if (value[k] != 30'(mask_now[k]))
        fail($sformatf("slice %0d: register 2 reads %h after a write to 18, expected %h", k, value[k], mask_now[k]));
    end
    $display("row: NOP, a refused request, and registers 3 and 18 as specified in every slice (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // Core resets in mid-traffic, in three groups of four slices (k, k + 3, k + 6, k + 9) while the other
  // eight stream. Slice k's frames are due at the slice k edges after the host sends them, so those
  // of a group, three words long and three slices apart, follow each other without a gap.
  task automatic core_resets();
    replies_t reply;
    phase = "core resets";
    for (int k = 0; k < SLICES; k++)
      continuous[k] = 1'b1;
    repeat (40)
      @(posedge ring_clk);
    for (int group = 0; group < 3; group++) begin
      slice_list_t member;
      int fall_cycle;
      int release_cycle;
      longint reset_cycle;
      beat_t beat;
      int id [SLICES];
      for (int k = SLICES - 3 + group; k >= 0; k -= 3)
        member.push_back(k);

      // READ_REG frames whose check words reach their slices at the second ring edge after rst_n
      // falls: the ring side takes them, and abandons them once it sees the core reset
      ring_drain();
      fall_cycle = ring_cycle + 20;
      queue_at(fall_cycle - 1 - member[0], register_frame(READ_REG, member[0], REGISTER_DROPPED, '0), id[member[0]]);
      for (int i = 1; i < member.size(); i++)
        id[member[i]] = queue_frame(register_frame(READ_REG, member[i], REGISTER_DROPPED, '0));
      wait_ring_cycle(fall_cycle);
      #2ns;
      @(negedge clk);
      foreach (member[i]) begin
        slice_traffic lane;
        continuous[member[i]] = 1'b0;
        lane = traffic[member[i]];
        lane.schedule.delete();
        rst_n[member[i]] = 1'b0;
      end
      reset_cycle = cycle;
      foreach (member[i]) begin
        core_reset_flush(member[i], reset_cycle);

        // Beats while the core is in reset are ignored
        repeat (3) begin
          beat = '{stimulus::random_data(32767), 0, 1'b1};
          push_beat(member[i], beat, 1'b0, 1'b0);
          push_idle(member[i], 5);
        end
      end

      // Request frames once the ring side has seen the core reset and abandoned the first request
      while (ring_core_view[member[0]])
        @(posedge ring_clk);
      repeat (8)
        @(posedge ring_clk);
      foreach (member[i])
        void'(queue_frame(register_frame(READ_REG, member[i], REGISTER_STATUS, '0)));
      queue_idle(2);
      fetch(member, reply);
      foreach (member[i]) begin
        int k;
        k = member[i];
        if (!frames[id[k]].judged || !frames[id[k]].good)
          fail($sformatf("bench: the READ_REG before the core reset of slice %0d did not reach it whole", k));
        expect_reply(k, reply[k], CORE_RESET | ABANDONED, "request in flight at the core reset");
        if (reply[k].data != last_return[k])
          fail($sformatf("slice %0d: return word %h after an abandoned request, expected %h", k, reply[k].data,
                         last_return[k]));
      end
      fetch(member, reply);
      foreach (member[i])
        expect_reply(member[i], reply[member[i]], '0, "sticky bits cleared by their FETCH");

      // Release, with READ_REG frames whose check words reach their slices at the first ring edge at
      // which the ring side no longer sees the core reset, and a beat in each core's first working
      // cycle: stride index 0 starts a window in even slices, and 1 is discarded in odd ones
      ring_drain();
      release_cycle = ring_cycle + 20;
      queue_at(release_cycle + 2 - member[0], register_frame(READ_REG, member[0], REGISTER_DROPPED, '0),
               id[member[0]]);
      for (int i = 1; i < member.size(); i++)
        id[member[i]] = queue_frame(register_frame(READ_REG, member[i], REGISTER_DROPPED, '0));
      wait_ring_cycle(release_cycle);
      #2ns;
      @(negedge clk);
      foreach (member[i]) begin
        int k;
        k = member[i];
        push_release(k);
        beat = '{stimulus::random_data(32767), k % 2, k % 2 == 1};
        push_beat(k, beat, 1'b1, 1'b0);
        push_idle(k, STRIDE_CYCLES - 1);
        if (k % 2 == 1)
          push_window(k, WINDOW_STRIDES, 32767);
        else
          for (int position = 1; position < WINDOW_STRIDES; position++) begin
            beat = '{stimulus::random_data(32767), window_stride(k, position), position == WINDOW_STRIDES - 1};
            push_beat(k, beat, 1'b1, 1'b0);
            push_idle(k, STRIDE_CYCLES - 1);
          end
        rst_n[k] = 1'b1;
      end
      queue_idle(REQUEST_GAP_WORDS);
      settle(member, reply);
      foreach (member[i]) begin
        int k;
        k = member[i];
        if (!frames[id[k]].judged || !frames[id[k]].good)
          fail($sformatf("bench: the READ_REG after the core reset of slice %0d did not reach it whole", k));
        expect_reply(k, reply[k], VALID, "request in the first ring cycle after the core reset");
        if (reply[k].data != 30'(k % 2))
          fail($sformatf("slice %0d: DROPPED %0d after the core reset, expected %0d", k, reply[k].data, k % 2));
        last_return[k] = reply[k].data;
      end
      wait_streams(member);
      foreach (member[i])
        continuous[member[i]] = 1'b1;
    end
    $display("row: core resets in mid-traffic, four slices at a time: abandoned and refused requests, first beat and first request after them (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // Ring reset of each slice alone while a frame passes it, with every stream running
  task automatic ring_resets();
    replies_t reply;
    frame_t words [$];
    phase = "ring resets";

    // Give every slice a return word and a frame_error for the reset to clear
    for (int k = 0; k < SLICES; k++)
      words.push_back(register_frame(READ_REG, k, REGISTER_STATUS, '0));
    send_requests(all_slices(), words, reply);
    for (int k = 0; k < SLICES; k++) begin
      expect_reply(k, reply[k], VALID, "before the ring resets");
      if (!reply[k].data[STATUS_BUSY])
        fail($sformatf("slice %0d: STATUS %b while streaming, expected busy", k, reply[k].data[4:0]));
      void'(queue_frame(bad_check(ring_frame::nop(k))));
    end
    ring_drain();

    for (int k = 0; k < SLICES; k++) begin
      int start_cycle;
      int release_cycle;
      int id;
      frame_t passing;

      // A frame to no slice, whose words cannot start a request when its tail is read as a new frame
      passing.delete();
      passing.push_back(ring_frame::header(14, WRITE_ROW, 0));
      passing.push_back(16'h8000);
      for (int i = 0; i < 9; i++)
        passing.push_back({5'b11111, 11'($urandom)});
      passing = ring_frame::seal(passing);
      start_cycle = ring_cycle + 4;
      queue_at(start_cycle, passing, id);

      // Assert while word 5 of the frame is at the slice, and release with a FETCH due at the slice's
      // first working edge
      wait_ring_cycle(start_cycle + k + 3);
      #2ns;
      ring_rst_n[k] = 1'b0;
      release_cycle = start_cycle + k + 14;
      if (k >= 4)
        queue_at(release_cycle + 4 - k, ring_frame::fetch(k), id);
      wait_ring_cycle(release_cycle);
      #2ns;
      ring_rst_n[k] = 1'b1;
      if (k < 4)
        queue_at(release_cycle + 4 - k, ring_frame::fetch(k), id);
      wait_replies('{id});
      if (frames[id].status != '0 || frames[id].data != '0)
        fail($sformatf("slice %0d: ring status %b return %h in the first cycle after its ring reset, expected 0",
                       k, frames[id].status[5:0], frames[id].data));
      last_return[k] = '0;
    end
    ring_drain();
    expect_status_registers(all_slices(), no_busy_write, 30'd1 << STATUS_PENDING_FINAL, "after the ring resets");
    $display("row: each slice's ring reset alone with a frame passing it, first FETCH after it, streams unchanged (at %0.1f us)",
             $realtime / 1000.0);
  endtask

  // Both resets of one slice together, which clears its tone mask
  task automatic both_resets(int k);
    logic [29:0] value [SLICES];
    phase = "both resets";
    continuous[k] = 1'b0;
    wait_streams('{k});
    drain_decisions('{k}, "before both resets");
    @(negedge clk);
    rst_n[k] = 1'b0;
    ring_rst_n[k] = 1'b0;
    core_reset_flush(k, cycle);
    #(10 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n[k] = 1'b1;
    ring_rst_n[k] = 1'b1;
    mask_now[k] = 8'h00;
    while (!ring_view[k] || !ring_core_view[k])
      @(posedge ring_clk);
    read_registers('{k}, REGISTER_TONE_MASK, value);
    if (value[k] != '0)
      fail($sformatf("slice %0d: TONE_MASK %h after both resets, expected 0", k, value[k]));
    push_window(k, WINDOW_STRIDES, 32767);
    wait_streams('{k});
    drain_decisions('{k}, "after both resets");
    $display("row: both resets of slice %0d together, its words afterwards without a mask", k);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    int entry [SLICES];
    tone_mask_present = $test$plusargs("tone_mask");
    for (int k = 0; k < SLICES; k++) begin
      model[k] = new();
      traffic[k] = new();
      mask_now[k] = 8'h00;
      continuous[k] = 1'b0;
      deferred[k] = 1'b0;
      no_busy_write[k] = '0;
      last_return[k] = '0;
      parse_in_frame[k] = 1'b0;
      frame_error[k] = 1'b0;
      reported_error[k] = 1'b0;
    end
    for (int k = 0; k <= SLICES; k++)
      stage[k] = '{16'h0000, 1'b1, -1};
    $display("row: 12 slices, clk %0.3f ns, ring_clk %0.3f ns, tone mask %s", clk_period_ns, ring_period_ns,
             tone_mask_present ? "on" : "off");

    power_up();
    cleared_entries();
    load();
    workload();
    read_back();
    writes_in_window();
    stream_cases();
    frame_cases();
    core_resets();
    ring_resets();

    // Stop the streams and check the files they leave
    phase = "end";
    for (int k = 0; k < SLICES; k++)
      continuous[k] = 1'b0;
    wait_streams(all_slices());
    drain_decisions(all_slices(), "end of traffic");
    for (int k = 0; k < SLICES; k++)
      entry[k] = (5 * k + 2) % 16;
    check_entries(all_slices(), entry, "after the resets");
    expect_status_registers(all_slices(), no_busy_write, '0, "at the end");
    expect_dropped(all_slices(), "at the end");
    both_resets(6);

    ring_drain();
    repeat (4)
      @(negedge ring_clk);
    for (int k = 0; k < SLICES; k++)
      if (traffic[k].received.size() != 0)
        fail($sformatf("slice %0d: %0d decision words left unchecked", k, traffic[k].received.size()));
    $display("row: %0d decision words checked, %0d frames sent, %0d errors", words_checked, frames.size(), errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
