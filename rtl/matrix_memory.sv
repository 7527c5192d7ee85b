// Matrix memory

module matrix_memory
  import discriminator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic                            stride_ready,
  input  stride_tag_t                     stride_tag,
  input  logic                            stride_entry,
  output logic                            stride_take,
  output logic                            stride_release,
  input  logic                            final_mark,
  output logic                            operand_valid,
  output logic [SLOT_WIDTH-1:0]           operand_slot,
  output logic                            operand_first,
  output logic                            operand_entry,
  output logic [COLUMN_WIDTH-1:0]         operand_column,
  output logic [1:0][BANK_DATA_WIDTH-1:0] bank_data,
  output logic                            rows_ready,
  output stride_tag_t                     rows_tag,
  input  logic [1:0]                      write_request,
  input  logic [MEMORY_ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDE_WIDTH-1:0]           write_data,
  output logic                            write_done
);

  localparam logic [READ_INDEX_WIDTH-1:0] LAST_READ = READ_INDEX_WIDTH'(STRIDE_CYCLES - 1);

  // Read sequencer, one read per cycle for the whole stride
  logic                        issue_valid;
  logic [READ_INDEX_WIDTH-1:0] issue_index;
  stride_tag_t                 issue_tag;
  logic                        issue_entry;
  logic                        issue_last;

  assign issue_last = issue_valid && issue_index == LAST_READ;
  assign stride_take = stride_ready && (!issue_valid || issue_last);

  // Next read
  logic                          next_valid;
  logic [READ_INDEX_WIDTH-1:0]   next_index;
  logic [STRIDE_INDEX_WIDTH-1:0] next_stride;
  logic [SLOT_WIDTH-1:0]         next_slot;
  logic [COLUMN_WIDTH-1:0]       next_column;

  assign next_valid = stride_take || (issue_valid && !issue_last);
  assign next_index = stride_take ? '0 : issue_index + 1'b1;
  assign next_stride = stride_take ? stride_tag.index : issue_tag.index;
  assign next_slot = next_index[SLOT_WIDTH-1:0];
  assign next_column = next_index[READ_INDEX_WIDTH-1 -: COLUMN_WIDTH];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_index <= next_index;
    end
  end

  // Stride tag in the sequencer
  always_ff @(posedge clk) begin
    if (stride_take) begin
      issue_tag <= stride_tag;
      issue_entry <= stride_entry;
    end else if (final_mark) begin
      issue_tag.is_final <= 1'b1;
    end
  end

  // Register the bank pins, taking a loader write in any cycle without a read
  logic [1:0]                           next_read;
  logic [1:0]                           next_write;
  logic [1:0]                           bank_enable;
  logic [1:0]                           bank_write;
  logic [1:0][MEMORY_ADDRESS_WIDTH-1:0] bank_address;
  logic [1:0][WIDE_WIDTH-1:0]           bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign next_read[b] = next_valid && next_slot == SLOT_WIDTH'(b * SLOTS_PER_BANK);
    assign next_write[b] = write_request[b] && !next_read[b] && !write_done;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= next_read[b] || next_write[b];
        bank_write[b] <= next_write[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_address[b] <= next_read[b] ? {next_stride, next_column} : write_address;
    end

    sram_256x128 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .chip_enable(bank_enable[b]),
      .write_enable(bank_write[b]),
      .address(bank_address[b]),
      .write_data(write_data),
      .read_data(bank_read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= |next_write;
    end
  end

  // Fetch stage, while the banks drive their outputs
  logic                        fetch_valid;
  logic [READ_INDEX_WIDTH-1:0] fetch_index;
  logic                        fetch_entry;
  logic [1:0]                  fetch_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= '0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_read <= bank_enable & ~bank_write;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= issue_index;
    fetch_entry <= issue_entry;
  end

  // Read registers next to each bank
  for (genvar b = 0; b < 2; b++) begin : gen_read_register
    logic                       read_clk;
    logic [BANK_DATA_WIDTH-1:0] data;

    clock_gate u_read_gate (
      .clk(clk),
      .enable(fetch_read[b]),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= bank_read_data[b][BANK_DATA_WIDTH-1:0];
    end

    assign bank_data[b] = data;
  end

  // Operand stage, aligned with the read registers
  logic [READ_INDEX_WIDTH-1:0] operand_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= fetch_index;
    operand_entry <= fetch_entry;
  end

  assign operand_slot = operand_index[SLOT_WIDTH-1:0];
  assign operand_column = operand_index[READ_INDEX_WIDTH-1 -: COLUMN_WIDTH];
  assign operand_first = operand_column == '0;

  // Free the stride buffer entry once its last sample has been taken
  assign stride_release = operand_valid && operand_index == LAST_READ;

  // Row sums complete when the last product leaves the lanes
  logic [MAC_LANE_LATENCY-1:0] finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finish <= '0;
    end else begin
      finish <= {finish[MAC_LANE_LATENCY-2:0], stride_release};
    end
  end

  assign rows_ready = finish[MAC_LANE_LATENCY-1];

  always_ff @(posedge clk) begin
    if (issue_last) begin
      rows_tag <= issue_tag;
    end
  end

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  // Sequencer rules
  final_mark_while_reading: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    final_mark |-> issue_valid && !issue_last && !stride_take
  );

  one_loader_write: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    $onehot0(write_request)
  );

endmodule
