Input port registers on a clock branch of their own
===================================================

The top carried about 4,100 hold buffers, a sixth of its routed cells. On
the tree stage of this build (commit dbf5bfd, main's tree) the census gave
3,889, of which 3,718 sat on input port paths. The budgets' reference is
timed on its early clock and a capturing register on its late one, with
no common path credited between them, so the 5% derates on the tree's
375 ps insertion at FF cost 37.5 ps before the register's own offset.
An input register 12 ps behind the mean needed about seven hold buffers::

      0.0  371.0 v input external delay, rst_n
     11.7  382.7 v u_reset.u_core_sync.first_stage/D (after input14865)
    410.7          clock, late; 8.0 uncertainty, 11.0 hold
    -47.0          slack before repair, fast corner

The top's clock tree stage now moves the registers with under 10 ps of
hold from an input port before repair onto a branch of their own, tapped
from the register tree's delay chain and delayed until they sit 50 ps
ahead of the mean at FF (specification, top clock tree). The arrival
window of each class is derived there, and the changed plan was reviewed
(design review, C1 to C10).

Attempts
--------

Every attempt started from the same tree, the tree stage of this build
before its repair, and ran the stage's own repair. The stage's hold
buffers are counted by ``make census``.

=====  ==============================================  ============  ==========  ==================================
Try    Change                                          Hold buffers  Setup (SS)  What limited it
=====  ==============================================  ============  ==========  ==================================
--     main's tree                                     3,889         +1.8 ps     --
1      each port register leaf fed from a net one or   not run to    --          the new inputs on the upper nets
       two levels higher in its own branch             repair                    slowed the whole tree: mean +14 to
                                                                                 +19 ps at FF, port registers no
                                                                                 earlier
2      own branch from the delay chain, 107 ps ahead   2,761         -5.4 ps     target too small for the derates;
       of the register tree, registers at -25 ps (FF)                            long wires move the branch 4 times
                                                                                 as far at SS (-18.8 against -78.6
                                                                                 ps), and registers with long setup
                                                                                 paths moved too (-90.7 ps before
                                                                                 repair, ``disp_store[1]`` to the
                                                                                 load queue's tail)
2b     as 2 with a trunk buffer for each half          2,203         -19.2 ps    same
3      as 2b, 50 ps ahead at FF, only registers with   1,382         +0.1 ps     the tiles now lag the spine's mean
       setup room for twice their advance                                        by 15 to 19 ps at SS
4      as 3 in the flow, tiles' lead restored below    1,129         +0.5 ps     the branch then followed the main
       the branch's root                                                         tree: tiles lead by 45 ps at SS
5      as 3 in the flow, tiles' lead restored above    991           +0.1 ps     the committed tree
       the branch's root
=====  ==============================================  ============  ==========  ==================================

Tries 1 to 3 and the -40 ps variant of try 3 (1,489 hold buffers) were
scripts outside the flow, on that tree. Tries 4 and 5 are the clock tree
stage itself.

Result
------

The clock tree stage of try 5 (``make LEVEL=lsq_top groute NUM_CORES=12``,
commit 7aa93b7's flow) reports::

    port_registers         539 of 552
    tap                    delaynet_2_clk, 116.7 ps ahead of clkbuf_0_clk_regs at FF
    buffers                45 leaves, 7 branches, 2 trunks, 16 delay buffers
    all                    fast  -49.3 ps  slow -101.4 ps
    register_tree          1 delay buffers below the branch root, 2 above it; tiles' mean offset -12.3 ps at SS

The census of both trees at the tree stage and after global route, by
class:

==================  =============  =============  =============  =============
Figure              main, cts      branch, cts    main, groute   branch, groute
==================  =============  =============  =============  =============
input port paths    3,718          143            3,718          148
scan hops           164            242            175            250
scan_en             4              2              4              2
other               3              603            3              808
hold buffers        3,889          990            3,900          1,208
hold-buffer area    283.5 um2      72.2 um2       284.3 um2      88.1 um2
spine cells placed  24,853         22,017         24,872         22,244
setup (SS)          +1.8 ps        +0.1 ps        -2.8 ps        +0.4 ps
hold (FF)           +9.8 ps        +9.1 ps        +7.7 ps        -0.5 ps
==================  =============  =============  =============  =============

Global route of the branch's tree had no overflow. Its hold repair, at a
7 ps margin, added 218 buffers, nearly all in the other class, and left
hold 0.5 ps under 0 at FF on ``u_tile0/store_index[2]``, for the ECO.
With 1,208 hold buffers after global route the aim of at most 1,000 on the
top is missed, by the broadcast into the nearest tiles.

The spine had 15,678 synthesized cells. The other class is now mostly the
search broadcast from the port registers into the nearest tiles
(``u_tile0`` and ``u_tile7`` load fields, ``u_tile3`` and ``u_tile4``
allocation tags), where the wire is short. The stage's own summary counts
991 hold buffers; the one more is a ``hold_isolate`` buffer, which the
census leaves out.

The detailed route of that tree (commit 8beca57's flow, 5,141 s at 12
threads) ended with one marker, an M6 short between ``u_tile1`` and
``net9547`` at the tile's pin edge (x = 50.229 to 50.276 um, y = 206.85
um), of the kind that the ECO's repair step routes again on widened
guides. On the same build the tile passed sign-off again
(``SIGNOFF PASS lsq_tile: 28 passed``, setup +1.847 ps, hold +5.352 ps,
10.558 mW at TT), with the figures of main's last clean rebuild.

The ECO stage was still running when this record was written. Its log
shows, in order::

    before    setup_slow   -67.6 ps  hold_slow   -1.4 ps  setup_fast   176.3 ps  hold_fast    1.6 ps  slew_pins 57
    eco: slew limit 313.6 ps, 2.0% under 320.0 ps
    eco: 3 nets over the slew limit, 3 split
    eco: 4 nets of at least 24 loads under 0.0 ps of setup split, 21 buffers
    input_hold_margin       fast 15.1 ps (flat mean -9.3 ps, reference -5.2 ps)  slow 21.9 ps (flat mean -14.2 ps, reference -3.3 ps)
    eco: 238 hold pins under 5.0 ps, 244 buffers added (12 pins padded up their path), 0 left for setup

The ECO's route left the same short against ``u_tile1``, and the threshold
swaps were under way (worst setup -30.2 ps, then -17.9 ps, on the
extraction). The route's extraction reads setup 68 ps under 0 at SS,
against 42.5 ps in release 1.0's build, so the swaps carry more here.
With the ECO's 244 hold buffers the routed top would hold about 1,450.

Not yet run
-----------

This record stops inside the ECO stage. The rest of the ECO,
sign-off, flat timing, the virus power at TT and the census of the routed
top are not yet measured on this tree. Whether sign-off's clocks check
accepts port registers 49 ps (FF) and 101 ps (SS) ahead of the mean is not
known (design review C1).
