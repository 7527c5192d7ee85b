// Accumulator file

module accumulator_file
  import discriminator_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [READ_PORTS-1:0][ENTRY_WIDTH-1:0] read_address,
  output logic [READ_PORTS-1:0][SUM_WIDTH-1:0]   read_data,
  input  logic                                   write_enable_0,
  input  logic [ENTRY_WIDTH-1:0]                 write_address_0,
  input  logic [SUM_WIDTH-1:0]                   write_data_0,
  input  logic                                   write_enable_1,
  input  logic [ENTRY_WIDTH-1:0]                 write_address_1,
  input  logic [SUM_WIDTH-1:0]                   write_data_1
);

  // Read address registers
  logic [READ_PORTS-1:0][ENTRY_WIDTH-1:0] address_register;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_register <= '0;
    end else begin
      address_register <= read_address;
    end
  end

  // Entries, each behind its own clock gate, cleared by reset
  logic [ENTRIES-1:0][SUM_WIDTH-1:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                 entry_clk;
    logic [SUM_WIDTH-1:0] value;
    logic                 hit_0;
    logic hit_1;

    assign hit_0 = write_enable_0 && write_address_0 == ENTRY_WIDTH'(e);
    assign hit_1 = write_enable_1 && write_address_1 == ENTRY_WIDTH'(e);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(hit_0 || hit_1 || !reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    // Give W1 the entry when both ports name it
    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        value <= '0;
      end else if (hit_1) begin
        value <= write_data_1;
      end else begin
        value <= write_data_0;
      end
    end

    assign entry[e] = value;
  end

  // Read multiplexers, the only logic between an address register and the consumer's register
  for (genvar k = 0; k < READ_PORTS; k++) begin : gen_read
    assign read_data[k] = entry[address_register[k]];
  end

endmodule
