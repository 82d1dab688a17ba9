module top (clk, rst_n, a, b, c, d, e, f, g, h, q_and, q_wide, q_busy, q_keep);
  input clk, rst_n, a, b, c, d, e, f, g, h;
  output q_and, q_wide, q_busy, q_keep;
  wire l_and, l_wide0, l_wide1, l_wide, l_or, l_a;
  sg13g2_buf_1 input1 (.X(l_a), .A(a));
  sg13g2_and2_1 _10_ (.X(l_and), .A(l_a), .B(b));
  sg13g2_and3_1 _11_ (.X(l_wide0), .A(l_a), .B(b), .C(c));
  sg13g2_and3_1 _12_ (.X(l_wide1), .A(e), .B(f), .C(g));
  sg13g2_and2_1 _13_ (.X(l_wide), .A(l_wide0), .B(l_wide1));
  sg13g2_or2_1 _14_ (.X(l_or), .A(c), .B(d));
  sg13g2_dfrbpq_1 r_and (.Q(q_and), .CLK(clk), .D(l_and), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_wide (.Q(q_wide), .CLK(clk), .D(l_wide), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_busy (.Q(q_busy), .CLK(clk), .D(l_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_keep (.Q(q_keep), .CLK(clk), .D(l_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_or2 (.Q(), .CLK(clk), .D(l_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_or3 (.Q(), .CLK(clk), .D(l_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_or4 (.Q(), .CLK(clk), .D(l_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_or5 (.Q(), .CLK(clk), .D(l_or), .RESET_B(rst_n));
endmodule
