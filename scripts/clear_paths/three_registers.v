module three_registers (clk, rst_n, d, q);
  input clk, rst_n, d;
  output q;
  wire reset_q, reset_buffered, reset_b, cleared_q;

  sg13g2_dfrbp_1 source (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(reset_q), .Q_N());
  sg13g2_buf_1 buffer0 (.A(reset_q), .X(reset_buffered));
  sg13g2_buf_1 buffer1 (.A(reset_buffered), .X(reset_b));
  sg13g2_dfrbp_1 cleared (.CLK(clk), .D(d), .RESET_B(reset_b), .Q(cleared_q), .Q_N());
  sg13g2_dfrbp_1 sample (.CLK(clk), .D(cleared_q), .RESET_B(rst_n), .Q(q), .Q_N());
endmodule
