// One registered input and one registered output behind a clock buffer.
module model_case (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clock_tree;
 wire data_buffered;
 wire capture_qn;
 wire launch_d;
 wire launch_qn;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_tree));
 BUFx2_ASAP7_75t_R input_buffer (.A(data_in),
    .Y(data_buffered));
 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clock_tree),
    .D(data_buffered),
    .QN(capture_qn));
 INVx1_ASAP7_75t_R middle_inverter (.A(capture_qn),
    .Y(launch_d));
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clock_tree),
    .D(launch_d),
    .QN(launch_qn));
 BUFx2_ASAP7_75t_R output_buffer (.A(launch_qn),
    .Y(data_out));
endmodule
