module lemur_rpd (core_clk,
    dec_valid,
    hdr_valid,
    hdr_data);
 input core_clk;
 output dec_valid;
 input hdr_valid;
 input [1:0] hdr_data;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire clock_leaf_core_0;

 BUFx4_ASAP7_75t_R clock_buffer_core_0 (.A(core_clk),
    .Y(clock_leaf_core_0));
 AND2x2_ASAP7_75t_R _100_ (.A(hdr_valid),
    .B(hdr_data[0]),
    .Y(_000_));
 INVx1_ASAP7_75t_R _101_ (.A(hdr_data[1]),
    .Y(_001_));
 OR2x2_ASAP7_75t_R _102_ (.A(_000_),
    .B(_003_),
    .Y(_002_));
 BUFx2_ASAP7_75t_R _103_ (.A(hdr_valid),
    .Y(_003_));
 DFFHQNx1_ASAP7_75t_R \u_decision.valid$_DFF_P_  (.CLK(clock_leaf_core_0),
    .D(_002_),
    .QN(dec_valid));
 fakeram7_64x256 \u_decision.u_map.u_macro  (.clk(clock_leaf_core_0),
    .rd_out({_005_,
    _004_}));
endmodule
