// Feedline row scan shift testbench

`timescale 1ns/1ps

module row_scan_shift_tb;

  localparam int SLICES = 12;
  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 256;
  localparam int REPORTED_MISMATCHES = 4;

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic [7:0]              scan_in = '0;
  logic [7:0]              scan_out;
  logic [SLICES-1:0]       dec_valid;
  logic [SLICES-1:0]       dec_final;
  logic [SLICES*72-1:0]    dec_data;
  logic [15:0]             ring_out;

  // Both clocks at the shift mode's 100 MHz
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Hold shift: scan enable and scan mode high, every slice's resets inactive, streams and ring idle
  feedline_row dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n({SLICES{1'b1}}),
    .ring_rst_n({SLICES{1'b1}}),
    .s_axis_tvalid({SLICES{1'b0}}),
    .s_axis_tdata({SLICES*256{1'b0}}),
    .s_axis_tlast({SLICES{1'b0}}),
    .s_axis_tuser({SLICES*4{1'b0}}),
    .dec_valid(dec_valid),
    .dec_final(dec_final),
    .dec_data(dec_data),
    .ring_in(16'd0),
    .ring_out(ring_out),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int cycles;
    int seed;
    int total_mismatches;
    logic expected;

    // Read each chain's length and polarity through all twelve slices
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "row-scan: no length or polarity given for chain %0d", chain);
      end
      if (length[chain] + COMPARED_BITS > cycles) begin
        cycles = length[chain] + COMPARED_BITS;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("row-scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive a random bit into every chain each cycle, and compare what each chain returns with the
    // bit that went in its length of cycles before
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("row-scan: chain %0d cycle %0d returned %b, expected %b", chain, cycle, scan_out[chain],
                expected);
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0) begin
        $display("row-scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    total_mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("row-scan: chain %0d of %0d flops, %s: %0d bits compared, %0d mismatches", chain, length[chain],
        invert[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      total_mismatches += mismatches[chain];
    end
    if (total_mismatches > 0) begin
      $error("ROW SCAN SHIFT FAIL: %0d mismatches", total_mismatches);
    end else begin
      $display("ROW SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
