// Discriminator bench stimulus

package discriminator_stimulus_pkg;

  import discriminator_model_pkg::*;

  // Records of one stride, record[t][h] for hypothesis h of tone t
  typedef logic [95:0] tone_records_t [8][8];

  // One macro row as the loader writes it
  typedef struct {
    int select;
    int address;
    logic [134:0] data;
  } row_write_t;

  typedef row_write_t row_list_t [$];

  class stimulus;

    static function int random_range(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    static function logic [255:0] random_data(int limit);
      logic [255:0] data;
      for (int q = 0; q < 16; q++)
        data[16 * q +: 16] = 16'(random_range(-limit, limit));
      return data;
    endfunction

    static function logic [255:0] pack_data(int x [16]);
      logic [255:0] data;
      for (int q = 0; q < 16; q++)
        data[16 * q +: 16] = x[q][15:0];
      return data;
    endfunction

    static function logic [134:0] random_row(int bits);
      logic [159:0] noise;
      logic [134:0] data;
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
      data = noise[134:0];
      if (bits == 64)
        data[134:64] = '0;
      else
        data[134:128] = '0;
      if (bits == 96)
        data[127:96] = '0;
      return data;
    endfunction

    static function logic [95:0] random_record(int weight_limit, int bias_limit);
      int weight [6];
      for (int k = 0; k < 6; k++)
        weight[k] = random_range(-weight_limit, weight_limit);
      return weight_record(weight, random_range(-bias_limit, bias_limit));
    endfunction

    static function logic [95:0] with_bias(logic [95:0] record, int bias);
      logic [95:0] changed;
      changed = record;
      changed[95:72] = bias[23:0];
      return changed;
    endfunction

    static function int pair_tone(int pair);
      if (pair < 2)
        return 0;
      if (pair >= 26)
        return 7;
      return (pair + 2) / 4;
    endfunction

    // Mixed record styles: wide random, near ties with one weight changed, and exact ties
    static function tone_records_t mixed_records();
      tone_records_t record;
      logic [95:0] base;
      int style;
      for (int t = 0; t < 8; t++) begin
        style = random_range(0, 2);
        base = random_record(2047, 1 << 20);
        for (int h = 0; h < 8; h++) begin
          case (style)
            0: record[t][h] = random_record(2047, (1 << 23) - 1);
            1: begin
              record[t][h] = base;
              record[t][h][12 * random_range(0, 5) +: 12] = 12'(random_range(-2047, 2047));
              record[t][h] = with_bias(record[t][h], random_range(-300, 300));
            end
            default: record[t][h] = with_bias(base, 100 * random_range(0, 3));
          endcase
        end
      end
      return record;
    endfunction

    // Records that differ by small weight and bias steps, so confidences stay below saturation
    static function tone_records_t near_records(int weight_step, int bias_step);
      tone_records_t record;
      logic [95:0] base;
      int k;
      int weight;
      for (int t = 0; t < 8; t++) begin
        base = random_record(2047, 1 << 20);
        for (int h = 0; h < 8; h++) begin
          record[t][h] = base;
          k = random_range(0, 5);
          weight = int'($signed(base[12 * k +: 12])) + random_range(-weight_step, weight_step);
          if (weight > 2047)
            weight = 2047;
          if (weight < -2048)
            weight = -2048;
          record[t][h][12 * k +: 12] = 12'(weight);
          record[t][h] = with_bias(record[t][h], int'($signed(base[95:72])) + random_range(-bias_step, bias_step));
        end
      end
      return record;
    endfunction

    // Zero every weight that reads one of the given entries
    static function tone_records_t without_entries(tone_records_t record, int entry [$]);
      tone_records_t changed;
      changed = record;
      for (int t = 0; t < 8; t++)
        for (int k = 0; k < 6; k++)
          foreach (entry[i])
            if (operand_entry(t, k) == entry[i])
              for (int h = 0; h < 8; h++)
                changed[t][h][12 * k +: 12] = '0;
      return changed;
    endfunction

    // The 32 bank rows of one stride's matrix
    static function row_list_t matrix_rows(int stride, int element [16][16]);
      row_list_t rows;
      int part [8];
      for (int column = 0; column < 16; column++)
        for (int bank = 0; bank < 2; bank++) begin
          for (int j = 0; j < 8; j++)
            part[j] = element[8 * bank + j][column];
          rows.push_back('{bank, {stride[3:0], column[3:0]}, {7'd0, matrix_row(part)}});
        end
      return rows;
    endfunction

    static function row_list_t random_matrix_rows(int stride, int limit);
      int element [16][16];
      for (int r = 0; r < 16; r++)
        for (int c = 0; c < 16; c++)
          element[r][c] = random_range(-limit, limit);
      return matrix_rows(stride, element);
    endfunction

    // The 56 weight rows of one stride
    static function row_list_t weight_rows(int stride, tone_records_t record);
      row_list_t rows;
      logic [191:0] weight_row;
      int pair;
      int tone;
      for (int row = 0; row < 14; row++)
        for (int lane = 0; lane < 2; lane++) begin
          for (int half = 0; half < 2; half++) begin
            pair = 2 * row + half;
            tone = pair_tone(pair);
            weight_row[96 * half +: 96] = record[tone][2 * (pair - first_pair(tone)) + lane];
          end
          rows.push_back('{2 * lane + 2, {stride[3:0], 4'(row)}, {7'd0, weight_row[127:0]}});
          rows.push_back('{2 * lane + 3, {stride[3:0], 4'(row)}, {71'd0, weight_row[191:128]}});
        end
      return rows;
    endfunction

  endclass

endpackage
