// Readout discriminator

module discriminator
  import discriminator_pkg::*;
(
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic                          s_axis_tvalid,
  input  logic [STREAM_WIDTH-1:0]       s_axis_tdata,
  input  logic                          s_axis_tlast,
  input  logic [STRIDE_INDEX_WIDTH-1:0] s_axis_tuser,
  output logic                          dec_valid,
  output logic                          dec_final,
  output logic [DECISION_WIDTH-1:0]     dec_data,
  input  logic [15:0]                   ring_in,
  output logic [15:0]                   ring_out,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic bridge_reset_n;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .async_reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk(ring_clk),
    .async_reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_n(ring_reset_n)
  );

  reset_synchronizer u_core_reset_ring (
    .clk(ring_clk),
    .async_reset_n(rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_ring_n)
  );

  reset_synchronizer u_ring_reset_core (
    .clk(clk),
    .async_reset_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_n(bridge_reset_n)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // Stream input
  logic                    stride_ready;
  stride_tag_t             stride_tag;
  logic                    stride_entry;
  logic                    stride_take;
  logic                    stride_release;
  logic                    final_mark;
  logic                    operand_valid;
  logic [SLOT_WIDTH-1:0]   operand_slot;
  logic                    operand_first;
  logic                    operand_entry;
  logic [COLUMN_WIDTH-1:0] operand_column;
  logic [SAMPLE_WIDTH-1:0] sample;
  logic                    in_window;
  logic                    beat_overrun;
  logic                    beat_discard;
  logic                    final_accepted;

  stream_input u_stream_input (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .stride_ready(stride_ready),
    .stride_tag(stride_tag),
    .stride_entry(stride_entry),
    .stride_take(stride_take),
    .stride_release(stride_release),
    .final_mark(final_mark),
    .operand_entry(operand_entry),
    .operand_column(operand_column),
    .sample(sample),
    .in_window(in_window),
    .beat_overrun(beat_overrun),
    .beat_discard(beat_discard),
    .final_accepted(final_accepted)
  );

  // Matrix memory
  logic [1:0][BANK_DATA_WIDTH-1:0]     bank_data;
  logic                                rows_ready;
  stride_tag_t                         rows_tag;
  logic [1:0]                          matrix_write_request;
  logic                                matrix_write_done;
  logic                                request_valid;
  logic [2:0]                          request_opcode;
  logic [2:0]                          request_select;
  logic [MEMORY_ADDRESS_WIDTH-1:0]     request_address;
  logic [REQUEST_DATA_WIDTH-1:0]       request_data;

  matrix_memory u_matrix_memory (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .stride_ready(stride_ready),
    .stride_tag(stride_tag),
    .stride_entry(stride_entry),
    .stride_take(stride_take),
    .stride_release(stride_release),
    .final_mark(final_mark),
    .operand_valid(operand_valid),
    .operand_slot(operand_slot),
    .operand_first(operand_first),
    .operand_entry(operand_entry),
    .operand_column(operand_column),
    .bank_data(bank_data),
    .rows_ready(rows_ready),
    .rows_tag(rows_tag),
    .write_request(matrix_write_request),
    .write_address(request_address),
    .write_data(request_data[WIDE_WIDTH-1:0]),
    .write_done(matrix_write_done)
  );

  // MAC lanes, lane j holding rows j + MAC_LANES * k
  logic [QUADRATURES-1:0][ROW_RESULT_WIDTH-1:0] row_results;

  for (genvar j = 0; j < MAC_LANES; j++) begin : gen_lane
    logic [ROWS_PER_LANE-1:0][COEFFICIENT_WIDTH-1:0] coefficients;
    logic [ROWS_PER_LANE-1:0][ROW_RESULT_WIDTH-1:0]  lane_results;

    for (genvar k = 0; k < ROWS_PER_LANE; k++) begin : gen_row
      assign coefficients[k] = bank_data[k / SLOTS_PER_BANK][COEFFICIENT_WIDTH * (j + MAC_LANES * (k % SLOTS_PER_BANK)) +: COEFFICIENT_WIDTH];
      assign row_results[j + MAC_LANES * k] = lane_results[k];
    end

    mac_lane u_mac_lane (
      .clk(clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .operand_valid(operand_valid),
      .operand_slot(operand_slot),
      .operand_first(operand_first),
      .sample(sample),
      .coefficients(coefficients),
      .row_results(lane_results)
    );
  end

  // Write-back
  logic [READ_PORTS-1:0][ENTRY_WIDTH-1:0] file_read_address;
  logic [READ_PORTS-1:0][SUM_WIDTH-1:0]   file_read_data;
  logic                                   write_back_enable;
  logic [ENTRY_WIDTH-1:0]                 write_back_address;
  logic [SUM_WIDTH-1:0]                   write_back_data;
  logic                                   write_back_idle;
  logic                                   stride_sequence;
  logic [ENTRY_WIDTH:0]                   rows_issued;
  stride_tag_t                            score_stride_tag;

  write_back u_write_back (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .rows_ready(rows_ready),
    .rows_tag(rows_tag),
    .row_results(row_results),
    .read_address(file_read_address[WRITE_BACK_PORT]),
    .read_data(file_read_data[WRITE_BACK_PORT]),
    .write_enable(write_back_enable),
    .write_address(write_back_address),
    .write_data(write_back_data),
    .idle(write_back_idle),
    .stride_sequence(stride_sequence),
    .rows_issued(rows_issued),
    .stride_tag(score_stride_tag)
  );

  // Accumulator file
  logic                   ring_write_enable;
  logic [ENTRY_WIDTH-1:0] ring_write_address;
  logic [SUM_WIDTH-1:0]   ring_write_data;

  accumulator_file u_accumulator_file (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .read_address(file_read_address),
    .read_data(file_read_data),
    .write_enable_0(write_back_enable),
    .write_address_0(write_back_address),
    .write_data_0(write_back_data),
    .write_enable_1(ring_write_enable),
    .write_address_1(ring_write_address),
    .write_data_1(ring_write_data)
  );

  // Score sequencer
  logic                                weight_read;
  logic [MEMORY_ADDRESS_WIDTH-1:0]     weight_address;
  logic                                record_select;
  logic                                score_valid;
  pair_tag_t                           score_tag;

  score_sequencer u_score_sequencer (
    .clk(clk),
    .reset_n(core_reset_n),
    .stride_sequence(stride_sequence),
    .rows_issued(rows_issued),
    .stride_index(score_stride_tag.index),
    .stride_final(score_stride_tag.is_final),
    .write_enable(write_back_enable),
    .write_address(write_back_address),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .record_select(record_select),
    .operand_address(file_read_address[SCORE_OPERANDS-1:0]),
    .score_valid(score_valid),
    .score_tag(score_tag)
  );

  // Weight memory
  logic [1:0][RECORD_WIDTH-1:0] records;
  logic [3:0]                   weight_write_request;
  logic                         weight_write_done;

  weight_memory u_weight_memory (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .read_enable(weight_read),
    .read_address(weight_address),
    .record_select(record_select),
    .records(records),
    .write_request(weight_write_request),
    .write_address(request_address),
    .write_data(request_data[WIDE_WIDTH-1:0]),
    .write_done(weight_write_done)
  );

  // Scoring lanes, lane A on even and lane B on odd hypotheses
  logic                          lane_a_valid;
  logic                          lane_b_valid;
  pair_tag_t                     lane_a_tag;
  pair_tag_t                     lane_b_tag;
  logic signed [SCORE_WIDTH-1:0] score_even;
  logic signed [SCORE_WIDTH-1:0] score_odd;

  score_lane #(
    .TAG_WIDTH(PAIR_TAG_WIDTH)
  ) u_score_lane_a (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(score_valid),
    .in_tag(score_tag),
    .operands(file_read_data[SCORE_OPERANDS-1:0]),
    .record(records[0]),
    .out_valid(lane_a_valid),
    .out_tag(lane_a_tag),
    .score(score_even)
  );

  score_lane #(
    .TAG_WIDTH(PAIR_TAG_WIDTH)
  ) u_score_lane_b (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(score_valid),
    .in_tag(score_tag),
    .operands(file_read_data[SCORE_OPERANDS-1:0]),
    .record(records[1]),
    .out_valid(lane_b_valid),
    .out_tag(lane_b_tag),
    .score(score_odd)
  );

  // Decision
  decide u_decide (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .pair_valid(lane_a_valid),
    .pair_tone(lane_a_tag.tone),
    .pair_number(lane_a_tag.number),
    .pair_tone_last(lane_a_tag.tone_last),
    .pair_stride_last(lane_a_tag.stride_last),
    .pair_final(lane_a_tag.is_final),
    .score_even(score_even),
    .score_odd(score_odd),
    .dec_valid(dec_valid),
    .dec_final(dec_final),
    .dec_data(dec_data)
  );

  // Ring agent and bridge
  logic                      ring_request;
  logic [148:0]              ring_request_word;
  logic                      ring_acknowledge;
  logic [RESPONSE_WIDTH-1:0] ring_return_word;
  logic                      request_done;
  logic [RESPONSE_WIDTH-1:0] response_data;

  ring_agent u_ring_agent (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .core_in_reset(!core_reset_ring_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .request(ring_request),
    .request_word(ring_request_word),
    .acknowledge(ring_acknowledge),
    .return_word(ring_return_word),
    .scan_en(scan_en)
  );

  ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .request(ring_request),
    .request_word(ring_request_word),
    .acknowledge(ring_acknowledge),
    .return_word(ring_return_word),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .bridge_reset_n(bridge_reset_n),
    .request_valid(request_valid),
    .request_opcode(request_opcode),
    .request_select(request_select),
    .request_address(request_address),
    .request_data(request_data),
    .request_done(request_done),
    .response_data(response_data),
    .scan_en(scan_en)
  );

  // Control and status
  control_status u_control_status (
    .clk(clk),
    .reset_n(core_reset_n),
    .request_valid(request_valid),
    .request_opcode(request_opcode),
    .request_select(request_select),
    .request_address(request_address),
    .request_value(request_data[SUM_WIDTH-1:0]),
    .request_done(request_done),
    .response_data(response_data),
    .matrix_write_request(matrix_write_request),
    .matrix_write_done(matrix_write_done),
    .weight_write_request(weight_write_request),
    .weight_write_done(weight_write_done),
    .file_write_enable(ring_write_enable),
    .file_write_address(ring_write_address),
    .file_write_data(ring_write_data),
    .file_read_address(file_read_address[RING_PORT]),
    .file_read_data(file_read_data[RING_PORT]),
    .write_back_idle(write_back_idle),
    .in_window(in_window),
    .beat_overrun(beat_overrun),
    .beat_discard(beat_discard),
    .final_accepted(final_accepted),
    .dec_valid(dec_valid),
    .dec_final(dec_final)
  );

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || core_reset_n == 1'b0};
  end

  // Core rules. An unknown reset counts as asserted and the rules wait until the reset has been seen, so
  // runs that start from unknown or random registers check nothing until the reset has acted.
  lanes_in_step: assert property (
    @(posedge clk) disable iff (core_reset_n !== 1'b1 || !reset_seen[5])
    lane_a_valid == lane_b_valid && (!lane_a_valid || lane_a_tag == lane_b_tag)
  );

  ring_write_outside_merge: assert property (
    @(posedge clk) disable iff (core_reset_n !== 1'b1 || !reset_seen[5])
    ring_write_enable |-> write_back_idle
  );

  score_lane_latency: assert property (
    @(posedge clk) disable iff (core_reset_n !== 1'b1 || !reset_seen[5])
    lane_a_valid |-> $past(score_valid, SCORE_LANE_LATENCY)
  );

endmodule
