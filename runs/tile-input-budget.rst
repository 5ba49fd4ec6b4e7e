Tile input budget moved to the top, and threshold swaps at the tile
===================================================================

The tile of run tile-hold-restitch missed input setup at SS by 32.2 ps on
296 endpoints. The worst path, from sign-off::

    0.9410    1.2782 ^ input external delay
    0.0335    1.3117 ^ load_head_offset[2] (in)
    0.0377    1.3493 ^ hold3465/Y (BUFx2_ASAP7_75t_L)
    0.0351    1.3844 ^ input2051/Y (BUFx2_ASAP7_75t_L)
    0.0360    1.4204 ^ hold3466/Y (BUFx2_ASAP7_75t_L)
    ...
   -0.0322   slack (VIOLATED)

Two hold buffers take 73.7 ps of the 235 ps that the tile keeps for an
input at SS, and give 22 ps at FF, where the hold check is. They were there
because the control inputs had a minimum input delay of 0 ps, and the tree
stage clocked the port registers 10 ps ahead of the mean to help that
hold. The port register of this path is clocked 64 ps before the reference
register at SS (with the derates), and 18.7 ps after it at FF.

Causes and fixes
----------------

The top's paths into the tiles have setup to spare (+164.5 ps at SS in the
flat timing of run top-signoff-eco), so hold padding on a path across the
edge costs the top nothing and the tile a great deal. Every tile input now
takes a minimum input delay of 50 ps in both modes (constraints and
``signoff/lsq_tile.toml``). The top's hold repair works on the tile's
timing views, whose input hold arcs carry the tile's own clock and data
delays, so it pads its side up to the budget, and flat timing at FF checks
it (specification, tile budget). The earliest arrivals of the current top,
read by ``scripts/tile_input_arrival.tcl`` on the database of run
top-signoff-eco, give 33.9 ps on a control input and 45.9 ps on a search
input, so that top pads a few paths by up to 16.1 ps.

With the budget on every input, the port registers need no lead for hold,
and the tree stage now balances their branch to the registers' mean
(``port_lead`` 0 in ``flow/scripts/cts.tcl``).

The ECO stage then swaps cells to faster flavours on the paths that still
miss (``flow/scripts/swap_find.tcl``, ``swap_apply.tcl``), as at the top
(run top-eco-stage).

First clean build
-----------------

``make signoff NUM_CORES=8`` from a clean checkout of 3a06307 built the
tile through its ECO stage. The stage reports::

    cts     hold_buffers  17 (BUFx2_ASAP7_75t_L 17)
            setup_wns_slow  -1.2 ps   hold_wns_fast  -2.2 ps
            branch_offset   -1.1 ps SS, +1.9 ps FF (delaybuf_16_clk2941)
    groute  setup_wns_slow  -3.2 ps   hold_wns_fast  -8.1 ps   cell_utilization 70.3%
    eco     before  setup_slow -4.7 ps  hold_fast -5.3 ps  slew_pins 71
            slew_nets 5 (5 split), hold_pins 4 under 5 ps, eco_hold_buffers 5
            swap_setup_before -4.8 ps   swap_setup_after -4.5 ps   swaps 19

The tree stage added 17 hold buffers, against 500 in run
tile-hold-restitch, and setup at SS after global route went from -21.0 ps
to -3.2 ps.

The final stage then stopped on three overlapping cells
(``DPL-0033``). ``repair_timing -sequence "vt_swap"`` had also taken larger
cells where no faster flavour was left: ``_5712_`` went from
``BUFx6f_ASAP7_75t_SL`` (0.540 um) to ``BUFx12f_ASAP7_75t_SL`` (0.972 um) in
a database that is not legalized again. ``swap_find.tcl`` now reverts every
change that is not a change of flavour, and ``swap_apply.tcl`` stops on a
master of another width. On the routed tile of run tile-hold-restitch the
mended step kept 208 swaps and reverted 12, and the apply step ran clean.
It moved the worst slack on that tile by less than 0.1 ps (-32.8 ps) and
lowered the total.

The build was stopped and started again from a clean checkout with the
fix. Its figures are in the record of that run.

===================================  ===================  ===================
Figure                               tile-hold-restitch   First clean build
===================================  ===================  ===================
Hold buffers after the tree stage    500                  17
Global route: setup WNS at SS        -21.0 ps             -3.2 ps
Global route: cell utilization       71.2%                70.3%
ECO: setup WNS at SS before swaps    -33.1 ps             -4.7 ps
Detailed route                       55 min, 6 threads    45 min, 8 threads
===================================  ===================  ===================

Clean build, routed tile
------------------------

The second clean build (commit 981c1ea, ``make signoff NUM_CORES=12``)
took the tile through its final stage::

    eco     before  setup_slow -5.6 ps  hold_fast -3.2 ps  slew_pins 29
            slew_nets 1 (1 split), hold_pins 6 under 5 ps, eco_hold_buffers 7
            swap_setup_before -5.6 ps   swap_setup_after -4.2 ps   swaps 51, 4 reverted
    final   setup_wns_slow -4.2 ps (TNS -58.7 ps)  hold_wns_fast +6.1 ps
            hold_buffers 24  cell_utilization 70.4%  router_markers 0

The worst paths are port registers again, now without hold buffers:
``load_valid[1]`` reaches ``load_valid_s1[1]`` through two buffers and an
``AND3x1`` (116 ps), and ``store_valid[0]`` fans out to the enables of the
store input registers. Their clock comes 295.0 ps after the source at SS
(early), where the reference register's comes 360.1 ps after it (late).
Without the derates the port branch is 32.5 ps ahead of the reference at
SS, where the tree stage, on placement parasitics, put it 1.1 ps ahead.
The gated entry branches are therefore about 30 ps slower once routed than
the tree stage's estimate of them, and the port branch, built to that
estimate, is early by that much.

A third attempt sized and buffered for setup in the ECO
(``repair_timing -setup -skip_gate_cloning`` ahead of the hold step) on a
copy of this tile's routed database. It moved the estimate from -5.6 ps to
-4.6 ps with 49 resized cells and 3 buffers, but legalizing them moved 19
cells, 100 nets were routed again, and the extraction then read -22.6 ps.
The step was not kept.

The same branch also clocks the output registers. On the final database
of this build, read with its SPEF in both corners, output setup at SS is
+5.4 ps at its worst (``fwd_data[78]``), input hold at FF +11.4 ps and
output hold at FF +37.0 ps. Moving the whole branch later would trade the
input miss for an output miss of about the same size, so the branch is at
its best place as one branch. The fix is to clock the two kinds apart:
the input registers later than the output registers, with buffers inserted
at the input registers' clock pins after the tree, and the common chain
cut back by as much. Input hold at FF then takes a larger minimum delay
from the top, which has the setup to give it. This has not been built.
