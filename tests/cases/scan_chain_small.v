module scan_chain_small (core_clk,
    core_rst_n,
    in_valid,
    scan_clk,
    scan_en,
    scan_mode,
    in_ready,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input in_valid;
 input scan_clk;
 input scan_en;
 input scan_mode;
 output in_ready;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire clk_tail;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire root_clk;
 wire \u_clocking/enable_tail ;
 wire \u_clocking/u_root_mux/select_n ;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(net2));
 BUFx2_ASAP7_75t_L input3 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_L input4 (.A(in_valid),
    .Y(net4));
 INVx2_ASAP7_75t_L \u_clocking/u_root_mux/u_select_inv  (.A(scan_mode),
    .Y(\u_clocking/u_root_mux/select_n ));
 AO22x2_ASAP7_75t_L \u_clocking/u_root_mux/u_cell  (.A1(core_clk),
    .A2(\u_clocking/u_root_mux/select_n ),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(root_clk));
 ICGx2_ASAP7_75t_L \u_clocking/u_gate_tail/u_cell  (.CLK(root_clk),
    .ENA(\u_clocking/enable_tail ),
    .SE(net3),
    .GCLK(clk_tail));
 SDFHx1_ASAP7_75t_L \u_tail/count[0]$_DFF_P_  (.CLK(clk_tail),
    .D(_00_),
    .SE(net3),
    .SI(net1),
    .QN(_00_));
 HB1xp67_ASAP7_75t_L hold1 (.A(_00_),
    .Y(net5));
 XNOR2xp5_ASAP7_75t_L _10_ (.A(_00_),
    .B(_01_),
    .Y(_02_));
 SDFHx2_ASAP7_75t_L \u_tail/count[1]$_DFF_P_  (.CLK(clk_tail),
    .D(_02_),
    .SE(net3),
    .SI(net5),
    .QN(_01_));
 SDFHx1_ASAP7_75t_L \u_clocking/u_core_reset_sync/stage_1$_DFF_P_  (.CLK(root_clk),
    .D(core_rst_n),
    .SE(net3),
    .SI(_01_),
    .QN(_03_));
 INVx1_ASAP7_75t_L _11_ (.A(_03_),
    .Y(_04_));
 SDFHx1_ASAP7_75t_L \u_clocking/u_core_reset_sync/stage_2$_DFF_P_  (.CLK(root_clk),
    .D(_04_),
    .SE(net3),
    .SI(_03_),
    .QN(_05_));
 BUFx2_ASAP7_75t_L output1 (.A(_05_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_sched/state$_DFF_P_  (.CLK(root_clk),
    .D(net4),
    .SE(net3),
    .SI(net2),
    .QN(_06_));
 NAND2xp5_ASAP7_75t_L _12_ (.A(_06_),
    .B(_05_),
    .Y(_07_));
 SDFHx1_ASAP7_75t_L \u_clocking/enable_tail$_DFF_P_  (.CLK(root_clk),
    .D(_07_),
    .SE(net3),
    .SI(_06_),
    .QN(_08_));
 INVx1_ASAP7_75t_L _13_ (.A(_08_),
    .Y(\u_clocking/enable_tail ));
 SDFHx3_ASAP7_75t_L \u_head/eg_valid$_DFF_P_  (.CLK(clk_tail),
    .D(\u_clocking/enable_tail ),
    .SE(net3),
    .SI(_08_),
    .QN(_09_));
 BUFx2_ASAP7_75t_L output2 (.A(_09_),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L output3 (.A(_08_),
    .Y(net6));
 assign in_ready = net6;
endmodule
