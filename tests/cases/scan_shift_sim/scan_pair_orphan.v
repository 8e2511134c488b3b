// Known-bad copy of scan_pair.v: flop b2 is left off chain 1.
module scan_pair (clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a1_buf;
 wire a2_qn;
 wire a3_qn;
 wire a3_inv;
 wire a4_qn;
 wire a_d1;
 wire a_d2;
 wire b_clk;
 wire b_enable;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;
 wire b3_qn;
 wire b4_qn;
 wire b_d3;
 wire chain0_in;
 wire sync_qn;
 wire \a_stage[0] ;

 // CHAIN 0
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R \a_stage[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(chain0_in));
 AND2x2_ASAP7_75t_R a_gate1 (.A(a0_qn),
    .B(rst_n),
    .Y(a_d1));
 SDFHx1_ASAP7_75t_L \a_stage[1]$_DFF_P_  (.CLK(clk),
    .D(a_d1),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_qn));
 BUFx2_ASAP7_75t_R a_hold (.A(a1_qn),
    .Y(a1_buf));
 NOR2x1_ASAP7_75t_R a_gate2 (.A(a1_qn),
    .B(a0_qn),
    .Y(a_d2));
 SDFHx2_ASAP7_75t_R \a_stage[2]$_DFF_P_  (.CLK(clk),
    .D(a_d2),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_buf));
 SDFHx1_ASAP7_75t_R \a_stage[3]$_DFF_P_  (.CLK(clk),
    .D(a2_qn),
    .QN(a3_qn),
    .SE(scan_en),
    .SI(a2_qn));
 INVx1_ASAP7_75t_R a_invert (.A(a3_qn),
    .Y(a3_inv));
 SDFHx1_ASAP7_75t_R \a_stage[4]$_DFF_P_  (.CLK(clk),
    .D(a3_qn),
    .QN(a4_qn),
    .SE(scan_en),
    .SI(a3_inv));
 BUFx2_ASAP7_75t_R out_buffer (.A(a4_qn),
    .Y(scan_out[0]));

 // CHAIN 1
 ICGx2_ASAP7_75t_R b_gate (.CLK(clk),
    .ENA(b_enable),
    .SE(scan_en),
    .GCLK(b_clk));
 AND2x2_ASAP7_75t_R b_enable_gate (.A(data_in),
    .B(rst_n),
    .Y(b_enable));
 SDFHx1_ASAP7_75t_R b0 (.CLK(b_clk),
    .D(a4_qn),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b1 (.CLK(b_clk),
    .D(b0_qn),
    .QN(b1_qn),
    .SE(scan_en),
    .SI(b0_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(b_clk),
    .D(b1_qn),
    .QN(b2_qn),
    .SE(scan_en),
    .SI(data_in));
 XOR2xp5_ASAP7_75t_R b_gate3 (.A(b2_qn),
    .B(rst_n),
    .Y(b_d3));
 SDFHx1_ASAP7_75t_R b3 (.CLK(b_clk),
    .D(b_d3),
    .QN(b3_qn),
    .SE(scan_en),
    .SI(b1_qn));
 SDFHx1_ASAP7_75t_R b4 (.CLK(b_clk),
    .D(b3_qn),
    .QN(b4_qn),
    .SE(scan_en),
    .SI(b3_qn));
 assign scan_out[1] = b4_qn;

 // OFF CHAIN
 DFFHQNx1_ASAP7_75t_L sync_stage1 (.CLK(clk),
    .D(data_in),
    .QN(sync_qn));
 INVx1_ASAP7_75t_R data_invert (.A(sync_qn),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
