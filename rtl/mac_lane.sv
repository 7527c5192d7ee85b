// MAC lane

module mac_lane
  import discriminator_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            reset_n,
  input  logic                                            scan_en,
  input  logic                                            operand_valid,
  input  logic [SLOT_WIDTH-1:0]                           operand_slot,
  input  logic                                            operand_first,
  input  logic [SAMPLE_WIDTH-1:0]                         sample,
  input  logic [ROWS_PER_LANE-1:0][COEFFICIENT_WIDTH-1:0] coefficients,
  output logic [ROWS_PER_LANE-1:0][ROW_RESULT_WIDTH-1:0]  row_results
);

  localparam int LOW_PRODUCT_WIDTH = COEFFICIENT_WIDTH + 9;
  localparam int HIGH_PRODUCT_WIDTH = COEFFICIENT_WIDTH + 8;

  // Stage control
  logic                  input_valid;
  logic [SLOT_WIDTH-1:0] input_slot;
  logic                  input_first;
  logic                  product_valid;
  logic [SLOT_WIDTH-1:0] product_slot;
  logic                  product_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid <= operand_valid;
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_slot <= operand_slot;
    input_first <= operand_first;
    product_slot <= input_slot;
    product_first <= input_first;
  end

  // Operand registers
  logic                                input_clk;
  logic signed [SAMPLE_WIDTH-1:0]      input_sample;
  logic signed [COEFFICIENT_WIDTH-1:0] input_coefficient;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sample <= sample;
    input_coefficient <= coefficients[operand_slot];
  end

  // Split the sample into halves so each stage holds a short multiply or the accumulate
  logic                                 product_clk;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_product;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_product <= $signed({1'b0, input_sample[7:0]}) * input_coefficient;
    high_product <= $signed(input_sample[15:8]) * input_coefficient;
  end

  // Row accumulators, one per slot
  logic signed [ROW_SUM_WIDTH-1:0] product_sum;

  assign product_sum = ROW_SUM_WIDTH'(low_product) + (ROW_SUM_WIDTH'(high_product) <<< 8);

  for (genvar k = 0; k < ROWS_PER_LANE; k++) begin : gen_row
    logic                            row_clk;
    logic signed [ROW_SUM_WIDTH-1:0] row_sum;
    logic signed [ROW_SUM_WIDTH-1:0] row_start;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(product_valid && product_slot == SLOT_WIDTH'(k)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    // Start each row at half of bit 10, so the bits above bit 9 are the sum rounded half up
    // and the path to the write-back holds no adder
    assign row_start = product_first ? ROW_SUM_WIDTH'(1 << (ROUND_SHIFT - 1)) : row_sum;

    always_ff @(posedge row_clk) begin
      row_sum <= row_start + product_sum;
    end

    assign row_results[k] = row_sum[ROUND_SHIFT +: ROW_RESULT_WIDTH];
  end

endmodule
