// ---------------------------------------------------------------------------
// vt_share_over.v  Tile netlist with a third of its cells SLVT
// ---------------------------------------------------------------------------
module lsq_tile (clk, a, y);
 input clk;
 input a;
 output y;

 wire a_n;
 wire a_buf;

 TAPCELL_ASAP7_75t_L tap ();
 INVx1_ASAP7_75t_L a_inv (.A(a), .Y(a_n));
 BUFx2_ASAP7_75t_SL a_drive (.A(a_n), .Y(a_buf));
 SDFHx1_ASAP7_75t_L y_reg (.CLK(clk), .D(a_buf), .SE(a), .SI(a), .QN(y));
endmodule
