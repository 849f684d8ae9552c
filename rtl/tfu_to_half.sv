// Conversion of one unpacked channel to FP16, from edge 4 to the rounding before edge 6
//
// The unpacked value is a UNORM or SNORM bit pattern, an FP32 number, an RGB9E5
// mantissa with its exponent, or an FP16 value that passes unchanged. Before edge 5
// each kind is aligned to the FP16 exponent and mantissa fields with a round-up bit;
// after edge 5 the single increment applies the rounding. FP32 and RGB9E5 logic is
// built only for the channels that can carry them.
module tfu_to_half #(
  parameter bit SINGLE = 1'b1,
  parameter bit SHARED = 1'b1,
  localparam int WIDTH = SINGLE ? 32 : 26
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             norm,
  input  logic             single,
  input  logic             shared,
  output logic [15:0]      half
);

  // Normalized bit pattern, never a tie
  logic [14:0] norm_fields;
  logic        norm_round;

  tfu_half_from_fixed #(
    .WIDTH(25)
  ) u_norm (
    .fraction(value[24:0]),
    .sticky(1'b1),
    .exponent_mantissa(norm_fields),
    .round_up(norm_round)
  );

  // FP32 narrowing
  logic        single_sign;
  logic [14:0] single_fields;
  logic        single_round;

  if (SINGLE) begin : g_single
    tfu_fp32_to_half u_single (
      .single(value),
      .sign(single_sign),
      .exponent_mantissa(single_fields),
      .round_up(single_round)
    );
  end else begin : g_no_single
    assign single_sign = 1'b0;
    assign single_fields = 15'd0;
    assign single_round = 1'b0;
  end

  // Shared exponent, always exact
  logic [14:0] shared_fields;

  if (SHARED) begin : g_shared
    logic [8:0] shared_mantissa;
    logic [4:0] shared_exponent;
    logic [3:0] leading;
    logic       normal;
    logic [3:0] shift;
    logic [9:0] shifted;

    assign shared_mantissa = value[8:0];
    assign shared_exponent = value[13:9];

    always_comb begin
      leading = 4'd9;
      for (int i = 0; i < 9; i++) begin
        if (shared_mantissa[i]) begin
          leading = 4'(8 - i);
        end
      end
    end

    // A zero mantissa takes the subnormal path, which shifts it to zero
    assign normal = shared_mantissa != 9'd0 && shared_exponent >= 5'(leading) + 5'd2;
    assign shift = normal ? leading + 4'd2 : shared_exponent[3:0];
    assign shifted = 10'(19'(shared_mantissa) << shift);
    assign shared_fields[14:10] = normal ? shared_exponent - 5'd1 - 5'(leading) : 5'd0;
    assign shared_fields[9:0] = shifted;
  end else begin : g_no_shared
    assign shared_fields = 15'd0;
  end

  // Kind select
  logic        sign;
  logic [14:0] fields;
  logic        round_up;

  always_comb begin
    if (norm) begin
      sign = value[25];
      fields = norm_fields;
      round_up = norm_round;
    end else if (SINGLE && single) begin
      sign = single_sign;
      fields = single_fields;
      round_up = single_round;
    end else if (SHARED && shared) begin
      sign = 1'b0;
      fields = shared_fields;
      round_up = 1'b0;
    end else begin
      sign = value[15];
      fields = value[14:0];
      round_up = 1'b0;
    end
  end

  logic        sign_5;
  logic [14:0] fields_5;
  logic        round_up_5;

  always_ff @(posedge clk) begin
    sign_5 <= sign;
    fields_5 <= fields;
    round_up_5 <= round_up;
  end

  assign half = {sign_5, fields_5 + 15'(round_up_5)};

endmodule
