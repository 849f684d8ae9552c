// One hardened tile: LANES_PER_TILE lanes and the output buffer for texels 2t and 2t+1
module tfu_tile
  import tfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Scan
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]                          scan_out,

  // Lane inputs from the crossbar slice (south edge)
  input  logic                                lane_pass,
  input  logic                                lane_last,
  input  logic [LANES_PER_TILE-1:0]           lane_valid,
  input  logic [LANES_PER_TILE-1:0]           lane_slot,
  input  logic [3*LANES_PER_TILE-1:0]         lane_offset,
  input  logic [DESC_BITS*LANES_PER_TILE-1:0] lane_desc,
  input  logic [64*LANES_PER_TILE-1:0]        lane_word,

  // Texels out (north edge)
  input  logic                                texel_ready,
  output logic                                texel_valid,
  output logic [127:0]                        texel_data
);

  // Scan chains are stitched after placement, so scan_in has no load in RTL
  assign scan_out = 2'b00;

  // Registered reset copy
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Last pass of a request, edges 3 to 9
  logic       hold;
  logic [9:3] last;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      last <= '0;
    end else if (!hold) begin
      last <= {last[8:3], lane_pass && lane_last};
    end
  end

  // Lanes
  logic [LANES_PER_TILE-1:0]    texel_lane_valid;
  logic [LANES_PER_TILE-1:0]    texel_lane_slot;
  logic [64*LANES_PER_TILE-1:0] texel_lane;

  for (genvar l = 0; l < LANES_PER_TILE; l++) begin : g_lane
    tfu_lane u_lane (
      .clk(clk),
      .rst_n_q(rst_n_q),
      .scan_en(scan_en),
      .hold(hold),
      .lane_valid(lane_valid[l]),
      .lane_slot(lane_slot[l]),
      .lane_offset(lane_offset[3*l +: 3]),
      .lane_desc(lane_desc[DESC_BITS*l +: DESC_BITS]),
      .lane_word(lane_word[64*l +: 64]),
      .texel_valid(texel_lane_valid[l]),
      .texel_slot(texel_lane_slot[l]),
      .texel(texel_lane[64*l +: 64])
    );
  end

  // Output buffer
  tfu_out_buffer u_out_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_q(rst_n_q),
    .scan_en(scan_en),
    .last(last[9]),
    .lane_valid(texel_lane_valid),
    .lane_slot(texel_lane_slot),
    .lane_texel(texel_lane),
    .hold(hold),
    .texel_ready(texel_ready),
    .texel_valid(texel_valid),
    .texel_data(texel_data)
  );

endmodule
