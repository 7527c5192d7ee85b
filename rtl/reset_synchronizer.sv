// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // Release synchronously
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Retime the assertion too, so every register sees a timed reset
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  // Hand reset to the tester in scan mode
  // An AND rather than a mux, so synthesis keeps no term that lets the raw
  // reset through while scan_mode is low.
  assign reset_n = assert_stage[1] & (async_reset_n | ~scan_mode);

endmodule
