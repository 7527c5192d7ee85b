// Reference model hand-computed cases

module discriminator_model_test;

  import discriminator_model_pkg::*;
  import ring_frames_pkg::*;

  discriminator_model model;
  int failures = 0;

  task automatic expect_value(string what, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("MISMATCH %s: model %0d, hand %0d", what, seen, wanted);
      failures++;
    end
  endtask

  // Write one matrix element into its bank row
  task automatic set_matrix(int stride, int row, int column, int value);
    logic [7:0] address;
    logic [127:0] bank_row;
    address = {stride[3:0], column[3:0]};
    bank_row = model.macro_row[row / 8][address];
    bank_row[12 * (row % 8) +: 12] = value[11:0];
    model.write_row(row / 8, address, {7'd0, bank_row});
  endtask

  // Write one record of hypothesis h of a tone
  task automatic set_record(int stride, int tone, int h, int weight [6], int bias);
    int pair;
    int lane;
    logic [7:0] address;
    logic [191:0] weight_row;
    pair = first_pair(tone) + h / 2;
    lane = h % 2;
    address = {stride[3:0], 4'(pair / 2)};
    weight_row = {model.macro_row[2 * lane + 3][address][63:0], model.macro_row[2 * lane + 2][address]};
    weight_row[96 * (pair % 2) +: 96] = weight_record(weight, bias);
    model.write_row(2 * lane + 2, address, {7'd0, weight_row[127:0]});
    model.write_row(2 * lane + 3, address, {71'd0, weight_row[191:128]});
  endtask

  function automatic logic [255:0] beat_data(int x [16]);
    logic [255:0] data;
    for (int q = 0; q < 16; q++)
      data[16 * q +: 16] = x[q][15:0];
    return data;
  endfunction

  initial begin
    int x [16];
    int rows [16];
    logic [71:0] word;
    bit taken;
    model = new();

    // Rounding at bit 10
    $display("model test: rounding, operands, ties and band edges");
    for (int r = 0; r < 6; r++)
      set_matrix(0, r, r, 1);
    set_matrix(0, 6, 6, 2047);
    set_matrix(0, 7, 7, -2048);
    for (int c = 0; c < 16; c++)
      set_matrix(0, 8, c, -2048);
    set_matrix(0, 15, 6, 1024);
    x = '{512, 511, -512, -513, 1536, -1536, 32767, -32768, 0, 0, 0, 0, 0, 0, 0, 0};

    // Tone 0 picks h1 over h2 by one
    set_record(0, 0, 0, '{0, 0, 0, 0, 0, 0}, 100);
    set_record(0, 0, 1, '{0, 0, 0, 0, 0, -300}, 0);
    set_record(0, 0, 2, '{0, 0, 0, 0, 0, 0}, 299);
    set_record(0, 0, 3, '{0, 0, 0, 0, 0, 0}, -5);

    // Tone 3 ties h1, h2, h3 and h6 at 64
    set_record(0, 3, 0, '{0, 0, 1, 0, 0, 0}, 0);
    set_record(0, 3, 1, '{0, 0, 0, 1, 0, 0}, 0);
    set_record(0, 3, 2, '{0, 0, 0, 0, 0, 0}, 64);
    set_record(0, 3, 3, '{0, 5, 0, 0, 0, 0}, 69);
    set_record(0, 3, 4, '{0, 0, 0, 0, 0, 0}, 10);
    set_record(0, 3, 5, '{0, 0, 0, 0, 0, 0}, -100);
    set_record(0, 3, 6, '{0, 0, 0, 0, 7, 7}, 64);
    set_record(0, 3, 7, '{0, 0, 0, 0, 0, 0}, 0);

    // Tone 7 reads entry 15 three times
    set_record(0, 7, 0, '{0, 0, 0, 1, 0, 0}, 0);
    set_record(0, 7, 1, '{0, 0, 0, 0, 1, 1}, 0);
    set_record(0, 7, 2, '{0, 0, 0, 1, 1, 1}, -31);
    set_record(0, 7, 3, '{0, 0, 0, 0, 0, 0}, 1000);

    taken = model.beat(beat_data(x), 0, 0);
    expect_value("first beat taken", taken, 1);
    rows = '{1, 0, 0, -1, 2, -1, 65502, 65536, 6, 0, 0, 0, 0, 0, 0, 32767};
    for (int r = 0; r < 16; r++)
      expect_value($sformatf("row %0d", r), model.history[0].row_result[r], rows[r]);
    expect_value("tone 0 h1 score", model.history[0].score[0][1], 300);
    expect_value("tone 3 h0 score", model.history[0].score[3][0], 63);
    expect_value("tone 3 h3 score", model.history[0].score[3][3], 64);
    expect_value("tone 7 h1 score", model.history[0].score[7][1], 62);
    word = 72'd3 | (72'd1 << 27) | (72'd511 << 63);
    expect_value("word low", model.history[0].word[35:0], word[35:0]);
    expect_value("word high", model.history[0].word[71:36], word[71:36]);

    // Continue the window: sums double
    taken = model.beat(beat_data(x), 0, 1);
    expect_value("second beat restart", model.history[1].restart, 0);
    expect_value("entry 6 after two", model.accumulator[6], 131004);
    expect_value("entry 3 after two", model.accumulator[3], -2);

    // Between windows a beat other than stride 0 is discarded
    taken = model.beat(beat_data(x), 1, 0);
    expect_value("discarded beat", taken, 0);
    expect_value("dropped count", model.dropped, 1);

    // Saturation at both ends
    $display("model test: saturation");
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++) begin
        set_matrix(1, r, c, 2047);
        set_matrix(2, r, c, -2048);
      end
    x = '{16{32767}};
    taken = model.beat(beat_data(x), 0, 0);
    expect_value("restart after window", model.history[2].restart, 1);
    taken = model.beat(beat_data(x), 1, 0);
    expect_value("full row", model.history[3].row_result[0], 1048032);
    for (int n = 0; n < 7; n++)
      taken = model.beat(beat_data(x), 1, 0);
    expect_value("eight full rows", model.accumulator[5] - model.history[2].accumulator[5], 8384256);
    for (int n = 0; n < 2; n++)
      taken = model.beat(beat_data(x), 1, 0);
    expect_value("positive limit", model.accumulator[9], 8388607);
    x = '{16{-32768}};
    taken = model.beat(beat_data(x), 2, 0);
    expect_value("largest row", model.history[$].row_result[0], 1048576);
    expect_value("still at limit", model.accumulator[0], 8388607);
    x = '{16{32767}};
    taken = model.beat(beat_data(x), 2, 0);
    expect_value("largest negative row", model.history[$].row_result[0], -1048544);
    expect_value("back from limit", model.accumulator[0], 7340063);
    for (int n = 0; n < 16; n++)
      taken = model.beat(beat_data(x), 2, 0);
    expect_value("negative limit", model.accumulator[15], -8388608);
    expect_value("operand at negative limit", operand(model.accumulator[15]), -8192);

    // Dropped final beat marks the youngest stride
    $display("model test: dropped final beat");
    model.drop(1);
    expect_value("marked final", model.expected[$].final_stride, 1);
    expect_value("window closed", model.in_window, 0);
    expect_value("overrun", model.overrun, 1);

    // Frame example of the interface: READ_ENTRY of entry 5 in slice 2
    $display("model test: ring frame");
    begin
      frame_t words;
      words = ring_frame::read_entry(2, 5);
      expect_value("frame length", words.size(), 3);
      expect_value("header", words[0], 16'h9300);
      expect_value("entry word", words[1], 16'h8005);
      expect_value("check word", words[2], 16'hACAC);
    end

    if (failures == 0)
      $display("MODEL TEST PASS");
    else
      $error("MODEL TEST FAIL: %0d mismatches", failures);
    $finish;
  end

endmodule
