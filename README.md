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

![Routed top of run clean-signoff (commit e86919e): the streamed GDS with the tiles in two mirrored columns and the spine's M5 and M7 buses between them](runs/lsq_top_route.png)

## Status

The design is not signed off. Its figures come from one `make signoff`
from a clean checkout of commit e86919e, with `build/` and `HOME` empty,
at 12 threads: 8,261 s (2 h 18 min) from synthesis to flat timing (run
clean-signoff; the figures were written to `runs/signoff.csv` by that
run's `--record`).

- **Tile (`lsq_tile`): SIGNOFF PASS**, 27 checks passed. Setup +0.8 ps at
  SS, hold +6.1 ps at FF, 57 hold buffers, 0 router markers, IR drop
  0.522% against its 0.6% share. The last input setup miss (-4.2 ps on the
  valid ports' enable fanout) was closed in the routed ECO by giving 26
  clock leaf buffers of the input registers the slower RVT flavour of the
  same cell (run tile-leaf-flavour; a buffer of their own below the leaf,
  run tile-input-skew, cost 730 hold buffers and was not kept).
- **Top (`lsq_top`): SIGNOFF FAIL** on two items, 27 checks passed. Setup
  -11.5 ps at SS on one endpoint of 9,642 (`u_tile4/fwd_young[0]` to
  `u_search.fwd_data[52]`), and two shorts on M6 between spine nets and a
  tile's blockage at its pins (`tile_fwd_data[470]` at u_tile2,
  `tile_fwd_data[1512]` at u_tile7), which the top's detailed route left
  after 64 passes. Everything else passes: the deck (0 judged markers),
  lvs, electrical (no slew pin over the limit), clocks, crossings, IR drop
  1.393% against its 1.8% share, power, levels (the tile passes).
- **Own checks**: floorplan and outline, channels, pin sides, SLVT share,
  scan shift through every chain of both levels, four-state reset and the
  combined IR sum pass. **Flat timing misses**: setup -16.8 ps at SS on the
  same path out of u_tile4 (5.3 ps worse than on the views), and hold
  -3.6 ps at FF (TNS -7.2 ps) on top flush inputs into the queue tail
  registers, the three that the top's ECO left unpadded because of their
  setup among them. The flat script of
  that commit reported these figures without judging them, so `make
  signoff` counted flat timing as passed; it now fails them (commit
  fab4023).
- **After that run**, the routed ECO routes again the nets that the route
  stage left in markers, gives SLVT to the cells of paths still under
  0 ps after the resizer's swaps, and pads a hold pin whose own setup is
  short further up its hold path. Run on a copy of that run's routed top
  (run top-eco-markers), it took setup to +0.5 ps, hold at FF to +5.2 ps
  and the markers to 0, and the top's sign-off then gave **SIGNOFF PASS**
  (30 checks, record matching run clean-signoff's figures). Flat timing on
  that database still misses: setup -4.8 ps at SS on the same path out of
  u_tile4, hold -0.4 ps at FF on `agu_load_index[2]`. This is not yet the
  product of a clean `make signoff`.

The RTL is frozen at commit a176a0e. Each figure below names the run that
made it; the records under `runs/` give the commit and the command.

| Target | Specification | Measured (run clean-signoff unless named) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1176 ps, slack >= 0 | tile +0.8 ps; top -11.5 ps on 1 endpoint (-45.6 ps on the extraction before the ECO's threshold swaps); flat -16.8 ps (out of u_tile4), +222.2 ps into the tiles | met at the tile, open at the top and flat |
| Hold at FF, 8 ps uncertainty | slack >= 0 | tile +6.1 ps (+7.2 ps at SS); top +1.7 ps; flat -3.6 ps (top flush inputs into the queue tail registers), +6.8 ps into the tiles, +19.1 ps out of them | met at both levels, open flat |
| Ring clock, asynchronous | 5000 ps, crossings bounded by 1176 ps | crossings check passes at both levels | met |
| Scan shift | 10 ns, both clocks | tile shift setup +1,765.8 ps, hold +6.1 ps; top shift setup +397.6 ps at SS; flat shift setup +397.6 ps, hold -3.6 ps at FF (the same top inputs) | met at both levels, open flat |
| Throughput | 3 load and 2 store results a cycle | 3.000 and 2.000 in the virus run, queues kept full (load 92.1 of 96, store 60.1 of 64) | met |
| Forward latency | at most 4 cycles | 4 cycles | met |
| SLVT share | at most 25% of cells | tile 1.5%, spine 1.3%, block 1.4% of 210,477 routed cells | met |
| Tile outline | 2:1 at 62% | 49.14 x 98.28 um, 62% synthesized, 71.0% of the core routed | met as synthesized utilization |
| Tile cells | about 22,000 (ceiling 44,000) | 21,947 synthesized, 23,167 routed (57 hold buffers) | met |
| Spine cells | about 12,000 (ceiling 24,000) | 15,678 synthesized, 25,141 routed (4,158 hold buffers) | synthesized count within the ceiling |
| Top outline | goal on die area | 150.444 x 430.38 um, 64,748 um2 | goals check passes |
| Channels between tiles | at most 10 um | 5.016 um, no cells | met |
| Pins and edges | tile pins on the long edge facing the spine; AGU and D-cache south, dispatch and ROB north, ring west | floorplan check passes, 0 of 959 pins off their edge | met |
| Layers | tiles M1 to M6, spine M7, power M8 and M9 | tile 0 router markers; top 2 shorts on M6 (see above); deck 0 judged markers at both levels | open at the top |
| Static IR drop | 2.4% at virus power (3% at 1.25 x), tile 0.6% and top 1.8% | tile 0.522% (3.65 mV, 10.51 mW), 0.567% at the west column's own sites (run ir-maps-clean); top 1.393% (9.75 mV, 109.3 mW with the eight tiles); combined sum over each instance's own run 1.446% at u_tile1 VSS, 1.808% at 1.25 x (run ir-maps-clean) | met |
| Virus power | measured at TT over the virus window (1,645.2 to 5,173.2 ns) | tile 10.51 mW; block 109.3 mW (84.1 mW in the tiles, 25.2 mW in the spine); 136.6 mW at 1.25 x | measured |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | caught | top 100% (control 100%); tile 93.3% (control 100%), the survivors in runs/bench-mutants.rst | met as the tool judges |
| Scan chains and reset state | every chain shifts, no control output unknown after reset | tile 2 chains of 1,393 and 1,394 flops; top 7 chains through the routed tiles; every control bit known after reset at both levels | met |
| Sign-off | SIGNOFF PASS on both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (slack, routing); top SIGNOFF PASS after the ECO of run top-eco-markers on the same database, not yet in a clean run | open |

Known weaknesses, not yet mended:

- The top's extraction reads setup about 46 ps worse than its global
  route (+0.7 ps at global route, -45.6 ps on the routed SPEF), so the
  threshold swaps of the ECO carry most of the top's setup closure (runs
  top-spine-rebuild, clean-signoff).
- The top carries 4,158 hold buffers (run clean-signoff); their causes
  were last counted on an earlier top (run top-hold-census).
- The cross-bank merge has no placement region: synthesis folds its OR
  chain into gates that take several tile rows, and the global placer
  diverged with regions of either shape (run top-spine-rebuild).
- The views' clock-to-output arcs take a sharp edge at the tile's clock
  pin; paths out of the tiles read 5.3 ps worse flat than on the views
  (run clean-signoff).
- The block's timing model holds the latest clock-to-output of each arc,
  so hold at its outputs reads up to 34.5 ps at SS and 19.0 ps at FF more
  optimistic than flat timing (run views-readback, on the databases of
  commit bc27aca). The views were not written from the databases of run
  clean-signoff.
- `make signoff` adds the tile's one run of record to the top's drop at
  each instance; the sum over each instance's own run is `make ir-maps`
  (run ir-maps-clean, on the databases of run clean-signoff, maps in
  `runs/ir_top.png` and `runs/ir_tiles.png`). The hot spots are listed
  with fixes (run ir-maps), none applied.
- The tile's IR drop is 0.522% against its 0.6% share (0.567% at the
  west column's own sites) now that the virus run keeps the queues full
  (10.51 mW against 6.00 mW before).
- The figures of `doc/integration.rst` (pin timing, clock and reset
  latencies, port budgets) are those of run top-signoff-eco (commit
  bc27aca) and were not regenerated on the clean build.
- `signoff/pending` is empty: the tile passes, and the top's two misses
  of run clean-signoff passed on the same database after the ECO of run
  top-eco-markers. Only a clean `make signoff` can confirm that.

Open work, in the order that unblocks most:

1. Flat timing: the path out of u_tile4 reads 5.3 ps worse flat than on
   the views (-4.8 ps flat after the ECO), and top inputs read hold about
   5 ps worse flat, where the input delay counts from a tile register
   (-0.4 ps after the ECO). The top's ECO must keep about 5 ps for both,
   or the tile views and the top's port reference must agree with flat
   timing.
2. One `make signoff` from a clean checkout with the ECO of run
   top-eco-markers, for both levels and flat timing in one command.
3. `make views` and `make views-check` on the databases of a clean run
   that passes at both levels, then `signoff run --release` and release
   1.0.
4. The IR hot spots (clock buffers over the entry registers, rail stubs at
   the spine's edges), with timing closed again after them.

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
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on the tile and the top, the own checks and flat timing; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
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
