// FP32 to FP16 fields, before the rounding increment
module tfu_fp32_to_half (
  input  logic [31:0] single,
  output logic        sign,
  output logic [14:0] exponent_mantissa,
  output logic        round_up
);

  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic [3:0]  distance;
  logic [3:0]  shift;
  logic [34:0] aligned;
  logic        guard;
  logic        rest;

  assign sign = single[31];
  assign exponent = single[30:23];
  assign mantissa = single[22:0];

  // Results below 2^-14 are shifted right into the subnormal range. Twelve places
  // already put the hidden bit under the guard position, so we clamp there.
  assign distance = 4'(8'd113 - exponent);
  assign shift = (exponent >= 8'd113) ? 4'd0 : (exponent <= 8'd101) ? 4'd12 : distance;
  assign aligned = 35'({1'b1, mantissa, 12'b0} >> shift);
  assign guard = aligned[24];
  assign rest = |aligned[23:0];

  always_comb begin
    round_up = 1'b0;
    if (exponent == 8'hff) begin
      exponent_mantissa = {5'h1f, mantissa != 23'd0, mantissa[21:13]};
    end else if (exponent >= 8'd143) begin
      exponent_mantissa = {5'h1f, 10'd0};
    end else if (exponent == 8'd0) begin
      exponent_mantissa = 15'd0;
    end else begin
      exponent_mantissa[14:10] = (exponent >= 8'd113) ? 5'(exponent - 8'd112) : 5'd0;
      exponent_mantissa[9:0] = aligned[34:25];
      round_up = guard & (rest | aligned[25]);
    end
  end

endmodule
