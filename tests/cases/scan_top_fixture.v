// Scan fixture of the top around four partitions
module brt_top (phy_clk, ahb_clk, phy_rst_n, ahb_rst_n, scan_en, test_mode, scan_in, scan_out);
 input phy_clk;
 input ahb_clk;
 input phy_rst_n;
 input ahb_rst_n;
 input scan_en;
 input test_mode;
 input [17:0] scan_in;
 output [17:0] scan_out;
 wire enable_low;
 wire phy_gated;
 wire ahb_gated;
 wire phy_clk_buffered;
 wire part0_in0;
 wire part1_in5_inverted;
 wire part1_in5;
 wire part1_out6;
 wire chain16_q0;
 wire chain16_q1;
 wire chain16_n1;
 wire chain16_q2;
 wire chain17_q0;
 wire chain17_q1;
 wire ahb_logic;
 wire sync_q;

 // Clock gates held shut, so that only scan_en opens them
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable_low));
 ICGx1_ASAP7_75t_R \u_phy_gate.u_icg  (.CLK(phy_clk), .ENA(enable_low), .SE(scan_en), .GCLK(phy_gated));
 ICGx1_ASAP7_75t_R \u_ahb_gate.u_icg  (.CLK(ahb_clk), .ENA(enable_low), .SE(scan_en), .GCLK(ahb_gated));
 BUFx2_ASAP7_75t_L phy_clk_buffer (.A(phy_clk), .Y(phy_clk_buffered));

 // Reset synchroniser stage, kept off the chains
 DFFASRHQNx1_ASAP7_75t_L \u_phy_rst_sync.release_stage[0]$_DFF_PN0_  (.CLK(phy_gated), .D(1'b1), .RESETN(phy_rst_n), .SETN(1'b1), .QN(sync_q));

 // Partitions, one chain entering through a buffer, one through two inverters, one leaving through a buffer
 BUFx2_ASAP7_75t_L scan_in0_buffer (.A(scan_in[0]), .Y(part0_in0));
 INVx1_ASAP7_75t_SL scan_in5_inverter (.A(scan_in[5]), .Y(part1_in5_inverted));
 INVx2_ASAP7_75t_L part1_in5_inverter (.A(part1_in5_inverted), .Y(part1_in5));
 BUFx2_ASAP7_75t_L scan_out6_buffer (.A(part1_out6), .Y(scan_out[6]));
 brt_part u_part0 (.clk(phy_clk_buffered), .rst_n(phy_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], part0_in0}), .scan_out(scan_out[3:0]));
 brt_part u_part1 (.clk(phy_clk_buffered), .rst_n(phy_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[7:6], part1_in5, scan_in[4]}), .scan_out({scan_out[7], part1_out6, scan_out[5:4]}));
 brt_part u_part2 (.clk(phy_clk_buffered), .rst_n(phy_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
 brt_part u_part3 (.clk(phy_clk_buffered), .rst_n(phy_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));

 // Chain 16 with an inverter between its second and third flop
 SDFHx1_ASAP7_75t_L \u_seq.state_q[0]$_DFF_P_  (.CLK(phy_gated), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_q0));
 SDFHx1_ASAP7_75t_L \u_seq.state_q[1]$_DFF_P_  (.CLK(phy_gated), .D(1'b0), .SE(scan_en), .SI(chain16_q0), .QN(chain16_q1));
 INVx1_ASAP7_75t_L chain16_inverter (.A(chain16_q1), .Y(chain16_n1));
 SDFHx2_ASAP7_75t_SL \u_seq.state_q[2]$_DFF_P_  (.CLK(phy_gated), .D(1'b0), .SE(scan_en), .SI(chain16_n1), .QN(chain16_q2));
 BUFx2_ASAP7_75t_L scan_out16_buffer (.A(chain16_q2), .Y(scan_out[16]));

 // Chain 17, whose first flop also feeds logic
 SDFHx1_ASAP7_75t_L \u_ahb.ready_q$_DFF_P_  (.CLK(ahb_gated), .D(ahb_logic), .SE(scan_en), .SI(scan_in[17]), .QN(chain17_q0));
 NAND2xp5_ASAP7_75t_L ahb_nand (.A(chain17_q0), .B(ahb_rst_n), .Y(ahb_logic));
 SDFHx1_ASAP7_75t_L \u_ahb.response_q$_DFF_P_  (.CLK(ahb_gated), .D(ahb_logic), .SE(scan_en), .SI(chain17_q0), .QN(chain17_q1));
 assign scan_out[17] = chain17_q1;
endmodule
