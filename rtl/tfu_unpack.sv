// Texel extraction and channel split, between edge 3 and edge 4
//
// The texel is taken from the lane's word at its byte offset with the bits below
// its size cleared, then each channel is recoded for the converter. A UNORM or
// SNORM code becomes its magnitude's bit pattern repeated over 25 fraction bits,
// which is the binary expansion of n / (2^k - 1); FP32, RGB9E5 and FP16 fields
// pass as they are, and the 11-bit and 10-bit floats are widened to FP16 here.
module tfu_unpack
  import tfu_pkg::*;
(
  input  logic [63:0] word,
  input  logic [2:0]  offset,
  input  logic [3:0]  format,
  output logic [31:0] red,
  output logic [31:0] green,
  output logic [25:0] blue,
  output logic [25:0] alpha,
  output logic [3:0]  norm,
  output logic [1:0]  single,
  output logic [2:0]  shared,
  output logic        unorm,
  output logic        reserved
);

  function automatic logic [24:0] repeated(input logic [15:0] code, input int bits);
    for (int i = 0; i < 25; i++) begin
      repeated[24-i] = code[bits-1-(i%bits)];
    end
  endfunction

  function automatic logic [25:0] unorm_field(input logic [15:0] code, input int bits);
    return {1'b0, repeated(code, bits)};
  endfunction

  // Alignment
  logic [2:0]  byte_offset;
  logic [63:0] texel;

  always_comb begin
    case (format)
      FMT_RG8_UNORM, FMT_B5G6R5_UNORM, FMT_RGB5A1_UNORM: byte_offset = {offset[2:1], 1'b0};
      FMT_RGBA16_SNORM, FMT_RGBA16_FLOAT, FMT_RG32_FLOAT: byte_offset = 3'd0;
      FMT_R8_UNORM, 4'd14, 4'd15: byte_offset = offset;
      default: byte_offset = {offset[2], 2'b00};
    endcase
  end

  assign texel = word >> {byte_offset, 3'b000};

  // SNORM magnitudes, with the lowest code clamped to -1.0
  logic [3:0]       negative;
  logic [3:0][25:0] snorm_field;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [15:0] code;
      logic [15:0] magnitude;
      if (format == FMT_RGBA8_SNORM) begin
        code = {{8{texel[8*c+7]}}, texel[8*c +: 8]};
      end else begin
        code = texel[16*c +: 16];
      end
      negative[c] = code[15];
      magnitude = negative[c] ? 16'(-code) : code;
      if (format == FMT_RGBA8_SNORM) begin
        snorm_field[c] = {negative[c], repeated(magnitude[7] ? 16'h007f : magnitude, 7)};
      end else begin
        snorm_field[c] = {negative[c], repeated(magnitude[15] ? 16'h7fff : magnitude, 15)};
      end
    end
  end

  // Channel split
  always_comb begin
    red = 32'(HALF_ZERO);
    green = 32'(HALF_ZERO);
    blue = 26'(HALF_ZERO);
    alpha = 26'(HALF_ONE);
    norm = 4'b0000;
    single = 2'b00;
    shared = 3'b000;
    unorm = 1'b0;
    reserved = 1'b0;
    case (format)
      FMT_R8_UNORM: begin
        red = 32'(unorm_field(16'(texel[7:0]), 8));
        norm = 4'b0001;
        unorm = 1'b1;
      end
      FMT_RG8_UNORM: begin
        red = 32'(unorm_field(16'(texel[7:0]), 8));
        green = 32'(unorm_field(16'(texel[15:8]), 8));
        norm = 4'b0011;
        unorm = 1'b1;
      end
      FMT_RGBA8_UNORM: begin
        red = 32'(unorm_field(16'(texel[7:0]), 8));
        green = 32'(unorm_field(16'(texel[15:8]), 8));
        blue = unorm_field(16'(texel[23:16]), 8);
        alpha = unorm_field(16'(texel[31:24]), 8);
        norm = 4'b1111;
        unorm = 1'b1;
      end
      FMT_RGBA8_SNORM, FMT_RGBA16_SNORM: begin
        red = 32'(snorm_field[0]);
        green = 32'(snorm_field[1]);
        blue = snorm_field[2];
        alpha = snorm_field[3];
        norm = 4'b1111;
      end
      FMT_B5G6R5_UNORM: begin
        red = 32'(unorm_field(16'(texel[15:11]), 5));
        green = 32'(unorm_field(16'(texel[10:5]), 6));
        blue = unorm_field(16'(texel[4:0]), 5);
        norm = 4'b0111;
        unorm = 1'b1;
      end
      FMT_RGB5A1_UNORM: begin
        red = 32'(unorm_field(16'(texel[4:0]), 5));
        green = 32'(unorm_field(16'(texel[9:5]), 5));
        blue = unorm_field(16'(texel[14:10]), 5);
        alpha = unorm_field(16'(texel[15]), 1);
        norm = 4'b1111;
        unorm = 1'b1;
      end
      FMT_RGB10A2_UNORM: begin
        red = 32'(unorm_field(16'(texel[9:0]), 10));
        green = 32'(unorm_field(16'(texel[19:10]), 10));
        blue = unorm_field(16'(texel[29:20]), 10);
        alpha = unorm_field(16'(texel[31:30]), 2);
        norm = 4'b1111;
        unorm = 1'b1;
      end
      FMT_RG16_UNORM: begin
        red = 32'(unorm_field(texel[15:0], 16));
        green = 32'(unorm_field(texel[31:16], 16));
        norm = 4'b0011;
        unorm = 1'b1;
      end
      FMT_RGBA16_FLOAT: begin
        red = 32'(texel[15:0]);
        green = 32'(texel[31:16]);
        blue = 26'(texel[47:32]);
        alpha = 26'(texel[63:48]);
      end
      FMT_R32_FLOAT: begin
        red = texel[31:0];
        single = 2'b01;
      end
      FMT_RG32_FLOAT: begin
        red = texel[31:0];
        green = texel[63:32];
        single = 2'b11;
      end
      FMT_RGB9E5_FLOAT: begin
        red = 32'({texel[31:27], texel[8:0]});
        green = 32'({texel[31:27], texel[17:9]});
        blue = 26'({texel[31:27], texel[26:18]});
        shared = 3'b111;
      end
      FMT_RG11B10_FLOAT: begin
        red = 32'({texel[10:0], 4'b0000});
        green = 32'({texel[21:11], 4'b0000});
        blue = 26'({texel[31:22], 5'b00000});
      end
      default: begin
        reserved = 1'b1;
      end
    endcase
  end

endmodule
