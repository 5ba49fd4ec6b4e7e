Tile input gates replaced by hold muxes
=======================================

After the tile's clock tree, the gating checks of its five search-port clock
gates miss, because their enables follow the tile inputs ``load_valid`` and
``store_valid``, which arrive 941 ps into the cycle under the tile budget
(run tile-cts-route)::

    g_load_input[1].u_gate/u_icg/ENA   WNS -105.2 ps before repair

As in the spine's S0 registers, the gates were replaced by hold muxes on the
bank clock in a copy of commit 9d67185, and ``signoff run
signoff/lsq_top.toml --only lock,design,bench,mutants,coverage`` was run on
that copy. Lock, design, bench (12 runs) and coverage passed. Mutants stopped
before drawing, because the bench's virus run failed with no mutant on the
RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 130 s
    error run: with no mutant on, run test=virus of lsq_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL virus: cycle 655 (core cycle 685, 806000 ps): ring_so expected 1 seen 0 (ring cycle 161)

On the changed copy the virus run passed in the bench step, on the RTL as
written. On the unchanged RTL the mutant step's start, which runs the same
virus run on the RTL as Yosys reads it, passed at commit 9d67185. The tile
change does not touch the ring. A trace of the failing run (``+trace``) shows
the update at ring cycle 110 lost: the word captured at ring cycle 132 reads
back the shadows' reset values, so bit 28 (``force_size`` bit 3, written as 8)
shifts out as 0 at ring cycle 161. A likely cause, not proven, is the one met
earlier at the spine's S0 gates: Verilator does not always evaluate again the
logic fed by pins that the bench's class writes through a virtual interface,
and the netlist as Yosys reads it decodes the ring commands in such logic,
whose placement in the generated model depends on the rest of the netlist.
If so, the bench must drive the pins from module-level code, and gate-level
simulation is exposed too.

The bench was then changed to copy every input pin from module-level
variables a quarter period after its drive edge, and the same command passed
on both RTLs::

    changed tile:    mutants 30 of 30 caught (all), 20 of 20 (control), 351 s
    unchanged tile:  mutants 30 of 30 caught (all), 19 of 20 (control), 504 s

The second draw kept the survivor ``u_ring.config_launch`` stuck at 1, which
no test at the specified clocks can show (see the README). Both changes were
landed, the bench first. The tile's placement and clock tree runs before
them used the tile with its input gates. Both stay open:
the input gates' check at the tile's clock tree, and the ring readback under
a changed event order.

The CI dry run on a fresh clone of commit af4571e, the first with the hold
muxes, took the tile through placement (``make lsq_tile-place``)::

    cells         21947            (synthesized)
    setup_wns     1.9 ps
    cells         22605            (placed)
    utilization   68.19 %          (62.19 % synthesized cells over core)

The clock tree and the top were not rerun on that tile.
