// Stream input

module stream_input
  import discriminator_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          s_axis_tvalid,
  input  logic [STREAM_WIDTH-1:0]       s_axis_tdata,
  input  logic                          s_axis_tlast,
  input  logic [STRIDE_INDEX_WIDTH-1:0] s_axis_tuser,
  output logic                          stride_ready,
  output stride_tag_t                   stride_tag,
  output logic                          stride_entry,
  input  logic                          stride_take,
  input  logic                          stride_release,
  output logic                          final_mark,
  input  logic                          operand_entry,
  input  logic [COLUMN_WIDTH-1:0]       operand_column,
  output logic [SAMPLE_WIDTH-1:0]       sample,
  output logic                          in_window,
  output logic                          beat_overrun,
  output logic                          beat_discard,
  output logic                          final_accepted
);

  // Capture clocks, one per notch face
  logic low_capture_clk;
  logic high_capture_clk;

  clock_gate u_low_capture_gate (
    .clk(clk),
    .enable(s_axis_tvalid),
    .scan_en(scan_en),
    .gated_clk(low_capture_clk)
  );

  clock_gate u_high_capture_gate (
    .clk(clk),
    .enable(s_axis_tvalid),
    .scan_en(scan_en),
    .gated_clk(high_capture_clk)
  );

  // Capture registers
  logic                          capture_valid;
  logic                          capture_last;
  logic [STRIDE_INDEX_WIDTH-1:0] capture_index;
  logic [FACE_WIDTH-1:0]         capture_low;
  logic [FACE_WIDTH-1:0]         capture_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge low_capture_clk) begin
    capture_low <= s_axis_tdata[FACE_WIDTH-1:0];
    capture_last <= s_axis_tlast;
    capture_index <= s_axis_tuser;
  end

  always_ff @(posedge high_capture_clk) begin
    capture_high <= s_axis_tdata[STREAM_WIDTH-1:FACE_WIDTH];
  end

  // Stride buffer state
  logic       allocate_entry;
  logic       take_entry;
  logic       release_entry;
  logic [1:0] allocated;
  logic [1:0] pending;
  logic       youngest;

  // Admission of a captured beat
  logic window_start;
  logic eligible;
  logic entry_free;
  logic accept;
  logic mark;

  assign window_start = !in_window && capture_index == '0;
  assign eligible = in_window || window_start;
  assign entry_free = !allocated[allocate_entry];
  assign accept = capture_valid && eligible && entry_free;
  assign beat_overrun = capture_valid && eligible && !entry_free;
  assign beat_discard = capture_valid && !eligible;
  assign youngest = !allocate_entry;
  assign final_accepted = (accept && capture_last) || mark;

  // A dropped beat with TLAST ends the window on the youngest stride instead
  assign mark = beat_overrun && capture_last && in_window;

  // Window state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_window <= 1'b0;
    end else if (accept) begin
      in_window <= !capture_last;
    end else if (mark) begin
      in_window <= 1'b0;
    end
  end

  // Entry allocation, take and release, all in stride order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_entry <= 1'b0;
      take_entry <= 1'b0;
      release_entry <= 1'b0;
      allocated <= '0;
      pending <= '0;
    end else begin
      if (accept) begin
        allocate_entry <= !allocate_entry;
      end
      if (stride_take) begin
        take_entry <= !take_entry;
      end
      if (stride_release) begin
        release_entry <= !release_entry;
      end
      for (int e = 0; e < 2; e++) begin
        if (accept && allocate_entry == 1'(e)) begin
          allocated[e] <= 1'b1;
          pending[e] <= 1'b1;
        end
        if (stride_take && take_entry == 1'(e)) begin
          pending[e] <= 1'b0;
        end
        if (stride_release && release_entry == 1'(e)) begin
          allocated[e] <= 1'b0;
        end
      end
    end
  end

  // Entry tags
  stride_tag_t [1:0] entry_tag;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && allocate_entry == 1'(e)) begin
        entry_tag[e].index <= capture_index;
        entry_tag[e].is_final <= capture_last;
        entry_tag[e].restart <= !in_window;
      end else if (mark && youngest == 1'(e)) begin
        entry_tag[e].is_final <= 1'b1;
      end
    end
  end

  // Mark the youngest stride in the MAC sequencer once it has been taken
  assign final_mark = mark && !pending[youngest];

  // Transport stage
  logic                    transport_clk;
  logic                    transport_valid;
  logic                    transport_entry;
  logic [STREAM_WIDTH-1:0] transport_data;

  clock_gate u_transport_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(transport_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= accept;
    end
  end

  always_ff @(posedge transport_clk) begin
    transport_entry <= allocate_entry;
    transport_data <= {capture_high, capture_low};
  end

  // Stride buffer entries
  logic [1:0][STREAM_WIDTH-1:0] buffer_data;

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic                    entry_clk;
    logic [STREAM_WIDTH-1:0] data;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(transport_valid && transport_entry == 1'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= transport_data;
    end

    assign buffer_data[e] = data;
  end

  // Offer the oldest stride as soon as it is allocated. Its tag is known then, and its
  // samples are written at the edge that takes it, three cycles before the lanes read them.
  assign stride_entry = take_entry;
  assign stride_ready = pending[take_entry];

  always_comb begin
    stride_tag = entry_tag[take_entry];
    if (mark && youngest == take_entry) begin
      stride_tag.is_final = 1'b1;
    end
  end

  // Operand sample for the MAC lanes
  assign sample = buffer_data[operand_entry][SAMPLE_WIDTH*operand_column +: SAMPLE_WIDTH];

  // Check nothing until five edges after this domain's reset has been seen asserted. A random start
  // can leave the synchronized reset low for one edge before the reset has acted, and the rules look
  // back up to four cycles.
  logic [5:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[4:0], reset_seen[0] || reset_n == 1'b0};
  end

  // Handshake rules
  take_only_ready: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    stride_take |-> stride_ready
  );

  release_only_taken: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen[5])
    stride_release |-> allocated[release_entry] && !pending[release_entry]
  );

endmodule
