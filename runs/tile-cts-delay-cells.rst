Tile clock tree with delay cells at the ports, not adopted
==========================================================

After run tile-cts-port-branch, two changes to the clock tree stage were
tried together in a separate session on the same placement (a copy of
``flow/scripts/cts.tcl`` run with ``make run-script``, two threads), and
taken to global route with the committed ``groute.tcl``. Neither is in the
flow.

The first replaces each register tree's ``BUFx12f`` chain by RVT delay
cells (``HB2xp67``, ``HB1xp67`` and ``BUFx2`` in the R flavour), added one at
a time until the branch's mean arrival at SS is nearest 3 ps ahead of the
registers' mean. These cells gain about 2.1 times in delay from FF to SS,
against 1.4 for the chain and 1.7 for the gated branches, so the port
registers stay at the mean at SS and come a little earlier at FF. The
second swaps each port buffer that drives one pin for one of the kit's HB
delay cells (L flavour), the smallest that covers the pin's hold need at FF
or the largest that its setup slack allows, so that input hold is met by
the cell already beside the pin instead of new buffers in the full west
strip. 642 port buffers were swapped (543 to ``HB4xp67``).

The tree stage gave::

    setup_wns_slow         -9.3 ps
    hold_wns_slow          7.9 ps
    hold_wns_fast          4.5 ps
    hold_buffers           1190 (BUFx2_ASAP7_75t_L 1190)
    branch_offset          +1.3 ps at SS, -4.8 ps at FF (clkbuf_regs_1_clk)
    branch_offset          -0.3 ps at SS, -23.1 ps at FF (clkbuf_regs_0_clk)

Global routing then undid most of it. The setup repair on global-route
parasitics sized 90 of the swapped port cells back to SLVT buffers, and the
weak delay cells ahead of the port registers' tree slowed on their routed
wires (``HB1xp67_ASAP7_75t_R`` 53.1 ps at SS, against about 41 ps in the
tree stage), so that the port registers moved late at SS. The leaf buffers
of that tree also read up to 67.5 ps at SS there, against 59.7 ps with the
tree stage's clock wire estimate::

    port_delay3005/Y (HB1xp67_ASAP7_75t_R)          53.1   204.8 ^
    clkbuf_leaf_39_bank_clk_regs/Y (BUFx8_ASAP7_75t_L)  67.5   359.2 ^
    slack (VIOLATED)                                      -29.7

The table compares the two at the end of each stage, with placement
parasitics after the tree and global-route parasitics after global routing.

===========================  ====================  ====================
Figure                       tile-cts-port-branch  Delay cells
===========================  ====================  ====================
Hold buffers                 2,502                 1,190
West 10.8 um, hold buffers   1,452                 329
Tree: setup WNS at SS        -23.2                 -9.3
Tree: hold WNS FF / SS       +3.5 / +19.9          +4.5 / +7.9
Global route: overflow       0                     0
Global route: wire length    252,728 um            238,209 um
Global route: setup at SS    +0.5                  -16.4 (TNS -1,060.8)
Global route: hold FF / SS   -15.3 / -2.0          -15.4 / -33.8
===========================  ====================  ====================

Times are in ps. The delay cells halve the hold buffers and the wire, but
as they stand they do not hold their timing through routing. Keeping the
swapped cells out of setup repair (dont_touch), and driving the register
tree's root from a full-strength buffer behind the delay cells, would be the
next attempt. Detailed routing was not run on this database.
