ECO stage on the routed top
===========================

The top of run top-spine-rebuild was signed off after a threshold-swap ECO
that was run by hand (run top-eco-setup), and sign-off still found 41 pins
over the 320 ps slew limit at SS, worst 376.5 ps at ``_20985_/B`` on a
``BUFx10`` net with 80 loads that global route had read under the limit.
The top now runs the same ECO stage as the tile, and the swaps are part of
it (``ECO_SWAP = 1`` at both levels):

1. ``flow/scripts/extract.tcl`` extracts the routed database in a session
   of its own.
2. ``flow/scripts/eco.tcl`` splits each net over the slew limit on that
   SPEF, runs ``repair_design``, pads hold pins under 5 ps, legalizes the
   new cells only and routes the touched nets again.
3. The result is extracted again, ``flow/scripts/swap_find.tcl`` finds the
   threshold swaps for setup, reverting any that leave a pin under 0 ps of
   hold, and ``flow/scripts/swap_apply.tcl`` applies them in a plain
   database session.

The incremental global route of step 2 now takes the same
``-critical_nets_percentage`` and ``-resistance_aware`` options as the
global route stage. Without them a resizing ECO had moved the rerouted long
nets to the lower layers and read setup 4.7 ps worse (run top-eco-setup).

The stage was run on a copy of the routed top of run top-spine-rebuild
(``7_2_route.odb``) at 6 threads, with the final stage after it::

    make LEVEL=lsq_top BUILD=<copy> NUM_CORES=6 run-script SCRIPT=flow/scripts/extract.tcl
    make LEVEL=lsq_top BUILD=<copy> NUM_CORES=6 run-script SCRIPT=flow/scripts/eco.tcl
    EXTRACT_DB=7_3_eco make ... SCRIPT=flow/scripts/extract.tcl
    make ... SCRIPT=flow/scripts/swap_find.tcl
    make ... SCRIPT=flow/scripts/swap_apply.tcl
    ROUTED_ECO=1 make ... SCRIPT=flow/scripts/final.tcl

Results
-------

The ECO read 46 slew pins on 4 nets, the worst at 405.8 ps on
``_20985_/B``. It split 2 of them and ``repair_design`` mended the other 2,
added 3 hold buffers and routed 15 nets again::

    before    setup_slow   -50.2 ps  hold_slow    8.9 ps  setup_fast   160.6 ps  hold_fast    0.4 ps  slew_pins 46  cap_pins 0
    slew_nets              4 (2 split)
    hold_pins              6 under 5 ps
    eco_hold_buffers       3
    left_for_setup         3
    rerouted_nets          15

Setup read -50.4 ps on the second extraction, 0.2 ps from the first, so the
rerouted nets kept their layers. The swap step then gave::

    swap_setup_before      -50.4 ps
    swap_setup_after       0.5 ps
    swap_hold_before       0.3 ps
    swap_hold_after        0.3 ps
    swaps                  19
    swaps_reverted         0

==============================  =================  =================
Figure (flow's extraction)      top-eco-setup      This run
==============================  =================  =================
Setup WNS at SS                 +0.7 ps            +0.5 ps
Hold WNS at FF                  +0.4 ps            +0.3 ps
Slew pins (final report)        41 at sign-off     0
Threshold swaps                 22                 19
Hold buffers                    4,073              4,076
Router markers                  0                  0
==============================  =================  =================

The detailed route of the ECO took 43 minutes at 6 threads (markers 150, 6,
0) and 23 GB, against 65 minutes for the whole top at 9 threads. The router
works over every region that a touched net crosses, and the split nets run
the length of the spine.

This database was not signed off. It stands on the tile of run
tile-signoff-record, and the make chain builds the top again on the rebuilt
tile, where the stage runs as above.
