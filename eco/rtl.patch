diff -ruN a/rtl/accumulator_file.sv b/rtl/accumulator_file.sv
--- a/rtl/accumulator_file.sv
+++ b/rtl/accumulator_file.sv
@@ -11,9 +11,12 @@
   input  logic                                   write_enable_0,
   input  logic [ENTRY_WIDTH-1:0]                 write_address_0,
   input  logic [SUM_WIDTH-1:0]                   write_data_0,
+  input  logic                                   write_restart_0,
+  input  logic                                   write_clip_0,
   input  logic                                   write_enable_1,
   input  logic [ENTRY_WIDTH-1:0]                 write_address_1,
-  input  logic [SUM_WIDTH-1:0]                   write_data_1
+  input  logic [SUM_WIDTH-1:0]                   write_data_1,
+  output logic [ENTRIES-1:0]                     saturated
 );
 
   // Read address registers
@@ -33,6 +36,7 @@
   for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
     logic                 entry_clk;
     logic [SUM_WIDTH-1:0] value;
+    logic                 flag;
     logic                 hit_0;
     logic hit_1;
 
@@ -46,18 +50,22 @@
       .gated_clk(entry_clk)
     );
 
-    // Give W1 the entry when both ports name it
+    // Give W1 the entry when both ports name it. The flag changes only with a W0 that
+    // takes the entry: cleared by a window's first stride, else set by a clip.
     always_ff @(posedge entry_clk) begin
       if (!reset_n) begin
         value <= '0;
+        flag <= 1'b0;
       end else if (hit_1) begin
         value <= write_data_1;
       end else begin
         value <= write_data_0;
+        flag <= !write_restart_0 && (flag || write_clip_0);
       end
     end
 
     assign entry[e] = value;
+    assign saturated[e] = flag;
   end
 
   // Read multiplexers, the only logic between an address register and the consumer's register
diff -ruN a/rtl/decide.sv b/rtl/decide.sv
--- a/rtl/decide.sv
+++ b/rtl/decide.sv
@@ -10,6 +10,7 @@
   input  logic               pair_tone_last,
   input  logic               pair_stride_last,
   input  logic               pair_final,
+  input  logic               pair_erased,
   input  logic signed [29:0] score_even,
   input  logic signed [29:0] score_odd,
   output logic               dec_valid,
@@ -30,6 +31,7 @@
   logic [2:0] done_tone;
   logic done_stride_last;
   logic done_final;
+  logic done_erased;
 
   clock_gate u_track_gate (
     .clk(clk),
@@ -54,6 +56,7 @@
     done_tone <= pair_tone;
     done_stride_last <= pair_stride_last;
     done_final <= pair_final;
+    done_erased <= pair_erased;
   end
 
   // Tone complete
@@ -87,6 +90,7 @@
   for (genvar t = 0; t < TONES; t++) begin : g_slot
     logic slot_clk;
     logic [8:0] slot;
+    logic erased;
 
     clock_gate u_slot_gate (
       .clk(clk),
@@ -97,9 +101,11 @@
 
     always_ff @(posedge slot_clk) begin
       slot <= {confidence, odd_wins};
+      erased <= done_erased;
     end
 
-    assign word[9*t +: 9] = slot;
+    // Report confidence 0 for an erased tone, after the slot so the decision paths stay as they are
+    assign word[9*t +: 9] = {erased ? 8'd0 : slot[8:1], slot[0]};
   end
 
   // Word complete
diff -ruN a/rtl/discriminator.sv b/rtl/discriminator.sv
--- a/rtl/discriminator.sv
+++ b/rtl/discriminator.sv
@@ -167,6 +167,8 @@
   logic                                   write_back_enable;
   logic [ENTRY_WIDTH-1:0]                 write_back_address;
   logic [SUM_WIDTH-1:0]                   write_back_data;
+  logic                                   write_back_restart;
+  logic                                   write_back_clip;
   logic                                   write_back_idle;
   logic                                   stride_sequence;
   logic [ENTRY_WIDTH:0]                   rows_issued;
@@ -184,6 +186,8 @@
     .write_enable(write_back_enable),
     .write_address(write_back_address),
     .write_data(write_back_data),
+    .write_restart(write_back_restart),
+    .write_clip(write_back_clip),
     .idle(write_back_idle),
     .stride_sequence(stride_sequence),
     .rows_issued(rows_issued),
@@ -194,6 +198,7 @@
   logic                   ring_write_enable;
   logic [ENTRY_WIDTH-1:0] ring_write_address;
   logic [SUM_WIDTH-1:0]   ring_write_data;
+  logic [ENTRIES-1:0]     saturated;
 
   accumulator_file u_accumulator_file (
     .clk(clk),
@@ -204,9 +209,12 @@
     .write_enable_0(write_back_enable),
     .write_address_0(write_back_address),
     .write_data_0(write_back_data),
+    .write_restart_0(write_back_restart),
+    .write_clip_0(write_back_clip),
     .write_enable_1(ring_write_enable),
     .write_address_1(ring_write_address),
-    .write_data_1(ring_write_data)
+    .write_data_1(ring_write_data),
+    .saturated(saturated)
   );
 
   // Score sequencer
@@ -215,6 +223,7 @@
   logic                                record_select;
   logic                                score_valid;
   pair_tag_t                           score_tag;
+  logic                                score_erased;
 
   score_sequencer u_score_sequencer (
     .clk(clk),
@@ -225,12 +234,14 @@
     .stride_final(score_stride_tag.is_final),
     .write_enable(write_back_enable),
     .write_address(write_back_address),
+    .saturated(saturated),
     .weight_read(weight_read),
     .weight_address(weight_address),
     .record_select(record_select),
     .operand_address(file_read_address[SCORE_OPERANDS-1:0]),
     .score_valid(score_valid),
-    .score_tag(score_tag)
+    .score_tag(score_tag),
+    .score_erased(score_erased)
   );
 
   // Weight memory
@@ -256,22 +267,24 @@
   logic                          lane_a_valid;
   logic                          lane_b_valid;
   pair_tag_t                     lane_a_tag;
+  logic                          lane_a_erased;
   pair_tag_t                     lane_b_tag;
   logic signed [SCORE_WIDTH-1:0] score_even;
   logic signed [SCORE_WIDTH-1:0] score_odd;
 
+  // Lane A carries the erasure to the decision with the pair's tag
   score_lane #(
-    .TAG_WIDTH(PAIR_TAG_WIDTH)
+    .TAG_WIDTH(PAIR_TAG_WIDTH + 1)
   ) u_score_lane_a (
     .clk(clk),
     .reset_n(core_reset_n),
     .scan_en(scan_en),
     .in_valid(score_valid),
-    .in_tag(score_tag),
+    .in_tag({score_erased, score_tag}),
     .operands(file_read_data[SCORE_OPERANDS-1:0]),
     .record(records[0]),
     .out_valid(lane_a_valid),
-    .out_tag(lane_a_tag),
+    .out_tag({lane_a_erased, lane_a_tag}),
     .score(score_even)
   );
 
@@ -301,6 +314,7 @@
     .pair_tone_last(lane_a_tag.tone_last),
     .pair_stride_last(lane_a_tag.stride_last),
     .pair_final(lane_a_tag.is_final),
+    .pair_erased(lane_a_erased),
     .score_even(score_even),
     .score_odd(score_odd),
     .dec_valid(dec_valid),
diff -ruN a/rtl/score_sequencer.sv b/rtl/score_sequencer.sv
--- a/rtl/score_sequencer.sv
+++ b/rtl/score_sequencer.sv
@@ -11,12 +11,14 @@
   input  logic                                       stride_final,
   input  logic                                       write_enable,
   input  logic [ENTRY_WIDTH-1:0]                     write_address,
+  input  logic [ENTRIES-1:0]                         saturated,
   output logic                                       weight_read,
   output logic [MEMORY_ADDRESS_WIDTH-1:0]            weight_address,
   output logic                                       record_select,
   output logic [SCORE_OPERANDS-1:0][ENTRY_WIDTH-1:0] operand_address,
   output logic                                       score_valid,
-  output pair_tag_t                                  score_tag
+  output pair_tag_t                                  score_tag,
+  output logic                                       score_erased
 );
 
   localparam logic [TONE_WIDTH-1:0] LAST_TONE = TONE_WIDTH'(TONES - 1);
@@ -154,6 +156,19 @@
     record_select <= read_odd;
   end
 
+  // Erase the pair when a sum that it reads has clipped. The flags are taken in the cycle in
+  // which the file returns the operands, so they are those of the sums that the pair reads.
+  logic [ENTRIES-1:0] operand_flags;
+
+  always_comb begin
+    operand_flags = '0;
+    for (int k = 0; k < SCORE_OPERANDS; k++) begin
+      operand_flags[operand_entry(score_tag.tone, k)] = 1'b1;
+    end
+  end
+
+  assign score_erased = |(saturated & operand_flags);
+
   // Entries of the write-back's stride written so far, for the interlock checks
   logic [ENTRY_WIDTH:0] written_entries;
   logic                 previous_sequence;
@@ -172,6 +187,22 @@
     end
   end
 
+  // Stride of each entry's last W0, and of the pair in the lane stage
+  logic [ENTRIES-1:0] entry_sequence;
+  logic               score_sequence;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      entry_sequence <= '0;
+    end else if (write_enable) begin
+      entry_sequence[write_address] <= stride_sequence;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    score_sequence <= read_sequence;
+  end
+
   // Lowest tone that an older stride still has to read
   logic                  older_read;
   logic                  older_fetch;
@@ -207,6 +238,12 @@
     |-> write_address < operand_entry(older_tone, 0)
   );
 
+  // Take a pair's flags after its stride's W0 and before the next stride's W0 to each operand
+  flags_of_own_stride: assert property (
+    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
+    score_valid |-> (entry_sequence & operand_flags) == ({ENTRIES{score_sequence}} & operand_flags)
+  );
+
   // The write-back never starts a stride before the previous one is taken
   stride_not_overtaken: assert property (
     @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
diff -ruN a/rtl/write_back.sv b/rtl/write_back.sv
--- a/rtl/write_back.sv
+++ b/rtl/write_back.sv
@@ -14,6 +14,8 @@
   output logic                                         write_enable,
   output logic [ENTRY_WIDTH-1:0]                       write_address,
   output logic [SUM_WIDTH-1:0]                         write_data,
+  output logic                                         write_restart,
+  output logic                                         write_clip,
   output logic                                         idle,
   output logic                                         stride_sequence,
   output logic [ENTRY_WIDTH:0]                         rows_issued,
@@ -137,6 +139,10 @@
   assign write_enable = merge_valid;
   assign write_address = merge_row;
 
+  // The adder's overflow is a clip only when the stride adds to the old sum
+  assign write_restart = stride_tag.restart;
+  assign write_clip = overflow;
+
   // The ring may write the file only when no row is between its R6 read and its W0 write
   assign idle = !issue && !fetch_valid && !merge_valid;
 
