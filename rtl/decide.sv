// Decision unit

module decide (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               pair_valid,
  input  logic [2:0]         pair_tone,
  input  logic [1:0]         pair_number,
  input  logic               pair_tone_last,
  input  logic               pair_stride_last,
  input  logic               pair_final,
  input  logic signed [29:0] score_even,
  input  logic signed [29:0] score_odd,
  output logic               dec_valid,
  output logic               dec_final,
  output logic [71:0]        dec_data
);

  localparam int TONES = 8;

  // Best score of each class
  logic track_clk;
  logic take_even;
  logic take_odd;
  logic signed [29:0] best_even;
  logic signed [29:0] best_odd;
  logic [1:0] best_even_pair;
  logic [1:0] best_odd_pair;
  logic [2:0] done_tone;
  logic done_stride_last;
  logic done_final;

  clock_gate u_track_gate (
    .clk(clk),
    .enable(pair_valid),
    .scan_en(scan_en),
    .gated_clk(track_clk)
  );

  // Restart at the first pair of a tone, and keep the earlier pair on equal scores
  assign take_even = (pair_number == 2'd0) || (score_even > best_even);
  assign take_odd = (pair_number == 2'd0) || (score_odd > best_odd);

  always_ff @(posedge track_clk) begin
    if (take_even) begin
      best_even <= score_even;
      best_even_pair <= pair_number;
    end
    if (take_odd) begin
      best_odd <= score_odd;
      best_odd_pair <= pair_number;
    end
    done_tone <= pair_tone;
    done_stride_last <= pair_stride_last;
    done_final <= pair_final;
  end

  // Tone complete
  logic tone_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tone_done <= 1'b0;
    end else begin
      tone_done <= pair_valid && pair_tone_last;
    end
  end

  // Decision and confidence
  logic odd_wins;
  logic signed [30:0] even_lead;
  logic signed [30:0] odd_lead;
  logic [30:0] gap;
  logic [7:0] confidence;

  // Break a tie between the classes by hypothesis index: h = 2i beats h = 2j + 1 when i <= j
  assign odd_wins = (best_odd > best_even) || ((best_odd == best_even) && (best_odd_pair < best_even_pair));
  assign even_lead = best_even - best_odd;
  assign odd_lead = best_odd - best_even;
  assign gap = odd_wins ? odd_lead : even_lead;
  assign confidence = (gap > 31'd255) ? 8'd255 : gap[7:0];

  // Tone slots of the word
  logic [71:0] word;

  for (genvar t = 0; t < TONES; t++) begin : g_slot
    logic slot_clk;
    logic [8:0] slot;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(tone_done && (done_tone == t)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= {confidence, odd_wins};
    end

    assign word[9*t +: 9] = slot;
  end

  // Word complete
  logic word_ready;
  logic word_final;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= tone_done && done_stride_last;
    end
  end

  always_ff @(posedge clk) begin
    word_final <= done_final;
  end

  // Output registers
  logic output_clk;

  // Clock the output word during reset too, so it clears from any start value
  clock_gate u_output_gate (
    .clk(clk),
    .enable(word_ready || dec_valid || !reset_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_final <= 1'b0;
    end else begin
      dec_valid <= word_ready;
      dec_final <= word_ready && word_final;
    end
  end

  always_ff @(posedge output_clk) begin
    dec_data <= (reset_n && word_ready) ? word : 72'd0;
  end

endmodule
