module tfu_tile(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire q;
  defparam _1_.X = 1;
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \q$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
  AND2x2_ASAP7_75t_R _2_ (.A(q), .B(a), .Y(y));
endmodule
