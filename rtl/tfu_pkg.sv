// Shared sizes, field layouts and codes of the texel conversion stage
package tfu_pkg;

  // Sizing
  localparam int LANES_PER_TILE = 2;
  localparam int TILES = 8;
  localparam int TEXELS = 16;
  localparam int LANES = TILES * LANES_PER_TILE;
  localparam int MACROS = 8;
  localparam int LINES = 128;
  localparam int LINE_BITS = 7;
  localparam int DESCRIPTORS = 32;
  localparam int DESC_INDEX_BITS = 5;
  localparam int OUT_BUFFER_DEPTH = 2;

  // Request texel field, texel i at req_data[18*i +: 18]
  localparam int TEXEL_FIELD_BITS = 18;
  localparam int FIELD_LINE_LSB = 0;
  localparam int FIELD_OFFSET_LSB = 7;
  localparam int FIELD_DESC_LSB = 13;

  // Descriptor: {srgb, swizzle[11:0], format[3:0]}
  localparam int DESC_BITS = 17;
  localparam int DESC_FORMAT_LSB = 0;
  localparam int DESC_SWIZZLE_LSB = 4;
  localparam int DESC_SRGB_BIT = 16;

  // Configuration packet in req_data
  localparam int CONFIG_INDEX_LSB = 0;
  localparam int CONFIG_DESC_LSB = 5;

  // Formats
  localparam logic [3:0] FMT_R8_UNORM = 4'd0;
  localparam logic [3:0] FMT_RG8_UNORM = 4'd1;
  localparam logic [3:0] FMT_RGBA8_UNORM = 4'd2;
  localparam logic [3:0] FMT_RGBA8_SNORM = 4'd3;
  localparam logic [3:0] FMT_B5G6R5_UNORM = 4'd4;
  localparam logic [3:0] FMT_RGB5A1_UNORM = 4'd5;
  localparam logic [3:0] FMT_RGB10A2_UNORM = 4'd6;
  localparam logic [3:0] FMT_RG16_UNORM = 4'd7;
  localparam logic [3:0] FMT_RGBA16_SNORM = 4'd8;
  localparam logic [3:0] FMT_RGBA16_FLOAT = 4'd9;
  localparam logic [3:0] FMT_R32_FLOAT = 4'd10;
  localparam logic [3:0] FMT_RG32_FLOAT = 4'd11;
  localparam logic [3:0] FMT_RGB9E5_FLOAT = 4'd12;
  localparam logic [3:0] FMT_RG11B10_FLOAT = 4'd13;

  // Swizzle selects
  localparam logic [2:0] SWZ_R = 3'd0;
  localparam logic [2:0] SWZ_G = 3'd1;
  localparam logic [2:0] SWZ_B = 3'd2;
  localparam logic [2:0] SWZ_A = 3'd3;
  localparam logic [2:0] SWZ_ZERO = 3'd4;
  localparam logic [2:0] SWZ_ONE = 3'd5;

  // FP16 constants
  localparam logic [15:0] HALF_ZERO = 16'h0000;
  localparam logic [15:0] HALF_ONE = 16'h3c00;

endpackage
