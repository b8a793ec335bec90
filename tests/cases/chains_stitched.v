// Sixteen two-cell scan chains in four clock groups, with a buffer on chain 0 and an inverter inside chain 1.
module chain_case (pclk, scan_clk, scan_en, data_in, scan_in, scan_out);
 input pclk;
 input scan_clk;
 input scan_en;
 input data_in;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire select_n0;
 wire select_n1;
 wire select_n2;
 wire select_n3;
 wire group_clock0;
 wire group_clock1;
 wire group_clock2;
 wire group_clock3;
 wire group_tree0;
 wire group_tree1;
 wire group_tree2;
 wire group_tree3;
 wire chain0_head;
 wire chain1_link;
 wire plain_q0;
 wire plain_q1;
 wire chain0_q0;
 wire chain1_q0;
 wire chain2_q0;
 wire chain3_q0;
 wire chain4_q0;
 wire chain5_q0;
 wire chain6_q0;
 wire chain7_q0;
 wire chain8_q0;
 wire chain9_q0;
 wire chain10_q0;
 wire chain11_q0;
 wire chain12_q0;
 wire chain13_q0;
 wire chain14_q0;
 wire chain15_q0;

 INVx1_ASAP7_75t_R \u_test_clocks.u_group_mux0.u_select_inv  (.A(scan_en),
    .Y(select_n0));
 AO22x2_ASAP7_75t_R \u_test_clocks.u_group_mux0.u_mux  (.A1(scan_clk),
    .A2(scan_en),
    .B1(pclk),
    .B2(select_n0),
    .Y(group_clock0));
 BUFx4_ASAP7_75t_R clock_buffer0 (.A(group_clock0),
    .Y(group_tree0));
 INVx1_ASAP7_75t_R \u_test_clocks.u_group_mux1.u_select_inv  (.A(scan_en),
    .Y(select_n1));
 AO22x2_ASAP7_75t_R \u_test_clocks.u_group_mux1.u_mux  (.A1(scan_clk),
    .A2(scan_en),
    .B1(pclk),
    .B2(select_n1),
    .Y(group_clock1));
 BUFx4_ASAP7_75t_R clock_buffer1 (.A(group_clock1),
    .Y(group_tree1));
 INVx1_ASAP7_75t_R \u_test_clocks.u_group_mux2.u_select_inv  (.A(scan_en),
    .Y(select_n2));
 AO22x2_ASAP7_75t_R \u_test_clocks.u_group_mux2.u_mux  (.A1(scan_clk),
    .A2(scan_en),
    .B1(pclk),
    .B2(select_n2),
    .Y(group_clock2));
 BUFx4_ASAP7_75t_R clock_buffer2 (.A(group_clock2),
    .Y(group_tree2));
 INVx1_ASAP7_75t_R \u_test_clocks.u_group_mux3.u_select_inv  (.A(scan_en),
    .Y(select_n3));
 AO22x2_ASAP7_75t_R \u_test_clocks.u_group_mux3.u_mux  (.A1(scan_clk),
    .A2(scan_en),
    .B1(pclk),
    .B2(select_n3),
    .Y(group_clock3));
 BUFx4_ASAP7_75t_R clock_buffer3 (.A(group_clock3),
    .Y(group_tree3));
 BUFx2_ASAP7_75t_R scan_in0_buffer (.A(scan_in[0]),
    .Y(chain0_head));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_q0),
    .Y(chain1_link));
 SDFHx1_ASAP7_75t_R \u_core.chain0_reg[0]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain0_head),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain0_reg[1]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.chain1_reg[0]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain1_reg[1]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain1_link),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_core.chain2_reg[0]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain2_reg[1]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain2_q0),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_core.chain3_reg[0]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain3_reg[1]$_DFF_P_  (.CLK(group_tree0),
    .D(data_in),
    .SE(scan_en),
    .SI(chain3_q0),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_core.chain4_reg[0]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain4_reg[1]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(chain4_q0),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_core.chain5_reg[0]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain5_reg[1]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(chain5_q0),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_core.chain6_reg[0]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain6_reg[1]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(chain6_q0),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_core.chain7_reg[0]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain7_reg[1]$_DFF_P_  (.CLK(group_tree1),
    .D(data_in),
    .SE(scan_en),
    .SI(chain7_q0),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_core.chain8_reg[0]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain8_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain8_reg[1]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain8_q0),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_core.chain9_reg[0]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain9_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain9_reg[1]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain9_q0),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_core.chain10_reg[0]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain10_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain10_reg[1]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain10_q0),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_core.chain11_reg[0]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain11_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain11_reg[1]$_DFF_P_  (.CLK(group_tree2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain11_q0),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_core.chain12_reg[0]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain12_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain12_reg[1]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain12_q0),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_core.chain13_reg[0]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain13_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain13_reg[1]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain13_q0),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_core.chain14_reg[0]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain14_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain14_reg[1]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain14_q0),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_core.chain15_reg[0]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain15_q0));
 SDFHx1_ASAP7_75t_R \u_core.chain15_reg[1]$_DFF_P_  (.CLK(group_tree3),
    .D(data_in),
    .SE(scan_en),
    .SI(chain15_q0),
    .QN(scan_out[15]));
 DFFHQNx1_ASAP7_75t_R \u_prst_sync.u_stage0  (.CLK(group_tree0),
    .D(data_in),
    .QN(plain_q0));
 DFFHQNx1_ASAP7_75t_R \u_prst_sync.u_stage1  (.CLK(group_tree0),
    .D(plain_q0),
    .QN(plain_q1));
endmodule
