// Weight memory

module weight_memory
  import discriminator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            read_enable,
  input  logic [MEMORY_ADDRESS_WIDTH-1:0] read_address,
  input  logic                            record_select,
  output logic [1:0][RECORD_WIDTH-1:0]    records,
  input  logic [3:0]                      write_request,
  input  logic [MEMORY_ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDE_WIDTH-1:0]           write_data,
  output logic                            write_done
);

  // Register the macro pins, taking a loader write in any cycle without a read
  logic [3:0]                           next_write;
  logic [3:0]                           macro_enable;
  logic [3:0]                           macro_write;
  logic [3:0][MEMORY_ADDRESS_WIDTH-1:0] macro_address;
  logic [3:0]                           fetch_read;

  for (genvar m = 0; m < 4; m++) begin : gen_pins
    assign next_write[m] = write_request[m] && !read_enable && !write_done;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
        fetch_read[m] <= 1'b0;
      end else begin
        macro_enable[m] <= read_enable || next_write[m];
        macro_write[m] <= next_write[m];
        fetch_read[m] <= macro_enable[m] && !macro_write[m];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[m] <= read_enable ? read_address : write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= |next_write;
    end
  end

  // Lane A and lane B, each a wide and a narrow macro with read registers beside them
  for (genvar l = 0; l < 2; l++) begin : gen_lane
    logic [WIDE_WIDTH-1:0]       wide_read_data;
    logic [NARROW_WIDTH-1:0]     narrow_read_data;
    logic                        wide_clk;
    logic                        narrow_clk;
    logic [WIDE_WIDTH-1:0]       wide_data;
    logic [NARROW_WIDTH-1:0]     narrow_data;
    logic [WEIGHT_ROW_WIDTH-1:0] row;

    sram_256x128 u_wide (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(macro_enable[2*l]),
      .write_enable(macro_write[2*l]),
      .address(macro_address[2*l]),
      .write_data(write_data),
      .read_data(wide_read_data)
    );

    sram_256x64 u_narrow (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(macro_enable[2*l+1]),
      .write_enable(macro_write[2*l+1]),
      .address(macro_address[2*l+1]),
      .write_data(write_data[NARROW_WIDTH-1:0]),
      .read_data(narrow_read_data)
    );

    clock_gate u_wide_gate (
      .clk(clk),
      .enable(fetch_read[2*l]),
      .scan_en(scan_en),
      .gated_clk(wide_clk)
    );

    clock_gate u_narrow_gate (
      .clk(clk),
      .enable(fetch_read[2*l+1]),
      .scan_en(scan_en),
      .gated_clk(narrow_clk)
    );

    always_ff @(posedge wide_clk) begin
      wide_data <= wide_read_data;
    end

    always_ff @(posedge narrow_clk) begin
      narrow_data <= narrow_read_data;
    end

    // Select the record of this pair
    assign row = {narrow_data, wide_data};
    assign records[l] = record_select ? row[WEIGHT_ROW_WIDTH-1 -: RECORD_WIDTH] : row[RECORD_WIDTH-1:0];
  end

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  one_loader_write: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    $onehot0(write_request)
  );

endmodule
