// Behavioural 256 x 128 SRAM macro

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] storage [0:255];

  // Write replaces the whole row and the read port returns the old contents.
  // A disabled cycle leaves the output unknown, as the macro promises nothing then.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        storage[addr_in] <= wd_in;
      rd_out <= storage[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
