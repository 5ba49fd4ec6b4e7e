Tile input registers clocked later: an attempt at the tile's input setup
========================================================================

Run on branch ``split-skew`` (commit e26abb2), from the placed tile of the clean
build of commit aa2c04b, through the tree stage and global route only, at
3 threads (the stamps of NUM_CORES = 12 kept, so that placement was not
run again). The flow change is not on main.

The miss
--------

The clean build's routed tile misses input setup at SS by 4.2 ps. At the
tree stage of the same build the worst input paths read, one row a
register (setup at SS, worst setup of the paths that it launches, worst
hold at FF at its input pins; from ``find_timing_paths`` on
``6_cts.odb``)::

    g_store_input[1].data[63]   -2.4   832.0   24.6   clknet_leaf_30   store_valid[1]
    g_load_input[2].addr[3]     -1.4   289.1   35.6   clknet_leaf_8    load_valid[2]
    g_store_input[0].data[63]   -1.2   867.6   32.2   clknet_leaf_24   store_valid[0]
    store_valid_s1[0]           -0.8   257.2   52.2   clknet_leaf_18   store_valid[0]

Every one is an input register whose enable comes from a valid port
(three BUFx12f of fanout, a NOR2 and an AO21 in front of D, about 120 ps),
and whose data pin comes straight from its data port (the short path that
sets its hold). The paths that these registers launch have 170 to 870 ps
to spare.

The attempt
-----------

After the tree, each input register whose setup at SS was below a
threshold was moved onto a buffer of its own, inserted below its clock
leaf (``insert_buffer -load_pins``), one buffer for each leaf's such
registers, ahead of restitching and repair. The buffer delays that
register's capture edge only; the output registers of the same leaf keep
theirs.

============================  =========  =========  ==========  ==========  ==============
Tree stage variant            Registers  Setup SS   Hold SS     Hold FF     Hold buffers
                              moved      groute     groute      groute      (tree stage)
============================  =========  =========  ==========  ==========  ==============
clean build (none moved)      0          -3.3 ps    +8.4 ps     -4.7 ps     17
BUFx4, setup < 30 ps, hold    417 on 39  -7.8 ps    -11.7 ps    -4.4 ps     366
FF > 15 ps, launch > 60 ps
BUFx2, setup < 10 ps,         488 on 40  -0.4 ps    -9.9 ps     +1.2 ps     747
launch > 60 ps
============================  =========  =========  ==========  ==========  ==============

The first variant left the worst registers on their leaves (their data
pins' hold at FF is under 15 ps), so the miss stayed and moved to
``g_store_input[0].data[5]``. The second moved nearly every input register
(488 had less than 10 ps of setup before repair) and took setup to
-0.4 ps at global route, but each moved register's data pin then needed
hold padding: 747 hold buffers against 17, and hold at SS at -9.9 ps.

Result
------

Not kept. A buffer delays a register by 15 to 30 ps at SS, several times
the 4.2 ps that is missing, and every such register has a short data path
whose hold then needs padding. The hold-buffer count that the tile's
closure brought down from 2,502 to 24 would go back up by 730. The miss
stays open in ``signoff/pending`` with its cause (the port branch 32.5 ps
early on routed clock parasitics, run tile-input-budget).

What is left to try: a step finer than one buffer on the registers'
clock (a leaf buffer of the input registers sized down, or the port
branch's last delay buffer sized down so that inputs gain what outputs can
give, +5.4 ps at SS on ``fwd_data[78]``), or a tree stage whose estimate of
the gated entry branches agrees with their routed delay.

Not run: detailed route, extraction and sign-off of either variant.
