// Scoring lane

module score_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [143:0]         operands,
  input  logic [95:0]          record,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [29:0]   score
);

  localparam int TERMS = 6;

  // Valid pipeline
  logic input_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      product_valid <= input_valid;
      sum_valid <= product_valid;
      out_valid <= sum_valid;
    end
  end

  // Stage clocks
  logic input_clk;
  logic product_clk;
  logic sum_clk;
  logic output_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(sum_valid),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // Input registers
  logic signed [13:0] operand [TERMS];
  logic signed [11:0] weight [TERMS];
  logic signed [23:0] input_bias;
  logic [TAG_WIDTH-1:0] input_tag;

  // Take bits 23:10 of each running sum, which is the sum shifted right by 10
  always_ff @(posedge input_clk) begin
    for (int k = 0; k < TERMS; k++) begin
      operand[k] <= operands[24*k+10 +: 14];
      weight[k] <= record[12*k +: 12];
    end
    input_bias <= record[95:72];
    input_tag <= in_tag;
  end

  // Half products
  logic signed [19:0] low_product [TERMS];
  logic signed [19:0] high_product [TERMS];
  logic signed [23:0] product_bias;
  logic [TAG_WIDTH-1:0] product_tag;

  // Split each weight into an unsigned low half and a signed high half, so the multiply spans two stages
  always_ff @(posedge product_clk) begin
    for (int k = 0; k < TERMS; k++) begin
      low_product[k] <= operand[k] * $signed({1'b0, weight[k][5:0]});
      high_product[k] <= operand[k] * $signed(weight[k][11:6]);
    end
    product_bias <= input_bias;
    product_tag <= input_tag;
  end

  // Partial sums
  logic signed [27:0] lower_sum;
  logic signed [27:0] upper_sum;
  logic signed [23:0] sum_bias;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_ff @(posedge sum_clk) begin
    lower_sum <= (high_product[0] <<< 6) + low_product[0]
               + (high_product[1] <<< 6) + low_product[1]
               + (high_product[2] <<< 6) + low_product[2];
    upper_sum <= (high_product[3] <<< 6) + low_product[3]
               + (high_product[4] <<< 6) + low_product[4]
               + (high_product[5] <<< 6) + low_product[5];
    sum_bias <= product_bias;
    sum_tag <= product_tag;
  end

  // Score
  always_ff @(posedge output_clk) begin
    score <= lower_sum + upper_sum + sum_bias;
    out_tag <= sum_tag;
  end

endmodule
