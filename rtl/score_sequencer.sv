// Score sequencer

module score_sequencer
  import discriminator_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       stride_sequence,
  input  logic [ENTRY_WIDTH:0]                       rows_issued,
  input  logic [STRIDE_INDEX_WIDTH-1:0]              stride_index,
  input  logic                                       stride_final,
  input  logic                                       write_enable,
  input  logic [ENTRY_WIDTH-1:0]                     write_address,
  output logic                                       weight_read,
  output logic [MEMORY_ADDRESS_WIDTH-1:0]            weight_address,
  output logic                                       record_select,
  output logic [SCORE_OPERANDS-1:0][ENTRY_WIDTH-1:0] operand_address,
  output logic                                       score_valid,
  output pair_tag_t                                  score_tag
);

  localparam logic [TONE_WIDTH-1:0] LAST_TONE = TONE_WIDTH'(TONES - 1);

  // Operand k of a tone, clamped to the file at the band edges
  function automatic logic [ENTRY_WIDTH-1:0] operand_entry(input logic [TONE_WIDTH-1:0] tone, input int k);
    int entry;
    entry = 2 * int'(tone) - 2 + k;
    if (entry < 0) begin
      entry = 0;
    end else if (entry > ENTRIES - 1) begin
      entry = ENTRIES - 1;
    end
    return ENTRY_WIDTH'(entry);
  endfunction

  // Pair state
  logic                          active;
  logic                          issue_sequence;
  logic [STRIDE_INDEX_WIDTH-1:0] issue_stride;
  logic                          issue_final;
  logic [PAIR_WIDTH-1:0]         pair;
  logic [TONE_WIDTH-1:0]         tone;
  logic [1:0]                    number;
  logic                          tone_last;
  logic                          stride_last;
  logic                          ready;
  logic                          issue;
  logic                          start;

  assign tone_last = number == ((tone == '0 || tone == LAST_TONE) ? 2'd1 : 2'd3);
  assign stride_last = pair == PAIR_WIDTH'(PAIRS - 1);

  // Issue a tone once the write-back has read its highest operand entry. W0 follows that
  // R6 read by two cycles and this pair's R0-R5 read by three, so the entry is written first.
  assign ready = stride_sequence != issue_sequence || rows_issued > {1'b0, operand_entry(tone, SCORE_OPERANDS - 1)};
  assign issue = active && ready;
  assign start = (!active || (issue && stride_last)) && stride_sequence != issue_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      issue_sequence <= 1'b0;
      pair <= '0;
      tone <= '0;
      number <= '0;
    end else if (start) begin
      active <= 1'b1;
      issue_sequence <= stride_sequence;
      pair <= '0;
      tone <= '0;
      number <= '0;
    end else if (issue) begin
      active <= !stride_last;
      pair <= pair + 1'b1;
      if (tone_last) begin
        tone <= tone + 1'b1;
        number <= '0;
      end else begin
        number <= number + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_stride <= stride_index;
      issue_final <= stride_final;
    end
  end

  // Weight row of the pair, read once for its two records
  assign weight_read = issue && !pair[0];
  assign weight_address = {issue_stride, pair[PAIR_WIDTH-1:1]};

  // Fetch stage, while the weight macros are read
  logic      fetch_valid;
  logic      fetch_sequence;
  logic      fetch_odd;
  pair_tag_t fetch_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_sequence <= issue_sequence;
    fetch_odd <= pair[0];
    fetch_tag.is_final <= issue_final;
    fetch_tag.stride_last <= stride_last;
    fetch_tag.tone_last <= tone_last;
    fetch_tag.number <= number;
    fetch_tag.tone <= tone;
  end

  // Read stage, addressing R0-R5
  logic      read_valid;
  logic      read_sequence;
  logic      read_odd;
  pair_tag_t read_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sequence <= fetch_sequence;
    read_odd <= fetch_odd;
    read_tag <= fetch_tag;
  end

  for (genvar k = 0; k < SCORE_OPERANDS; k++) begin : gen_operand
    assign operand_address[k] = operand_entry(read_tag.tone, k);
  end

  // Lane stage, with the file data and the weight record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_tag <= read_tag;
    record_select <= read_odd;
  end

  // Entries of the write-back's stride written so far, for the interlock checks
  logic [ENTRY_WIDTH:0] written_entries;
  logic                 previous_sequence;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_entries <= '0;
      previous_sequence <= 1'b0;
    end else begin
      previous_sequence <= stride_sequence;
      if (write_enable) begin
        written_entries <= write_address + 1'b1;
      end else if (stride_sequence != previous_sequence) begin
        written_entries <= '0;
      end
    end
  end

  // Lowest tone that an older stride still has to read
  logic                  older_read;
  logic                  older_fetch;
  logic                  older_issue;
  logic [TONE_WIDTH-1:0] older_tone;

  assign older_read = read_valid && read_sequence != stride_sequence;
  assign older_fetch = fetch_valid && fetch_sequence != stride_sequence;
  assign older_issue = active && issue_sequence != stride_sequence;
  assign older_tone = older_read ? read_tag.tone : older_fetch ? fetch_tag.tone : tone;

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  // Read a tone's operands only after the write-back has written them
  read_after_write_back: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    read_valid && read_sequence == stride_sequence
    |-> written_entries > {1'b0, operand_entry(read_tag.tone, SCORE_OPERANDS - 1)}
        || (write_enable && write_address == operand_entry(read_tag.tone, SCORE_OPERANDS - 1))
  );

  // Write an entry for the next stride only after this stride's last read of it
  write_back_after_reads: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    write_enable && (older_read || older_fetch || older_issue)
    |-> write_address < operand_entry(older_tone, 0)
  );

  // The write-back never starts a stride before the previous one is taken
  stride_not_overtaken: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    $changed(stride_sequence) |-> $past(stride_sequence == issue_sequence || start)
  );

endmodule
