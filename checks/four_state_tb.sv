// Four-state control output testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int BEAT_SPACING = 32;
  localparam logic [14:0] CHECK_START = 15'h2AAA;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          s_axis_tvalid = 1'b0;
  logic [255:0]  s_axis_tdata = '0;
  logic          s_axis_tlast = 1'b0;
  logic [3:0]    s_axis_tuser = '0;
  logic [15:0]   ring_in = '0;
  logic          dec_valid;
  logic          dec_final;
  logic [71:0]   dec_data;
  logic [15:0]   ring_out;
  logic [7:0]    scan_out;

  // Core clock at 1 GHz, ring clock at 100 MHz with an offset, since the two are asynchronous
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  discriminator dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .dec_valid(dec_valid),
    .dec_final(dec_final),
    .dec_data(dec_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Unknown control outputs, counted once the resets have acted
  bit checking = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown_valid = 0;
  int unknown_final = 0;
  int unknown_scan = 0;
  int unknown_frame = 0;
  int unknown_data = 0;
  int decisions = 0;
  int frame_words = 0;
  bit core_reported = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(dec_valid)) begin
        unknown_valid++;
      end
      if ($isunknown(dec_final)) begin
        unknown_final++;
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
      end
      if (dec_valid === 1'b1) begin
        decisions++;
      end
      if ($isunknown(dec_data) && dec_valid !== 1'b1) begin
        unknown_data++;
      end
      if ($isunknown({dec_valid, dec_final, scan_out}) && !core_reported) begin
        core_reported = 1'b1;
        $display("four-state: first unknown core output at %t: dec_valid %b dec_final %b scan_out %b",
          $time, dec_valid, dec_final, scan_out);
      end
    end
  end

`ifdef TONE_MASK
  // Release 2.1's mask bits are spare flops without a reset pin, so both resets must leave them known
  int unknown_mask = 0;

  always @(negedge clk) begin
    if (checking && $isunknown(dut.u_control_status.tone_mask)) begin
      unknown_mask++;
      if (unknown_mask == 1) begin
        $display("four-state: first unknown tone_mask at %t: %b", $time, dut.u_control_status.tone_mask);
      end
    end
  end
`else
  int unknown_mask = 0;
`endif

`ifdef MACRO_PINS
  // Release 1.2's macro address registers have no reset and load only for a cycle that enables their
  // macro, so a macro's addr_in needs to be known only while its ce_in is 1, and its wd_in only while
  // ce_in and we_in are both 1, since a read ignores it
  localparam int MACROS = 6;
  localparam string MACRO_NAMES [MACROS] = '{
    "u_matrix_memory.gen_bank[0].u_bank.u_macro",
    "u_matrix_memory.gen_bank[1].u_bank.u_macro",
    "u_weight_memory.gen_lane[0].u_wide.u_macro",
    "u_weight_memory.gen_lane[0].u_narrow.u_macro",
    "u_weight_memory.gen_lane[1].u_wide.u_macro",
    "u_weight_memory.gen_lane[1].u_narrow.u_macro"
  };

  wire [MACROS-1:0][2:0] macro_control;
  wire [MACROS-1:0][7:0] macro_address;
  wire [MACROS-1:0]      macro_data_unknown;

  // Gather the matrix banks' clk, ce_in and we_in, then addr_in and wd_in
  for (genvar b = 0; b < 2; b++) begin : gen_bank_pins
    assign macro_control[b] = {dut.u_matrix_memory.gen_bank[b].u_bank.u_macro.clk,
      dut.u_matrix_memory.gen_bank[b].u_bank.u_macro.ce_in, dut.u_matrix_memory.gen_bank[b].u_bank.u_macro.we_in};
    assign macro_address[b] = dut.u_matrix_memory.gen_bank[b].u_bank.u_macro.addr_in;
    assign macro_data_unknown[b] = $isunknown(dut.u_matrix_memory.gen_bank[b].u_bank.u_macro.wd_in);
  end

  // Gather each weight lane's wide macro, then its narrow one
  for (genvar l = 0; l < 2; l++) begin : gen_lane_pins
    assign macro_control[2+2*l] = {dut.u_weight_memory.gen_lane[l].u_wide.u_macro.clk,
      dut.u_weight_memory.gen_lane[l].u_wide.u_macro.ce_in, dut.u_weight_memory.gen_lane[l].u_wide.u_macro.we_in};
    assign macro_address[2+2*l] = dut.u_weight_memory.gen_lane[l].u_wide.u_macro.addr_in;
    assign macro_data_unknown[2+2*l] = $isunknown(dut.u_weight_memory.gen_lane[l].u_wide.u_macro.wd_in);

    assign macro_control[3+2*l] = {dut.u_weight_memory.gen_lane[l].u_narrow.u_macro.clk,
      dut.u_weight_memory.gen_lane[l].u_narrow.u_macro.ce_in, dut.u_weight_memory.gen_lane[l].u_narrow.u_macro.we_in};
    assign macro_address[3+2*l] = dut.u_weight_memory.gen_lane[l].u_narrow.u_macro.addr_in;
    assign macro_data_unknown[3+2*l] = $isunknown(dut.u_weight_memory.gen_lane[l].u_narrow.u_macro.wd_in);
  end

  int macro_enabled [MACROS] = '{default: 0};
  int macro_writes [MACROS] = '{default: 0};
  int macro_unknown_control [MACROS] = '{default: 0};
  int macro_unknown_address [MACROS] = '{default: 0};
  int macro_unknown_write_data [MACROS] = '{default: 0};
  int macro_idle_address [MACROS] = '{default: 0};
  int unknown_macro = 0;
  int unwritten_macros = 0;

  // Sample at the rising edge, where the macros take their pins, so that no stimulus set at the falling edge
  // races the watch
  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < MACROS; i++) begin
        if ($isunknown(macro_control[i])) begin
          macro_unknown_control[i]++;
          unknown_macro++;
          if (macro_unknown_control[i] == 1) begin
            $display("four-state: first unknown macro control at %t: %s clk %b ce_in %b we_in %b",
              $time, MACRO_NAMES[i], macro_control[i][2], macro_control[i][1], macro_control[i][0]);
          end
        end
        if (macro_control[i][1] === 1'b1) begin
          macro_enabled[i]++;
          if ($isunknown(macro_address[i])) begin
            macro_unknown_address[i]++;
            unknown_macro++;
            if (macro_unknown_address[i] == 1) begin
              $display("four-state: first unknown macro address with ce_in 1 at %t: %s we_in %b addr_in %b",
                $time, MACRO_NAMES[i], macro_control[i][0], macro_address[i]);
            end
          end
        end
        if (macro_control[i][1] === 1'b1 && macro_control[i][0] === 1'b1) begin
          macro_writes[i]++;
          if (macro_data_unknown[i]) begin
            macro_unknown_write_data[i]++;
            unknown_macro++;
            if (macro_unknown_write_data[i] == 1) begin
              $display("four-state: first unknown macro write data with ce_in and we_in 1 at %t: %s addr_in %b",
                $time, MACRO_NAMES[i], macro_address[i]);
            end
          end
        end
        if (macro_control[i][1] === 1'b0 && $isunknown(macro_address[i])) begin
          macro_idle_address[i]++;
        end
      end
    end
  end
`else
  int unknown_macro = 0;
  int unwritten_macros = 0;
`endif

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if (ring_out[15] === 1'b1) begin
        frame_words++;
      end
      if ($isunknown(ring_out[15])) begin
        unknown_frame++;
        if (unknown_frame == 1) begin
          $display("four-state: first unknown ring_out[15] at %t", $time);
        end
      end
    end
  end

  // Ring words
  task automatic ring_word(logic [15:0] word);
    @(negedge ring_clk);
    ring_in = word;
  endtask

  task automatic ring_idle(int words);
    repeat (words) begin
      ring_word(16'h0000);
    end
  endtask

  // Send a frame to this slice (hop 0), closed by its check word over the earlier words
  task automatic ring_frame(logic [2:0] opcode, logic [14:0] body [$], logic [2:0] select = 3'd0);
    logic [14:0] check;
    logic [14:0] header;
    header = {4'd0, opcode, select, 5'd0};
    check = {CHECK_START[13:0], CHECK_START[14]} ^ header;
    ring_word({1'b1, header});
    foreach (body[i]) begin
      check = {check[13:0], check[14]} ^ body[i];
      ring_word({1'b1, body[i]});
    end
    ring_word({1'b1, check});
    ring_idle(2);
  endtask

  task automatic ring_traffic();
    ring_frame(3'd0, {});
    ring_frame(3'd5, {15'd0});
    ring_frame(3'd6, {15'd0, 15'd0, 15'd0});
    ring_frame(3'd4, {15'd0, 15'h001f, 15'd0});
    ring_frame(3'd3, {15'd3});
    ring_frame(3'd6, {15'd0, 15'd0, 15'd0});
  endtask

`ifdef MACRO_PINS
  // Write one row of each macro, in select order, so that the write data watch is exercised
  task automatic ring_rows();
    for (int select = 0; select < MACROS; select++) begin
      int used;
      logic [134:0] row;
      logic [14:0] body [$];

      // Fill the row's used bits and leave the rest 0, as the frame check requires above the macro's width
      used = select < 2 ? 96 : select % 2 == 1 ? 64 : 128;
      row = '0;
      for (int word = 0; word < 4; word++) begin
        row[32*word+:32] = $urandom;
      end
      row &= (135'd1 << used) - 1'b1;

      body = {15'd0};
      for (int word = 0; word < 9; word++) begin
        body.push_back(row[15*word+:15]);
      end
      ring_frame(3'd1, body, 3'(select));

      // Wait for the request to complete, since a frame that finds one pending is refused
      ring_idle(10);
    end
  endtask
`endif

  // Stream beats: one window of strides 0 to 3, the last with TLAST
  task automatic beats();
    for (int stride = 0; stride < 4; stride++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = 4'(stride);
      s_axis_tlast = stride == 3;
      for (int word = 0; word < 8; word++) begin
        s_axis_tdata[32*word+:32] = $urandom;
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      repeat (BEAT_SPACING - 2) @(negedge clk);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Assert both resets with idle inputs until the synchronizers have passed them on
    $display("four-state: both resets asserted");
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;
    $display("four-state: checking the control outputs from %t", $time);
    repeat (2) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("four-state: both resets released");
    repeat (100) @(posedge clk);

`ifdef MACRO_PINS
    // Load a row of each macro before the first window
    $display("four-state: a row write to each of the six macros");
    ring_rows();
`endif

    // Traffic on both interfaces
    $display("four-state: a window of beats and ring frames");
    fork
      beats();
      ring_traffic();
    join

    // Core reset alone in the middle of a window and a frame
    $display("four-state: core reset alone during traffic");
    fork
      beats();
      ring_traffic();
      begin
        repeat (60) @(posedge clk);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
      end
    join

    // Ring reset alone in the middle of a frame
    $display("four-state: ring reset alone during traffic");
    fork
      beats();
      ring_traffic();
      begin
        repeat (3) @(posedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Let the last strides and frames drain
    ring_idle(10);
    repeat (200) @(posedge clk);

    $display("four-state: %0d core cycles and %0d ring cycles checked", core_checks, ring_checks);
    $display("four-state: %0d decision words and %0d frame words came out", decisions, frame_words);
    $display("four-state: unknown dec_valid %0d, dec_final %0d, scan_out %0d, ring_out[15] %0d cycles",
      unknown_valid, unknown_final, unknown_scan, unknown_frame);
    $display("four-state: note: dec_data unknown while dec_valid is low in %0d cycles", unknown_data);
`ifdef TONE_MASK
    $display("four-state: unknown tone_mask %0d cycles", unknown_mask);
`endif
`ifdef MACRO_PINS
    for (int i = 0; i < MACROS; i++) begin
      $display("four-state: macro %s: unknown control %0d cycles, unknown addr_in %0d of %0d enabled cycles, unknown wd_in %0d of %0d writes, %0d reads",
        MACRO_NAMES[i], macro_unknown_control[i], macro_unknown_address[i], macro_enabled[i],
        macro_unknown_write_data[i], macro_writes[i], macro_enabled[i] - macro_writes[i]);
      $display("four-state: note: %s addr_in unknown while ce_in is 0 in %0d cycles",
        MACRO_NAMES[i], macro_idle_address[i]);
      if (macro_writes[i] == 0) begin
        unwritten_macros++;
        $display("four-state: macro %s saw no enabled write, so its write data went unchecked", MACRO_NAMES[i]);
      end
    end
    $display("four-state: unknown macro pins %0d macro cycles", unknown_macro);
`endif
    if (unknown_valid + unknown_final + unknown_scan + unknown_frame + unknown_mask + unknown_macro
      + unwritten_macros > 0) begin
      $error("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
