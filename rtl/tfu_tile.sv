// One hardened tile: LANES_PER_TILE lanes and the output buffer for texels 2t and 2t+1
module tfu_tile
  import tfu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Scan
  input  logic                                scan_en,
  input  logic [1:0]                          scan_in,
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

endmodule
