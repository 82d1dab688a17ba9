module top (clk, rst_n, a, b, c, d, e, f, g, h, q_and, q_wide, q_busy, q_keep);
  input clk, rst_n, a, b, c, d, e, f, g, h;
  output q_and, q_wide, q_busy, q_keep;
  wire p_and, p_and_x, p_wide0, p_wide1, p_wide, p_wide_x, p_or, p_or_x;
  sg13g2_and2_1 _20_ (.X(p_and), .A(a), .B(b));
  sg13g2_xor2_1 _21_ (.X(p_and_x), .A(p_and), .B(c));
  sg13g2_and3_1 _22_ (.X(p_wide0), .A(a), .B(b), .C(c));
  sg13g2_and3_1 _23_ (.X(p_wide1), .A(e), .B(f), .C(g));
  sg13g2_and2_1 _24_ (.X(p_wide), .A(p_wide0), .B(p_wide1));
  sg13g2_xor2_1 _25_ (.X(p_wide_x), .A(p_wide), .B(c));
  sg13g2_or2_1 _26_ (.X(p_or), .A(c), .B(d));
  sg13g2_xor2_1 _27_ (.X(p_or_x), .A(p_or), .B(a));
  sg13g2_dfrbpq_1 r_and (.Q(q_and), .CLK(clk), .D(p_and_x), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_wide (.Q(q_wide), .CLK(clk), .D(p_wide_x), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_busy (.Q(q_busy), .CLK(clk), .D(p_or_x), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_keep (.Q(q_keep), .CLK(clk), .D(p_or), .RESET_B(rst_n));
endmodule
