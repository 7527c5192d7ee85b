// Request abandon testbench

module abandon_tb;

  import ring_frames_pkg::*;

  localparam int LAST_GAP = 9;
  localparam int REQUEST_GAP_WORDS = 8;
  localparam int WATCHDOG_NS = 2_000_000;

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

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("watchdog: still going at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Ring driver, with noise below the frame bit of idle words
  logic [15:0] ring_tx [$];

  always @(negedge ring_clk) begin
    if (ring_tx.size() != 0)
      ring_in <= ring_tx.pop_front();
    else
      ring_in <= {1'b0, 15'($urandom)};
  end

  task automatic ring_send(frame_t words);
    foreach (words[i])
      ring_tx.push_back(words[i]);
    repeat (REQUEST_GAP_WORDS)
      ring_tx.push_back({1'b0, 15'($urandom)});
  endtask

  // Collect the slots of each FETCH that this slice answered, from the header it forwards with hop 15
  logic [14:0] fetch_slots [$];
  logic [14:0] fetch_status;
  logic [29:0] fetch_data;
  int fetch_returns = 0;
  bit after_idle = 1;
  int slot = 0;

  always @(negedge ring_clk) begin
    if (!ring_out[15]) begin
      after_idle = 1;
      slot = 0;
    end
    else if (after_idle) begin
      after_idle = 0;
      slot = ring_out[10:8] == 3'(FETCH) && ring_out[14:11] == 4'hF ? 1 : 0;
      fetch_slots.delete();
    end
    else if (slot != 0) begin
      fetch_slots.push_back(ring_out[14:0]);
      slot++;
      if (slot == 4) begin
        fetch_status = fetch_slots[0];
        fetch_data = {fetch_slots[2], fetch_slots[1]};
        fetch_returns++;
        slot = 0;
      end
    end
  end

  // Fetch the result of the last request once every queued word has left, polling while it is pending
  task automatic fetch(output logic [14:0] status, output logic [29:0] data);
    int seen;
    for (int poll = 0; poll < 10; poll++) begin
      while (ring_tx.size() != 0)
        @(negedge ring_clk);
      seen = fetch_returns;
      ring_send(ring_frame::fetch(0));
      for (int waited = 0; waited < 100 && fetch_returns == seen; waited++)
        @(negedge ring_clk);
      if (fetch_returns == seen) begin
        fail("no FETCH return on ring_out");
        break;
      end
      status = fetch_status;
      data = fetch_data;
      if (!status[STATUS_PENDING])
        return;
    end
    fail("request still pending after 10 fetches");
  endtask

  // Queue a READ_ENTRY, idle words and a FETCH after a ring edge, and let the core reset fall half a ring
  // cycle before the READ_ENTRY's check word is sampled, so the ring side starts the request and the
  // core never takes it
  task automatic request_meets_reset(int gap, output logic [14:0] status);
    frame_t words;
    frame_t poll;
    int seen;
    while (ring_tx.size() != 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    #(0.01ns);
    words = ring_frame::read_entry(0, 3);
    repeat (gap)
      words.push_back(16'h0000);
    poll = ring_frame::fetch(0);
    foreach (poll[i])
      words.push_back(poll[i]);
    seen = fetch_returns;
    foreach (words[i])
      ring_tx.push_back(words[i]);
    #(2.5 * ring_period_ns * 1ns);
    rst_n = 0;
    while (fetch_returns == seen)
      @(negedge ring_clk);
    status = fetch_status;
  endtask

  initial begin
    logic [14:0] first;
    logic [14:0] later;
    logic [29:0] value;
    logic [14:0] pending;
    logic [14:0] abandoned;

    pending = 15'd1 << STATUS_PENDING;
    abandoned = (15'd1 << STATUS_CORE_RESET) | (15'd1 << STATUS_ABANDONED);
    $display("abandon: both resets");
    #(8 * ring_period_ns * 1ns);
    rst_n = 1;
    ring_rst_n = 1;
    #(12 * ring_period_ns * 1ns);

    // A request waiting for the core when the core reset falls is abandoned, whenever the FETCH looks
    for (int gap = 1; gap <= LAST_GAP; gap++) begin
      request_meets_reset(gap, first);
      #(10 * ring_period_ns * 1ns);
      @(negedge clk);
      rst_n = 1;
      #(12 * ring_period_ns * 1ns);
      fetch(later, value);
      $display("abandon: FETCH %0d idle words after the READ_ENTRY: status %b, then %b", gap, first[5:0],
               later[5:0]);
      if (first == pending && later != abandoned)
        fail($sformatf("FETCH %0d idle words after the READ_ENTRY: pending, then status %b, expected %b", gap,
                       later[5:0], abandoned[5:0]));
      if (first != pending && (first != abandoned || later != '0))
        fail($sformatf("FETCH %0d idle words after the READ_ENTRY: status %b, then %b, expected %b, then 0", gap,
                       first[5:0], later[5:0], abandoned[5:0]));
    end

    $display("abandon: %0d resets, %0d errors", LAST_GAP, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
