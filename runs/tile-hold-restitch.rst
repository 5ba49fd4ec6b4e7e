Tile scan chains along the clock tree, input hold budget and routed ECO
=======================================================================

The tile of run tile-signoff carried 2,502 hold buffers after its clock tree
stage and reached 74.8% utilization after routing against 62% planned. About
1,050 of the buffers sat on scan hops and about 1,450 at the west port
registers. The tile was rebuilt from synthesis with four changes and taken
through the new ECO stage to sign-off::

    make LEVEL=lsq_tile NUM_CORES=6 final
    make LEVEL=lsq_tile views
    signoff run signoff/lsq_tile.toml -j 6 --out <build>/signoff_tile

Scan hops
---------

The chains were stitched after global placement along a serpentine through
2.7 um bands, so that neighbours were close but sat on any clock leaf. After
the tree, 850 of chain 0's 1,392 hops and 843 of chain 1's 1,393 ran between
two leaves, whose skew the hold repair then covered with buffers. The clock
tree stage now restitches each chain once the tree is built
(``flow/scripts/restitch.tcl``). A chain keeps its flops and ports. Its flops
are ordered leaf by leaf, the leaves follow the tree depth first with the
nearest subtree taken first, and within a leaf each next flop is the nearest
one. Buffers left driving nothing are removed. The stage reported::

    chain   flops   leaves  crossings was  crossings now     length was     length now
    0        1393      157            850            156           2100           4286
    1        1394      144            843            143           2269           4925

The hops between leaves fall from 1,693 to 299. The distance between chain
neighbours grows from 4,369 um to 9,211 um in all, about 2.4% of the tile's
wire. The first hold repair of the stage found 219 endpoints under its
margin and inserted 502 buffers, where the same stage had found 1,489
before. The scan shift simulation passed on the netlist of the new
``6_cts.odb`` before routing.

Input hold budget
-----------------

The tile's constraints set a minimum input delay of 0 ps on every input.
``scripts/tile_input_arrival.tcl`` read the earliest arrival at every tile
input of the routed top (build/lsq_top of run top-signoff-grid-fix) at FF,
with the top's SPEF and the tile's FF view, against the latest clock edge at
the tile's ``clk`` pin::

    count      5160 tile input pins timed, func at fast
        167.2 ps  u_tile5/store_free_index[3]                  clk at 206.7 ps
    earliest by port:
        167.2 ps  store_free_index
        218.9 ps  load_addr

Shift mode gives the same arrivals. ``load_addr`` is the earliest of the
search inputs. In the tile's own timing at FF, on the routed tile of run
tile-signoff, the clock pin is reached at 20.4 ps (late) and the reference
register at 170.8 ps (early), so the earliest arrival is an input delay of 16.8 ps on a control
input and 68.5 ps on a search input. The search inputs now take 50 ps and
the control inputs keep 0 ps (specification, tile budget). The flat timing
of a top rebuilt on this tile is what proves the budget, and it has not
been run.

Port reference
--------------

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the SDC is read. Sign-off reads its
SPEF before the SDC and again after it. The flow's final stage and the ECO
probe read the SDC on the routed database before any parasitics, so they
picked another register (``alloc_offset_s1[0]`` against sign-off's
``g_store_entry[3].u_entry/data[16]`` at FF), and the probe read port hold
14 ps worse than sign-off. ``flow/scripts/open.tcl`` now reads the SPEF at
each loaded corner, then the constraints, then the SPEF again. On the old
routed tile with FF alone this picked sign-off's register and read the
worst port hold at +2.0 ps, as sign-off did. With both corners loaded, the
flow picks the register nearest both means. The ECO stage reported its
register within a ps of each corner's mean, where sign-off picks the
register nearest the mean of its one corner (``g_load_entry[5].u_entry/addr[0]``
at FF, 181.7 ps)::

    reference              g_store_entry[5].u_entry/data[21]$_DFF_P_/CLK  slow +0.8 ps  fast -0.7 ps

Global routing now reads the constraints after its first route, on its own
parasitics.

ECO on the routed tile
----------------------

The probe's router met 1.39 million markers after one pass and crashed with
``Error2: bp.y() >= ep.y()``. The probe had extracted parasitics in the
session that then routed, and extraction rewrites the database's wires. On
the old routed tile, a DEF written after ``extract_parasitics`` held 54,124
wire segments and 999 patches, against 655,806 and 51,579 before. The router
therefore saw most wires gone or reordered. The ECO stage (``eco`` in the
Makefile, between ``route`` and ``final``) now extracts in a session of its
own (``flow/scripts/extract.tcl``) and reads that SPEF. It repairs slew, puts
buffers in front of register pins under a 5 ps hold margin (port paths
included now that the reference agrees), legalizes only the new cells,
replaces the fill and routes the touched nets again. A DRT-1231 stop would
destroy every signal wire and route again from the kept guides.

In the make chain the stage read the routed tile at -33.1 ps of setup at
SS, +2.3 ps of hold at FF and 72 slew pins (both corners). Its first run
mended 6 nets with ``repair_design`` and 5 hold pins with 5 buffers, and
routed 20 nets again: the router's markers went 311, 22, 4, 1, 1, 0 in 25
minutes for the whole stage, with no DRT-1231 and no crash. It left 21 slew
pins on two nets, 19 of them on one 46-load net of the forward pick
(``g_forward[2].u_forward/net753``, ``BUFx10`` ``place753``) at up to
339.6 ps. ``repair_design`` times the nets that it has not touched on its
own estimate (EST-0027, wire load models), which read that net under the
limit. The stage now first gives the farther half of the loads of each net
over the limit on the SPEF to a ``BUFx6f`` set down at their centre. The
second run split 6 nets, added the same 5 hold buffers, routed 22 nets
again (markers 477, 27, 13, 1, 1, 0) and left no slew pin in the final
stage's report. The intermediate database of the first run is not kept in
the build.

Slew pins
---------

The 7 slew pins of run tile-signoff lay on two nets. Five loads of
``g_store_input[1].addr[33]``, the inverted output of that port register,
were driven by ``_3774_`` (``INVx1``) over the compare rows, and the
inverter's own output read 323.9 ps. ``_3807_/A`` at 334.8 ps was a load of
``_0225_``, the ``QN`` of ``g_store_input[0].data[14]`` (``SDFHx1``). Global
route's repair saw both under 320 ps on its estimate. They were read again
on the old routed tile from its own extraction, which gave the same 7 pins.
On the rebuilt tile the ECO split every net that broke the limit on the
SPEF, and sign-off found no slew pin.

Results
-------

The table gives run tile-signoff's figures and this run's. Stage figures
are from the flow's reports, sign-off figures from
``signoff run signoff/lsq_tile.toml -j 6``.

===================================  ==================  ==================
Figure                               tile-signoff        This run
===================================  ==================  ==================
Hold buffers after the tree stage    2,502               500
Hold pins found in that stage        1,489               219
Dummy clock loads (``clkload``)      157                 157
Global route: hold buffers           2,501               488
Global route: wire length            252,728 um          246,072 um
Global route: cell utilization       74.2%               71.2%
Global route: setup at SS            +0.5 ps             -21.0 ps
Detailed route                       63 min, 10 threads  55 min, 6 threads
ECO: slew nets, hold buffers         not run             6 split, 5
Final: hold buffers                  2,501               493
Final: cells (no fill, decap, tap)   25,618              23,669
Final: cell utilization              74.2%               71.2%
Sign-off: utilisation                74.8%               71.8%
Sign-off: wire length                204,291 um          200,598 um
Sign-off: setup WNS at SS            -33.4 ps (452)      -32.2 ps (296)
Sign-off: output setup at SS         met                 -7.8 ps (2)
Sign-off: hold WNS at FF             -8.0 ps (18)        +5.3 ps
Sign-off: slew pins                  7                   0
Sign-off: clock latency, skew        316.7, 59.6 ps      312.4, 71.2 ps
Sign-off: port skew                  30.0 ps             30.9 ps
Sign-off: virus power, IR drop       6.30 mW, 0.348%     6.00 mW, 0.328%
===================================  ==================  ==================

Endpoint counts are in parentheses. Sign-off ended ``SIGNOFF FAIL lsq_tile
(not signed off): 23 passed; failed: lock, slack, electrical, record``::

    fail output_setup/func/SS: -0.007796 ns (at least 0), drain_addr[44]$_DFF_P_/QN to drain_addr[44]; 2 of 343 endpoints miss, by 0.01077 ns in all
    fail pending/hold/func/FF: nothing fails under the pending row lsq_tile:slack:hold/func/FF: remove the row
    fail setup/func/SS: -0.032184 ns (at least 0), load_head_offset[2] to load_head_offset_s1[2]$_DFF_P_/D; 296 of 5595 endpoints miss, by 1.918 ns in all
    fail pending/slew/func/SS: nothing fails under the pending row lsq_tile:electrical:slew/func/SS: remove the row
    fail cell_area_um2: 3326.9, recorded as 3468.2 (within 69.4)
    fail power_mw: 5.9979, recorded as 6.3027 (within 0.126)

Hold now passes in both modes and no slew pin is left, so the four pending
rows for them were removed. The lock failed because the branch's limits
files predated the locked ones, which add die-area goals. They were taken
as locked, and the record moved with the smaller tile. With the pending
rows renewed, the same tile was signed off once more with the figure
record (``signoff run signoff/lsq_tile.toml -j 6 --record``, 31 minutes),
which wrote the 22 figures to runs/signoff.csv::

    OPEN  slack        28 of 30 items passed, 284 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN lsq_tile (not signed off): 26 passed; open: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The input setup miss is the old one, a little smaller. Its worst paths are
control inputs, which keep the 0 ps minimum delay and so their hold buffers
(two on ``load_head_offset[2]``), into port registers that the tree stage
clocks 15.8 ps ahead of the registers' mean at SS. Global route read it at
+0.5 ps in run tile-route, with the port reference picked before any
parasitics. It now reads -21.0 ps there, and the final stage reads
-32.8 ps, against sign-off's -32.2 ps.

Two output paths miss setup at SS. ``drain_addr[44]`` goes from its register
through an ``INVx1`` that drives 8.5 fF (71.2 ps, 115.9 ps of slew) to the
output buffer, and the ECO repairs no setup. ``scan_out[1]`` misses by
3.0 ps: the restitched chain 1 ended on ``g_store_entry[5].u_entry/rob_tag[3]``,
an entry register across the tile from the port. ``restitch.tcl`` now ends
each chain on the flop nearest its ``scan_out`` pin, with every subtree on
the way to it taken last. On the old tree that ends the chains 17.6 and
0.8 um from their pins (60.8 and 40.0 um as placed), with the same 156 and
143 hops between leaves, and the scan shift simulation passes on that
netlist. The tile has not been rebuilt with that change.

Not run or unchecked
--------------------

The project's own checks ran on the final database and its netlist, in the
way ``make own-checks`` runs them::

    python3 scripts/scan_sim.py lsq_tile --netlist build/lsq_tile/6_final.v
    scan_sim lsq_tile: PASS 2 chains of 1393 1394 flops, 2851 shift cycles, 154 s
    python3 scripts/xcheck.py lsq_tile --netlist build/lsq_tile/6_final.v
    xcheck lsq_tile: PASS 6 control outputs (14 bits, 14 unknown at the start) known in all 40 cycles after reset, 14 s
    CHECK_LEVEL=lsq_tile CHECK_DESIGN=build/lsq_tile/6_final.odb openroad ... scripts/check_floorplan.tcl
    info  placed_utilization         71.78 % of the core after scan, taps and repair, fill and decap left out
    CHECK PASS

``make LEVEL=lsq_tile views`` wrote the views, with clock tree paths of
229.3 to 314.8 ps at SS, 172.6 to 235.5 ps at TT and 140.0 to 191.3 ps at FF
(232.7 to 305.6, 175.2 to 230.4 and 142.1 to 189.7 before).

Not run or unchecked
--------------------

* The top has not been built on the new tile, so neither its sign-off nor
  the flat timing has run. The flat hold at FF is what proves the new
  minimum input delays, and the combined IR sum and the SLVT share of the
  block wait for it too.
* The chain ends nearest the ``scan_out`` pins are in ``restitch.tcl`` but
  were not built. The figures above are from the earlier order.
* The ECO's reroute after DRT-1231 was never needed and has not run. A
  trial of the ECO on the old routed tile, with two threads, was stopped in
  its detailed route to keep within the run's thread count.
* The ECO mends no setup, so the input and output setup misses stand in
  signoff/pending.
* The first ECO run's database was replaced by the second's. Its figures
  are from its stage reports.
