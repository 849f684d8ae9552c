// Texel conversion stage: staging buffer, pass scheduler, crossbar and eight tiles
module tfu
  import tfu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Cache line returns
  input  logic          fill_valid,
  input  logic [6:0]    fill_line,
  input  logic [511:0]  fill_data,
  output logic          fill_ready,

  // Requests and configuration packets
  input  logic          req_valid,
  input  logic          req_config,
  input  logic [287:0]  req_data,
  output logic          req_ready,

  // Texels to the lerp trees
  output logic          tex_valid,
  output logic [1023:0] tex_data,
  input  logic          tex_ready,

  // Scan
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

endmodule
