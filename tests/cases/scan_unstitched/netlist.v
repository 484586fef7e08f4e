module lemur_rpd (scan_in, scan_out, scan_en, clk);
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  input clk;
  wire first_q;
  wire second_q;
  wire stray_q;
  wire spare_0_low;
  SDFHx1_ASAP7_75t_L u_first (.CLK(clk), .D(stray_q), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_L u_second (.CLK(clk), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_q));
  BUFx2_ASAP7_75t_L u_out (.A(second_q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_stray (.CLK(clk), .D(second_q), .SE(scan_en), .SI(spare_0_low), .QN(stray_q));
  TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));
  BUFx4f_ASAP7_75t_L spare_0_buf (.A(spare_0_low));
  INVx2_ASAP7_75t_L spare_0_inv_0 (.A(spare_0_low), .Y());
  SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(clk), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low), .QN());
endmodule
