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

![Routed top of run top-ir-closure (commit e5cde5e): the streamed GDS with the tiles in two mirrored columns and the spine's M5 and M7 buses between them](runs/lsq_top_route.png)

## Status

**Main does not rebuild to a pass.** A clean `make signoff` of commit
f585dfa was stopped in the top's ECO once sign-off's clocks check,
run on its routed top, failed on the port register branch (run
top-port-window); main's branch has been changed and is not yet signed
off. Before that, `make signoff NUM_CORES=12` on a
fresh clone of commit 9aa5bff, with build/ and HOME empty, ended after
22,965 s with `make signoff: FAIL in signoff_top verdict_top`. The tile
passed (`SIGNOFF PASS lsq_tile: 28 passed`, setup +1.847 ps, hold
+5.352 ps). The top failed one check, electrical:
`fail slew/func/SS: 1 pins over; worst output15085/A 0.3223 ns (at most
0.32)`, the output buffer of `fwd_data[151]`, and the same in shift. Its
setup was +3.07 ps and hold +6.93 ps, with 4,093 hold buffers, and every
own check and flat timing passed. The ECO splits a net only where its own
read, on the route stage's extraction, is over the limit, so a net that
sign-off's fresh extraction reads 2.3 ps higher fails. The ECO now keeps a
stated slew margin under the limit (`ECO_SLEW_MARGIN`), and `make signoff`
runs every stage at 12 threads whatever `NUM_CORES` says. Neither has
been through a clean `make signoff` yet.

The figures below come from run top-ir-closure (commit e5cde5e), which
passed at both levels but reused the tile's stages and the top's stages
through detailed route from an earlier build made at 8 threads. It is not
what a checkout rebuilds.

- **Tile (`lsq_tile`): SIGNOFF PASS**, 27 checks. Setup +1.85 ps at SS,
  hold +6.0 ps at FF (+5.35 ps at SS), 56 hold buffers, 0 router
  markers, IR drop 0.500% against its 0.6% share. It has one more M6
  supply pair at the north end of the core, and a fanout tree for each
  valid port.
- **Top (`lsq_top`): SIGNOFF PASS**, 29 checks. Setup +3.7 ps at SS, hold
  +6.4 ps at FF, 4,141 hold buffers, IR drop 1.085% against its 1.8%
  share. It has one more M5 pair at each end of the spine's rows. Its ECO
  ends with a step that routes again, on widened guides, any net that
  shorts a tile. That step cleared the one short that the ECO's route
  left at `u_tile1`'s pin edge.
- **Own checks pass**: floorplan and outline, channels, pin sides, SLVT
  share, scan shift through every chain of both levels, four-state reset,
  the combined IR sum, and the bad-input case of each check.
- **Flat timing passes** in func and shift at SS and FF. Setup is +3.7 ps
  at SS and hold +5.8 ps at FF. The top's ECO now keeps 16 ps of hold at
  FF on input paths. That covers, on this build, the tiles' clock lead,
  which flat timing takes into its port reference.
- **IR maps** of every tile instance at its own sites (`make ir-maps`):
  the worst combined sum is 1.390% at u_tile1 VSS, 1.737% at 1.25 x. The
  maps before (`runs/ir_top_1.0.png`, `runs/ir_tiles_1.0.png`) and after
  (`runs/ir_top.png`, `runs/ir_tiles.png`) use the same scales.
- **Release bars and views on this build**: `signoff run --release`
  gave SIGNOFF PASS on the tile (28 checks) and the top (30 checks), with
  every recorded figure matching. `make views` and `make views-check`
  wrote and read back all 11 hand-off views (run top-ir-closure).

**Release 1.0 (tag `v1.0`, layout of commit 59c05c1) is still the named
release.** Its `make signoff` from a clean checkout passed at both levels
in 7,009 s (run clean-signoff-pass), and `signoff run --release` passed
on both levels (run release-1.0). The integration notes
(doc/integration.rst) give that build's pin latencies, port slacks and
supply figures. They were not computed again on the build above, which
is therefore not named a release.

The RTL is frozen at commit a176a0e. Each figure below names the run that
made it; the records under `runs/` give the commit and the command.

| Target | Specification | Measured (run top-ir-closure unless named) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, slack >= 0 | tile +1.85 ps; top +3.7 ps; flat +3.7 ps (+18.8 ps out of the tiles, +167.4 ps into them) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +6.0 ps (+5.35 ps at SS); top +6.4 ps (+25.7 ps at SS); flat +5.8 ps at FF, +21.1 ps at SS | met |
| Ring clock, asynchronous | 5000 ps, crossings bounded by 1176 ps | crossings check passes at both levels | met |
| Scan shift | 10 ns, both clocks | tile shift setup +1,766.8 ps; top +403.0 ps at SS; flat +403.0 ps setup at SS, +5.8 ps hold at FF | met |
| Throughput | 3 load and 2 store results a cycle | 3.000 and 2.000 in the virus run, queues kept full (load 92.1 of 96, store 60.1 of 64; run bench-virus-full) | met |
| Forward latency | at most 4 cycles | 4 cycles | met |
| SLVT share | at most 25% of cells | tile 2.2%, spine 1.4%, block 2.1% of 210,997 routed cells | met |
| Tile outline | 2:1 at 62% | 49.14 x 98.28 um, 62.19% synthesized, 70.5% of the core routed | met as synthesized utilization |
| Tile cells | about 22,000 (ceiling 44,000) | 21,947 synthesized, 23,227 routed (56 hold buffers) | met |
| Spine cells | about 12,000 (ceiling 24,000) | 15,678 synthesized, 25,189 routed (4,141 hold buffers) | synthesized count within the ceiling |
| Top outline | goal on die area | 150.444 x 430.38 um, 64,748 um2 | goals check passes |
| Channels between tiles | at most 10 um | 5.016 um, no cells | met |
| Pins and edges | tile pins on the long edge facing the spine; AGU and D-cache south, dispatch and ROB north, ring west | floorplan check passes, 0 of 959 top pins and 0 of 994 tile pins off their edge | met |
| Layers | tiles M1 to M6, spine M7, power M8 and M9 | sign-off's routing and deck checks pass at both levels; 0 router markers on the tile, and on the top 0 after its repair step (the final summary's count of 1 is the ECO route's, before that step) | met |
| Static IR drop | 2.4% at virus power (3% at 1.25 x), tile 0.6% and top 1.8% | tile 0.500% (3.50 mV); top 1.085% (7.60 mV); combined sum 1.390% at u_tile1 VSS, 1.737% at 1.25 x | met |
| Virus power | measured at TT over the virus window (1,645.2 to 5,173.2 ns) | tile 10.56 mW; block 109.7 mW (84.5 mW in the tiles, 25.3 mW in the spine); 137.2 mW at 1.25 x | measured |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | caught | top 100% (control 100%); tile 93.3% (control 100%), the survivors in runs/bench-mutants.rst | met as the tool judges |
| Scan chains and reset state | every chain shifts, no control output unknown after reset | tile 2 chains of 1,393 and 1,394 flops; top 7 chains through the routed tiles; every control bit known after reset at both levels | met |
| Sign-off | SIGNOFF PASS on both levels | SIGNOFF PASS on both in `make signoff` (run top-ir-closure); release 1.0 also in one clean `make signoff` from synthesis (run clean-signoff-pass) | met |

Known weaknesses, not yet mended:

- The top's extraction reads setup about 32 ps worse than its global
  route (-10.1 ps at global route, -42.5 ps on the routed SPEF), so the
  threshold swaps of the ECO carry much of the top's setup closure (50
  swaps in run clean-signoff-pass).
- The top carries 4,141 hold buffers (4,192 in release 1.0). On this
  build's clock tree stage, 3,718 of its 3,889 sat on input port paths
  (`make census`, run top-port-clock), because the budgets' reference is
  timed on its early clock and a port register on its late one. The
  clock tree stage now puts the input port registers on a branch of
  their own. The first branch, 49.3 ps ahead of the mean at FF and
  101.4 ps at SS, left 991 hold buffers at the tree stage, but failed
  sign-off's clocks check on the routed top: it holds every register on a
  port path within 5% of the period (58.8 ps) of the mean at each
  corner, and the earliest sat 123.9 ps ahead at SS (run
  top-port-window). Main's branch is now delayed until its earliest
  register is at most 46.8 ps ahead at SS, with repeaters on its long
  wires so that the FF advance stays near the SS one (22.6 and 36.3 ps).
  Its tree stage holds 1,747 hold buffers (1,388 on input paths) with
  setup +0.4 ps at SS. Inside the window the aim of at most 1,000 is
  missed. Rebuilt on that tree, the top failed sign-off on the clocks
  check alone: the routed branch read 17 ps further ahead at SS than the
  tree stage's estimate (63.0 ps against 58.8, 259 registers), while
  setup (+6.1 ps), hold (+5.0 ps), drc, lvs and the rest passed, with
  2,066 hold buffers on the routed top. The ECO now measures the window
  on the route's extraction and delays the branches that lie outside it.
  With that step the clocks check passed (55.9 ps at SS), and the top
  failed sign-off's routing check alone, on a spacing and an end-of-line
  marker between `u_tile6` and a net at its pin edge that the ECO's
  repair step, which took only shorts, left. Hold was +4.46 ps, under
  release 1.0's +5.1 ps, with 2,449 hold buffers. The repair step now
  takes every marker against a tile, and the top's ECO hold margin is
  6 ps; that ECO has not yet been signed off (run top-port-window).
- The cross-bank merge has no placement region: synthesis folds its OR
  chain into gates that take several tile rows, and the global placer
  diverged with regions of either shape (run top-spine-rebuild).
- The views' clock-to-output arcs take a sharp edge at the tile's clock
  pin, so paths out of the tiles read 5 to 10 ps worse flat than on the
  views. The top's ECO keeps a 14 ps margin on them instead of a view
  that agrees (run top-eco-flat-margin).
- The hand-off has an early timing model beside each late one, for hold
  on the earliest clock-to-output, and `make views-check` fails on a
  model more than 2 ps optimistic at any port. On the tile the models
  pass (run views-hold-model). On the top of run top-port-window's second
  sign-off they fail on 10 scan port checks in the functional mode:
  `scan_out[0..3]` setup up to 8.4 ps (SS) optimistic and `scan_in[1]`,
  `scan_in[3]` hold 2.4 ps. Every other port is within 0.3 ps of flat
  timing, and hold at `dc_store_valid` (36.0 ps optimistic on the
  latest-only model) is within it too (run views-top-early). The cause is
  the ideal edge at the tile's pins in the tile's views. The models'
  clock insertion arcs are defined otherwise than the pin latencies of
  the *Okavango-LSQ integration notes*, as their section 8 states.
- The handed-off SDC of release 1.0 reads func setup at SS 1.46 ps under
  sign-off's figure on the same files (+0.39 against +1.85 ps, run
  views-clean). On the build of run top-ir-closure the gap is 0.04 ps.
  The cause has not been traced.
- IR hot spots (run top-ir-closure). Spots S1 (the spine's edges) and T1
  (the tile's north rows) are cleared. The top's worst drop is now on
  VSS in the south pin band (7.60 mV at (129.06, 1.62) um), among the
  input buffers and the input ports' hold buffers. It lies 47.6 um from
  the nearest bump, and nothing has been done about it. The tile's
  worst spot, 3.60 mV, is logic-dominated: its clock cells draw 17 of the
  275 uW nearby. So the clock buffers over the entry registers, the risk
  the specification names, were not spread.
- The top's final summary now counts router markers in the report of
  the last route step, and the top's ECO takes its input hold margins
  from the tiles' clock lead and register count, with a 6 ps allowance,
  in place of the fixed 16 and 17 ps. Neither has yet run on a top.
- `make signoff` adds the tile's one run of record to the top's drop at
  each instance; the sum over each instance's own run is `make ir-maps`.

Open work:

1. The top with the port register branch inside sign-off's window
   through route, ECO and sign-off, with the clocks check, the census of
   the routed top, the virus power and flat timing in both modes.
2. The tile's views written with the clock slew that the top delivers
   to its pins, so that the top's models pass `make views-check` at the
   scan ports.
3. One `make signoff` from a clean checkout (at its pinned 12 threads),
   the integration notes recomputed on it, and release 1.1 named by its
   commit. The last clean rebuild took 22,965 s.
4. The top's south pin band drop (7.60 mV VSS), measured again on the
   new tree. The limit holds (combined 1.737% at 1.25 times virus power,
   against 3%).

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
| `make signoff` | Both levels from a clean checkout to GDS at 12 threads, whatever `NUM_CORES` says, `signoff run` on the tile and the top, the own checks and flat timing; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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
