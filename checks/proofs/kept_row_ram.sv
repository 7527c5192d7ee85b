// SRAM models that keep one row

// Each model stores only the row at kept_address, which the proof binds to one address that
// every macro of both copies shares. Any other row, and the output of a disabled cycle, reads as
// a free value in each copy and cycle, so a check that holds for the kept row holds for every row.
module kept_row_ram #(
  parameter int WIDTH = 128
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0]       addr_in,
  input  logic             we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic             clk,
  input  logic             ce_in
);

  // Bound by the proof: the kept address and the kept row's power-up value, one for both copies
  logic [7:0]       kept_address;
  logic [WIDTH-1:0] kept_start;

  // Left undriven, so the proof reads it as a free value in every cycle
  logic [WIDTH-1:0] other_row;

  logic [WIDTH-1:0] kept_row;
  logic             kept_written = 1'b0;

  // Write the kept row, and read the old contents as the macro does
  always_ff @(posedge clk) begin
    if (ce_in && we_in && addr_in == kept_address) begin
      kept_row <= wd_in;
      kept_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && addr_in == kept_address) begin
      rd_out <= kept_written ? kept_row : kept_start;
    end else begin
      rd_out <= other_row;
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  kept_row_ram #(.WIDTH(128)) u_kept (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  kept_row_ram #(.WIDTH(64)) u_kept (.*);

endmodule
