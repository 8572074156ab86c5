// ============================================================================
// activity_bad_top.v : top cut down to two shifter bits a lane
// ============================================================================
module hase_gbx (clk_host,
    host_data_0,
    host_data_1,
    host_data_2,
    host_data_3,
    line_data_0,
    line_data_1,
    line_data_2,
    line_data_3);
 input clk_host;
 input [1:0] host_data_0;
 input [1:0] host_data_1;
 input [1:0] host_data_2;
 input [1:0] host_data_3;
 output [1:0] line_data_0;
 output [1:0] line_data_1;
 output [1:0] line_data_2;
 output [1:0] line_data_3;

 wire _a00_;
 wire _a01_;
 wire _a10_;
 wire _a11_;
 wire _a20_;
 wire _a21_;
 wire _a30_;
 wire _a31_;

 DFFHQNx1_ASAP7_75t_R \g_align[0].u_lane_align.fine_q[0]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_0[0]),
    .QN(_a00_));
 DFFHQNx1_ASAP7_75t_R \g_align[0].u_lane_align.fine_q[1]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_0[1]),
    .QN(_a01_));
 DFFHQNx1_ASAP7_75t_R \g_align[1].u_lane_align.fine_q[0]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_1[0]),
    .QN(_a10_));
 DFFHQNx1_ASAP7_75t_R \g_align[1].u_lane_align.fine_q[1]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_1[1]),
    .QN(_a11_));
 DFFHQNx1_ASAP7_75t_R \g_align[2].u_lane_align.fine_q[0]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_2[0]),
    .QN(_a20_));
 DFFHQNx1_ASAP7_75t_R \g_align[2].u_lane_align.fine_q[1]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_2[1]),
    .QN(_a21_));
 DFFHQNx1_ASAP7_75t_R \g_align[3].u_lane_align.fine_q[0]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_3[0]),
    .QN(_a30_));
 DFFHQNx1_ASAP7_75t_R \g_align[3].u_lane_align.fine_q[1]$_DFF_P_  (.CLK(clk_host),
    .D(host_data_3[1]),
    .QN(_a31_));
 hase_lane u_lane0 (.clk_host(clk_host),
    .host_word({_a01_,
    _a00_}),
    .line_word({line_data_0[1],
    line_data_0[0]}));
 hase_lane u_lane1 (.clk_host(clk_host),
    .host_word({_a11_,
    _a10_}),
    .line_word({line_data_1[1],
    line_data_1[0]}));
 hase_lane u_lane2 (.clk_host(clk_host),
    .host_word({_a21_,
    _a20_}),
    .line_word({line_data_2[1],
    line_data_2[0]}));
 hase_lane u_lane3 (.clk_host(clk_host),
    .host_word({_a31_,
    _a30_}),
    .line_word({line_data_3[1],
    line_data_3[0]}));
endmodule
