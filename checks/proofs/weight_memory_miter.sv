// Weight memory miter

// The design's weight memory and the mutant's take the same inputs. Their outputs are compared
// where the block reads them, and the inputs are free except for the order of reads and lane
// stages that record_order proves for the score sequencer.
module weight_memory_miter (
  input         clk,
  input         reset_n,
  input         read_enable,
  input [7:0]   read_address,
  input         record_select,
  input         score_valid,
  input [3:0]   write_request,
  input [7:0]   write_address,
  input [127:0] write_data
);

  wire scan_en = 1'b0;

  // Hold the core reset in the first cycle, then leave it free
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Design and mutant
  wire [191:0] design_records;
  wire         design_write_done;
  wire [191:0] mutant_records;
  wire         mutant_write_done;

  weight_memory u_design (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .record_select(record_select),
    .records(design_records),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_done(design_write_done)
  );

  weight_memory_mutant u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .record_select(record_select),
    .records(mutant_records),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_done(mutant_write_done)
  );

  // Reads and resets of the last four cycles
  reg [4:1] read_history = 4'd0;
  reg [4:1] reset_history = 4'hF;
  reg [7:0] address_history [1:4];

  always @(posedge clk) begin
    read_history <= {read_history[3:1], read_enable};
    reset_history <= {reset_history[3:1], !reset_n};
    address_history[1] <= read_address;
    address_history[2] <= address_history[1];
    address_history[3] <= address_history[2];
    address_history[4] <= address_history[3];
  end

  // Take a lane stage three cycles after the read of its row for the first record, and four
  // cycles after it for the second, with no reset since the read
  always @* begin
    if (score_valid && !record_select) begin
      assume (read_history[3] && reset_history[3:1] == 3'd0);
    end
    if (score_valid && record_select) begin
      assume (read_history[4] && !read_history[3] && reset_history[4:1] == 4'd0);
    end
  end

  // Compare where the block reads the outputs. The scoring lanes take the records only in a
  // cycle with score_valid, into registers clocked through a gate that score_valid enables,
  // and write_done goes to the control unit in every cycle.
  (* anyconst *) reg [7:0] kept_address;
  wire [7:0] row = record_select ? address_history[4] : address_history[3];

  always @* begin
    if (started) begin
      assert (design_write_done == mutant_write_done);
      if (score_valid && row == kept_address) begin
        assert (design_records == mutant_records);
      end
    end
  end

  // Reach both records of a kept row, the second one after a write to that row
  reg kept_written = 1'b0;

  always @(posedge clk) begin
    if (write_request != 4'd0 && write_address == kept_address) begin
      kept_written <= 1'b1;
    end
  end

  always @* begin
    if (started) begin
      cover (score_valid && row == kept_address && !record_select);
      cover (score_valid && row == kept_address && record_select && kept_written);
    end
  end

endmodule
