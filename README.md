# Okavango-LSQ

Okavango-LSQ is the resizable load-store queue of one server CPU core, built in
ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V, 100 C). It holds
96 loads and 64 stores in eight identical bank tiles of 12 load and 8 store
entries, runs three load searches and two store searches every cycle with a
four-cycle forward latency, drains committed stores to the D-cache in order, and
resizes itself by retiring and adding banks under a configuration ring on its
own 200 MHz clock. The block is hardened as two levels: the bank tile
`lsq_tile`, placed eight times, and the top `lsq_top`, which holds the spine
(allocation, pointers, cross-bank picks, store drain, resize controller, ring).

![Rebuilt top, run top-spine-rebuild (flow of commit fc8eb39): M2 to M7 of the streamed GDS, tiles in two mirrored columns, the spine's M5 and M7 buses between them](runs/lsq_top_route.png)

## Status

The design is not signed off. The tile is routed and signed off with the
restitched scan chains, its new input hold budget and the routed-database
ECO stage: SIGNOFF OPEN, 26 checks passed, slack open on 296 control input
ports (-32.2 ps) and two outputs (run tile-hold-restitch). The top was
built again on the rebuilt supply grid (run top-pdn-rebuild), with
repeaters at most 150 um apart, layers chosen by resistance for the least
slack nets, layer values fitted to extraction, a scan_en tree and tile clock
drivers (run top-spine-rebuild). It is routed with 0 router markers and
signed off in full (run top-signoff-rebuild): the deck and lvs pass on the
new grid with no repair step after routing, the clock slew at TT is met and
the top's IR drop is 0.731%. A threshold-swap ECO on the routed database
then took setup from -50.2 ps to +0.7 ps at SS with 22 LVT cells swapped to
SLVT and no wire changed (run top-eco-setup), and the top's second sign-off
(run top-signoff-eco) meets setup and hold. It is open on electrical (41
slew pins) and levels (the tile that it is built on fails its own
sign-off). The top is built on the tile before its restitch (run
tile-signoff-record); no top has yet been built on the rebuilt tile. Every miss stands in `signoff/pending` with its
figure. The RTL is frozen at commit a176a0e. Each figure below names the run that
made it; the records under `runs/` give the commit and the command.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, slack >= 0 | tile -32.2 ps at sign-off (control input ports, 296 endpoints), outputs -7.8 ps (2 endpoints); top +0.5 ps at sign-off after the threshold-swap ECO (-50.2 ps before it, -70.4 ps on the first top); flat -4.9 ps at SS on paths out of the tiles (+164.5 ps into them) | tile-hold-restitch, top-signoff-eco, top-eco-setup, top-signoff-rebuild | met at the top, open at the tile and in flat timing |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.3 ps at sign-off; top +0.2 ps at sign-off; flat -11.3 ps at FF (the earlier tile's own scan hops and two rob_flush input ports) | tile-hold-restitch, top-signoff-eco | met at both levels, open in flat timing |
| Ring clock, asynchronous | 5000 ps, crossings bounded by 1176 ps | crossings check passes on the tile and on the routed top | tile-signoff, top-signoff-grid-fix | met |
| Scan shift | 10 ns, both clocks | tile shift setup +1,732.8 ps, hold +5.3 ps at sign-off; top shift mode passes slack at sign-off | tile-hold-restitch, top-signoff-grid-fix | met |
| Throughput | 3 load and 2 store results a cycle | 3.000 and 2.000 (virus run) | bench | met |
| Forward latency | at most 4 cycles | 4 cycles | bench | met |
| SLVT share | at most 25% of cells | tile 2.5%, spine 1.0%, block 2.3% of routed cells (rebuilt top on the earlier tile); rebuilt tile 2.7% | top-signoff-rebuild, tile-hold-restitch | met |
| Tile outline | 2:1 at 62% | 49.14 x 98.28 um, 62.2% (synthesized cells over core), 71.8% of the core after routing | tile-place, tile-hold-restitch | met as synthesized utilization |
| Tile cells | about 22,000 (ceiling 44,000) | 21,947 synthesized, 23,669 routed (with 493 hold buffers) | tile-hold-restitch | met |
| Spine cells | about 12,000 (ceiling 24,000) | 15,678 synthesized; rebuilt top 25,178 routed (4,073 hold buffers), first top 26,373 routed (5,712) | top-spine-rebuild, top-route-shift | synthesized count within the ceiling |
| Channels between tiles | at most 10 um | 5.016 um, no cells | top-route-shift | met |
| Pins and edges | tile pins on the long edge facing the spine; AGU and D-cache south, dispatch and ROB north, ring west | floorplan check passes | top-route-shift | met |
| Layers | tiles M1 to M6, spine M7, power M8 and M9 | tile routed on M2 to M6 with 0 router markers; rebuilt top on M2 to M7 with 0 markers, its deck with 0 markers judged (the first top's grid had 443 M7 and 13 M9 width markers) | tile-hold-restitch, top-signoff-rebuild | met |
| Static IR drop | 2.4% at virus power (3% at 1.25 x), tile 0.6% and top 1.8% | rebuilt top 0.731% (5.12 mV) from its bumps' strap points, 64.31 mW; tile under it 2.22 to 2.65 mV (0.318% to 0.378%) in its own run at each instance's stack sites; combined sum 0.914% (6.40 mV at u_tile6 VSS), 1.143% at 1.25 x; rebuilt tile 0.328% at the old sites, 6.00 mW | top-signoff-rebuild, ir-maps, tile-hold-restitch | met at every instance at virus power and at 1.25 x; rebuilt tile not yet run at the new grid's sites |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | coverage, tile-signoff | met |
| Scan chains and reset state | every chain shifts, no control output unknown after reset | tile: 2 chains of 1,393 and 1,394 flops; top: 7 chains through the routed tiles; every control bit known after reset at both levels | own-checks-final | met on the routed netlists |
| Sign-off | SIGNOFF PASS on both levels | tile SIGNOFF OPEN, 26 checks passed, slack open; top SIGNOFF FAIL, 26 checks passed, failed only on a pending row under which nothing failed any more (since removed), open on electrical (41 slew pins) and levels | tile-hold-restitch, top-signoff-eco | open |

Mutants are caught 30 of 30 over all modules and 20 of 20 in control logic
(tile-signoff and the landing runs). A draw on an earlier RTL kept one
survivor (u_ring.config_launch stuck at 1), which changes the ring's held copy
of the configuration only at instants when the core cannot read it at 850 and
200 MHz, so no bench run at the specified clocks can show it.

The tiles' LEF covers each tile on M1 to M6 with one obstruction, with the
pins on the edge that faces the spine. The mirrored west column is set
0.056 um off the core's west edge, so that the tracks outside its pin edge
lie about as far from it as at the east column; at the core's edge the
router could not clear 332 markers there (run top-route-views).

Known weaknesses, not yet mended:

- The rebuilt top's extraction read 50.9 ps worse than its global route,
  and a BUFx10 with 80 loads reads 377 ps of slew where global route read
  it under 320 ps (runs top-spine-rebuild, top-signoff-rebuild). Setup was
  mended by threshold swaps alone, because the ECO's incremental route
  gives rerouted nets no layers by resistance, which made a resizing ECO
  4.7 ps worse (run top-eco-setup). The swap ECO is run by hand, not yet as
  a stage of the make chain.
- The cross-bank merge has no placement region: synthesis folds its OR
  chain into gates that take several tile rows (716 of 840 gates), and the
  global placer diverged with regions of either shape (run
  top-spine-rebuild).
- The layer values fitted to extraction read the first top 11 ps worse than
  its extraction, with a spread of 18.6 ps over endpoints (run
  top-layer-rc).
- The views' clock-to-output arcs take a sharp edge at the tile's clock
  pin. With a driver beside each pin, paths out of the tiles read 5.4 ps
  worse flat than on the views (23 ps on the first top), and flat setup at
  SS is -4.9 ps where sign-off reads +0.5 ps (run top-signoff-eco).
- The signed-off top GDS holds every shape of the 111 cells that it shares
  with the tile twice, because the stream read the tile's GDS on top of the
  kit's cells and vias. The stream now fills only the tile cell, and a GDS
  streamed again from the same final database passes the read-back, but it
  is not signed off, so `make views-check` fails (run views-readback).
- The block's timing model holds the latest clock-to-output of each arc,
  so hold at its outputs reads up to 34.5 ps at SS and 19.0 ps at FF more
  optimistic than flat timing. Elsewhere the model is within 0.5 ps of
  flat, and on the scan ports within the edge rates at the tile pins (run
  views-readback).
- The tile's control inputs keep a minimum input delay of 0 ps (their
  earliest arrival at the top is 16.8 ps after the reference clock), so
  their hold buffers cost input setup at SS (run tile-hold-restitch).
- `make signoff` still adds the tile's one run of record to the top's drop
  at each instance; the sum over each instance's own run is `make ir-maps`,
  outside it (run ir-maps). The IR hot spots found there (clock buffers
  bunched over the store search registers and at the clock root, rail
  stubs at the spine's edges) are listed with fixes, none applied.

Open work, in the order that unblocks most:

1. The top's 41 slew pins: split on the extracted wires with a reroute
   that keeps the layers chosen by resistance, and the threshold-swap ECO
   as a stage of the make chain.
2. Build the top on the rebuilt tile (restitched chains, new input hold
   budget, ECO stage), which proves the tile's input hold budget in flat
   timing at FF.
3. Tile: input setup at SS on the control ports and output setup on
   `drain_addr[44]` (run tile-hold-restitch).
4. One `make signoff` from a clean checkout, timed, as the source of the
   README's figures, and with it a signed-off GDS from the mended stream.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: units, pipeline, queue rules, resizing, clocking, floorplan, power plan |
| doc/interface.rst | Ports, registers and the outcome of every request that meets another |
| doc/integration.rst | Integration notes: pins, clocks and resets, port budgets, bumps, scan, ring, timing model and known limits |
| doc/models.rst | The two Murphi models of the queue protocol and what they found |
| doc/design_review.rst | Findings of the plan's review, each with its fix and covering test or run |
| runs/ | Run table and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/lsq_top.toml --only lock,design,bench,mutants,coverage`, the
own check scripts against their bad inputs, the tile's flow through placement
with its floorplan and scan check, and `signoff run --early` on both levels.

Other targets:

| Target | Result |
|---|---|
| `make lsq_tile-place`, `make lsq_top-place` | One level through placement (stages synth, floorplan, pdn, scan, place), restarting at the first stage whose inputs changed |
| `make LEVEL=lsq_tile gds`, `make LEVEL=lsq_top gds` | One level on to its clock tree (cts), global route (groute), detailed route (route), final database, extraction and GDS (final) |
| `make LEVEL=lsq_tile views` | LEF, netlist, SS/TT/FF Liberty and SPEF of the routed tile for the top, one corner a session, with slew and load limits at the tile's pins |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the tile and the top, the own checks and flat timing |
| `make views` | The block's hand-off views in `build/views`: the top's GDS with the tiles merged in, its LEF, SS/TT/FF Liberty and plain SDC of both modes, and the netlist and SPEF of both levels from the top's sign-off run |
| `make views-check` | Each hand-off view read back: the LEF into OpenROAD against the database, the GDS into KLayout against the tile's own GDS, the SDC into OpenSTA, and the Liberty models against flat timing of the netlists and SPEF at SS and FF |
| `make ir-maps` | The tile's IR run once for each instance at its own stack sites, the combined sum of each instance against 2.4%, and the drop maps `runs/ir_top.png` and `runs/ir_tiles.png` with their hot spots; reads the top's sign-off run in `build/signoff/lsq_top` (`make -j3 IR_THREADS=1 ir-maps` runs three at once) |
| `make picture-route` | Pictures of both routed levels from their GDS (`runs/lsq_tile_route.png`, `runs/lsq_top_route.png`) |
| `make checks` | Scan shift simulation, four-state reset check and SLVT share on both placed levels |
| `make model` | The two Murphi models (outside CI, needs the Debian package rumur) |

Build products go to `build/`, which may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
`SIGNOFF PASS` is the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with docutils,
and rumur for `make model`.
