The port register branch inside sign-off's port skew window
===========================================================

Run top-port-clock put the top's input port registers on a clock branch
of their own, 49.3 ps ahead of the mean at FF and 101.4 ps at SS. Whether
sign-off's clocks check accepts that was open (design review C1). This
run measured it on the routed top and rebuilt the branch inside the
check's window.

The clocks check on the routed branch
-------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started on a fresh
clone of commit f585dfa with ``build/`` and ``HOME`` empty, at 22:10 UTC.
It rebuilt both levels as in run top-port-clock, with the same figures at
every stage (tile synthesis 54 s, tile route 863 s; top tree stage 991
hold buffers, global route 1,209 and setup +0.4 ps at SS, detailed route
1,813 s with the same single M6 marker at ``u_tile1``). While its ECO ran,
``signoff run signoff/lsq_top.toml --only clocks,power,ir -j 3`` was run on
a copy of that build whose ``6_final.odb`` was the detailed route's
database (before the ECO), with its own output folder. As printed::

    FAIL  clocks       13 of 16 items passed, 455 s
            fail port_skew/func/SS/clk: 0.12392 ns (at most 0.0588), u_control.request_stalled$_SDFF_PN0_/CLK at 0.4694, mean 0.5933; 545 of 1466 port registers over
            fail port_skew/func/TT/clk: 0.084973 ns (at most 0.0588), u_control.request_stalled$_SDFF_PN0_/CLK at 0.3662, mean 0.4512; 539 of 1466 port registers over
            fail port_skew/func/FF/clk: 0.063237 ns (at most 0.0588), u_control.request_stalled$_SDFF_PN0_/CLK at 0.309, mean 0.3723; 31 of 1466 port registers over
    PASS  power        4 of 4 items passed, 166 s
            pass total: 24.26 mW on the run test=virus, mode func, corner TT
    PASS  ir           2 of 2 items passed, 330 s
            pass drop/VDD: 0.90243 % (at most 1.8), 6.32 mV at port_clock_root (90.72, 203.31)
            pass drop/VSS: 0.69129 % (at most 1.8), 4.84 mV at input14583 (128.493, 1.08)

The check holds every register on a port path within 5% of the period
(58.8 ps) of the mean arrival at each corner. The shift mode's window is
wider (0.5 ns) and passed. The registers were not listed as clocked apart
for pin timing, which design review C1 had planned: the port budgets
count from the mean, so that listing would lift sign-off's bound on port
skew for 545 registers. The branch was changed instead, and the clean run
was stopped in its ECO (7,020 s after its start). Its ECO had reached the
figures of run top-port-clock's (route extraction -67.6 ps at SS, 244
hold buffers, input hold margins 15.1 ps FF and 21.9 ps SS).

The power and drop above are of the routed top before its ECO, with the
tiles counted by their views only. They are not sign-off figures of a
finished build.

The branch inside the window
----------------------------

Two changes to the tree stage (``flow/lsq_top/cts.tcl``), each run on the
placed database of the clean run above:

- Each branch is delayed until its earliest register is at most the
  window less 12 ps (46.8 ps) ahead of the mean at SS, where before its
  mean was delayed to 50 ps ahead at FF. A register joins the branch only
  where its setup at SS has room for its advance there and 20 ps more. The
  root taps the delay chain 80 ps (FF) ahead of the register tree rather
  than 110 ps.
- The branch's root, trunk and branch nets get a repeater for each 45 um
  on every load further than 60 um from its driver. Without them the
  branch's wires, whose delay is the same at every corner, left it only
  8.7 ps ahead at FF for 34.7 ps at SS.

The stage's report (``reports/cts_port_branch.txt``), offsets from the
mean of the spine's registers, as printed for the second change::

    port_registers         539 of 552
    tap                    delaynet_5_clk, 87.5 ps ahead of clkbuf_0_clk_regs at FF
    buffers                45 leaves, 7 branches, 2 trunks, 8 repeaters, 34 delay buffers
    all                    fast  -22.6 ps  slow  -36.3 ps  earliest fast  -30.7 ps  slow  -46.0 ps
    window                 58.8 ps (5% of 1176.0 ps), earliest register at least -46.8 ps at SS
    register_tree          1 delay buffers below the branch root, 1 above it; tiles' mean offset -19.7 ps at SS
    registers              slow -302.7 to  +32.0 ps  fast -183.8 to  +25.7 ps

The ``registers`` line counts the tiles' clock pins, which are the eight
earliest (-301.4 to -297.7 ps at SS) and which sign-off's mean leaves
out. The latest registers are the ``fwd_data`` output registers, 31 ps
behind the mean at SS. The first change alone (no repeaters) gave a
branch 8.7 ps ahead at FF and 34.7 ps at SS, earliest 14.5 and 46.3 ps.

Census of the tree stage (``scripts/hold_census.tcl``), by class:

===========================  =====  =======  ========  ==========  =====  ==========  ========
Tree                         Total  scan_en  Scan hop  Input port  Other  Area (um2)  Setup SS
===========================  =====  =======  ========  ==========  =====  ==========  ========
main's (run top-port-clock)  3,889  4        164       3,718       3      283.5       +1.8 ps
branch, -50 ps at FF         990    2        242       143         603    72.2        +0.1 ps
window, no repeaters         2,561  1        226       2,325       9      186.7       +0.6 ps
window, repeaters            1,747  1        237       1,388       121    127.4       +0.4 ps
===========================  =====  =======  ========  ==========  =====  ==========  ========

Hold at the tree stage of the last row is +8.9 ps at FF and +23.6 ps at
SS; the spine's mean insertion is 604.6 ps at SS and 372.8 ps at FF, and
22,808 spine cells are placed. The branch at -50 ps (FF) had the fewest
hold buffers but lies outside sign-off's window. Inside it, an input
register can lead the mean by at most 58.8 ps at SS, which at the cells'
corner ratio is about 30 ps at FF, against the 37.5 ps of derate
pessimism (2 x 5% x 375 ps) and 8 ps of uncertainty that a register at the
mean must cover with data delay. About two to three hold buffers an
input bit remain, and the aim of at most 1,000 hold buffers is missed
inside the window.

The rebuilt top
---------------

The top was rebuilt from the tree stage with the last row's tree, in the
build folder of the clean run above (its tile and the top's placement
kept; commit 6a575a2's flow):

- Global route (688 s): no overflow, setup +0.5 ps at SS, hold +7.0 ps at
  FF and +28.8 ps at SS, 1,772 hold buffers, 22,847 spine cells.
- Detailed route (1,602 s): two M6 shorts at tile pin edges (``u_tile6``
  with ``net13148``, ``u_tile2`` with ``tile_fwd_data[653]``), of the
  kind that the ECO's repair step routes again.
- The ECO stopped after 98 s on ``[ERROR RSZ-3017] insertBufferBeforeLoad:
  Failed to insert buffer before load for load pin
  'u_search.fwd_data\[29\]$_DFF_P_/SE'``. The ``fwd_data`` output
  registers now sit about 26 ps (FF) behind the mean, so their SE pins
  miss hold from ``scan_en``, and the scan_en tree's nets are kept as
  built (no buffer may go on them). The ECO now pads such a miss at the
  first pin of its path whose net may change, the port buffer's input,
  once, with the largest count among the pins behind it, so that every SE
  pin is delayed alike, as the specification's top clock tree section
  has it.

Sign-off of the rebuilt top, first ECO
--------------------------------------

With that change the ECO ran to its end (commit 5ffaca0's flow): setup
-44.9 ps at SS on the route's extraction before it, +4.4 ps after 35
threshold swaps; input hold margins 23.6 ps (FF) and 41.1 ps (SS), since
the tiles now lead the spine's mean by about 20 ps at SS; 294 hold
buffers; the two shorts gone in the ECO's own route. The final stage read
setup +4.4 ps at SS, hold +5.0 ps at FF, 2,066 hold buffers and 0 router
markers.

``signoff run signoff/lsq_top.toml --record -j 11`` (642 s), with the
tile's run of the same build (``SIGNOFF PASS lsq_tile``, setup +1.847 ps,
hold +5.352 ps)::

    SIGNOFF FAIL lsq_top (not signed off): 27 passed; failed: clocks
    fail port_skew/func/SS/clk: 0.063036 ns (at most 0.0588), u_search.g_store_pins[0].data[56]$_DFFE_PP_/CLK at 0.5424, mean 0.6054; 259 of 1466 port registers over
    pass port_skew/func/TT/clk: 0.048911 ns (at most 0.0588), u_search.g_store_pins[1].addr[8]$_DFFE_PP_/CLK at 0.4076, mean 0.4565; 0 of 1466 port registers over
    pass port_skew/func/FF/clk: 0.041286 ns (at most 0.0588), u_search.g_store_pins[1].addr[8]$_DFFE_PP_/CLK at 0.3327, mean 0.374; 0 of 1466 port registers over
    pass setup/func/SS: 0.00612 ns (at least 0), dc_store_ready to u_control.u_drain.store_data[12]$_SDFFE_PN0P_/D
    pass total: 109.1 mW on the run test=virus, mode func, corner TT
    pass drop/VDD: 1.0093 % (at most 1.8), 7.06 mV at place11720 (90.612, 194.13)
    pass drop/VSS: 1.0229 % (at most 1.8), 7.16 mV at input14582 (128.493, 1.08)

Hold was +5.0 ps at FF. Every other check passed, drc and lvs included.
The branch read about 17 ps further ahead at SS on the routed tree than
the tree stage's placement estimate (earliest -46.0 ps there, -63.0 ps
here), so the 12 ps margin was too small. The virus power at TT is
109.1 mW, of which 84.5 mW is the tiles' (their views) and 24.7 mW the
spine's, against 109.7 mW and 25.3 mW on main's tree (run
top-ir-closure). The south pin band spot is still the top's largest
drop, 7.16 mV on VSS at (128.49, 1.08) um under an input buffer, against
7.60 mV before; the spine's middle reads 7.06 mV on VDD.

Census of this routed top (``6_final.odb``), by class: 2,066 hold
buffers (150.6 um2), of which 1,628 on input paths, 275 on scan hops, 2
on scan_en and 161 other; 23,180 spine cells placed against 15,678
synthesized. Main's routed top carried 4,141 (run top-ir-closure).

The ECO now checks the window itself, on the route's extraction, before
its other edits: a branch whose earliest register lies more than the
window less 4 ps ahead at SS gets delay buffers at its input, counted at
the mean delay of the tree stage's branch delays (16.6 ps at SS). Hold
misses that this makes are padded by the ECO's hold step.

Sign-off of the rebuilt top, window step in the ECO
---------------------------------------------------

The ECO with the window step (commit 5fcd425's flow) printed::

    eco: port_clock_branch_0  earliest  -62.9 ps at SS, 1 delay buffers
    eco: port_clock_branch_1  earliest  -53.6 ps at SS, 0 delay buffers
    eco: port_clock_branch_2  earliest  -53.4 ps at SS, 0 delay buffers
    eco: port_clock_branch_3  earliest  -62.8 ps at SS, 1 delay buffers
    eco: port_clock_branch_4  earliest  -62.4 ps at SS, 1 delay buffers
    eco: port_clock_branch_5  earliest  -49.0 ps at SS, 0 delay buffers
    eco: port_clock_branch_6  earliest  -43.7 ps at SS, 0 delay buffers
    eco: port window -54.8 ps at SS, 3 delay buffers of 16.6 ps on the branches

Its reading of the earliest register (-62.9 ps) matches sign-off's on the
same wires (-63.0 ps). The three delayed branches then needed more input
hold padding: 592 hold misses on input paths against 239, 677 hold
buffers added against 294, 2,449 on the routed top. Setup was -43.9 ps
before the swaps and +5.9 ps after 36 swaps; hold +4.5 ps at FF.

``signoff run signoff/lsq_top.toml --record -j 11``::

    SIGNOFF FAIL lsq_top (not signed off): 27 passed; failed: routing
    fail rules/Lef58SpacingEndOfLine/M6: 1 in build/signoff/lsq_top/routing/violations.txt: inst:u_tile6 and net13148 at 100.214 182.544 um
    fail rules/Metal_Spacing/M6: 1 in build/signoff/lsq_top/routing/violations.txt: inst:u_tile6 and net13148 at 100.214 182.544 um
    pass port_skew/func/SS/clk: 0.05588 ns (at most 0.0588), u_search.g_load_pins[1].addr[1]$_DFFE_PP_/CLK at 0.5518, mean 0.6076; 0 of 1466 port registers over
    pass port_skew/func/FF/clk: 0.034714 ns (at most 0.0588), u_search.g_load_pins[1].addr[37]$_DFFE_PP_/CLK at 0.3406, mean 0.3753; 0 of 1466 port registers over
    pass setup/func/SS: 0.007411 ns (at least 0), dc_miss_start to u_control.u_resize.status_miss_count[6]$_SDFFE_PN0P_/D
    pass hold/func/FF: 0.004456 ns (at least 0), u_search.g_load_pins[2].addr[31]$_DFFE_PP_/QN to u_search.g_load_pins[2].addr[35]$_DFFE_PP_/SI
    pass total: 109.3 mW on the run test=virus, mode func, corner TT
    pass drop/VDD: 1.0091 % (at most 1.8), 7.06 mV at place11720 (90.612, 194.13)
    pass drop/VSS: 1.0353 % (at most 1.8), 7.25 mV at input14582 (128.493, 1.08)

The clocks check passes, 2.9 ps inside the window at SS. The ECO's route
left a spacing and an end-of-line marker between ``u_tile6`` and
``net13148`` at the tile's pin edge; the ECO's repair step took only
shorts against a tile, and the final summary counted the 2 markers. The
repair step now takes every marker against a tile, of any type. Hold,
+4.46 ps at FF on a scan hop, is under the 5.1 ps that release 1.0's top
kept, which the statement of work asks release 1.1 not to give away: the
ECO closed hold at 5.0 ps on its estimate (its margin) and its route read
0.5 ps worse. The top's ECO margin is now 6 ps.

Sign-off of the rebuilt top, both changes
-----------------------------------------

The ECO with the repair step for every marker against a tile and a 6 ps
hold margin (commit 8f45419's flow), in the same build folder from its
route: the same window step (3 delay buffers), 736 hold buffers added
(623 misses on input paths), setup -43.9 ps before the swaps and +5.9 ps
after 36; no marker against a tile in the ECO's route, so the repair step
routed nothing. The final stage read setup +5.9 ps at SS, hold +6.0 ps at
FF, 2,508 hold buffers and 0 router markers.

``signoff run signoff/lsq_top.toml --record -j 11`` (750 s)::

    SIGNOFF PASS lsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    pass port_skew/func/SS/clk: 0.055882 ns (at most 0.0588), u_search.g_load_pins[1].addr[1]$_DFFE_PP_/CLK at 0.5518, mean 0.6076; 0 of 1466 port registers over
    pass port_skew/func/FF/clk: 0.034713 ns (at most 0.0588), u_search.g_load_pins[1].addr[37]$_DFFE_PP_/CLK at 0.3406, mean 0.3753; 0 of 1466 port registers over
    pass setup/func/SS: 0.007429 ns (at least 0), dc_miss_start to u_control.u_resize.status_miss_count[6]$_SDFFE_PN0P_/D
    pass hold/func/FF: 0.005987 ns (at least 0), u_search.fwd_data[117]$_DFF_P_/QN to u_search.fwd_data[112]$_DFF_P_/SI
    pass output_hold/func/FF: 0.060477 ns (at least 0), u_control.disp_alloc_index[22]$_SDFF_PN0_/QN to disp_alloc_index[22]
    pass total: 109.3 mW on the run test=virus, mode func, corner TT
    pass drop/VDD: 1.0094 % (at most 1.8), 7.07 mV at place11720 (90.612, 194.13)
    pass drop/VSS: 1.0393 % (at most 1.8), 7.28 mV at input14582 (128.493, 1.08)

The lock check was not applicable because this build's checkout has no
specification lock beside it; it ran in the project's own checkout in
earlier runs. The tile's run of the same build: ``SIGNOFF PASS
lsq_tile: 27 passed`` (lock not applicable for the same reason), setup
+1.847 ps, hold +5.352 ps, 10.558 mW. ``make own-checks`` passed
(floorplans, SLVT share, scan shift of every chain of both levels,
four-state reset, bad inputs, and the IR sum: 9.72 mV, 1.389%, at
``u_tile1`` VSS, 1.736% at 1.25 x virus power against 3%).

Census of this routed top, by class, against main's routed top of run
top-ir-closure:

================================  =====  =======  ========  ==========  =====  ==========  ===========
Routed top                        Total  scan_en  Scan hop  Input port  Other  Area (um2)  Spine cells
================================  =====  =======  ========  ==========  =====  ==========  ===========
main's tree (run top-ir-closure)  4,141  --       --        --          --     --          25,189
branch in the window              2,508  3        279       2,063       163    182.8       23,625
================================  =====  =======  ========  ==========  =====  ==========  ===========

Run top-ir-closure was not counted by class; its figures are the final
summary's. The spine's placed cells, 23,625 against 15,678 synthesized,
are 1,564 fewer than main's. The virus power at TT is 109.3 mW, 84.5 mW
of it in the tiles (their views) and 24.9 mW in the spine, against
109.7 mW and 25.3 mW on main's routed top. Against the statement of
work's aim of at most 1,000 hold buffers, the top holds 2,508: the
window caps the branch's advance at about 30 ps at FF, the ECO's input
margins follow the tiles' 20 ps lead at SS (25.7 ps FF, 44.1 ps SS), and
the window step's delays added about 380 hold buffers on input paths.

The south pin band is still the top's largest drop, 7.28 mV on VSS at
(128.49, 1.08) um under an input buffer, against 7.60 mV on main; the
input paths there still carry most of the hold buffers. It was not
treated in this run.

Flat timing of this build (``make flat-timing``, the four sessions one
after the other) failed at FF in both modes::

    flat_timing: PASS func at SS, setup and hold at least 0.0 ps
    flat_timing: FAIL func at FF misses hold -5.5 ps (at least 0.0 ps)
    flat_timing: PASS shift at SS, setup and hold at least 0.0 ps
    flat_timing: FAIL shift at FF misses hold -5.5 ps (at least 0.0 ps)

The misses are input paths into registers of the main tree
(``disp_store[2]`` to ``u_control.tile_alloc_bank[8]``, ``rob_flush`` to
``u_control.u_load_queue.tail_offset_q[1]``, -5.5, -5.2 and -3.9 ps; 26.2
ps in all). Flat timing takes its port reference from the register
nearest the mean over every register, the tiles' included: here a
register of ``u_tile3`` whose early clock arrives at 334.8 ps at FF. The
ECO estimated that mean 15.4 ps ahead of the spine's mean and 13.8 ps
ahead of the views' reference register at FF, and kept 25.7 ps of hold on
input paths (6 ps margin, 13.8 ps, 6 ps allowance). Flat timing shows that
this fell at least 5.5 ps short on these paths.

A first reading of the misses was that the ECO took only each
endpoint's worst hold path, which for these registers starts at a
register. An ECO that also queried the paths from the input ports found
the same 492 hold pins and added the same 736 buffers, so that was not
the cause, and the change was taken out again. The estimate of the flat
reference, or the allowance on it, is what has to change; neither was
changed in this run.

IR maps of this build (``make -j8 ir-maps IR_THREADS=1``, eight tile
runs of 754 to 774 s, all exit 0): the worst combined sum is 9.72 mV at
``u_tile1`` VSS, 1.389%, 1.736% at 1.25 x virus power against 3%. The
top's map, ``runs/ir_top.png`` (full scale 7.5 mV), replaces that of run
top-ir-closure. From ``build/ir/hot_spots.txt``, cells within 5.4 um of
each spot::

    map      net     x_um    y_um  drop_mV bump_um stack_um       clock        gate        flop       logic  worst cell
    top      VDD    90.18  193.86    7.066   24.06     2.50   4    24uW   0     0uW   2     3uW  81   275uW  place11720 (BUFx5_ASAP7_75t_L)
    top      VSS   127.98    1.62    7.275   46.50     3.94   2     6uW   0     0uW   0     0uW  93   140uW  input14582 (BUFx2_ASAP7_75t_L)
    top      VSS   149.58    1.62    6.038   59.07     6.86   0     0uW   0     0uW   0     0uW  48    26uW  hold16659 (BUFx2_ASAP7_75t_L)

The south pin band spot is still the top's largest, 7.28 mV against 7.60
mV on main's former tree. Its cause is the distance to the bumps (46.5
um, and 59.1 um at the die's corner) under the input buffers and the
input ports' hold buffers, with 140 uW of logic and 6 uW of clock cells
within 5.4 um; the clock cells are not the cause. Straps were not added
in this run.

``make signoff`` with the parallel steps
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` was then run in the same build
folder with commit 3bfc140's flow, whose ECO is that of the build above.
The ECO stages of both levels ran again (the tile's stamp predated the
ECO's changes, and the top's had been cleared by the ECO change that was
taken out), the tile's sign-off ran beside the top's ECO, and both ECOs
wrote the same databases as before (``final: inputs unchanged, kept`` at
both levels). 3,610 s in all::

    SIGNOFF PASS lsq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat_timing: PASS func at SS, setup and hold at least 0.0 ps
    flat_timing: FAIL func at FF misses hold -5.5 ps (at least 0.0 ps)
    flat_timing: PASS shift at SS, setup and hold at least 0.0 ps
    flat_timing: FAIL shift at FF misses hold -5.5 ps (at least 0.0 ps)
    make signoff: FAIL in flat_timing

The tile's feed points generated from the built top equalled the
committed ones that its run had read, and every own check passed. The
``--record`` rows equal those committed from the top's run above.

What this build is not
----------------------

It is not one clean ``make signoff``: the top was rebuilt from its tree
stage in the folder of a clean run that was stopped, with the flow
changed three times between its ECO runs, and the tile's sign-off ran
before the top's feed points were regenerated (they came out equal to
the committed ones). Flat timing and the hand-off views of this build
are given below as they were run.
