// Discriminator reference model

package discriminator_model_pkg;

  localparam int TONES = 8;
  localparam int QUADRATURES = 16;
  localparam int MACROS = 6;
  localparam int ACCUMULATOR_MAX = (1 << 23) - 1;
  localparam int ACCUMULATOR_MIN = -(1 << 23);
  localparam int DROPPED_MAX = 65535;

  // One stride as the model saw it
  typedef struct {
    int number;
    int stride;
    bit final_stride;
    bit restart;
    int row_result [16];
    int accumulator [16];
    longint score [8][8];
    logic [71:0] word;
  } stride_result_t;

  // Band-edge operand entry k of tone t
  function automatic int operand_entry(int tone, int k);
    int entry;
    entry = 2 * tone - 2 + k;
    if (entry < 0)
      entry = 0;
    if (entry > 15)
      entry = 15;
    return entry;
  endfunction

  function automatic int hypotheses(int tone);
    return (tone == 0 || tone == 7) ? 4 : 8;
  endfunction

  // First pair index of a tone
  function automatic int first_pair(int tone);
    if (tone == 0)
      return 0;
    if (tone == 7)
      return 26;
    return 4 * tone - 2;
  endfunction

  function automatic int saturate24(longint value);
    if (value > ACCUMULATOR_MAX)
      return ACCUMULATOR_MAX;
    if (value < ACCUMULATOR_MIN)
      return ACCUMULATOR_MIN;
    return int'(value);
  endfunction

  // Round half-up at bit 10
  function automatic int round_row(longint sum);
    return int'((sum + 512) >>> 10);
  endfunction

  function automatic int operand(int accumulator);
    return accumulator >>> 10;
  endfunction

  // Pack eight 12-bit matrix elements into a bank row
  function automatic logic [127:0] matrix_row(int element [8]);
    logic [127:0] row;
    row = '0;
    for (int j = 0; j < 8; j++)
      row[12 * j +: 12] = element[j][11:0];
    return row;
  endfunction

  // Pack six weights and a bias into a 96-bit record
  function automatic logic [95:0] weight_record(int weight [6], int bias);
    logic [95:0] record;
    record = '0;
    for (int k = 0; k < 6; k++)
      record[12 * k +: 12] = weight[k][11:0];
    record[95:72] = bias[23:0];
    return record;
  endfunction

  class discriminator_model;

    // SRAM images, one per select; the 64-bit macros use bits [63:0]
    logic [127:0] macro_row [MACROS][256];

    // Window and accumulator state
    int accumulator [16];
    bit in_window;
    int strides_seen;
    stride_result_t expected [$];
    stride_result_t history [$];

    // Status as the stream sets it
    int dropped;
    bit overrun;
    bit window_discard;

    function new();
      for (int m = 0; m < MACROS; m++)
        for (int a = 0; a < 256; a++)
          macro_row[m][a] = '0;
      for (int r = 0; r < 16; r++)
        accumulator[r] = 0;
      in_window = 0;
      strides_seen = 0;
      dropped = 0;
      overrun = 0;
      window_discard = 0;
    endfunction

    // Host writes
    function void write_row(int select, int address, logic [134:0] data);
      if (select < 0 || select >= MACROS)
        $fatal(1, "model: write_row to select %0d", select);
      if ((select == 3 || select == 5) && data[127:64] != '0)
        $fatal(1, "model: write_row to narrow select %0d with bits above 64", select);
      macro_row[select][address[7:0]] = data[127:0];
    endfunction

    function void write_entry(int entry, int value);
      accumulator[entry] = saturate24(longint'(value));
    endfunction

    function logic [29:0] read_entry(int entry);
      return 30'(accumulator[entry]);
    endfunction

    // Stored contents
    function int matrix(int stride, int row, int column);
      logic [127:0] bank_row;
      bank_row = macro_row[row / 8][{stride[3:0], column[3:0]}];
      return int'($signed(bank_row[12 * (row % 8) +: 12]));
    endfunction

    function logic [95:0] record(int lane, int stride, int pair);
      logic [7:0] address;
      logic [191:0] weight_row;
      address = {stride[3:0], 4'(pair / 2)};
      weight_row = {macro_row[2 * lane + 3][address][63:0], macro_row[2 * lane + 2][address]};
      return weight_row[96 * (pair % 2) +: 96];
    endfunction

    function longint score(int stride, int tone, int h, int operands [16]);
      logic [95:0] bits;
      longint sum;
      bits = record(h % 2, stride, first_pair(tone) + h / 2);
      sum = longint'($signed(bits[95:72]));
      for (int k = 0; k < 6; k++)
        sum += longint'($signed(bits[12 * k +: 12])) * longint'(operands[operand_entry(tone, k)]);
      if (sum >= (longint'(1) <<< 29) || sum < -(longint'(1) <<< 29))
        $fatal(1, "model: score %0d does not fit 30 bits", sum);
      return sum;
    endfunction

    // Decision bit and confidence of one tone
    function logic [8:0] decide(longint tone_score [8], int count);
      int best_h;
      longint best;
      longint opposite;
      bit opposite_found;
      longint gap;
      best_h = 0;
      best = tone_score[0];
      for (int h = 1; h < count; h++)
        if (tone_score[h] > best) begin
          best = tone_score[h];
          best_h = h;
        end
      opposite_found = 0;
      opposite = 0;
      for (int h = 0; h < count; h++)
        if ((h % 2) != (best_h % 2) && (!opposite_found || tone_score[h] > opposite)) begin
          opposite = tone_score[h];
          opposite_found = 1;
        end
      gap = best - opposite;
      if (gap > 255)
        gap = 255;
      return {8'(gap), 1'(best_h % 2)};
    endfunction

    // Run one accepted stride through the arithmetic
    function stride_result_t run_stride(logic [255:0] tdata, int stride, bit final_stride, bit restart);
      stride_result_t result;
      int x [16];
      int operands [16];
      longint tone_score [8];
      result.number = strides_seen;
      result.stride = stride;
      result.final_stride = final_stride;
      result.restart = restart;
      for (int q = 0; q < 16; q++)
        x[q] = int'($signed(tdata[16 * q +: 16]));

      // Rows and running sums
      for (int r = 0; r < 16; r++) begin
        longint sum;
        sum = 0;
        for (int c = 0; c < 16; c++)
          sum += longint'(matrix(stride, r, c)) * longint'(x[c]);
        result.row_result[r] = round_row(sum);
        if (restart)
          accumulator[r] = result.row_result[r];
        else
          accumulator[r] = saturate24(longint'(accumulator[r]) + longint'(result.row_result[r]));
        result.accumulator[r] = accumulator[r];
        operands[r] = operand(accumulator[r]);
      end

      // Scores and the decision word
      result.word = '0;
      for (int t = 0; t < TONES; t++) begin
        for (int h = 0; h < 8; h++) begin
          tone_score[h] = 0;
          if (h < hypotheses(t))
            tone_score[h] = score(stride, t, h, operands);
          result.score[t][h] = tone_score[h];
        end
        result.word[9 * t +: 9] = decide(tone_score, hypotheses(t));
      end
      strides_seen++;
      return result;
    endfunction

    function void count_dropped();
      if (dropped < DROPPED_MAX)
        dropped++;
    endfunction

    // A beat the block takes: returns 1 when it becomes a stride, 0 when it is discarded between windows
    function bit beat(logic [255:0] tdata, int tuser, bit tlast);
      stride_result_t result;
      bit restart;
      if (!in_window && tuser != 0) begin
        count_dropped();
        window_discard = 1;
        return 0;
      end
      restart = !in_window;
      result = run_stride(tdata, tuser, tlast, restart);
      expected.push_back(result);
      history.push_back(result);
      in_window = !tlast;
      return 1;
    endfunction

    // A beat dropped because both stride-buffer entries were full
    function void drop(bit tlast);
      overrun = 1;
      count_dropped();
      if (!tlast)
        return;
      if (expected.size() == 0 || history.size() == 0 ||
          expected[$].number != history[$].number)
        $fatal(1, "model: dropped final beat with no waiting stride to mark");
      expected[$].final_stride = 1;
      history[$].final_stride = 1;
      in_window = 0;
    endfunction

    // Core reset: the stream state, its status and the file restart
    function void core_reset();
      for (int r = 0; r < 16; r++)
        accumulator[r] = 0;
      in_window = 0;
      dropped = 0;
      overrun = 0;
      window_discard = 0;
      expected.delete();
    endfunction

  endclass

endpackage
