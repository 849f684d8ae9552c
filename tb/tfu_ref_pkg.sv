// Reference conversions and pass forming for the texel conversion stage testbench
package tfu_ref_pkg;

  typedef struct packed {
    longint unsigned a;
    longint unsigned b;
    longint unsigned c;
  } segment_t;

  // Rounding to FP16

  // Rounds sig * 2^scale to FP16 by RNE, with subnormals and overflow to infinity.
  function automatic bit [15:0] half_from_scaled(bit sign, longint unsigned sig, int scale);
    /*verilator no_inline_task*/
    int msb;
    int exponent;
    int shift;
    longint unsigned q;
    longint unsigned rest;
    longint unsigned halfway;
    bit subnormal;

    if (sig == 0) return {sign, 15'd0};
    msb = 63;
    while (!sig[msb]) msb--;
    exponent = msb + scale;
    subnormal = exponent < -14;
    shift = subnormal ? -24 - scale : msb - 10;

    if (shift <= 0) begin
      q = sig << (-shift);
    end else if (shift > 62) begin
      q = 0;
    end else begin
      q = sig >> shift;
      rest = sig & ((64'd1 << shift) - 1);
      halfway = 64'd1 << (shift - 1);
      if (rest > halfway || (rest == halfway && q[0])) q++;
    end

    if (subnormal) return {sign, q[14:0]};
    if (q == 2048) begin
      exponent++;
      q = 1024;
    end
    if (exponent > 15) return {sign, 5'h1f, 10'h000};
    return {sign, 5'(exponent + 15), q[9:0]};
  endfunction

  // Rounds num / den to FP16 by RNE. The quotient keeps 40 fraction bits and a sticky bit.
  function automatic bit [15:0] half_from_ratio(bit sign, longint unsigned num, longint unsigned den);
    /*verilator no_inline_task*/
    longint unsigned quotient;
    longint unsigned remainder;

    quotient = (num << 40) / den;
    remainder = (num << 40) % den;
    return half_from_scaled(sign, (quotient << 1) | longint'(remainder != 0), -41);
  endfunction

  // Normalized integers

  function automatic bit [15:0] unorm_to_half(bit [15:0] code, int bits);
    return half_from_ratio(1'b0, longint'(code), (64'd1 << bits) - 1);
  endfunction

  function automatic bit [15:0] snorm_to_half(bit [15:0] code, int bits);
    longint unsigned value;
    longint unsigned lowest;
    bit negative;

    value = longint'(code) & ((64'd1 << bits) - 1);
    lowest = 64'd1 << (bits - 1);
    negative = value >= lowest;
    if (value == lowest) return 16'hbc00;
    return half_from_ratio(negative, negative ? (64'd1 << bits) - value : value, lowest - 1);
  endfunction

  // Floats

  function automatic bit [15:0] float_to_half(bit [31:0] value);
    /*verilator no_inline_task*/
    bit sign;
    bit [7:0] exponent;
    bit [22:0] mantissa;

    sign = value[31];
    exponent = value[30:23];
    mantissa = value[22:0];
    if (exponent == 8'hff) begin
      if (mantissa == 0) return {sign, 5'h1f, 10'h000};
      return {sign, 5'h1f, 1'b1, mantissa[21:13]};
    end
    if (exponent == 0) return half_from_scaled(sign, longint'(mantissa), -149);
    return half_from_scaled(sign, longint'({1'b1, mantissa}), int'(exponent) - 150);
  endfunction

  function automatic bit [15:0] shared_exponent_to_half(bit [8:0] mantissa, bit [4:0] exponent);
    return half_from_scaled(1'b0, longint'(mantissa), int'(exponent) - 24);
  endfunction

  // sRGB linearization

  function automatic segment_t srgb_segment(bit [4:0] segment);
    case (segment)
      5'd1: return '{64'd660372, 64'd565414, 64'd158071};
      5'd2: return '{64'd1384237, 64'd880084, 64'd172832};
      5'd3: return '{64'd2437662, 64'd1226057, 64'd188059};
      5'd4: return '{64'd3852231, 64'd1602405, 64'd201629};
      5'd5: return '{64'd5656675, 64'd2005841, 64'd213949};
      5'd6: return '{64'd7876844, 64'd2433884, 64'd225288};
      5'd7: return '{64'd10536368, 64'd2884580, 64'd235829};
      5'd8: return '{64'd13657106, 64'd3356340, 64'd245706};
      5'd9: return '{64'd17259464, 64'd3847841, 64'd255021};
      5'd10: return '{64'd21362621, 64'd4357961, 64'd263852};
      5'd11: return '{64'd25984714, 64'd4885733, 64'd272260};
      5'd12: return '{64'd31142975, 64'd5430315, 64'd280295};
      5'd13: return '{64'd36853842, 64'd5990961, 64'd287999};
      5'd14: return '{64'd43133049, 64'd6567010, 64'd295406};
      5'd15: return '{64'd49995703, 64'd7157868, 64'd302544};
      5'd16: return '{64'd57456344, 64'd7762998, 64'd309438};
      5'd17: return '{64'd65529003, 64'd8381912, 64'd316109};
      5'd18: return '{64'd74227239, 64'd9014166, 64'd322575};
      5'd19: return '{64'd83564189, 64'd9659349, 64'd328852};
      5'd20: return '{64'd93552594, 64'd10317085, 64'd334954};
      5'd21: return '{64'd104204831, 64'd10987024, 64'd340895};
      5'd22: return '{64'd115532942, 64'd11668841, 64'd346683};
      5'd23: return '{64'd127548654, 64'd12362234, 64'd352331};
      5'd24: return '{64'd140263403, 64'd13066920, 64'd357845};
      5'd25: return '{64'd153688348, 64'd13782634, 64'd363235};
      5'd26: return '{64'd167834393, 64'd14509127, 64'd368508};
      5'd27: return '{64'd182712200, 64'd15246164, 64'd373670};
      5'd28: return '{64'd198332203, 64'd15993525, 64'd378727};
      5'd29: return '{64'd214704619, 64'd16750998, 64'd383685};
      5'd30: return '{64'd231839464, 64'd17518385, 64'd388548};
      5'd31: return '{64'd249746557, 64'd18295499, 64'd393322};
      default: return '{64'd0, 64'd0, 64'd0};
    endcase
  endfunction

  function automatic bit [15:0] srgb_to_linear(bit [15:0] x);
    /*verilator no_inline_task*/
    longint unsigned big_x;
    longint unsigned y;
    longint unsigned d;
    segment_t coeff;

    if (x == 16'h3c00) return 16'h3c00;
    if (x[14:10] == 0) big_x = longint'(x[9:0]);
    else big_x = longint'({1'b1, x[9:0]}) << (x[14:10] - 1);

    if (big_x <= 678638) begin
      y = (big_x * 81159) >> 16;
    end else begin
      coeff = srgb_segment(big_x[23:19]);
      d = longint'(big_x[18:9]);
      y = coeff.a + ((d * (coeff.b + ((coeff.c * d) >> 10))) >> 10);
    end
    return half_from_scaled(1'b0, y, -28);
  endfunction

  // Texel conversion

  function automatic int texel_bits(bit [3:0] format);
    case (format)
      4'd1, 4'd4, 4'd5: return 16;
      4'd2, 4'd3, 4'd6, 4'd7, 4'd10, 4'd12, 4'd13: return 32;
      4'd8, 4'd9, 4'd11: return 64;
      default: return 8;
    endcase
  endfunction

  function automatic bit is_unorm(bit [3:0] format);
    return format inside {4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7};
  endfunction

  function automatic bit [15:0] select_channel(bit [2:0] select, bit [63:0] channels);
    case (select)
      3'd0: return channels[15:0];
      3'd1: return channels[31:16];
      3'd2: return channels[47:32];
      3'd3: return channels[63:48];
      3'd5: return 16'h3c00;
      default: return 16'h0000;
    endcase
  endfunction

  // Converts one texel from the 64-bit word that holds it. The descriptor is {srgb, swizzle, format}.
  function automatic bit [63:0] convert_texel(bit [16:0] descriptor, bit [63:0] word, bit [2:0] byte_offset);
    /*verilator no_inline_task*/
    bit [3:0] format;
    bit [11:0] swizzle;
    int start;
    bit [63:0] raw;
    bit [15:0] r;
    bit [15:0] g;
    bit [15:0] b;
    bit [15:0] a;
    bit [63:0] channels;

    format = descriptor[3:0];
    swizzle = descriptor[15:4];
    if (format >= 14) return 64'h0;

    start = int'(byte_offset) & ~(texel_bits(format) / 8 - 1);
    raw = word >> (8 * start);
    r = 16'h0000;
    g = 16'h0000;
    b = 16'h0000;
    a = 16'h3c00;

    case (format)
      4'd0: r = unorm_to_half(16'(raw[7:0]), 8);
      4'd1: begin
        r = unorm_to_half(16'(raw[7:0]), 8);
        g = unorm_to_half(16'(raw[15:8]), 8);
      end
      4'd2: begin
        r = unorm_to_half(16'(raw[7:0]), 8);
        g = unorm_to_half(16'(raw[15:8]), 8);
        b = unorm_to_half(16'(raw[23:16]), 8);
        a = unorm_to_half(16'(raw[31:24]), 8);
      end
      4'd3: begin
        r = snorm_to_half(16'(raw[7:0]), 8);
        g = snorm_to_half(16'(raw[15:8]), 8);
        b = snorm_to_half(16'(raw[23:16]), 8);
        a = snorm_to_half(16'(raw[31:24]), 8);
      end
      4'd4: begin
        b = unorm_to_half(16'(raw[4:0]), 5);
        g = unorm_to_half(16'(raw[10:5]), 6);
        r = unorm_to_half(16'(raw[15:11]), 5);
      end
      4'd5: begin
        r = unorm_to_half(16'(raw[4:0]), 5);
        g = unorm_to_half(16'(raw[9:5]), 5);
        b = unorm_to_half(16'(raw[14:10]), 5);
        a = unorm_to_half(16'(raw[15]), 1);
      end
      4'd6: begin
        r = unorm_to_half(16'(raw[9:0]), 10);
        g = unorm_to_half(16'(raw[19:10]), 10);
        b = unorm_to_half(16'(raw[29:20]), 10);
        a = unorm_to_half(16'(raw[31:30]), 2);
      end
      4'd7: begin
        r = unorm_to_half(raw[15:0], 16);
        g = unorm_to_half(raw[31:16], 16);
      end
      4'd8: begin
        r = snorm_to_half(raw[15:0], 16);
        g = snorm_to_half(raw[31:16], 16);
        b = snorm_to_half(raw[47:32], 16);
        a = snorm_to_half(raw[63:48], 16);
      end
      4'd9: begin
        r = raw[15:0];
        g = raw[31:16];
        b = raw[47:32];
        a = raw[63:48];
      end
      4'd10: r = float_to_half(raw[31:0]);
      4'd11: begin
        r = float_to_half(raw[31:0]);
        g = float_to_half(raw[63:32]);
      end
      4'd12: begin
        r = shared_exponent_to_half(raw[8:0], raw[31:27]);
        g = shared_exponent_to_half(raw[17:9], raw[31:27]);
        b = shared_exponent_to_half(raw[26:18], raw[31:27]);
      end
      default: begin
        r = {1'b0, raw[10:0], 4'b0000};
        g = {1'b0, raw[21:11], 4'b0000};
        b = {1'b0, raw[31:22], 5'b00000};
      end
    endcase

    if (descriptor[16] && is_unorm(format)) begin
      r = srgb_to_linear(r);
      g = srgb_to_linear(g);
      b = srgb_to_linear(b);
    end

    channels = {a, b, g, r};
    return {select_channel(swizzle[11:9], channels), select_channel(swizzle[8:6], channels),
            select_channel(swizzle[5:3], channels), select_channel(swizzle[2:0], channels)};
  endfunction

  // Pass forming

  // Lane of texel i, which with one lane a tile is the lane of tile i / 2
  function automatic int lane_of(int texel);
    return texel / (2 / tfu_pkg::LANES_PER_TILE);
  endfunction

  // Gives the pass in which each texel of a request is served, four bits a texel. With one
  // lane a tile, texels 2t and 2t+1 share a lane, so the lane rule also splits passes.
  function automatic bit [63:0] form_passes(bit [287:0] fields);
    /*verilator no_inline_task*/
    bit [15:0] served;
    bit [63:0] pass_of;
    bit [15:0] lane_taken;
    bit [7:0] sram_taken;
    bit [6:0] sram_line [8];
    bit [6:0] line;
    bit [2:0] sram;
    int pass;

    served = '0;
    pass_of = '0;
    pass = 0;
    while (served != 16'hffff) begin
      lane_taken = '0;
      sram_taken = '0;
      for (int i = 0; i < 16; i++) begin
        if (served[i]) continue;
        if (lane_taken[lane_of(i)]) continue;
        line = fields[18 * i +: 7];
        sram = fields[18 * i + 10 +: 3];
        if (sram_taken[sram] && sram_line[sram] != line) continue;
        lane_taken[lane_of(i)] = 1'b1;
        sram_taken[sram] = 1'b1;
        sram_line[sram] = line;
        served[i] = 1'b1;
        pass_of[4 * i +: 4] = 4'(pass);
      end
      pass++;
    end
    return pass_of;
  endfunction

  function automatic int pass_count(bit [287:0] fields);
    bit [63:0] pass_of;
    int count;

    pass_of = form_passes(fields);
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (int'(pass_of[4 * i +: 4]) + 1 > count) count = int'(pass_of[4 * i +: 4]) + 1;
    end
    return count;
  endfunction

endpackage
