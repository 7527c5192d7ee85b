// Twelve slices on one ring

module twelve_slots_chain (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic [11:0]      ring_rst_n,
  input  logic             s_axis_tvalid,
  input  logic [255:0]     s_axis_tdata,
  input  logic             s_axis_tlast,
  input  logic [3:0]       s_axis_tuser,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [15:0]      host_word,
  output logic [12:0][15:0] ring,
  output logic [11:0]      dec_valid,
  output logic [11:0]      dec_final,
  output logic [11:0][7:0] scan_out
);

  localparam int SLICES = 12;

  // Ring net of each slice's ring_in. Net 0 is the host's word and net k + 1 is slice k's
  // ring_out, so slice k takes the ring_out of its neighbour to the west.
  localparam int RING_SOURCE [SLICES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};

  assign ring[0] = host_word;

  // Place the slices, all connected alike
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    discriminator u_slice (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(rst_n),
      .ring_rst_n(ring_rst_n[k]),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tdata(s_axis_tdata),
      .s_axis_tlast(s_axis_tlast),
      .s_axis_tuser(s_axis_tuser),
      .dec_valid(dec_valid[k]),
      .dec_final(dec_final[k]),
      .dec_data(),
      .ring_in(ring[RING_SOURCE[k]]),
      .ring_out(ring[k + 1]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(8'd0),
      .scan_out(scan_out[k])
    );
  end

endmodule
