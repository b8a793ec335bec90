// Three flops, one behind a clock gate, with hold buffers on a scan link and a data path.
module hold_paths_case (clk, enable, scan_en, scan_in, data_in, data_out);
 input clk;
 input enable;
 input scan_en;
 input scan_in;
 input data_in;
 output data_out;

 wire gated_clk;
 wire first_qn;
 wire link_delay;
 wire second_qn;
 wire data_delay;

 ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \first_bank[0]  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_qn));
 BUFx2_ASAP7_75t_R hold1 (.A(first_qn), .Y(link_delay));
 SDFHx1_ASAP7_75t_R second (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(link_delay), .QN(second_qn));
 BUFx4_ASAP7_75t_R hold2 (.A(second_qn), .Y(data_delay));
 SDFHx1_ASAP7_75t_R third (.CLK(clk), .D(data_delay), .SE(scan_en), .SI(second_qn), .QN(data_out));
endmodule
