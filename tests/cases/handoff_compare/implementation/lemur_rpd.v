module lemur_rpd (core_clk,
    dec_valid,
    hdr_valid,
    hdr_data);
 input core_clk;
 output dec_valid;
 input hdr_valid;
 input [1:0] hdr_data;

 wire _010_;
 wire _011_;
 wire _012_;
 wire clock_leaf_core_1;

 BUFx6f_ASAP7_75t_R clock_buffer_core_1 (.A(core_clk),
    .Y(clock_leaf_core_1));
 NAND2xp5_ASAP7_75t_SL _200_ (.A(hdr_valid),
    .B(hdr_data[0]),
    .Y(_010_));
 NAND2xp5_ASAP7_75t_SL _201_ (.A(_010_),
    .B(hdr_data[1]),
    .Y(_011_));
 DFFHQNx2_ASAP7_75t_SL \u_decision.valid$_DFF_P_  (.CLK(clock_leaf_core_1),
    .D(_011_),
    .QN(dec_valid));
 fakeram7_64x256 \u_decision.u_map.u_macro  (.clk(clock_leaf_core_1),
    .rd_out({_012_,
    _012_}));
endmodule
