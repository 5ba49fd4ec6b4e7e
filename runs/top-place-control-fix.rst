Top placement after the control timing fix
==========================================

The first top placement (run top-place) missed the placement target of
-59 ps on 15 endpoints, every one reached from ``dc_store_ready`` or
``rob_flush`` through the control unit::

    Startpoint: dc_store_ready (input port clocked by clk)
    Endpoint: u_control.u_drain.read_offset_q[1]$_SDFF_PP0_
             -116.6   slack (VIOLATED)
    rob_flush -> u_control.u_store_queue.tail_offset_q   -21.4

The drain's read-ahead issue looked at this cycle's acceptance, so the pin
ran through the issue decision and the read pointer's advance with its wrap
logic. The issue now ignores this cycle's acceptance, and the store buffer
holds five stores instead of four so that one store a cycle still drains. The
flush used to gate the allocation slots, so the pin ran through the slot
popcount and the tail's position select. The slots are now formed without it,
and the flush acts on the last selects only: the tail keeps its value, the
tile allocation valids clear, and the dispatch-ready flag takes the zero-size
figure. The bench passed on the changed RTL (12 runs, ``signoff run
--only lock,design,bench,mutants``).

The table compares the two runs of ``make lsq_top-place``, the second on the
RTL of commit c3d9830 (the stall-count fix that followed it was not yet in
its netlist), at SS with 5%
derates, 35 ps uncertainty, placement parasitics and ideal clocks, on the same
tile views.

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Setup WNS                  -116.6 ps       +0.8 ps
Setup TNS                  -753.8 ps       0 ps
Failing endpoints          15              0
Hold WNS (ideal clocks)    +11.4 ps        +5.6 ps
Placed spine cells         18,338          20,089
SLVT share of the spine    2.1%            0.2%
Area (cells, taps, tiles)  41,102.1 um2    41,300.2 um2
=========================  ==============  ==============

The spine grew by 1,751 placed cells. The fifth drain entry accounts for about
117 flops and their muxes; the rest was not broken down. Clock tree, routing,
the fast corner and shift mode were not run on the top.

A later look at the paths out of the tiles found them unsound. On this
database the tile's output pins arrive at -2,562.74 ps in the top's timing::

    0.00    0.00 ^ u_tile4/clk (lsq_tile)
    -2562.74 -2562.74 ^ u_tile4/fwd_data[13] (lsq_tile)
    ...
    3223.46   slack (MET)   (u_tile4/fwd_data[13] to u_search.fwd_data[13]$_SDFF_PN0_)

The tile's SS view gives about 117 to 130 ps of clock-to-output for that pin
at this load, but its clock pin carries the placed tile's clock path as a
``max_clock_tree_path`` of 2,702 ps, because the view was written from the
placed tile, whose clock net drives its 2,787 flops and clock gates with no
tree yet. The top, timed with ideal clocks, takes that latency off the
output arcs. The views must be written from a tile with its clock tree. Slack on paths from the
tiles to the spine is therefore not valid in either run, and the cross-bank
pick (finding B2 of the review) is not yet shown to fit. With the view's own
clock-to-output added, that path would keep about +540 ps, an estimate that no
run supports. Flat timing of both netlists, which is planned, will settle it.
