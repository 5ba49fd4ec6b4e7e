// ---------------------------------------------------------------------------
// scan_broken_chain.v  Tile netlist with its second scan chain cut
// ---------------------------------------------------------------------------
module lsq_tile (clk, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;

 // Gate closed in function, opened by scan_en
 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

 // Chain 0
 SDFHx1_ASAP7_75t_L a0_reg (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L a1_reg (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_SL a2_reg (.CLK(clk), .D(low), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_L a_out (.A(a2), .Y(scan_out[0]));

 // Chain 1, whose middle flop takes SI from the tie instead of b0
 SDFHx1_ASAP7_75t_L b0_reg (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_L b1_reg (.CLK(clk), .D(b0), .SE(scan_en), .SI(low), .QN(b1));
 SDFHx1_ASAP7_75t_L b2_reg (.CLK(clk), .D(low), .SE(scan_en), .SI(b1), .QN(b2));
 INVx1_ASAP7_75t_L b_out (.A(b2), .Y(scan_out[1]));
endmodule
