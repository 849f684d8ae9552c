// Fixed-point fraction to FP16 fields, before the rounding increment
module tfu_half_from_fixed #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] fraction,
  input  logic             sticky,
  output logic [14:0]      exponent_mantissa,
  output logic             round_up
);

  // The fraction's top bit weighs 2^-1. We stop normalizing at a shift of 13,
  // where the leading bit weighs 2^-14, so smaller values come out subnormal.
  logic [3:0]       shift;
  logic [WIDTH-1:0] normalized;
  logic [4:0]       exponent;
  logic             guard;
  logic             rest;

  always_comb begin
    shift = 4'd13;
    for (int i = 12; i >= 0; i--) begin
      if (fraction[WIDTH-1-i]) begin
        shift = 4'(i);
      end
    end
  end

  assign normalized = fraction << shift;
  assign exponent = normalized[WIDTH-1] ? 5'd14 - 5'(shift) : 5'd0;
  assign exponent_mantissa = {exponent, normalized[WIDTH-2 -: 10]};

  // Round to nearest even
  assign guard = normalized[WIDTH-12];
  assign rest = |normalized[WIDTH-13:0] | sticky;
  assign round_up = guard & (rest | normalized[WIDTH-11]);

endmodule
