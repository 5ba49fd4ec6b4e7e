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

![Placed top: tiles in two mirrored columns, spine and south band](runs/lsq_top_place.png)

## Status

STATUS_TABLE

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: units, pipeline, queue rules, resizing, clocking, floorplan, power plan |
| doc/interface.rst | Ports, registers and the outcome of every request that meets another |
| doc/models.rst | The two Murphi models of the queue protocol and what they found |
| doc/design_review.rst | Findings of the plan's review, each with its fix and covering test or run |
| runs/ | Run table and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/lsq_top.toml --only lock,design,bench,mutants`, the
own check scripts against their bad inputs, the tile's flow through placement
with its floorplan and scan check, and `signoff run --early` on both levels.

Other targets:

| Target | Result |
|---|---|
| `make lsq_tile-place`, `make lsq_top-place` | One level through placement (stages synth, floorplan, pdn, scan, place), restarting at the first stage whose inputs changed |
| `make abstract` | LEF and SS/TT/FF Liberty views of the placed tile for the top |
| `make checks` | Scan shift simulation, four-state reset check and SLVT share on both placed levels |
| `make model` | The two Murphi models (outside CI, needs the Debian package rumur) |

Build products go to `build/`, which may be a link to a scratch disk.

## Tools

The project needs the installed sign-off command `signoff` (its verdict
`SIGNOFF PASS` is the project's sign-off), OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with the
slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with docutils,
and rumur for `make model`.
