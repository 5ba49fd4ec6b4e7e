Own checks on both routed levels
================================

``make own-checks`` ran the project's own checks on the final databases and
on the netlists that sign-off wrote (runs tile-signoff-record and
top-signoff-grid-fix)::

    make own-checks

=================  ======  ================================================================
Step               Result  Figure
=================  ======  ================================================================
floorplan_tile     pass    outline 49.14 x 98.28 um, 62.19% synthesized cells over core, 2 chains
floorplan_top      fail    383 scan flops whose SE did not trace to scan_en (see below)
vt_share           pass    SLVT at most 25% in lsq_tile, lsq_top and the block
scan_tile          pass    2 chains of 1,393 and 1,394 flops, 2,851 shift cycles, 76 s
scan_top           pass    7 chains of 5,572, 5,576, 5,572, 5,576, 994, 994 and 249 flops, 583 s
xcheck_tile        pass    6 control outputs (14 bits) known in all 40 cycles after reset
xcheck_top         pass    9 control outputs (20 bits) known in all 40 cycles after reset
ir_sum             pass    worst sum 5.66 mV at u_tile7 VSS, 0.809% against 2.4%
bad_inputs         pass    15 cases, each check failing on its bad input
=================  ======  ================================================================

The floorplan check traced each scan flop's SE pin back through buffers to
a port, and gave up after 64 cells. On the routed top, scan_en reaches 383
flops through more than that: hold repair, with scan_en left free so that
the shift paths get it, built a chain of buffers in series. The trace now
goes up to 512 cells and reports the depth; run again on the routed top::

    CHECK_LEVEL=lsq_top CHECK_DESIGN=build/lsq_top/6_final.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    pass  scan_enable                0 scan flops whose SE does not come from scan_en (up to 75 cells deep)
    CHECK PASS

The 15 bad-input cases pass with the change. A scan enable 75 buffers deep
meets the 10 ns shift clock at sign-off, but it is a weakness of the hold
repair, listed in the README.
