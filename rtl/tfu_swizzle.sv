// Output channel selection, the last step before the output buffer
module tfu_swizzle
  import tfu_pkg::*;
(
  input  logic [3:0][15:0] channels,
  input  logic [11:0]      swizzle,
  output logic [63:0]      texel
);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (swizzle[3*c +: 3])
        SWZ_R: texel[16*c +: 16] = channels[0];
        SWZ_G: texel[16*c +: 16] = channels[1];
        SWZ_B: texel[16*c +: 16] = channels[2];
        SWZ_A: texel[16*c +: 16] = channels[3];
        SWZ_ONE: texel[16*c +: 16] = HALF_ONE;
        default: texel[16*c +: 16] = HALF_ZERO;
      endcase
    end
  end

endmodule
