// Gated scan flop behind one integrated clock gate, with and without a clock mux.
module icg_case (clk, scan_en, enable, d, scan_in, q);
  input  clk;
  input  scan_en;
  input  enable;
  input  d;
  input  scan_in;
  output q;

  wire test_enable;
  wire gated_clk;
  wire launch_n;
  wire capture_n;

  BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(test_enable));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_n));

  ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(launch_n), .SE(test_enable), .SI(scan_in), .QN(capture_n));

  BUFx2_ASAP7_75t_R u_out (.A(capture_n), .Y(q));
endmodule

module icg_mux_case (func_clk, clk, scan_en, enable, d, scan_in, q);
  input  func_clk;
  input  clk;
  input  scan_en;
  input  enable;
  input  d;
  input  scan_in;
  output q;

  wire test_enable;
  wire select_n;
  wire group_clk;
  wire gated_clk;
  wire launch_n;
  wire capture_n;

  BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(test_enable));

  // Clock mux as in the block: scan_en selects clk over func_clk
  INVx1_ASAP7_75t_R u_select_inv (.A(test_enable), .Y(select_n));
  AO22x2_ASAP7_75t_R u_mux (.A1(clk), .A2(test_enable), .B1(func_clk), .B2(select_n), .Y(group_clk));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(group_clk), .D(d), .QN(launch_n));

  ICGx2_ASAP7_75t_R u_icg (.CLK(group_clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(launch_n), .SE(test_enable), .SI(scan_in), .QN(capture_n));

  BUFx2_ASAP7_75t_R u_out (.A(capture_n), .Y(q));
endmodule

module icg_shift_case (func_clk, clk, shift_enable, scan_en, enable, d, scan_in, q);
  input  func_clk;
  input  clk;
  input  shift_enable;
  input  scan_en;
  input  enable;
  input  d;
  input  scan_in;
  output q;

  wire shift_clk;
  wire shift_test_enable;
  wire test_enable;
  wire select_n;
  wire group_clk;
  wire gated_clk;
  wire launch_n;
  wire capture_n;

  // Shift clock gate as in the block's test clocks, SE tied low
  TIELOx1_ASAP7_75t_R u_shift_test_tie (.L(shift_test_enable));
  ICGx2_ASAP7_75t_R u_shift_gate (.CLK(clk), .ENA(shift_enable), .SE(shift_test_enable), .GCLK(shift_clk));

  BUFx2_ASAP7_75t_R u_scan_en_buf (.A(scan_en), .Y(test_enable));

  INVx1_ASAP7_75t_R u_select_inv (.A(test_enable), .Y(select_n));
  AO22x2_ASAP7_75t_R u_mux (.A1(shift_clk), .A2(test_enable), .B1(func_clk), .B2(select_n), .Y(group_clk));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(group_clk), .D(d), .QN(launch_n));

  ICGx2_ASAP7_75t_R u_icg (.CLK(group_clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(launch_n), .SE(test_enable), .SI(scan_in), .QN(capture_n));

  BUFx2_ASAP7_75t_R u_out (.A(capture_n), .Y(q));
endmodule
