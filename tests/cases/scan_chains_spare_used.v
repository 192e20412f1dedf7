// Scan chain test case: a spare flip-flop whose Q drives a load

module sic (clk_core, clk_axi, clk_conv, rst_core_n, rst_axi_n, rst_conv_n,
            data_in, data_out, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_axi;
  input clk_conv;
  input rst_core_n;
  input rst_axi_n;
  input rst_conv_n;
  input data_in;
  output data_out;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire high;
  wire low;
  wire core_rst_n;
  wire gated_clk;
  wire \c0.q[0] ;
  wire \c0.q[1] ;
  wire c2_q0;
  wire c2_buf;
  wire c2_delay;
  wire c3_q0;
  wire c3_qn1;
  wire c3_q2;
  wire c3_inv_a;
  wire c3_inv_b;
  wire c4_q0;
  wire c5_q0;
  wire c5_q1;
  wire c5_lock;
  wire c5_q2;
  wire c6_q0;
  wire c6_q1;
  wire c7_q0;
  wire c7_inv_a;
  wire c7_q1;
  wire spare_c00_lo;
  wire spare_c00_hi;
  wire spare_c01_lo;
  wire spare_c01_hi;
  wire spare_c01_q;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // Chain 0: three flip-flops
  sg13g2_sdfrbpq_1 \c0.flop[0]$_DFF_PN0_  (.CLK(clk_core), .D(data_in), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(\c0.q[0] ));
  sg13g2_sdfrbpq_1 \c0.flop[1]$_DFF_PN0_  (.CLK(clk_core), .D(\c0.q[0] ), .RESET_B(high), .SCD(\c0.q[0] ), .SCE(scan_en), .Q(\c0.q[1] ));
  sg13g2_sdfrbp_1 \c0.flop[2]$_DFF_PN0_  (.CLK(clk_core), .D(\c0.q[1] ), .RESET_B(high), .SCD(\c0.q[1] ), .SCE(scan_en), .Q(scan_out[0]), .Q_N());

  // Chain 1: one flip-flop
  sg13g2_sdfrbpq_1 c1_flop0 (.CLK(clk_core), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));

  // Chain 2: a buffer and a hold delay between the flip-flops
  sg13g2_sdfrbpq_1 c2_flop0 (.CLK(clk_core), .D(data_in), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_q0));
  sg13g2_buf_1 c2_buffer (.A(c2_q0), .X(c2_buf));
  sg13g2_dlygate4sd3_1 c2_hold (.A(c2_buf), .X(c2_delay));
  sg13g2_sdfrbpq_1 c2_flop1 (.CLK(clk_core), .D(c2_q0), .RESET_B(high), .SCD(c2_delay), .SCE(scan_en), .Q(scan_out[2]));

  // Chain 3: one link from Q_N and one through two inverters
  sg13g2_sdfrbpq_1 c3_flop0 (.CLK(clk_core), .D(data_in), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_q0));
  sg13g2_sdfrbp_1 c3_flop1 (.CLK(clk_core), .D(c3_q0), .RESET_B(high), .SCD(c3_q0), .SCE(scan_en), .Q(), .Q_N(c3_qn1));
  sg13g2_sdfrbpq_1 c3_flop2 (.CLK(clk_core), .D(c3_qn1), .RESET_B(high), .SCD(c3_qn1), .SCE(scan_en), .Q(c3_q2));
  sg13g2_inv_1 c3_inverter0 (.A(c3_q2), .Y(c3_inv_a));
  sg13g2_inv_1 c3_inverter1 (.A(c3_inv_a), .Y(c3_inv_b));
  sg13g2_sdfrbpq_1 c3_flop3 (.CLK(clk_core), .D(c3_q2), .RESET_B(high), .SCD(c3_inv_b), .SCE(scan_en), .Q(scan_out[3]));

  // Chain 4: a gated clock that scan_en opens
  sg13g2_slgcp_1 c4_gate (.CLK(clk_core), .GATE(low), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 c4_flop0 (.CLK(gated_clk), .D(data_in), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(c4_q0));
  sg13g2_sdfrbpq_1 c4_flop1 (.CLK(gated_clk), .D(c4_q0), .RESET_B(high), .SCD(c4_q0), .SCE(scan_en), .Q(scan_out[4]));

  // Chain 5: from clk_core to clk_axi through a lockup latch
  sg13g2_sdfrbpq_1 c5_flop0 (.CLK(clk_core), .D(data_in), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(c5_q0));
  sg13g2_sdfrbpq_1 c5_flop1 (.CLK(clk_core), .D(c5_q0), .RESET_B(high), .SCD(c5_q0), .SCE(scan_en), .Q(c5_q1));
  sg13g2_dllrq_1 c5_lockup (.D(c5_q1), .GATE_N(clk_core), .RESET_B(high), .Q(c5_lock));
  sg13g2_sdfrbpq_1 c5_flop2 (.CLK(clk_axi), .D(c5_q1), .RESET_B(high), .SCD(c5_lock), .SCE(scan_en), .Q(c5_q2));
  sg13g2_sdfrbpq_1 c5_flop3 (.CLK(clk_axi), .D(c5_q2), .RESET_B(high), .SCD(c5_q2), .SCE(scan_en), .Q(scan_out[5]));

  // Chain 6: a reset that scan_en holds inactive
  sg13g2_or2_1 c6_reset (.A(rst_core_n), .B(scan_en), .X(core_rst_n));
  sg13g2_sdfrbpq_1 c6_flop0 (.CLK(clk_core), .D(data_in), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(c6_q0));
  sg13g2_sdfrbpq_1 c6_flop1 (.CLK(clk_core), .D(c6_q0), .RESET_B(core_rst_n), .SCD(c6_q0), .SCE(scan_en), .Q(c6_q1));
  sg13g2_sdfrbpq_1 c6_flop2 (.CLK(clk_core), .D(c6_q1), .RESET_B(core_rst_n), .SCD(c6_q1), .SCE(scan_en), .Q(scan_out[6]));

  // Chain 7: converter clock, an inverter before and after the last flip-flop
  sg13g2_sdfrbpq_1 c7_flop0 (.CLK(clk_conv), .D(data_in), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(c7_q0));
  sg13g2_inv_1 c7_inverter0 (.A(c7_q0), .Y(c7_inv_a));
  sg13g2_sdfrbpq_1 c7_flop1 (.CLK(clk_conv), .D(c7_q0), .RESET_B(high), .SCD(c7_inv_a), .SCE(scan_en), .Q(c7_q1));
  sg13g2_inv_1 c7_inverter1 (.A(c7_q1), .Y(scan_out[7]));

  // Spares for metal-only fixes, tied through their own tie cells: the first
  // with Q open, the second with Q driving a buffer
  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_lo));
  sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_hi));
  sg13g2_sdfrbpq_1 spare_c00_sdfrbpq_0 (.CLK(spare_c00_lo), .D(spare_c00_lo), .RESET_B(spare_c00_hi), .SCD(spare_c00_lo), .SCE(spare_c00_lo), .Q());
  sg13g2_tielo spare_c01_tielo_0 (.L_LO(spare_c01_lo));
  sg13g2_tiehi spare_c01_tiehi_0 (.L_HI(spare_c01_hi));
  sg13g2_sdfrbpq_1 spare_c01_sdfrbpq_0 (.CLK(spare_c01_lo), .D(spare_c01_lo), .RESET_B(spare_c01_hi), .SCD(spare_c01_lo), .SCE(spare_c01_lo), .Q(spare_c01_q));
  sg13g2_buf_1 spare_c01_load (.A(spare_c01_q), .X());

  // Functional output
  sg13g2_and2_1 data_and (.A(c6_q1), .B(c2_q0), .X(data_out));
endmodule
