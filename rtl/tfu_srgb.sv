// sRGB linearization of one colour channel, from edge 6 to edge 9
//
// The FP16 input is decoded before edge 6 into either the linear form (significand and
// shift, for X <= 678638) or the quadratic form (segment and offset), or is passed on
// unchanged when the channel is not linearized or is 1.0. Edge 7 holds
// U = B + (C*d >> 10) together with A, edge 8 holds Y = A + (d*U >> 10), and edge 9
// holds Y rounded to FP16. The linear result rides in the A field with d forced to zero,
// so the second multiply-add passes it through untouched.
module tfu_srgb (
  input  logic [9:6]  stage_clk,
  input  logic        linearize,
  input  logic [15:0] half,
  output logic [15:0] result
);

  // Decode
  logic [4:0]  exponent;
  logic [10:0] significand;
  logic        pass_through;
  logic        linear;
  logic [14:0] decoded;

  assign exponent = half[14:10];
  assign significand = {exponent != 5'd0, half[9:0]};
  assign pass_through = !linearize || exponent == 5'd15;

  // x <= 0x292d is exactly X <= 678638
  assign linear = half[14:0] <= 15'h292d;

  always_comb begin
    if (linear) begin
      decoded = {(exponent == 5'd0) ? 4'd0 : 4'(exponent - 5'd1), significand};
    end else begin
      decoded = 15'(significand) << (exponent - 5'd10);
    end
  end

  logic        pass_6;
  logic        linear_6;
  logic [15:0] value_6;

  always_ff @(posedge stage_clk[6]) begin
    pass_6 <= pass_through;
    linear_6 <= linear;
    value_6 <= pass_through ? half : {1'b0, decoded};
  end

  // Segment coefficients and C*d
  logic [4:0]  segment;
  logic [9:0]  offset;
  logic [27:0] coeff_a;
  logic [24:0] coeff_b;
  logic [18:0] coeff_c;
  logic [24:0] upper;
  logic [3:0]  linear_shift;
  logic [27:0] linear_product;
  logic [19:0] linear_value;

  assign segment = value_6[14:10];
  assign offset = value_6[9:0];

  tfu_srgb_rom u_rom (
    .segment(segment),
    .coeff_a(coeff_a),
    .coeff_b(coeff_b),
    .coeff_c(coeff_c)
  );

  assign upper = 25'((35'(coeff_c) * 35'(offset) + {coeff_b, 10'b0}) >> 10);

  // Linear segment: (X * 81159) >> 16 with X = significand << shift
  assign linear_shift = value_6[14:11];
  assign linear_product = 28'(value_6[10:0]) * 28'd81159;
  assign linear_value = 20'(linear_product >> (5'd16 - 5'(linear_shift)));

  logic        pass_7;
  logic [27:0] addend_7;
  logic [24:0] upper_7;
  logic [9:0]  offset_7;

  always_ff @(posedge stage_clk[7]) begin
    pass_7 <= pass_6;
    upper_7 <= upper;
    if (pass_6) begin
      addend_7 <= 28'(value_6);
      offset_7 <= 10'd0;
    end else if (linear_6) begin
      addend_7 <= 28'(linear_value);
      offset_7 <= 10'd0;
    end else begin
      addend_7 <= coeff_a;
      offset_7 <= offset;
    end
  end

  // Y = A + (d*U >> 10), folded into one sum because A << 10 has no low bits
  logic [27:0] fixed;

  assign fixed = 28'((38'(offset_7) * 38'(upper_7) + {addend_7, 10'b0}) >> 10);

  logic        pass_8;
  logic [27:0] fixed_8;

  always_ff @(posedge stage_clk[8]) begin
    pass_8 <= pass_7;
    fixed_8 <= fixed;
  end

  // Round Y (28 fraction bits) to FP16
  logic [14:0] exponent_mantissa;
  logic        round_up;

  tfu_half_from_fixed #(
    .WIDTH(28)
  ) u_round (
    .fraction(fixed_8),
    .sticky(1'b0),
    .exponent_mantissa(exponent_mantissa),
    .round_up(round_up)
  );

  always_ff @(posedge stage_clk[9]) begin
    if (pass_8) begin
      result <= fixed_8[15:0];
    end else begin
      result <= {1'b0, exponent_mantissa + 15'(round_up)};
    end
  end

endmodule
