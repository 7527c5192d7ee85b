// Write-back

module write_back
  import discriminator_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic                                         rows_ready,
  input  stride_tag_t                                  rows_tag,
  input  logic [QUADRATURES-1:0][ROW_RESULT_WIDTH-1:0] row_results,
  output logic [ENTRY_WIDTH-1:0]                       read_address,
  input  logic [SUM_WIDTH-1:0]                         read_data,
  output logic                                         write_enable,
  output logic [ENTRY_WIDTH-1:0]                       write_address,
  output logic [SUM_WIDTH-1:0]                         write_data,
  output logic                                         idle,
  output logic                                         stride_sequence,
  output logic [ENTRY_WIDTH:0]                         rows_issued,
  output stride_tag_t                                  stride_tag
);

  localparam logic [ENTRY_WIDTH-1:0] LAST_ROW = ENTRY_WIDTH'(ENTRIES - 1);

  // Row result buffer
  logic                                         buffer_clk;
  logic [QUADRATURES-1:0][ROW_RESULT_WIDTH-1:0] row_buffer;

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(rows_ready),
    .scan_en(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    row_buffer <= row_results;
  end

  always_ff @(posedge clk) begin
    if (rows_ready) begin
      stride_tag <= rows_tag;
    end
  end

  // Issue rows in order through R6, one per cycle
  logic                   issue_active;
  logic                   issue;
  logic [ENTRY_WIDTH-1:0] issue_row;

  assign issue = rows_ready || issue_active;
  assign read_address = issue_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_row <= '0;
      rows_issued <= '0;
      stride_sequence <= 1'b0;
    end else begin
      if (issue) begin
        issue_active <= issue_row != LAST_ROW;
        issue_row <= issue_row + 1'b1;
      end
      if (rows_ready) begin
        rows_issued <= 1;
        stride_sequence <= !stride_sequence;
      end else if (issue_active) begin
        rows_issued <= rows_issued + 1'b1;
      end
    end
  end

  // Fetch stage, while the file returns the entry
  logic                   fetch_valid;
  logic [ENTRY_WIDTH-1:0] fetch_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row <= issue_row;
  end

  // Merge stage registers
  logic                               merge_clk;
  logic                               merge_valid;
  logic [ENTRY_WIDTH-1:0]             merge_row;
  logic signed [SUM_WIDTH-1:0]        merge_sum;
  logic signed [ROW_RESULT_WIDTH-1:0] merge_result;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(fetch_valid),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= fetch_valid;
    end
  end

  always_ff @(posedge merge_clk) begin
    merge_row <= fetch_row;
    merge_sum <= read_data;
    merge_result <= row_buffer[fetch_row];
  end

  // Add and saturate, or restart the running sum
  logic signed [SUM_WIDTH:0] wide_sum;
  logic                      overflow;

  assign wide_sum = (SUM_WIDTH + 1)'(merge_sum) + (SUM_WIDTH + 1)'(merge_result);
  assign overflow = wide_sum[SUM_WIDTH] != wide_sum[SUM_WIDTH-1];

  always_comb begin
    if (stride_tag.restart) begin
      write_data = SUM_WIDTH'(merge_result);
    end else if (overflow && wide_sum[SUM_WIDTH]) begin
      write_data = {1'b1, {(SUM_WIDTH - 1){1'b0}}};
    end else if (overflow) begin
      write_data = {1'b0, {(SUM_WIDTH - 1){1'b1}}};
    end else begin
      write_data = wide_sum[SUM_WIDTH-1:0];
    end
  end

  assign write_enable = merge_valid;
  assign write_address = merge_row;

  // The ring may write the file only when no row is between its R6 read and its W0 write
  assign idle = !issue && !fetch_valid && !merge_valid;

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  // Strides arrive one stride period apart
  rows_after_write_back: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    rows_ready |-> !issue_active && !fetch_valid && !merge_valid
  );

endmodule
