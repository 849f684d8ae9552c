// One lane: input register, unpack, conversion to FP16, sRGB and swizzle, edges 3 to 9
//
// Each stage's data registers sit behind a clock gate that opens when the stage
// before holds a valid texel and the tile does not hold; the valid bits run on the
// free clock. The R, G and B channels pass through the sRGB units whether or not
// they are linearized, and A is delayed alongside. The swizzle after edge 9 feeds
// the output buffer directly.
module tfu_lane
  import tfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,
  input  logic                 hold,

  input  logic                 lane_valid,
  input  logic                 lane_slot,
  input  logic [2:0]           lane_offset,
  input  logic [DESC_BITS-1:0] lane_desc,
  input  logic [63:0]          lane_word,

  output logic                 texel_valid,
  output logic                 texel_slot,
  output logic [63:0]          texel
);

  // Valid bits and clock gates
  logic [9:3] valid;
  logic [9:3] load;
  logic [9:3] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid <= '0;
    end else if (!hold) begin
      valid <= {valid[8:3], lane_valid};
    end
  end

  assign load = ({valid[8:3], lane_valid} & {7{!hold}}) | {7{!rst_n_q}};

  for (genvar k = 3; k <= 9; k++) begin : g_gate
    tfu_clock_gate u_gate (
      .clk(clk),
      .enable(load[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // Edge 3: lane input
  logic [63:0]          word_3;
  logic [2:0]           offset_3;
  logic [DESC_BITS-1:0] desc_3;
  logic                 slot_3;

  always_ff @(posedge stage_clk[3]) begin
    word_3 <= lane_word;
    offset_3 <= lane_offset;
    desc_3 <= lane_desc;
    slot_3 <= lane_slot;
  end

  // Unpack
  logic [31:0] red;
  logic [31:0] green;
  logic [25:0] blue;
  logic [25:0] alpha;
  logic [3:0]  norm;
  logic [1:0]  single;
  logic [2:0]  shared;
  logic        unorm;
  logic        reserved;

  tfu_unpack u_unpack (
    .word(word_3),
    .offset(offset_3),
    .format(desc_3[DESC_FORMAT_LSB +: 4]),
    .red(red),
    .green(green),
    .blue(blue),
    .alpha(alpha),
    .norm(norm),
    .single(single),
    .shared(shared),
    .unorm(unorm),
    .reserved(reserved)
  );

  // Edge 4: unpacked. The swizzle and the slot travel together from here on.
  // A reserved format selects zero for every output channel.
  logic [31:0]    red_4;
  logic [31:0]    green_4;
  logic [25:0]    blue_4;
  logic [25:0]    alpha_4;
  logic [3:0]     norm_4;
  logic [1:0]     single_4;
  logic [2:0]     shared_4;
  logic           linearize_4;
  logic [12:0]    control_4;

  always_ff @(posedge stage_clk[4]) begin
    red_4 <= red;
    green_4 <= green;
    blue_4 <= blue;
    alpha_4 <= alpha;
    norm_4 <= norm;
    single_4 <= single;
    shared_4 <= shared;
    linearize_4 <= unorm & desc_3[DESC_SRGB_BIT];
    control_4[12] <= slot_3;
    control_4[11:0] <= reserved ? {4{SWZ_ZERO}} : desc_3[DESC_SWIZZLE_LSB +: 12];
  end

  // Conversion to FP16, edge 5 inside
  logic [3:0][15:0] half;

  tfu_to_half #(
    .SINGLE(1'b1),
    .SHARED(1'b1)
  ) u_red (
    .clk(stage_clk[5]),
    .value(red_4),
    .norm(norm_4[0]),
    .single(single_4[0]),
    .shared(shared_4[0]),
    .half(half[0])
  );

  tfu_to_half #(
    .SINGLE(1'b1),
    .SHARED(1'b1)
  ) u_green (
    .clk(stage_clk[5]),
    .value(green_4),
    .norm(norm_4[1]),
    .single(single_4[1]),
    .shared(shared_4[1]),
    .half(half[1])
  );

  tfu_to_half #(
    .SINGLE(1'b0),
    .SHARED(1'b1)
  ) u_blue (
    .clk(stage_clk[5]),
    .value(blue_4),
    .norm(norm_4[2]),
    .single(1'b0),
    .shared(shared_4[2]),
    .half(half[2])
  );

  tfu_to_half #(
    .SINGLE(1'b0),
    .SHARED(1'b0)
  ) u_alpha (
    .clk(stage_clk[5]),
    .value(alpha_4),
    .norm(norm_4[3]),
    .single(1'b0),
    .shared(1'b0),
    .half(half[3])
  );

  logic        linearize_5;
  logic [12:0] control_5;

  always_ff @(posedge stage_clk[5]) begin
    linearize_5 <= linearize_4;
    control_5 <= control_4;
  end

  // sRGB on R, G and B, edges 6 to 9 inside; A waits alongside
  logic [3:0][15:0] channels;

  for (genvar c = 0; c < 3; c++) begin : g_srgb
    tfu_srgb u_srgb (
      .stage_clk(stage_clk[9:6]),
      .linearize(linearize_5),
      .half(half[c]),
      .result(channels[c])
    );
  end

  logic [15:0] alpha_6;
  logic [15:0] alpha_7;
  logic [15:0] alpha_8;
  logic [15:0] alpha_9;
  logic [12:0] control_6;
  logic [12:0] control_7;
  logic [12:0] control_8;
  logic [12:0] control_9;

  always_ff @(posedge stage_clk[6]) begin
    alpha_6 <= half[3];
    control_6 <= control_5;
  end

  always_ff @(posedge stage_clk[7]) begin
    alpha_7 <= alpha_6;
    control_7 <= control_6;
  end

  always_ff @(posedge stage_clk[8]) begin
    alpha_8 <= alpha_7;
    control_8 <= control_7;
  end

  always_ff @(posedge stage_clk[9]) begin
    alpha_9 <= alpha_8;
    control_9 <= control_8;
  end

  assign channels[3] = alpha_9;

  // Swizzle
  tfu_swizzle u_swizzle (
    .channels(channels),
    .swizzle(control_9[11:0]),
    .texel(texel)
  );

  assign texel_valid = valid[9];
  assign texel_slot = control_9[12];

endmodule
