diff -ruN a/tb/discriminator_model.sv b/tb/discriminator_model.sv
--- a/tb/discriminator_model.sv	2026-12-22 22:53:40.904437087 +0000
+++ b/tb/discriminator_model.sv	2026-12-22 22:55:43.575270606 +0000
@@ -18,6 +18,9 @@
     int row_result [16];
     int accumulator [16];
     longint score [8][8];
+    bit [15:0] saturation;
+    bit [7:0] erased;
+    logic [71:0] scored_word;
     logic [71:0] word;
   } stride_result_t;
 
@@ -88,6 +91,7 @@
 
     // Window and accumulator state
     int accumulator [16];
+    bit saturation [16];
     bit in_window;
     int strides_seen;
     stride_result_t expected [$];
@@ -102,8 +106,10 @@
       for (int m = 0; m < MACROS; m++)
         for (int a = 0; a < 256; a++)
           macro_row[m][a] = '0;
-      for (int r = 0; r < 16; r++)
+      for (int r = 0; r < 16; r++) begin
         accumulator[r] = 0;
+        saturation[r] = 0;
+      end
       in_window = 0;
       strides_seen = 0;
       dropped = 0;
@@ -120,6 +126,7 @@
       macro_row[select][address[7:0]] = data[127:0];
     endfunction
 
+    // The entry's saturation flag keeps its value
     function void write_entry(int entry, int value);
       accumulator[entry] = saturate24(longint'(value));
     endfunction
@@ -195,23 +202,31 @@
       for (int q = 0; q < 16; q++)
         x[q] = int'($signed(tdata[16 * q +: 16]));
 
-      // Rows and running sums
+      // Rows, running sums and saturation flags
       for (int r = 0; r < 16; r++) begin
         longint sum;
+        longint exact;
         sum = 0;
         for (int c = 0; c < 16; c++)
           sum += longint'(matrix(stride, r, c)) * longint'(x[c]);
         result.row_result[r] = round_row(sum);
-        if (restart)
+        exact = longint'(accumulator[r]) + longint'(result.row_result[r]);
+        if (restart) begin
           accumulator[r] = result.row_result[r];
-        else
-          accumulator[r] = saturate24(longint'(accumulator[r]) + longint'(result.row_result[r]));
+          saturation[r] = 0;
+        end
+        else begin
+          accumulator[r] = saturate24(exact);
+          if (exact != longint'(accumulator[r]))
+            saturation[r] = 1;
+        end
         result.accumulator[r] = accumulator[r];
+        result.saturation[r] = saturation[r];
         operands[r] = operand(accumulator[r]);
       end
 
       // Scores and the decision word
-      result.word = '0;
+      result.scored_word = '0;
       for (int t = 0; t < TONES; t++) begin
         for (int h = 0; h < 8; h++) begin
           tone_score[h] = 0;
@@ -219,7 +234,18 @@
             tone_score[h] = score(stride, t, h, operands);
           result.score[t][h] = tone_score[h];
         end
-        result.word[9 * t +: 9] = decide(tone_score, hypotheses(t));
+        result.scored_word[9 * t +: 9] = decide(tone_score, hypotheses(t));
+      end
+
+      // Erase tones that read a clipped sum, keeping the decision bit
+      result.word = result.scored_word;
+      result.erased = '0;
+      for (int t = 0; t < TONES; t++) begin
+        for (int k = 0; k < 6; k++)
+          if (saturation[operand_entry(t, k)])
+            result.erased[t] = 1;
+        if (result.erased[t])
+          result.word[9 * t + 1 +: 8] = '0;
       end
       strides_seen++;
       return result;
@@ -261,10 +287,12 @@
       in_window = 0;
     endfunction
 
-    // Core reset: the stream state, its status and the file restart
+    // Core reset: the stream state, its status, the file and its flags
     function void core_reset();
-      for (int r = 0; r < 16; r++)
+      for (int r = 0; r < 16; r++) begin
         accumulator[r] = 0;
+        saturation[r] = 0;
+      end
       in_window = 0;
       dropped = 0;
       overrun = 0;
diff -ruN a/tb/discriminator_model_test.sv b/tb/discriminator_model_test.sv
--- a/tb/discriminator_model_test.sv	2026-12-22 22:53:40.904529580 +0000
+++ b/tb/discriminator_model_test.sv	2026-12-22 22:56:05.508395474 +0000
@@ -149,6 +149,88 @@
     expect_value("window closed", model.in_window, 0);
     expect_value("overrun", model.overrun, 1);
 
+    // Every sum clipped at the negative limit, so every tone is erased
+    expect_value("all flags set", model.history[$].saturation, 16'hFFFF);
+    expect_value("all tones erased", model.history[$].erased, 8'hFF);
+    for (int t = 0; t < 8; t++) begin
+      expect_value($sformatf("erased tone %0d confidence", t), model.history[$].word[9 * t + 1 +: 8], 0);
+      expect_value($sformatf("erased tone %0d decision", t), model.history[$].word[9 * t],
+                   model.history[$].scored_word[9 * t]);
+    end
+
+    // Saturation flags on a fresh model: identity matrices and biases alone
+    $display("model test: saturation flags and erasure");
+    model = new();
+    for (int r = 0; r < 16; r++) begin
+      set_matrix(0, r, r, 1024);
+      set_matrix(5, r, r, 1024);
+    end
+    for (int s = 0; s < 6; s += 5)
+      for (int t = 0; t < 8; t++)
+        for (int h = 0; h < hypotheses(t); h++)
+          set_record(s, t, h, '{0, 0, 0, 0, 0, 0}, h == 1 ? 7 + t : 0);
+    x = '{16{0}};
+    taken = model.beat(beat_data(x), 0, 0);
+    expect_value("flags clear at the start", model.history[$].saturation, 0);
+    word = '0;
+    for (int t = 0; t < 8; t++)
+      word[9 * t +: 9] = {8'(7 + t), 1'b1};
+    expect_value("word with no erasure", model.history[$].word, word);
+
+    // A written value leaves the flag, and a sum that reaches the bound exactly does not set it
+    model.write_entry(2, 8388600);
+    x[2] = 7;
+    taken = model.beat(beat_data(x), 5, 0);
+    expect_value("entry 2 at the positive limit", model.accumulator[2], 8388607);
+    expect_value("no flag at the bound", model.history[$].saturation, 0);
+    expect_value("no erasure at the bound", model.history[$].erased, 0);
+    x[2] = 1;
+    taken = model.beat(beat_data(x), 5, 0);
+    expect_value("clipped by one", model.accumulator[2], 8388607);
+    expect_value("flag 2 set", model.history[$].saturation, 16'h0004);
+    expect_value("entry 2 erases tones 0 to 2", model.history[$].erased, 8'b0000_0111);
+    word[8:0] = 9'd1;
+    word[17:9] = 9'd1;
+    word[26:18] = 9'd1;
+    expect_value("word with tones 0 to 2 erased", model.history[$].word, word);
+
+    // The flag stays through a write and a sum back inside the range
+    model.write_entry(2, 0);
+    x[2] = -5;
+    taken = model.beat(beat_data(x), 5, 0);
+    expect_value("entry 2 after a write", model.accumulator[2], -5);
+    expect_value("flag 2 kept", model.history[$].saturation, 16'h0004);
+
+    // Negative bound exactly, then one below, on the edge entry 14
+    model.write_entry(14, -8388600);
+    x = '{16{0}};
+    x[14] = -8;
+    taken = model.beat(beat_data(x), 5, 0);
+    expect_value("entry 14 at the negative limit", model.accumulator[14], -8388608);
+    expect_value("flag 14 clear at the bound", model.history[$].saturation, 16'h0004);
+    x[14] = -1;
+    taken = model.beat(beat_data(x), 5, 1);
+    expect_value("flag 14 set", model.history[$].saturation, 16'h4004);
+    expect_value("entry 14 erases tones 6 and 7", model.history[$].erased, 8'b1100_0111);
+
+    // A first stride from a sum at the limit overflows the adder but clears the flag
+    model.write_entry(3, 8388607);
+    x = '{16{0}};
+    x[3] = 32767;
+    taken = model.beat(beat_data(x), 0, 0);
+    expect_value("restart takes the row result", model.accumulator[3], 32767);
+    expect_value("restart clears every flag", model.history[$].saturation, 0);
+    expect_value("restart erases nothing", model.history[$].erased, 0);
+
+    // A core reset clears the flags
+    model.write_entry(9, -8388608);
+    x = '{16{0}};
+    x[9] = -1;
+    taken = model.beat(beat_data(x), 5, 0);
+    expect_value("entry 9 erases tones 3 to 5", model.history[$].erased, 8'b0011_1000);
+    model.core_reset();
+    expect_value("flag 9 after a core reset", model.saturation[9], 0);
+
     // Frame example of the interface: READ_ENTRY of entry 5 in slice 2
     $display("model test: ring frame");
     begin
diff -ruN a/tb/discriminator_stimulus.sv b/tb/discriminator_stimulus.sv
--- a/tb/discriminator_stimulus.sv	2026-12-22 22:53:40.904579694 +0000
+++ b/tb/discriminator_stimulus.sv	2026-12-22 22:56:42.358307416 +0000
@@ -118,6 +118,35 @@
       return record;
     endfunction
 
+    // Records that share their weights and differ in bias alone. Each tone's confidence is then a
+    // fixed gap of 1 to 250 whatever the running sums, so an erasure always shows.
+    static function tone_records_t gap_records();
+      tone_records_t record;
+      logic [95:0] base;
+      int bias;
+      int winner;
+      int rival;
+      int gap;
+      for (int t = 0; t < 8; t++) begin
+        base = random_record(2047, 0);
+        bias = random_range(-(1 << 20), 1 << 20);
+        winner = random_range(0, hypotheses(t) - 1);
+        rival = (winner + 1 + 2 * random_range(0, hypotheses(t) / 2 - 1)) % hypotheses(t);
+        gap = random_range(1, 250);
+        for (int h = 0; h < 8; h++) begin
+          if (h == winner)
+            record[t][h] = with_bias(base, bias);
+          else if (h == rival)
+            record[t][h] = with_bias(base, bias - gap);
+          else if ((h % 2) != (winner % 2))
+            record[t][h] = with_bias(base, bias - gap - random_range(0, 100));
+          else
+            record[t][h] = with_bias(base, bias - random_range(1, 300));
+        end
+      end
+      return record;
+    endfunction
+
     // Zero every weight that reads one of the given entries
     static function tone_records_t without_entries(tone_records_t record, int entry [$]);
       tone_records_t changed;
diff -ruN a/tb/discriminator_tb.sv b/tb/discriminator_tb.sv
--- a/tb/discriminator_tb.sv	2026-12-22 22:53:40.904630960 +0000
+++ b/tb/discriminator_tb.sv	2026-12-22 23:46:04.175353379 +0000
@@ -167,6 +167,8 @@
   longint max_final_latency = 0;
   longint max_latency = 0;
   int words_checked = 0;
+  int erased_checked = 0;
+  int erased_shown = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -179,6 +181,14 @@
     longint latency;
     words_checked++;
     decision_cycles.push_back(seen.cycle);
+
+    // Count erased tones, and those whose erasure the word can show
+    for (int t = 0; t < 8; t++)
+      if (wanted.erased[t]) begin
+        erased_checked++;
+        if (wanted.scored_word[9 * t + 1 +: 8] != '0)
+          erased_shown++;
+      end
     for (int t = 0; t < 8; t++)
       if (seen.word[9 * t +: 9] != wanted.word[9 * t +: 9])
         fail($sformatf("stride %0d (index %0d) tone %0d: dut decision %0d confidence %0d, model decision %0d confidence %0d",
@@ -1529,9 +1539,11 @@
     write_entry_check(11, 8388607);
     expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after idle writes");
 
-    // Writes timed into the write-back of a stride, each read back at once
+    // Writes timed into the write-back of a stride, each read back at once. The written values lie at
+    // least three full row results inside the bounds, because the model learns which stride a write
+    // landed before only after the window and so could not follow a saturation flag that it set.
     $display("file_writes: writes during a window");
-    value = '{-3000000, 3500000, 8000000};
+    value = '{-3000000, 3500000, 5000000};
     first_number = model.strides_seen;
     write_number.delete();
     early.delete();
@@ -1704,6 +1716,75 @@
 
   //--------------------------------------------------------------------------
 
+  // Erasure cases. Strides 0 and 4 hold rows 0-7 at +2047 and rows 8-15 at -2048, so a ramp of eight
+  // strides at full scale brings one half of the entries close to each bound. The identity strides
+  // then add x[r] to entry r alone, which moves each entry to an exact goal.
+  localparam int IDENTITY_STRIDE = 5;
+  localparam int MIDDLE_IDENTITY_STRIDE = 8;
+  localparam int FINAL_IDENTITY_STRIDE = 15;
+  localparam int RAMP_STRIDE = 4;
+  localparam int SAFE_MARGIN = 20000;
+  localparam int SWEEP_FIRST_NS = 10;
+  localparam int SWEEP_LAST_NS = 60;
+
+  typedef int entry_values_t [16];
+
+  // Check that a case erases the tones it means to, so that no mistake in it goes unseen
+  function automatic void expect_erased(bit [7:0] tones, string what);
+    if (model.history[$].erased != tones)
+      fail($sformatf("saturation: %s: the model erases tones %b, the case means %b", what,
+                     model.history[$].erased, tones));
+  endfunction
+
+  // Send ramp strides first to last of a window at full rate, x = +32767 for sign 1 and -32767 for sign -1
+  task automatic ramp(int sign, int first, int last);
+    beat_t beat;
+    for (int position = first; position <= last; position++) begin
+      beat.data = {16{sign > 0 ? 16'h7FFF : 16'h8001}};
+      beat.tuser = position == 0 ? 0 : RAMP_STRIDE;
+      beat.tlast = 0;
+      send_beat(beat);
+      stream_idle(STRIDE_CYCLES - 1);
+      expect_erased(8'h00, $sformatf("ramp stride %0d", position));
+    end
+  endtask
+
+  // Goals inside the bounds for every entry after a ramp of the given sign
+  function automatic entry_values_t safe_goals(int sign);
+    entry_values_t goal;
+    for (int r = 0; r < 16; r++)
+      goal[r] = ((r < 8) == (sign > 0)) ? ACCUMULATOR_MAX - SAFE_MARGIN : ACCUMULATOR_MIN + SAFE_MARGIN;
+    return goal;
+  endfunction
+
+  function automatic entry_values_t held_goals();
+    entry_values_t goal;
+    for (int r = 0; r < 16; r++)
+      goal[r] = model.accumulator[r];
+    return goal;
+  endfunction
+
+  // Send one identity stride at full rate that moves each entry to its goal, which may lie beyond a bound
+  task automatic step_to(entry_values_t goal, int tuser, bit tlast, bit [7:0] tones, string what);
+    int x [16];
+    longint move;
+    beat_t beat;
+    for (int r = 0; r < 16; r++) begin
+      move = longint'(goal[r]) - longint'(model.accumulator[r]);
+      if (move < -32768 || move > 32767) begin
+        fail($sformatf("saturation: %s: entry %0d is %0d from its goal, more than one stride moves it", what, r, move));
+        move = 0;
+      end
+      x[r] = int'(move);
+    end
+    beat.data = stimulus::pack_data(x);
+    beat.tuser = tuser;
+    beat.tlast = tlast;
+    send_beat(beat);
+    stream_idle(STRIDE_CYCLES - 1);
+    expect_erased(tones, what);
+  endtask
+
   task automatic test_saturation();
     int element [16][16];
     tone_records_t record;
@@ -1811,9 +1892,307 @@
     end
     drain_decisions("opposite limits");
     check_entries("at the opposite limits");
+    test_erasure();
     $display("FIGURE decision_latency_cycles %0d", max_final_latency);
   endtask
 
+  // Saturation flags and erasure of release 1.1. Windows follow each other at full rate unless
+  // a case needs the ring, so that the next stride's write-back overlaps the scoring of the last tones.
+  task automatic test_erasure();
+    int element [16][16];
+    entry_values_t goal;
+    beat_t beat;
+    beat_t burst [$];
+    longint capture [$];
+    logic [29:0] dropped;
+    logic [29:0] dropped_before;
+    longint reset_cycle;
+    int shown_before;
+    int identity [3];
+    int sweep_entries [4];
+    int entry;
+    int value;
+    real end_ns;
+    fetch_t response;
+    logic [29:0] readback;
+
+    // Records with a fixed gap, and identity matrices
+    $display("saturation: loading strides 0, 4, 5, 8 and 15 for the erasure cases");
+    shown_before = erased_shown;
+    load_rows(stimulus::weight_rows(0, stimulus::gap_records()));
+    load_rows(stimulus::weight_rows(RAMP_STRIDE, stimulus::gap_records()));
+    for (int r = 0; r < 16; r++)
+      for (int c = 0; c < 16; c++)
+        element[r][c] = r == c ? 1024 : 0;
+    identity = '{IDENTITY_STRIDE, MIDDLE_IDENTITY_STRIDE, FINAL_IDENTITY_STRIDE};
+    foreach (identity[i]) begin
+      load_rows(stimulus::matrix_rows(identity[i], element));
+      load_rows(stimulus::weight_rows(identity[i], stimulus::gap_records()));
+    end
+    load_finish("loading the erasure cases");
+
+    // Even entries clip one at a time in middle strides, after entries 7 and 14 reach a bound exactly
+    $display("saturation: even entries clip one at a time in middle strides");
+    ramp(1, 0, 7);
+    goal = safe_goals(1);
+    goal[7] = ACCUMULATOR_MAX;
+    goal[14] = ACCUMULATOR_MIN;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0000, "entries 7 and 14 reach a bound exactly");
+    goal = held_goals();
+    goal[0] = ACCUMULATOR_MAX + 3000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0011, "entry 0 clips");
+    goal = held_goals();
+    goal[0] = ACCUMULATOR_MAX - 10000;
+    goal[2] = ACCUMULATOR_MAX + 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0111, "entry 0 back inside, entry 2 clips by one");
+    goal = held_goals();
+    goal[4] = ACCUMULATOR_MAX + 10000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_1111, "entry 4 clips");
+    goal = held_goals();
+    goal[6] = ACCUMULATOR_MAX + 100;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0001_1111, "entry 6 clips");
+    goal = held_goals();
+    goal[8] = ACCUMULATOR_MIN - 500;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0011_1111, "entry 8 clips");
+    goal = held_goals();
+    goal[10] = ACCUMULATOR_MIN - 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0111_1111, "entry 10 clips by one");
+    goal = held_goals();
+    goal[12] = ACCUMULATOR_MIN - 12000;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1111_1111, "entry 12 clips in the final stride");
+
+    // Odd entries likewise. The first stride overflows the write-back's adder on every entry.
+    $display("saturation: restart from sums at the bounds, odd entries clip one at a time");
+    ramp(1, 0, 7);
+    goal = safe_goals(1);
+    goal[3] = ACCUMULATOR_MAX;
+    goal[9] = ACCUMULATOR_MIN;
+    step_to(goal, MIDDLE_IDENTITY_STRIDE, 0, 8'b0000_0000, "entries 3 and 9 reach a bound exactly");
+    goal = held_goals();
+    goal[1] = ACCUMULATOR_MAX + 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0011, "entry 1 clips by one");
+    goal = held_goals();
+    goal[3] = ACCUMULATOR_MAX + 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0111, "entry 3 clips by one from the bound");
+    goal = held_goals();
+    goal[5] = ACCUMULATOR_MAX + 10000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_1111, "entry 5 clips");
+    goal = held_goals();
+    goal[7] = ACCUMULATOR_MAX + 5;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0001_1111, "entry 7 clips");
+    goal = held_goals();
+    goal[9] = ACCUMULATOR_MIN - 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0011_1111, "entry 9 clips by one from the bound");
+    goal = held_goals();
+    goal[11] = ACCUMULATOR_MIN - 7000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0111_1111, "entry 11 clips");
+    goal = held_goals();
+    goal[13] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1111_1111, "entry 13 clips in the final stride");
+
+    // Edge tone 7 in a middle stride, edge tone 0 and middle tone 3 in the final stride
+    $display("saturation: entry 14 clips in a middle stride, entries 0 and 7 in the final stride");
+    ramp(-1, 0, 7);
+    step_to(safe_goals(-1), IDENTITY_STRIDE, 0, 8'b0000_0000, "entries inside the bounds");
+    goal = held_goals();
+    goal[14] = ACCUMULATOR_MAX + 5000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b1100_0000, "entry 14 clips");
+    goal = held_goals();
+    goal[14] = ACCUMULATOR_MAX - 3000;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b1100_0000, "entry 14 back inside keeps its flag");
+    goal = held_goals();
+    goal[0] = ACCUMULATOR_MIN - 1000;
+    goal[7] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1101_1111, "entries 0 and 7 clip in the final stride");
+
+    // The same with entries 15, 1 and 6, after a restart that overflows the adder toward the negative bound
+    $display("saturation: entry 15 clips in a middle stride, entries 1 and 6 in the final stride");
+    ramp(-1, 0, 7);
+    step_to(safe_goals(-1), IDENTITY_STRIDE, 0, 8'b0000_0000, "entries inside the bounds");
+    goal = held_goals();
+    goal[15] = ACCUMULATOR_MAX + 2;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b1100_0000, "entry 15 clips");
+    goal = held_goals();
+    goal[1] = ACCUMULATOR_MIN - 5;
+    goal[6] = ACCUMULATOR_MIN - 12000;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1101_1111, "entries 1 and 6 clip in the final stride");
+
+    // Entry 2 clips first at stride 8, and entry 14 in the final stride just before the next window
+    $display("saturation: entry 2 clips at stride 8, entry 14 in the final stride before the next window");
+    ramp(1, 0, 7);
+    goal = safe_goals(1);
+    goal[2] = ACCUMULATOR_MAX + 3000;
+    step_to(goal, MIDDLE_IDENTITY_STRIDE, 0, 8'b0000_0111, "entry 2 clips at stride 8");
+    step_to(held_goals(), IDENTITY_STRIDE, 0, 8'b0000_0111, "entry 2 held");
+    goal = held_goals();
+    goal[14] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1100_0111, "entry 14 clips in the final stride");
+
+    // The next window's first stride clears each flag only with its own write-back
+    $display("saturation: next window at full rate, entries 15 and 4 clip in its final stride");
+    ramp(1, 0, 7);
+    step_to(safe_goals(1), IDENTITY_STRIDE, 0, 8'b0000_0000, "entries inside the bounds");
+    goal = held_goals();
+    goal[15] = ACCUMULATOR_MIN - 1;
+    goal[4] = ACCUMULATOR_MAX + 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1100_1110, "entries 15 and 4 clip in the final stride");
+    drain_decisions("back-to-back erasure windows");
+    check_entries("after the erasure windows");
+
+    // File writes in a paused window. The block is busy, so busy_write is set, but the write-back is
+    // idle and the writes land between two strides. The first stride has just overflowed the adder
+    // on every entry, and no write may set a flag from it.
+    $display("saturation: file writes near the bounds in a paused window");
+    ramp(1, 0, 0);
+    drain_decisions("first stride of a paused window");
+    write_entry_check(5, ACCUMULATOR_MIN + 1000);
+    write_entry_check(10, ACCUMULATOR_MAX - 100);
+    ramp(1, 1, 7);
+    goal = safe_goals(1);
+    goal[5] = model.accumulator[5];
+    goal[10] = model.accumulator[10];
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0000, "written entries added to without a clip");
+    drain_decisions("paused window");
+    for (int r = 0; r < 16; r++)
+      write_entry_check(r, r < 8 ? ACCUMULATOR_MAX - 5 - 3 * r : ACCUMULATOR_MIN + 7 + r);
+    for (int r = 0; r < 16; r++)
+      goal[r] = r < 8 ? ACCUMULATOR_MAX : ACCUMULATOR_MIN;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0000, "every written entry reaches a bound exactly");
+    step_to(held_goals(), IDENTITY_STRIDE, 0, 8'b0000_0000, "written entries held at the bounds");
+    goal = held_goals();
+    goal[3] = ACCUMULATOR_MAX + 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0000_0111, "written entry 3 clips by one");
+    drain_decisions("paused window");
+    write_entry_check(3, 0);
+    step_to(held_goals(), IDENTITY_STRIDE, 0, 8'b0000_0111, "entry 3 written inside keeps its flag");
+    goal = held_goals();
+    goal[12] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1110_0111, "written entry 12 clips in the final stride");
+    drain_decisions("paused window");
+    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY_WRITE, "status after writes in a window");
+    write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);
+
+    // File writes timed across the write-back of a stride that adds 0 to every entry, so that the
+    // outcome is the same whichever side of the write-back a write lands on. A write lost inside the
+    // read-modify-write shows in the read-back, and a write that changes a flag shows in the words.
+    $display("saturation: file writes near the bounds swept across a stride's write-back");
+    ramp(1, 0, 7);
+    goal = held_goals();
+    goal[8] = ACCUMULATOR_MIN - 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0011_1000, "entry 8 clips before the sweep");
+    sweep_entries = '{0, 7, 8, 15};
+    foreach (sweep_entries[i])
+      for (int offset = SWEEP_FIRST_NS; offset <= SWEEP_LAST_NS; offset++) begin
+        entry = sweep_entries[i];
+        value = entry < 8 ? ACCUMULATOR_MAX - offset : ACCUMULATOR_MIN + offset;
+        ring_settle();
+        ring_send_timed(ring_frame::nop(5), end_ns);
+        ring_send_more(ring_frame::nop(5), end_ns);
+        ring_send_more(ring_frame::write_entry(0, entry, 30'(value & 24'hFF_FFFF)), end_ns);
+        wait_until(end_ns - real'(offset));
+        beat.data = '0;
+        beat.tuser = IDENTITY_STRIDE;
+        beat.tlast = 0;
+        send_beat(beat);
+        stream_idle(1);
+        expect_erased(8'b0011_1000, "stride under a timed write");
+        model.write_entry(entry, value);
+        ring_drain();
+        ring_fetch(response);
+        while (response.status[STATUS_PENDING])
+          ring_fetch(response);
+        expect_status(response, 15'd1 << STATUS_RETURN_VALID,
+                      $sformatf("WRITE_ENTRY %0d timed %0d ns ahead", entry, offset));
+        read_entry(entry, readback);
+        if (readback != 30'(value))
+          fail($sformatf("saturation: entry %0d reads %0d after a write of %0d timed %0d ns ahead of a stride",
+                         entry, $signed(readback), value, offset));
+      end
+    goal = held_goals();
+    goal[15] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b1111_1000, "entry 15 clips in the final stride after the sweep");
+    drain_decisions("window with timed writes");
+    check_entries("after the timed writes");
+    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_BUSY_WRITE, "status after timed writes");
+    write_register(REGISTER_STATUS, 30'd1 << STATUS_BUSY_WRITE);
+
+    // A burst whose final beat is dropped marks the youngest stride final with its flags set
+    $display("saturation: final beat dropped while flags are set");
+    ramp(1, 0, 7);
+    goal = held_goals();
+    goal[1] = ACCUMULATOR_MAX + 1;
+    goal[9] = ACCUMULATOR_MIN - 100;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0011_1011, "entries 1 and 9 clip before a burst");
+    stream_idle(2 * STRIDE_CYCLES);
+    read_register(REGISTER_DROPPED, dropped_before);
+    burst.delete();
+    for (int i = 0; i < 4; i++) begin
+      beat.data = '0;
+      beat.tuser = IDENTITY_STRIDE;
+      beat.tlast = i == 3;
+      burst.push_back(beat);
+    end
+    deferred = 1;
+    send_burst(burst, capture);
+    stream_idle(150);
+    read_register(REGISTER_DROPPED, dropped);
+    account_burst(burst, capture, int'(dropped - dropped_before), "saturation: burst");
+    if (!model.history[$].final_stride)
+      fail("saturation: the burst's final beat was not dropped");
+    expect_erased(8'b0011_1011, "stride marked final");
+    deferred = 0;
+    compare_words();
+    drain_decisions("window ended by an overrun");
+    ramp(1, 0, 7);
+    goal = held_goals();
+    goal[8] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b0011_1000, "entry 8 clips in the window after the overrun");
+    drain_decisions("window after the overrun");
+    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd1 << STATUS_OVERRUN, "status after the burst");
+    write_register(REGISTER_STATUS, 30'd1 << STATUS_OVERRUN);
+    write_register(REGISTER_DROPPED, 30'd0);
+
+    // A core reset in mid-window with flags set, then a window in the first cycle after it. No port
+    // shows the reset's clear of the flags, because the first stride clears each flag again before
+    // any tone reads it, so the words after the reset show only that no flag is left set.
+    $display("saturation: core reset in mid-window while flags are set");
+    ramp(1, 0, 7);
+    goal = held_goals();
+    goal[0] = ACCUMULATOR_MAX + 1;
+    goal[11] = ACCUMULATOR_MIN - 1;
+    step_to(goal, IDENTITY_STRIDE, 0, 8'b0111_0011, "entries 0 and 11 clip before a core reset");
+    step_to(held_goals(), IDENTITY_STRIDE, 0, 8'b0111_0011, "flags kept");
+    beat.data = '0;
+    beat.tuser = IDENTITY_STRIDE;
+    beat.tlast = 0;
+    send_beat(beat);
+    stream_idle(20);
+    rst_n = 0;
+    reset_cycle = cycle;
+    core_reset_flush(reset_cycle, "saturation: core reset with flags set");
+    #(200ns);
+    @(negedge clk);
+    rst_n = 1;
+    wait_core_released();
+    beat.data = {16{16'h7FFF}};
+    beat.tuser = 0;
+    beat.tlast = 1;
+    send_beat(beat);
+    stream_idle(1);
+    expect_erased(8'h00, "window in the first cycle after the core reset");
+    wait_ring_core_released(0);
+    drain_decisions("window after the core reset");
+    check_entries("after the core reset");
+    expect_register(REGISTER_STATUS, 30'h3FFF_FFFF, 30'd0, "status after the core reset");
+    ramp(1, 0, 7);
+    goal = held_goals();
+    goal[10] = ACCUMULATOR_MIN - 1;
+    step_to(goal, FINAL_IDENTITY_STRIDE, 1, 8'b0111_0000, "entry 10 clips after the core reset");
+    drain_decisions("erasure after the core reset");
+    check_entries("after the erasure cases");
+    $display("saturation: %0d erased tones shown as confidence 0 in the erasure cases", erased_shown - shown_before);
+  endtask
+
   //--------------------------------------------------------------------------
 
   task automatic run_test();
@@ -1855,7 +2234,8 @@
     repeat (4) @(negedge ring_clk);
     if (received.size() != 0)
       fail($sformatf("%0d decision words left unchecked", received.size()));
-    $display("run %s: %0d decision words checked, %0d errors", test_name, words_checked, errors);
+    $display("run %s: %0d decision words checked, %0d erased tones in them (%0d with a nonzero confidence before erasure), %0d errors",
+             test_name, words_checked, erased_checked, erased_shown, errors);
     if (errors == 0)
       $display("BENCH PASS");
     else
