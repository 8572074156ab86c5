// ============================================================================
// activity_bad_lane.v : partition cut down to two parity registers
// ============================================================================
module hase_lane (clk_host,
    host_word,
    line_word);
 input clk_host;
 input [1:0] host_word;
 output [1:0] line_word;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;

 XOR2x1_ASAP7_75t_R _11_ (.A(host_word[0]),
    .B(host_word[1]),
    .Y(_01_));
 DFFHQNx1_ASAP7_75t_R \u_staging.g_entry[0].entry_q[120]$_DFF_P_  (.CLK(clk_host),
    .D(_01_),
    .QN(_02_));
 FAx1_ASAP7_75t_R _12_ (.A(_02_),
    .B(host_word[0]),
    .CI(host_word[1]),
    .CON(_04_),
    .SN(_03_));
 DFFHQNx1_ASAP7_75t_R \u_encoder.code_q[127]$_DFF_P_  (.CLK(clk_host),
    .D(_03_),
    .QN(_05_));
 INVx1_ASAP7_75t_R _13_ (.A(_02_),
    .Y(line_word[0]));
 NOR2x1_ASAP7_75t_R _14_ (.A(_05_),
    .B(_04_),
    .Y(line_word[1]));
endmodule
