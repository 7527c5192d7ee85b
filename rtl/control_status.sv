// Control and status

module control_status
  import discriminator_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            request_valid,
  input  logic [2:0]                      request_opcode,
  input  logic [2:0]                      request_select,
  input  logic [MEMORY_ADDRESS_WIDTH-1:0] request_address,
  input  logic [SUM_WIDTH-1:0]            request_value,
  output logic                            request_done,
  output logic [RESPONSE_WIDTH-1:0]       response_data,
  output logic [1:0]                      matrix_write_request,
  input  logic                            matrix_write_done,
  output logic [3:0]                      weight_write_request,
  input  logic                            weight_write_done,
  output logic                            file_write_enable,
  output logic [ENTRY_WIDTH-1:0]          file_write_address,
  output logic [SUM_WIDTH-1:0]            file_write_data,
  output logic [ENTRY_WIDTH-1:0]          file_read_address,
  input  logic [SUM_WIDTH-1:0]            file_read_data,
  input  logic                            write_back_idle,
  input  logic                            in_window,
  input  logic                            beat_overrun,
  input  logic                            beat_discard,
  input  logic                            final_accepted,
  input  logic                            dec_valid,
  input  logic                            dec_final
);

  // Request decode
  logic write_row;
  logic write_entry;
  logic read_entry;
  logic write_register;
  logic read_register;

  assign write_row = request_opcode == OPCODE_WRITE_ROW;
  assign write_entry = request_opcode == OPCODE_WRITE_ENTRY;
  assign read_entry = request_opcode == OPCODE_READ_ENTRY;
  assign write_register = request_opcode == OPCODE_WRITE_REG;
  assign read_register = request_opcode == OPCODE_READ_REG;

  // Request state
  logic executing;
  logic finished;
  logic start;
  logic complete;

  assign start = request_valid && !executing && !finished;

  // Finish a row write when its memory reports the write, an entry write when W1 goes out,
  // everything else in the first cycle of execution
  always_comb begin
    if (!executing) begin
      complete = 1'b0;
    end else if (write_row) begin
      complete = matrix_write_done || weight_write_done;
    end else if (write_entry) begin
      complete = write_back_idle;
    end else begin
      complete = 1'b1;
    end
  end

  // Wait for the request level to fall before taking the next request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      executing <= 1'b0;
      finished <= 1'b0;
      request_done <= 1'b0;
    end else begin
      request_done <= complete;
      if (start) begin
        executing <= 1'b1;
      end else if (complete) begin
        executing <= 1'b0;
      end
      if (complete) begin
        finished <= 1'b1;
      end else if (!request_valid) begin
        finished <= 1'b0;
      end
    end
  end

  // Row writes to the memories
  for (genvar s = 0; s < 2; s++) begin : gen_matrix_request
    assign matrix_write_request[s] = executing && write_row && request_select == SELECT_MATRIX_BANK_0 + 3'(s);
  end

  for (genvar s = 0; s < 4; s++) begin : gen_weight_request
    assign weight_write_request[s] = executing && write_row && request_select == SELECT_LANE_A_WIDE + 3'(s);
  end

  // Entry write on W1 and entry read on R7
  assign file_write_enable = executing && write_entry && write_back_idle;
  assign file_write_address = request_address[ENTRY_WIDTH-1:0];
  assign file_write_data = request_value;
  assign file_read_address = request_address[ENTRY_WIDTH-1:0];

  // Busy from a window's first beat until its word with dec_final is sent
  logic [2:0] finals_in_flight;
  logic       sent_final;
  logic       busy;

  assign sent_final = dec_valid && dec_final;
  assign busy = in_window || finals_in_flight != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      finals_in_flight <= '0;
    end else if (final_accepted && !sent_final) begin
      finals_in_flight <= finals_in_flight + 1'b1;
    end else if (sent_final && !final_accepted) begin
      finals_in_flight <= finals_in_flight - 1'b1;
    end
  end

  // Sticky status bits, set by their event even in the cycle of a clear
  logic overrun;
  logic busy_write;
  logic window_discard;
  logic clear_status;
  logic clear_dropped;

  assign clear_status = complete && write_register && request_address == REGISTER_STATUS;
  assign clear_dropped = complete && write_register && request_address == REGISTER_DROPPED;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overrun <= 1'b0;
      busy_write <= 1'b0;
      window_discard <= 1'b0;
    end else begin
      if (beat_overrun) begin
        overrun <= 1'b1;
      end else if (clear_status && request_value[STATUS_OVERRUN]) begin
        overrun <= 1'b0;
      end
      if (start && (write_row || write_entry) && busy) begin
        busy_write <= 1'b1;
      end else if (clear_status && request_value[STATUS_BUSY_WRITE]) begin
        busy_write <= 1'b0;
      end
      if (beat_discard) begin
        window_discard <= 1'b1;
      end else if (clear_status && request_value[STATUS_WINDOW_DISCARD]) begin
        window_discard <= 1'b0;
      end
    end
  end

  // Count dropped beats up to the limit, keeping a drop in the cycle of a clear
  logic [DROPPED_WIDTH-1:0] dropped;
  logic                     drop;

  assign drop = beat_overrun || beat_discard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= '0;
    end else if (clear_dropped) begin
      dropped <= DROPPED_WIDTH'(drop);
    end else if (drop && dropped != '1) begin
      dropped <= dropped + 1'b1;
    end
  end

  // Register reads
  logic [RESPONSE_WIDTH-1:0] register_value;

  always_comb begin
    register_value = '0;
    if (request_address == REGISTER_STATUS) begin
      register_value[STATUS_OVERRUN] = overrun;
      register_value[STATUS_BUSY_WRITE] = busy_write;
      register_value[STATUS_WINDOW_DISCARD] = window_discard;
      register_value[STATUS_BUSY] = busy;
      register_value[STATUS_PENDING_FINAL] = finals_in_flight != '0;
    end else if (request_address == REGISTER_DROPPED) begin
      register_value[DROPPED_WIDTH-1:0] = dropped;
    end
  end

  // Return word, loaded as the request completes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_data <= '0;
    end else if (complete && read_entry) begin
      response_data <= RESPONSE_WIDTH'($signed(file_read_data));
    end else if (complete && read_register) begin
      response_data <= register_value;
    end else if (complete) begin
      response_data <= '0;
    end
  end

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  // Counting rules
  finals_counted: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    !(sent_final && finals_in_flight == '0 && !final_accepted) && !(final_accepted && finals_in_flight == '1)
  );

  row_select_known: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    request_valid && write_row |-> request_select <= SELECT_LANE_B_NARROW
  );

  one_memory_done: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    !(matrix_write_done && weight_write_done)
  );

endmodule
