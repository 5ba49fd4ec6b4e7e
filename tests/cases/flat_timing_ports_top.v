// ---------------------------------------------------------------------------
// flat_timing_ports_top.v  Small top with the ports of the top's SDC
// ---------------------------------------------------------------------------
module lsq_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out,
                agu_a, dc_store_ready, dc_miss_start, dc_miss_done, dc_store_valid,
                fwd_y, viol_hit, disp_valid, disp_ready, rob_commit,
                ring_si, ring_shift, ring_capture, ring_update, ring_so);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input [6:0] scan_in;
 output [6:0] scan_out;
 input agu_a;
 input dc_store_ready;
 input dc_miss_start;
 input dc_miss_done;
 output dc_store_valid;
 output [7:0] fwd_y;
 output viol_hit;
 input disp_valid;
 output disp_ready;
 input rob_commit;
 input ring_si;
 input ring_shift;
 input ring_capture;
 input ring_update;
 output ring_so;

 wire spare_n;

 lsq_tile u_tile0 (.clk(clk), .a(agu_a), .y(fwd_y[0]));
 lsq_tile u_tile1 (.clk(clk), .a(agu_a), .y(fwd_y[1]));
 lsq_tile u_tile2 (.clk(clk), .a(agu_a), .y(fwd_y[2]));
 lsq_tile u_tile3 (.clk(clk), .a(agu_a), .y(fwd_y[3]));
 lsq_tile u_tile4 (.clk(clk), .a(agu_a), .y(fwd_y[4]));
 lsq_tile u_tile5 (.clk(clk), .a(agu_a), .y(fwd_y[5]));
 lsq_tile u_tile6 (.clk(clk), .a(agu_a), .y(fwd_y[6]));
 lsq_tile u_tile7 (.clk(clk), .a(agu_a), .y(fwd_y[7]));
 SDFHx1_ASAP7_75t_L ring_reg (.CLK(ring_clk), .D(ring_si), .SE(scan_en), .SI(scan_in[6]), .QN(ring_so));
 INVx1_ASAP7_75t_L spare_inv (.A(rst_n), .Y(spare_n));
endmodule
