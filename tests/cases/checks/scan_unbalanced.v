// ============================================================================
// scan_unbalanced.v  Eight scan chains, chain 3 two flops longer
// ============================================================================
module davos_ssd (core_clk, ts_clk, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input ts_clk;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] first_qn;
  wire [7:0] second_qn;
  wire lockup_q;
  wire [1:0] extra_qn;

  SDFHx1_ASAP7_75t_L \u_chain_0.stage_0  (.CLK(ts_clk),   .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn[0]));
  DLLx1_ASAP7_75t_R  scan_lockup_0_0      (.CLK(ts_clk),   .D(first_qn[0]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L \u_chain_0.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(lockup_q), .QN(second_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain_1.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain_1.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[1]), .QN(second_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain_2.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first_qn[2]));
  SDFHx1_ASAP7_75t_L \u_chain_2.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[2]), .QN(second_qn[2]));
  SDFHx1_ASAP7_75t_L \u_chain_3.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first_qn[3]));
  SDFHx1_ASAP7_75t_L \u_chain_3.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[3]), .QN(extra_qn[0]));
  SDFHx1_ASAP7_75t_L \u_chain_3.stage_2  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(extra_qn[0]), .QN(extra_qn[1]));
  SDFHx1_ASAP7_75t_L \u_chain_3.stage_3  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(extra_qn[1]), .QN(second_qn[3]));
  SDFHx1_ASAP7_75t_L \u_chain_4.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first_qn[4]));
  SDFHx1_ASAP7_75t_L \u_chain_4.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[4]), .QN(second_qn[4]));
  SDFHx1_ASAP7_75t_L \u_chain_5.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first_qn[5]));
  SDFHx1_ASAP7_75t_L \u_chain_5.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[5]), .QN(second_qn[5]));
  SDFHx1_ASAP7_75t_L \u_chain_6.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first_qn[6]));
  SDFHx1_ASAP7_75t_L \u_chain_6.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[6]), .QN(second_qn[6]));
  SDFHx1_ASAP7_75t_L \u_chain_7.stage_0  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first_qn[7]));
  SDFHx1_ASAP7_75t_L \u_chain_7.stage_1  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_qn[7]), .QN(second_qn[7]));
  BUFx2_ASAP7_75t_L  scan_out_driver [7:0] (.A(second_qn), .Y(scan_out));
endmodule
