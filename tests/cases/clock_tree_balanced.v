// Clock tree test case: three branches of three buffers, one SRAM on the last

module sic (clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output q;

  wire root;
  wire high;
  wire branch0_0;
  wire branch0_1;
  wire branch0_2;
  wire q0;
  wire branch1_0;
  wire branch1_1;
  wire branch1_2;
  wire q1;
  wire branch2_0;
  wire branch2_1;
  wire branch2_2;
  wire q2;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_buf_8 clock_root (.A(clk_core), .X(root));
  sg13g2_buf_1 branch0_buffer0 (.A(root), .X(branch0_0));
  sg13g2_buf_1 branch0_buffer1 (.A(branch0_0), .X(branch0_1));
  sg13g2_buf_1 branch0_buffer2 (.A(branch0_1), .X(branch0_2));
  sg13g2_dfrbpq_1 flop0 (.CLK(branch0_2), .D(d), .RESET_B(high), .Q(q0));
  sg13g2_buf_1 branch1_buffer0 (.A(root), .X(branch1_0));
  sg13g2_buf_1 branch1_buffer1 (.A(branch1_0), .X(branch1_1));
  sg13g2_buf_1 branch1_buffer2 (.A(branch1_1), .X(branch1_2));
  sg13g2_dfrbpq_1 flop1 (.CLK(branch1_2), .D(q0), .RESET_B(high), .Q(q1));
  sg13g2_buf_1 branch2_buffer0 (.A(root), .X(branch2_0));
  sg13g2_buf_1 branch2_buffer1 (.A(branch2_0), .X(branch2_1));
  sg13g2_buf_1 branch2_buffer2 (.A(branch2_1), .X(branch2_2));
  sg13g2_dfrbpq_1 flop2 (.CLK(branch2_2), .D(q1), .RESET_B(high), .Q(q2));
  RM_IHPSG13_1P_64x64_c2_bm_bist memory (.A_CLK(branch2_2), .A_MEN(high), .A_WEN(d), .A_REN(high));
  sg13g2_buf_1 output_buffer (.A(q2), .X(q));
endmodule
