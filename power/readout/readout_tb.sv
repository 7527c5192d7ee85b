// Readout-like workload testbench

module readout_tb;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int STRIDE_CYCLES = 256 / discriminator_pkg::MAC_LANES;
  localparam int LATENCY_LIMIT = STRIDE_CYCLES + 56;
  localparam int STRIDES = 16;
  localparam int WINDOWS = 16;
  localparam int REQUEST_GAP_WORDS = 8;
  localparam int WATCHDOG_NS = 1_000_000;
  localparam int REPORT_LIMIT = 40;
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DROPPED = 1;

  // Readout model, every figure assumed
  localparam real PI = 3.141592653589793;
  localparam real GROUND_AMPLITUDE = 10000.0;
  localparam real EXCITED_AMPLITUDE = 8000.0;
  localparam real FIRST_ANGLE_DEGREES = 20.0;
  localparam real TONE_ANGLE_STEP_DEGREES = 45.0;
  localparam real STATE_ANGLE_DEGREES = 40.0;
  localparam real STRIDE_SEPARATION_TO_NOISE = 1.5;
  localparam real GAIN_SPREAD = 0.02;
  localparam real CROSSTALK_LOW = 0.01;
  localparam real CROSSTALK_HIGH = 0.04;
  localparam real SCORE_PER_NAT = 64.0;

  typedef struct {
    logic [71:0] word;
    bit final_word;
    longint cycle;
  } received_t;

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

  // Core edge count
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Draw 64 bits (splitmix64), so that the data follow the seed alone and not the simulator's own seed
  longint unsigned random_state = 64'd1;

  function automatic longint unsigned draw();
    longint unsigned mixed;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Uniform in (0, 1)
  function automatic real uniform();
    return (real'(draw() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  function automatic int round_real(real value);
    return $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
  endfunction

  // State points: ground and excited of each tone, and the noise that gives the stated separation
  real state_point [8][2][2];
  real noise_sigma;

  function automatic void make_state_points();
    real angle;
    real separation;
    for (int t = 0; t < 8; t++) begin
      angle = (FIRST_ANGLE_DEGREES + TONE_ANGLE_STEP_DEGREES * t) * PI / 180.0;
      state_point[t][0][0] = GROUND_AMPLITUDE * $cos(angle);
      state_point[t][0][1] = GROUND_AMPLITUDE * $sin(angle);
      angle += STATE_ANGLE_DEGREES * PI / 180.0;
      state_point[t][1][0] = EXCITED_AMPLITUDE * $cos(angle);
      state_point[t][1][1] = EXCITED_AMPLITUDE * $sin(angle);
    end
    separation = $hypot(state_point[0][1][0] - state_point[0][0][0], state_point[0][1][1] - state_point[0][0][1]);
    noise_sigma = separation / STRIDE_SEPARATION_TO_NOISE;
  endfunction

  // Crosstalk matrix: gains near 1.0 and a few percent from the neighbouring tones' quadratures
  int element [16][16];

  function automatic void make_matrix();
    real magnitude;
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++) begin
        element[r][c] = 0;
        if (r == c)
          element[r][c] = round_real(1024.0 * (1.0 + GAIN_SPREAD * (2.0 * uniform() - 1.0)));
        else if (c / 2 == r / 2 - 1 || c / 2 == r / 2 + 1) begin
          magnitude = 1024.0 * (CROSSTALK_LOW + (CROSSTALK_HIGH - CROSSTALK_LOW) * uniform());
          element[r][c] = round_real(uniform() < 0.5 ? -magnitude : magnitude);
        end
      end
  endfunction

  // Demodulated integrals whose correction by the matrix gives the state points, found by Jacobi steps
  function automatic void raw_means(real corrected [16], output real raw [16]);
    real next [16];
    real sum;
    raw = corrected;
    for (int step = 0; step < 30; step++) begin
      for (int r = 0; r < 16; r++) begin
        sum = 1024.0 * corrected[r];
        for (int c = 0; c < 16; c++)
          if (c != r)
            sum -= real'(element[r][c]) * raw[c];
        next[r] = sum / real'(element[r][r]);
      end
      raw = next;
    end
  endfunction

  // State of tone `tone` in hypothesis h of tone t, or -1 where the hypothesis does not hold it
  function automatic int assumed_state(int t, int h, int tone);
    if (tone == t)
      return h % 2;
    if ((t == 0 && tone == 1) || (t == 7 && tone == 6) || (t != 0 && t != 7 && tone == t - 1))
      return (h / 2) % 2;
    if (t != 0 && t != 7 && tone == t + 1)
      return (h / 4) % 2;
    return -1;
  endfunction

  // Linear discriminant records of one stride: the log-likelihood of each hypothesis for the running sums
  // of strides 0 to `stride`, SCORE_PER_NAT to a nat. The bias adds half an operand step, since the operand
  // is the running sum shifted right by 10 and so rounded down.
  function automatic tone_records_t discriminant_records(int stride);
    tone_records_t record;
    int weight [6];
    real mean;
    real energy;
    real half_step;
    int tone;
    int state;
    for (int t = 0; t < 8; t++)
      for (int h = 0; h < 8; h++) begin
        energy = 0.0;
        half_step = 0.0;
        for (int k = 0; k < 6; k++) begin
          tone = t - 1 + k / 2;
          state = (tone < 0 || tone > 7 || h >= hypotheses(t)) ? -1 : assumed_state(t, h, tone);
          mean = state < 0 ? 0.0 : state_point[tone][state][k % 2];
          weight[k] = round_real(SCORE_PER_NAT * 1024.0 * mean / (noise_sigma * noise_sigma));
          energy += mean * mean;
          half_step += 0.5 * real'(weight[k]);
        end
        record[t][h] = weight_record(weight,
          round_real(half_step - SCORE_PER_NAT * real'(stride + 1) * energy / (2.0 * noise_sigma * noise_sigma)));
      end
    return record;
  endfunction

  // Print the range of a stride's weights and biases
  function automatic void show_records(int stride, tone_records_t record);
    int weight_limit;
    int bias_low;
    int bias_high;
    int value;
    weight_limit = 0;
    bias_low = 1 << 30;
    bias_high = -(1 << 30);
    for (int t = 0; t < 8; t++)
      for (int h = 0; h < hypotheses(t); h++) begin
        for (int k = 0; k < 6; k++) begin
          value = int'($signed(record[t][h][12 * k +: 12]));
          if (value > weight_limit || -value > weight_limit)
            weight_limit = value < 0 ? -value : value;
        end
        value = int'($signed(record[t][h][95:72]));
        if (value < bias_low)
          bias_low = value;
        if (value > bias_high)
          bias_high = value;
      end
    $display("readout: stride %0d weights within +/-%0d, biases %0d to %0d", stride, weight_limit, bias_low, bias_high);
  endfunction

  // Result bookkeeping
  discriminator_model model;
  int errors = 0;
  bit monitors_on = 0;
  received_t received [$];
  longint capture_cycle [int];
  bit [7:0] prepared [int];
  longint decision_cycles [$];
  longint max_final_latency = 0;
  int words_checked = 0;
  int correct [STRIDES];
  int decided [STRIDES];
  longint confidence_sum [STRIDES];

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Compare one decision word with the model, and score its decisions against the prepared states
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
    if (wanted.erased != '0)
      fail($sformatf("stride %0d: tones %b erased, which readout data never clip", wanted.number, wanted.erased));
    for (int t = 0; t < 8; t++) begin
      decided[wanted.stride]++;
      confidence_sum[wanted.stride] += seen.word[9 * t + 1 +: 8];
      if (seen.word[9 * t] == prepared[wanted.number][t])
        correct[wanted.stride]++;
    end
    latency = seen.cycle + 1 - capture_cycle[wanted.number];
    if (wanted.final_stride && latency > max_final_latency)
      max_final_latency = latency;
    if (wanted.final_stride && latency > LATENCY_LIMIT)
      fail($sformatf("stride %0d: final word sampled %0d edges after its beat, limit %0d",
                     wanted.number, latency, LATENCY_LIMIT));
  endfunction

  // Decision monitor
  always @(negedge clk) begin
    if (monitors_on) begin
      if (scan_out != '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (dec_valid)
        received.push_back('{dec_data, dec_final, cycle});
      else if (dec_final || dec_data != '0)
        fail("dec_final or dec_data not zero while dec_valid is low");
      while (received.size() != 0 && model.expected.size() != 0)
        compare_word(received.pop_front(), model.expected.pop_front());
      if (received.size() != 0) begin
        fail($sformatf("decision word %h with no stride expected", received[0].word));
        received.delete();
      end
    end
  end

  // Ring driver; the ring idles with zero words
  logic [15:0] ring_tx [$];

  always @(negedge ring_clk)
    ring_in <= ring_tx.size() != 0 ? ring_tx.pop_front() : 16'h0000;

  // Collect FETCH replies, which leave this slice with hop count 15
  frame_t reply;
  frame_t replies [$];
  int reply_left = 0;

  always @(negedge ring_clk) begin
    if (reply_left > 0) begin
      reply.push_back(ring_out);
      reply_left--;
      if (reply_left == 0)
        replies.push_back(reply);
    end
    else if (ring_out[15] && ring_out[14:11] == 4'hF && ring_out[10:8] == 3'(FETCH)) begin
      reply.delete();
      reply.push_back(ring_out);
      reply_left = 4;
    end
  end

  task automatic ring_drain();
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    repeat (REQUEST_GAP_WORDS)
      @(posedge ring_clk);
  endtask

  // Read the ring status and return word
  task automatic fetch(output logic [14:0] status, output logic [29:0] data);
    int waited;
    frame_t words;
    replies.delete();
    words = ring_frame::fetch(0);
    foreach (words[i])
      ring_tx.push_back(words[i]);
    waited = 0;
    while (replies.size() == 0 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    status = 15'h7FFF;
    data = '0;
    if (replies.size() == 0) begin
      fail("no FETCH reply on ring_out");
      return;
    end
    if (replies[0][4] != {1'b1, ring_frame::check(replies[0], 4)})
      fail($sformatf("FETCH reply with check word %h", replies[0][4]));
    status = replies[0][1][14:0];
    data = {replies[0][3][14:0], replies[0][2][14:0]};
  endtask

  // Send a request and fetch its return once it is no longer pending
  task automatic request(frame_t words, string what, output logic [29:0] data);
    logic [14:0] status;
    foreach (words[i])
      ring_tx.push_back(words[i]);
    ring_drain();
    for (int poll = 0; poll < 10; poll++) begin
      fetch(status, data);
      if (!status[STATUS_PENDING])
        break;
    end
    if (status != 15'd1 << STATUS_RETURN_VALID)
      fail($sformatf("%s: ring status %b", what, status[5:0]));
  endtask

  // Load rows over the ring, with idle words after each because a frame that meets a pending request is refused
  task automatic load_rows(row_list_t rows);
    frame_t words;
    foreach (rows[i]) begin
      model.write_row(rows[i].select, rows[i].address, rows[i].data);
      words = ring_frame::write_row(0, rows[i].select, rows[i].address, rows[i].data);
      foreach (words[j])
        ring_tx.push_back(words[j]);
      repeat (REQUEST_GAP_WORDS)
        ring_tx.push_back(16'h0000);
    end
  endtask

  // Send one beat, then hold the stream's data for the rest of the stride as a registered demodulator does
  task automatic send_stride(logic [255:0] data, int stride, bit last, bit [7:0] states);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdata = data;
    s_axis_tuser = 4'(stride);
    s_axis_tlast = last;
    if (model.beat(data, stride, last)) begin
      capture_cycle[model.history[$].number] = cycle + 1;
      prepared[model.history[$].number] = states;
    end
    repeat (STRIDE_CYCLES - 1) begin
      @(negedge clk);
      s_axis_tvalid = 0;
    end
  endtask

  // Noisy integrals of one stride about the raw means
  function automatic logic [255:0] stride_data(real raw [16]);
    int x [16];
    for (int q = 0; q < 16; q++) begin
      x[q] = round_real(raw[q] + noise_sigma * gaussian());
      if (x[q] > 32767)
        x[q] = 32767;
      if (x[q] < -32768)
        x[q] = -32768;
    end
    return stimulus::pack_data(x);
  endfunction

  task automatic run_readout();
    bit [7:0] states;
    real corrected [16];
    real raw [16];
    logic [14:0] status;
    logic [29:0] value;
    real start_ns;
    real stride_cycles;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = longint'(seed);
    make_state_points();
    make_matrix();
    $display("readout: seed %0d, noise %0.0f counts a quadrature a stride", seed, noise_sigma);
    for (int r = 0; r < 16; r += 5) begin
      string terms;
      terms = "";
      for (int c = 0; c < 16; c++)
        terms = {terms, $sformatf(" %0d", element[r][c])};
      $display("readout: matrix row %0d:%s", r, terms);
    end

    // One matrix for every stride, and the discriminant of each stride's running sums
    $display("readout: loading %0d strides over the ring", STRIDES);
    for (int s = 0; s < STRIDES; s++) begin
      load_rows(stimulus::matrix_rows(s, element));
      load_rows(stimulus::weight_rows(s, discriminant_records(s)));
      if (s == 0 || s == STRIDES - 1)
        show_records(s, discriminant_records(s));
    end
    ring_drain();
    fetch(status, value);
    if (status != 15'd1 << STATUS_RETURN_VALID || value != '0)
      fail($sformatf("loading: ring status %b, return %h", status[5:0], value));
    $display("readout: loaded at %0.1f ns", $realtime);

    // Back-to-back windows at the full stride rate, each tone in a state drawn for the window
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    for (int window = 0; window < WINDOWS; window++) begin
      for (int t = 0; t < 8; t++) begin
        states[t] = uniform() < 0.5;
        corrected[2 * t] = state_point[t][states[t]][0];
        corrected[2 * t + 1] = state_point[t][states[t]][1];
      end
      raw_means(corrected, raw);
      $display("readout: window %0d, states %b, %0d strides", window, states, STRIDES);
      for (int s = 0; s < STRIDES; s++)
        send_stride(stride_data(raw), s, s == STRIDES - 1, states);
    end
    drain_decisions();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Throughput, latency and fidelity
    stride_cycles = real'(decision_cycles[$] - decision_cycles[0]) / real'(decision_cycles.size() - 1);
    $display("readout: %0d words, %0.2f cycles apart, worst final latency %0d cycles", decision_cycles.size(),
             stride_cycles, max_final_latency);
    if (decision_cycles.size() != WINDOWS * STRIDES)
      fail($sformatf("%0d words, expected %0d", decision_cycles.size(), WINDOWS * STRIDES));
    $display("FIGURE stride_cycles %0d", $rtoi(stride_cycles + 0.5));
    $display("FIGURE mac_lanes %0d", discriminator_pkg::MAC_LANES);
    $display("FIGURE decision_latency_cycles %0d", max_final_latency);
    for (int s = 0; s < STRIDES; s++)
      $display("readout: after %2d strides, assignment fidelity %6.2f%% of %0d, mean confidence %5.1f", s + 1,
               100.0 * real'(correct[s]) / real'(decided[s]), decided[s],
               real'(confidence_sum[s]) / real'(decided[s]));

    // Status after a clean run
    request(ring_frame::read_reg(0, REGISTER_STATUS), "READ_REG STATUS", value);
    if (value != '0)
      fail($sformatf("STATUS reads %h after the workload", value));
    request(ring_frame::read_reg(0, REGISTER_DROPPED), "READ_REG DROPPED", value);
    if (value != '0)
      fail($sformatf("DROPPED reads %0d after the workload", value));
  endtask

  // Wait until every expected word has arrived
  task automatic drain_decisions();
    int waited;
    waited = 0;
    while (model.expected.size() != 0 && waited < 4 * LATENCY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (model.expected.size() != 0) begin
      fail($sformatf("%0d decision words missing, first stride %0d", model.expected.size(),
                     model.expected[0].number));
      model.expected.delete();
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: readout still going at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new();
    for (int s = 0; s < STRIDES; s++) begin
      correct[s] = 0;
      decided[s] = 0;
      confidence_sum[s] = 0;
    end
    $display("run readout: clk %0.3f ns, ring_clk %0.3f ns", clk_period_ns, ring_period_ns);

    // Both resets from the start, then time for both synchronizers
    rst_n = 0;
    ring_rst_n = 0;
    #(10 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (10) @(negedge ring_clk);
    monitors_on = 1;

    run_readout();

    repeat (4) @(negedge ring_clk);
    if (received.size() != 0)
      fail($sformatf("%0d decision words left unchecked", received.size()));
    $display("run readout: %0d decision words checked, %0d errors", words_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
