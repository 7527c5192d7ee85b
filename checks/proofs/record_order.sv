// Record order of the score sequencer

// The stream input, matrix memory, write-back and score sequencer of the block, with every
// input free that the ring, the MAC lanes and the accumulator file drive. The sequencer must read
// each weight row once, for its even pair, issue the odd pair in the next cycle, and take each
// pair's lane stage three cycles after its issue.
module record_order (
  input         clk,
  input         reset_n,
  input         s_axis_tvalid,
  input [255:0] s_axis_tdata,
  input         s_axis_tlast,
  input [3:0]   s_axis_tuser,
  input [1:0]   matrix_write_request,
  input [7:0]   request_address,
  input [127:0] request_data,
  input [351:0] row_results,
  input [23:0]  file_read_data,
  input [15:0]  saturated
);

  wire scan_en = 1'b0;

  // Hold the core reset in the first cycle, then leave it free
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Stream input and matrix memory
  wire         stride_ready;
  wire [5:0]   stride_tag;
  wire         stride_entry;
  wire         stride_take;
  wire         stride_release;
  wire         final_mark;
  wire         operand_valid;
  wire         operand_slot;
  wire         operand_first;
  wire         operand_entry;
  wire [3:0]   operand_column;
  wire [15:0]  sample;
  wire         in_window;
  wire         beat_overrun;
  wire         beat_discard;
  wire         final_accepted;
  wire [191:0] bank_data;
  wire         rows_ready;
  wire [5:0]   rows_tag;
  wire         matrix_write_done;

  stream_input u_stream_input (
    .clk(clk),
    .reset_n(reset_n),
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

  matrix_memory u_matrix_memory (
    .clk(clk),
    .reset_n(reset_n),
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
    .write_data(request_data),
    .write_done(matrix_write_done)
  );

  // Write-back
  wire [3:0]  write_back_read_address;
  wire        write_back_enable;
  wire [3:0]  write_back_address;
  wire [23:0] write_back_data;
  wire        write_back_restart;
  wire        write_back_clip;
  wire        write_back_idle;
  wire        stride_sequence;
  wire [4:0]  rows_issued;
  wire [5:0]  score_stride_tag;

  write_back u_write_back (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .rows_ready(rows_ready),
    .rows_tag(rows_tag),
    .row_results(row_results),
    .read_address(write_back_read_address),
    .read_data(file_read_data),
    .write_enable(write_back_enable),
    .write_address(write_back_address),
    .write_data(write_back_data),
    .write_restart(write_back_restart),
    .write_clip(write_back_clip),
    .idle(write_back_idle),
    .stride_sequence(stride_sequence),
    .rows_issued(rows_issued),
    .stride_tag(score_stride_tag)
  );

  // Score sequencer
  wire        weight_read;
  wire [7:0]  weight_address;
  wire        record_select;
  wire [23:0] operand_address;
  wire        score_valid;
  wire [7:0]  score_tag;
  wire        score_erased;

  score_sequencer u_score_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .stride_sequence(stride_sequence),
    .rows_issued(rows_issued),
    .stride_index(score_stride_tag[5:2]),
    .stride_final(score_stride_tag[1]),
    .write_enable(write_back_enable),
    .write_address(write_back_address),
    .saturated(saturated),
    .weight_read(weight_read),
    .weight_address(weight_address),
    .record_select(record_select),
    .operand_address(operand_address),
    .score_valid(score_valid),
    .score_tag(score_tag),
    .score_erased(score_erased)
  );

  // Reads and resets of the last four cycles
  reg [4:1] read_history = 4'd0;
  reg [4:1] reset_history = 4'hF;

  always @(posedge clk) begin
    read_history <= {read_history[3:1], weight_read};
    reset_history <= {reset_history[3:1], !reset_n};
  end

  // Check the order that the weight memory proof assumes
  always @* begin
    if (started && score_valid && !record_select) begin
      assert (read_history[3] && reset_history[3:1] == 3'd0);
    end
    if (started && score_valid && record_select) begin
      assert (read_history[4] && !read_history[3] && reset_history[4:1] == 4'd0);
    end
  end

  // Reach both records of a row
  always @* begin
    if (started) begin
      cover (score_valid && !record_select);
      cover (score_valid && record_select);
    end
  end

endmodule
