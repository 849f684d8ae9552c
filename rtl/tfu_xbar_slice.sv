// Crossbar slice under one tile: lane control registers and the word select from the read bus
module tfu_xbar_slice
  import tfu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_q,
  input  logic                                     scan_en,
  input  logic                                     hold,

  // This tile's share of the pass register
  input  logic                                     pass_valid,
  input  logic                                     pass_last,
  input  logic [LANES_PER_TILE-1:0]                pass_lane_valid,
  input  logic [LANES_PER_TILE-1:0]                pass_lane_slot,
  input  logic [LANES_PER_TILE-1:0][2:0]           pass_word,
  input  logic [LANES_PER_TILE-1:0][2:0]           pass_offset,
  input  logic [LANES_PER_TILE-1:0][DESC_BITS-1:0] pass_desc,

  // SRAM read bus
  input  logic [MACROS-1:0][63:0]                  read_bus,

  // Tile lane inputs
  output logic                                     lane_pass,
  output logic                                     lane_last,
  output logic [LANES_PER_TILE-1:0]                lane_valid,
  output logic [LANES_PER_TILE-1:0]                lane_slot,
  output logic [LANES_PER_TILE-1:0][2:0]           lane_offset,
  output logic [LANES_PER_TILE-1:0][DESC_BITS-1:0] lane_desc,
  output logic [LANES_PER_TILE-1:0][63:0]          lane_word
);

  logic                            control_clk;
  logic [LANES_PER_TILE-1:0][2:0]  word_select;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lane_pass <= 1'b0;
      lane_last <= 1'b0;
      lane_valid <= '0;
    end else if (!hold) begin
      lane_pass <= pass_valid;
      lane_last <= pass_last;
      lane_valid <= pass_lane_valid;
    end
  end

  // Lane controls
  tfu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((pass_valid & ~hold) | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    word_select <= pass_word;
    lane_offset <= pass_offset;
    lane_desc <= pass_desc;
  end

  // The slot is a constant lane index with two lanes a tile and needs no register
  if (LANES_PER_TILE == 1) begin : g_slot_register
    always_ff @(posedge control_clk) begin
      lane_slot <= pass_lane_slot;
    end
  end else begin : g_slot_constant
    assign lane_slot = pass_lane_slot;
  end

  // Word select
  for (genvar l = 0; l < LANES_PER_TILE; l++) begin : g_lane
    assign lane_word[l] = read_bus[word_select[l]];
  end

endmodule
