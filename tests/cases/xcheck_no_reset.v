// ---------------------------------------------------------------------------
// xcheck_no_reset.v  Tile netlist with a control flop never reset
// ---------------------------------------------------------------------------
module lsq_tile (clk, reset_in, scan_en, test_mode, fwd_hit, fwd_young, fwd_cover, viol_hit, viol_young, drain_hit);
 input clk;
 input reset_in;
 input scan_en;
 input test_mode;
 output [2:0] fwd_hit;
 output [2:0] fwd_young;
 output [2:0] fwd_cover;
 output [1:0] viol_hit;
 output [1:0] viol_young;
 output drain_hit;

 wire reset_n;
 wire hit_n;
 wire hit;
 wire hit_next;
 wire drain_n;
 wire drain;

 // Registered reset
 SDFHx1_ASAP7_75t_L reset_reg (.CLK(clk), .D(reset_in), .SE(scan_en), .SI(reset_in), .QN(reset_n));

 // Result flag, cleared by the reset
 INVx1_ASAP7_75t_L hit_inv (.A(hit_n), .Y(hit));
 AND2x2_ASAP7_75t_L hit_and (.A(reset_n), .B(hit), .Y(hit_next));
 SDFHx1_ASAP7_75t_L hit_reg (.CLK(clk), .D(hit_next), .SE(scan_en), .SI(reset_n), .QN(hit_n));

 // Drain flag, which holds its value and has no reset
 INVx1_ASAP7_75t_L drain_inv (.A(drain_n), .Y(drain));
 SDFHx1_ASAP7_75t_L drain_reg (.CLK(clk), .D(drain), .SE(scan_en), .SI(hit_n), .QN(drain_n));

 assign fwd_hit[0] = hit;
 assign fwd_hit[1] = hit;
 assign fwd_hit[2] = hit;
 assign fwd_young[0] = hit;
 assign fwd_young[1] = hit;
 assign fwd_young[2] = hit;
 assign fwd_cover[0] = hit;
 assign fwd_cover[1] = hit;
 assign fwd_cover[2] = hit;
 assign viol_hit[0] = hit;
 assign viol_hit[1] = hit;
 assign viol_young[0] = hit;
 assign viol_young[1] = hit;
 assign drain_hit = drain;
endmodule
