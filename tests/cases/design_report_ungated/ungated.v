module ungated (input clk, input rst_n, input enable, input [9:0] d, output [9:0] q);
  wire clk_buffered;
  wire clk_gated;
  sg13g2_buf_4 root (.A(clk), .X(clk_buffered));
  sg13g2_slgcp_1 gate (.CLK(clk_buffered), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));
  sg13g2_dfrbpq_1 f0 (.CLK(clk_gated), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 f1 (.CLK(clk_gated), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 f2 (.CLK(clk_buffered), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 f3 (.CLK(clk_buffered), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 f4 (.CLK(clk_buffered), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 f5 (.CLK(clk_buffered), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 f6 (.CLK(clk_buffered), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 f7 (.CLK(clk_buffered), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_dfrbpq_1 f8 (.CLK(clk_buffered), .D(d[8]), .RESET_B(rst_n), .Q(q[8]));
  sg13g2_dfrbpq_1 f9 (.CLK(clk_buffered), .D(d[9]), .RESET_B(rst_n), .Q(q[9]));
endmodule
