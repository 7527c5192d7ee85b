// Ring bridge

module ring_bridge (
  input  logic         ring_clk,
  input  logic         ring_reset_n,
  input  logic         request,
  input  logic [148:0] request_word,
  output logic         acknowledge,
  output logic [29:0]  return_word,
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         bridge_reset_n,
  output logic         request_valid,
  output logic [2:0]   request_opcode,
  output logic [2:0]   request_select,
  output logic [7:0]   request_address,
  output logic [134:0] request_data,
  input  logic         request_done,
  input  logic [29:0]  response_data,
  input  logic         scan_en
);

  // Request level into the core domain
  logic request_seen;

  synchronizer #(.WIDTH(1)) request_synchronizer (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Hold off requests for 63 cycles after a core reset. A reset shorter than the ring side's
  // synchronizer delay can end before the ring side has seen it, and the ring side then abandons
  // a request that it raised in between. It drops that request within five ring cycles of the
  // reset, inside the hold-off as long as the ring clock is no slower than about 80 MHz.
  logic [5:0] holdoff_count;
  logic       holdoff_done;

  assign holdoff_done = holdoff_count == 6'h3F;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      holdoff_count <= 6'd0;
    else if (!holdoff_done)
      holdoff_count <= holdoff_count + 6'd1;
  end

  // Arm once the request level is seen low
  logic armed;
  logic accept;

  assign accept = request_seen && armed && holdoff_done && !request_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      armed <= 1'b0;
    else if (accept)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  // Core-side copy
  logic copy_clock;

  clock_gate copy_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    {request_data, request_address, request_select, request_opcode} <= request_word;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      request_valid <= 1'b0;
    else if (accept)
      request_valid <= 1'b1;
    else if (request_done)
      request_valid <= 1'b0;
  end

  // Answer only a request that the ring side still holds. A copy whose request level has
  // fallen meanwhile (ring reset) is completed without an acknowledge.
  logic answer;
  logic acknowledge_level;

  assign answer = request_done && request_valid && request_seen && !armed;

  always_ff @(posedge clk) begin
    if (!bridge_reset_n)
      acknowledge_level <= 1'b0;
    else if (answer)
      acknowledge_level <= 1'b1;
    else if (!request_seen)
      acknowledge_level <= 1'b0;
  end

  // Return word
  logic return_clock;

  clock_gate return_gate (
    .clk       (clk),
    .enable    (answer || !bridge_reset_n),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (!bridge_reset_n)
      return_word <= 30'd0;
    else
      return_word <= response_data;
  end

  // Acknowledge level into the ring domain
  synchronizer #(.WIDTH(1)) acknowledge_synchronizer (
    .clk (ring_clk),
    .d   (acknowledge_level),
    .q   (acknowledge)
  );

  // Check nothing until five edges after each side's reset has been seen asserted. A random start can
  // leave a synchronized reset low for one edge before the reset has acted, and the rules look back
  // up to four cycles.
  //
  // The ring reset as the core side sees it
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || bridge_reset_n == 1'b0};
  end

  // The ring reset on the ring side
  logic [5:0] ring_reset_seen = '0;

  always_ff @(posedge ring_clk) begin
    ring_reset_seen <= {ring_reset_seen[4:0], ring_reset_seen[0] || ring_reset_n == 1'b0};
  end

  // Handshake rules
  request_word_stable: assert property (
    @(posedge ring_clk) disable iff (ring_reset_n !== 1'b1 || !ring_reset_seen[5])
    request |=> !request || $stable(request_word)
  );

  return_word_stable: assert property (
    @(posedge clk) disable iff (!bridge_reset_n || !reset_seen[5])
    acknowledge_level |=> !acknowledge_level || $stable(return_word)
  );

  acknowledge_rises_with_request_high: assert property (
    @(posedge clk) disable iff (!bridge_reset_n || !reset_seen[5])
    !acknowledge_level && !request_seen |=> !acknowledge_level
  );

endmodule
