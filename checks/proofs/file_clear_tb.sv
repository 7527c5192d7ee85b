// Accumulator file clear testbench

module file_clear_tb;

  import ring_frames_pkg::*;
  import discriminator_stimulus_pkg::*;

  localparam int FIRST_OFFSET = 24;
  localparam int LAST_OFFSET = 72;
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

  task automatic read_entry(int entry, output logic [29:0] value);
    logic [14:0] status;
    ring_send(ring_frame::read_entry(0, entry));
    fetch(status, value);
    if (status != 15'd1 << STATUS_RETURN_VALID)
      fail($sformatf("READ_ENTRY %0d: ring status %b, expected return_valid alone", entry, status[5:0]));
  endtask

  // Drive one beat, then idle cycles
  task automatic send_beat(logic [255:0] data, int tuser, bit tlast);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tdata = data;
    s_axis_tuser = 4'(tuser);
    s_axis_tlast = tlast;
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  // Give each reset synchronizer its eight ring cycles, then let the ring side see the release
  task automatic core_reset();
    rst_n = 0;
    #(8 * ring_period_ns * 1ns);
    @(negedge clk);
    rst_n = 1;
    #(12 * ring_period_ns * 1ns);
  endtask

  initial begin
    row_list_t rows;
    logic [14:0] status;
    logic [29:0] value;
    int cleared;

    $display("file_clear: both resets, then stride 0's matrix");
    #(8 * ring_period_ns * 1ns);
    rst_n = 1;
    ring_rst_n = 1;
    #(12 * ring_period_ns * 1ns);
    rows = stimulus::random_matrix_rows(0, 2047);
    foreach (rows[i])
      ring_send(ring_frame::write_row(0, rows[i].select, rows[i].address, rows[i].data));
    fetch(status, value);
    if (status != 15'd1 << STATUS_RETURN_VALID)
      fail($sformatf("loading: ring status %b, expected return_valid alone", status[5:0]));

    // A core reset in mid-window clears every entry, whichever row the write-back had reached
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      send_beat(stimulus::random_data(32767), 0, 1);
      repeat (offset - 1)
        @(negedge clk);
      core_reset();
      cleared = 0;
      for (int entry = 0; entry < 16; entry++) begin
        read_entry(entry, value);
        if (value != '0)
          fail($sformatf("core reset %0d cycles after a window's beat: entry %0d reads %0d, expected 0",
                         offset, entry, $signed(value)));
        else
          cleared++;
      end
      $display("file_clear: core reset %0d cycles after the beat, %0d of 16 entries read 0", offset, cleared);
    end

    $display("file_clear: %0d resets, %0d errors", LAST_OFFSET - FIRST_OFFSET + 1, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
