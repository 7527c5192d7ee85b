// Feedline row: twelve discriminator slices side by side in ring order, with one configuration ring
// and eight scan chains running through all of them from slice 0 to slice 11. The row holds no logic
// of its own; each slice k has its own stream, decision and reset ports at bits k of the packed buses.
module feedline_row
  import discriminator_pkg::*;
#(
  localparam int SLICES = 12
)
(
  input  logic                                  clk,
  input  logic                                  ring_clk,
  input  logic [SLICES-1:0]                     rst_n,
  input  logic [SLICES-1:0]                     ring_rst_n,
  input  logic [SLICES-1:0]                     s_axis_tvalid,
  input  logic [SLICES*STREAM_WIDTH-1:0]        s_axis_tdata,
  input  logic [SLICES-1:0]                     s_axis_tlast,
  input  logic [SLICES*STRIDE_INDEX_WIDTH-1:0]  s_axis_tuser,
  output logic [SLICES-1:0]                     dec_valid,
  output logic [SLICES-1:0]                     dec_final,
  output logic [SLICES*DECISION_WIDTH-1:0]      dec_data,
  input  logic [15:0]                           ring_in,
  output logic [15:0]                           ring_out,
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic [7:0]                            scan_in,
  output logic [7:0]                            scan_out
);

  // Ring and scan between neighbours: hop k enters slice k, hop k + 1 leaves it
  logic [15:0] ring_hop [SLICES+1];
  logic [7:0]  scan_hop [SLICES+1];

  assign ring_hop[0] = ring_in;
  assign scan_hop[0] = scan_in;
  assign ring_out    = ring_hop[SLICES];
  assign scan_out    = scan_hop[SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    discriminator u_discriminator (
      .clk           (clk),
      .ring_clk      (ring_clk),
      .rst_n         (rst_n[k]),
      .ring_rst_n    (ring_rst_n[k]),
      .s_axis_tvalid (s_axis_tvalid[k]),
      .s_axis_tdata  (s_axis_tdata[k*STREAM_WIDTH +: STREAM_WIDTH]),
      .s_axis_tlast  (s_axis_tlast[k]),
      .s_axis_tuser  (s_axis_tuser[k*STRIDE_INDEX_WIDTH +: STRIDE_INDEX_WIDTH]),
      .dec_valid     (dec_valid[k]),
      .dec_final     (dec_final[k]),
      .dec_data      (dec_data[k*DECISION_WIDTH +: DECISION_WIDTH]),
      .ring_in       (ring_hop[k]),
      .ring_out      (ring_hop[k+1]),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_hop[k]),
      .scan_out      (scan_hop[k+1])
    );
  end

endmodule
