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

![Routed top of release 1.2 (commit a37d677, run resize-signoff): the streamed GDS with the tiles in two mirrored columns and the spine's M5 and M7 buses between them](runs/lsq_top_route.png)

## Status

**Release 1.2 is commit a37d677.** It mends four faults of the spine's
resize control (run bench-resize-control): `disp_ready` lost a cycle after
a retirement's wrap point moved, a stall count over the threshold held back
a retirement at eight banks, an empty queue whose pointers stood in the
retiring bank kept it from being disabled, and banks were added while
D-cache misses were outstanding. The top was laid out again for it. With
`build/` empty and, through `env -i`, only `PATH` and an empty `HOME`,
`make LEVEL=lsq_tile gds NUM_CORES=12` (2,433 s) and `make LEVEL=lsq_top
synth NUM_CORES=12`, then `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
(6,000 s, which kept those stages), on a tree whose RTL, testbench and flow
equal commit a37d677's, ended with `make signoff: SIGNOFF PASS at both
levels and every own check passed` (run resize-signoff). On the same build `signoff run --release`
passed on both levels, `make views-check` passed every step and `make
ir-maps` passed, and the integration notes (doc/integration.rst) give its
pin latencies, port slacks and supply figures. The figures below come from
that build unless a run is named. Later commits change records and
documents, and add eleven tests to the testbench, which pass at gate level
on that build's netlists (run bench-resize-control).

- **Tile (`lsq_tile`): SIGNOFF PASS**, 27 checks. Setup +1.847 ps at SS,
  hold +5.352 ps at FF, 10.56 mW at TT, as in release 1.1 (the tile did not
  change).
- **Top (`lsq_top`): SIGNOFF PASS**, 29 checks. Setup +3.467 ps at SS, hold
  +5.640 ps at FF, port registers within 56.3 ps of the mean (58.8 ps
  allowed), 2,688 hold buffers, virus power 109.51 mW at TT, IR drop
  1.118% (7.83 mV) against its 1.8% share.
- **Flat timing passes** in func and shift at SS and FF: setup +4.3 ps at
  SS, hold +3.7 ps at FF (into a tile).
- **Own checks pass**: floorplans, SLVT share, scan shift through every
  chain of both levels, four-state reset, the IR sum (1.389% at u_tile1
  VSS, 1.737% at 1.25 x virus power, against 3%) and 25 bad inputs.

**Release 1.1 is commit d127a9c** (run release-1.1, 9,102 s from a clean
checkout, both levels PASS, top +3.766/+6.006 ps, 2,039 hold buffers).
**Release 1.0 is commit 716b35a (tag `v1.0`, layout of commit 59c05c1).**
Its `make signoff` from a clean checkout passed at both levels in 7,009 s
(run clean-signoff-pass), and `signoff run --release` passed on both levels
(run release-1.0).

The RTL last changed at commit a37d677. Each figure below names the run
that made it; the records under `runs/` give the commit and the command.

| Target | Specification | Measured (run resize-signoff unless named) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, slack >= 0 | tile +1.847 ps; top +3.467 ps; flat +4.3 ps (+15.8 ps out of the tiles) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +5.352 ps; top +5.640 ps (+25.4 ps at SS); flat +3.7 ps at FF in func and shift, +16.4 ps at SS | met |
| Ring clock, asynchronous | 5000 ps, crossings bounded by 1176 ps | crossings check passes at both levels | met |
| Scan shift | 10 ns, both clocks | top shift setup +358.1 ps at SS, hold +5.6 ps at FF; flat shift passes at SS and FF; every chain shifts end to end | met |
| Throughput | 3 load and 2 store results a cycle | 3.000 and 2.000 in the virus run, queues kept full (load 92.1 of 96, store 60.1 of 64; run bench-virus-full) | met |
| Forward latency | at most 4 cycles | 4 cycles | met |
| SLVT share | at most 25% of cells | tile 2.2%, spine 0.9%, block 2.0% of 210,194 routed cells | met |
| Tile outline | 2:1 at 62% | 49.14 x 98.28 um, 62.19% synthesized, 70.5% of the core routed | met as synthesized utilization |
| Tile cells | about 22,000 (ceiling 44,000) | 21,947 synthesized, 23,227 routed (56 hold buffers) | met |
| Spine cells | about 12,000 (ceiling 24,000) | 16,167 synthesized, 24,386 routed (2,688 hold buffers; 2,039 in release 1.1) | synthesized count within the ceiling |
| Top outline | goal on die area | 150.444 x 430.38 um, 64,748 um2 | goals check passes |
| Channels between tiles | at most 10 um | 5.016 um, no cells | met |
| Pins and edges | tile pins on the long edge facing the spine; AGU and D-cache south, dispatch and ROB north, ring west | floorplan check passes, 0 of 959 top pins and 0 of 994 tile pins off their edge | met |
| Layers | tiles M1 to M6, spine M7, power M8 and M9 | sign-off's routing and deck checks pass at both levels; 0 router markers on the tile and the top | met |
| Static IR drop | 2.4% at virus power (3% at 1.25 x), tile 0.6% and top 1.8% | tile 0.500% (3.50 mV, run top-ir-closure, unchanged tile); top 1.118% (7.83 mV VSS, south pin band); sum in `make signoff` 1.389% at u_tile1 VSS, 1.737% at 1.25 x | met |
| Virus power | measured at TT over the virus window (1,645.2 to 5,173.2 ns) | tile 10.56 mW; block 109.51 mW (84.46 mW in the tiles, 25.0 mW in the spine); 136.9 mW at 1.25 x | measured |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | caught | top 100% (control 100%); tile 93.3% (control 100%), the survivors in runs/bench-mutants.rst | met as the tool judges |
| Scan chains and reset state | every chain shifts, no control output unknown after reset | tile 2 chains of 1,393 and 1,394 flops; top 7 chains through the routed tiles; every control bit known after reset at both levels | met |
| Sign-off | SIGNOFF PASS on both levels | SIGNOFF PASS on both levels in one `make signoff` from an empty build of commit a37d677 (run resize-signoff), as for release 1.1 (run release-1.1) and release 1.0 (run clean-signoff-pass) | met |

Known weaknesses, not yet mended:

- The top's extraction reads setup about 32 ps worse than its global
  route (-10.1 ps at global route, -42.5 ps on the routed SPEF), so the
  threshold swaps of the ECO carry much of the top's setup closure (50
  swaps in run clean-signoff-pass).
- Hold buffers on the top: 2,688 on the top of release 1.2, 2,039 on
  release 1.1's and 4,192 on release 1.0's. The statement of work aims at
  1,000 or fewer. The
  budgets' reference is timed on its early clock and a port register on
  its late one, which costs 37.5 ps at FF for a register at the mean. A
  branch 49.3 ps ahead at FF left 991 at the tree stage, but sign-off
  holds every register on a port path within 58.8 ps of the mean at each
  corner, and inside that window the branch leads by about 22 ps at FF.
  The ECO's input hold margins follow the tiles' lead over the spine
  (23.3 ps at FF and 39.5 ps at SS on release 1.2's build, 18.3 and
  31.9 ps on release 1.1's), and release 1.2's ECO padded 555 pins with 868
  buffers (run resize-signoff). Each attempt is in runs top-port-clock and
  top-port-window.
- The cross-bank merge has no placement region: synthesis folds its OR
  chain into gates that take several tile rows, and the global placer
  diverged with regions of either shape (run top-spine-rebuild).
- The views' clock-to-output arcs take a sharp edge at the tile's clock
  pin, so paths out of the tiles read 5 to 10 ps worse flat than on the
  views. The top's ECO keeps a 14 ps margin on them instead of a view
  that agrees (run top-eco-flat-margin).
- The hand-off has an early timing model beside each late one, for hold
  on the earliest clock-to-output, and `make views-check` fails on a
  model more than 2 ps optimistic at any port. The top's models are now
  written from the netlists timed flat: on run top-port-window's top they
  are at most +0.3 ps optimistic at any port (run views-top-flat), where
  the models written on the tiles' views failed 10 scan port checks by up
  to 8.4 ps (run views-top-early). The models' clock insertion arcs count
  every register; section 8 of the *Okavango-LSQ integration notes* sets
  them against the pin latencies of its section 3.2.
- The handed-off SDC of release 1.0 read func setup at SS 1.46 ps under
  sign-off's figure on the same files (+0.39 against +1.85 ps, run
  views-clean). On the build of run top-ir-closure the gap was 0.04 ps,
  and on release 1.2's there is none (+3.47 ps, run resize-signoff). The
  cause has not been traced.
- IR hot spots. Spots S1 (the spine's edges) and T1 (the tile's north
  rows) are cleared (run top-ir-closure). The top's worst drop is on VSS
  in the south pin band, 7.83 mV (1.118%) on the top of release 1.2, under
  an input port's hold buffer (`hold16479`, at 139.02, 9.18 um) among the
  input buffers and the input ports' hold buffers (7.15 mV on release
  1.1's top under `input14582`, 46.5 um from a bump, 7.60 mV on release
  1.0's tree). Its cause is that distance, under 140 uW of logic and 6 uW
  of clock cells (run top-port-window), and the band's hold buffers add to
  it. No strap has been added for it, so no attempt to clear it has been
  made; the limit holds (combined 1.737% at 1.25 x virus power, against
  3%). The tile's worst spot, 3.50 mV, is
  logic-dominated, so the clock buffers over the entry registers, the
  risk the specification names, were not spread.
- `make signoff` adds the tile's one run of record to the top's drop at
  each instance; the sum over each instance's own run is `make ir-maps`.

Open work:

1. The top's south pin band drop (7.83 mV VSS): straps and vias there,
   with both levels signed off after the change.
2. Fewer hold buffers on the top's input paths inside the port skew
   window (aim 1,000; 2,688 on release 1.2, 2,249 of them on paths from
   input ports, run resize-signoff).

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
| `make LEVEL=lsq_tile early-views` | Early SS/TT/FF Liberty of a level beside its views, with the earliest clock-to-output arcs, for hold at the level above (also run by `abstract`) |
| `make signoff` | Both levels from a clean checkout to GDS at 12 threads, whatever `NUM_CORES` says, `signoff run` on the tile (at 3 threads, beside the top's back end, on the committed feed points, which must equal those generated from the built top) and on the top, then the own checks beside flat timing's four sessions; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make views` | The block's hand-off views in `build/views`: the top's GDS with the tiles merged in, its LEF, late and early SS/TT/FF Liberty and plain SDC of both modes, and the netlist and SPEF of both levels from the top's sign-off run |
| `make views-check` | Each hand-off view read back: the LEF into OpenROAD against the database, the GDS into KLayout against the tile's own GDS, the SDC into OpenSTA, and the late and early Liberty models against flat timing of the netlists and SPEF at SS and FF, failing where a model is more than 2 ps optimistic; `VIEWS_LEVEL=lsq_tile` checks the tile's models |
| `make ir-maps` | The tile's IR run once for each instance at its own stack sites, the combined sum of each instance against 2.4%, and the drop maps `runs/ir_top.png` and `runs/ir_tiles.png` with their hot spots; reads the top's sign-off run in `build/signoff/lsq_top` (`make -j3 IR_THREADS=1 ir-maps` runs three at once) |
| `make picture-route` | Pictures of both routed levels from their GDS (`runs/lsq_tile_route.png`, `runs/lsq_top_route.png`) |
| `make LEVEL=lsq_top census STAGE_DB=6_cts` | Hold buffers of one level's database (6_cts, 7_1_groute, 6_final) by class, with their area and masters, the cells against the synthesized count, dummy clock loads and the scan_en tree's depth, in `build/checks/census/LEVEL_STAGE.txt`; `make census` does both levels |
| `make checks` | Scan shift simulation, four-state reset check and SLVT share on both placed levels |
| `make model` | The two Murphi models (outside CI, needs the Debian package rumur) |

Build products go to `build/`, which may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
`SIGNOFF PASS` is the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with docutils,
and rumur for `make model`.
