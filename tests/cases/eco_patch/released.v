module top (clk, rst_n, a, b, c, d, e, f, g, h, q_and, q_wide, q_busy, q_keep);
  input clk, rst_n, a, b, c, d, e, f, g, h;
  output q_and, q_wide, q_busy, q_keep;
  wire n_and, n_wide0, n_wide1, n_wide, n_or;
  sg13g2_and2_1 g1 (.X(n_and), .A(a), .B(b));
  sg13g2_and3_1 g2 (.X(n_wide0), .A(a), .B(b), .C(c));
  sg13g2_and3_1 g3 (.X(n_wide1), .A(e), .B(f), .C(g));
  sg13g2_and2_1 g4 (.X(n_wide), .A(n_wide0), .B(n_wide1));
  sg13g2_or2_1 g5 (.X(n_or), .A(c), .B(d));
  sg13g2_dfrbpq_1 r_and (.Q(q_and), .CLK(clk), .D(n_and), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_wide (.Q(q_wide), .CLK(clk), .D(n_wide), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_busy (.Q(q_busy), .CLK(clk), .D(n_or), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 r_keep (.Q(q_keep), .CLK(clk), .D(n_or), .RESET_B(rst_n));
endmodule
