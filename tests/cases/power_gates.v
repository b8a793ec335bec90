// Two gated banks of two and one bits, for the duty table's checks.
module power_gates (clk, enable_a, enable_b, data, out_a, out_b);
 input clk;
 input enable_a;
 input enable_b;
 input data;
 output out_a;
 output out_b;

 wire gated_a;
 wire gated_b;
 wire qn_a0;
 wire qn_a1;

 ICGx2_ASAP7_75t_R \clockgate$_1  (.GCLK(gated_a),
    .CLK(clk),
    .ENA(enable_a),
    .SE(1'b0));
 ICGx2_ASAP7_75t_R \clockgate$_2  (.GCLK(gated_b),
    .CLK(clk),
    .ENA(enable_b),
    .SE(1'b0));
 DFFHQNx1_ASAP7_75t_R \u_unit.count_reg[0]  (.CLK(gated_a),
    .D(data),
    .QN(qn_a0));
 DFFHQNx1_ASAP7_75t_R \u_unit.count_reg[1]  (.CLK(gated_a),
    .D(qn_a0),
    .QN(qn_a1));
 DFFHQNx1_ASAP7_75t_R \u_unit.flag_reg  (.CLK(gated_b),
    .D(data),
    .QN(out_b));
 INVx1_ASAP7_75t_R out_inverter (.A(qn_a1),
    .Y(out_a));
endmodule
