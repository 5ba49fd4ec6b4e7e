Own checks on the placed levels
===============================

The project's own scripts were run on the placed tile of run tile-place
(``build/lsq_tile/5_place.v``) and on both placed levels for the Vt share,
after run top-place-control-fix. Each script had been seen to fail on its bad
input in ``tests/cases`` (``bash tests/cases/check_scripts.sh``, 6 passed).

The tile's scan shift simulation (Verilator, cells from Liberty) shifted
a pattern through both chains::

    chain 0  length 1393 inverting  shifted 1393 inverting
    chain 1  length 1394 true  shifted 1394 true
    scan_sim lsq_tile: PASS 2 chains of 1393 1394 flops, 2851 shift cycles, 72 s

The four-state reset simulation in Icarus found every control output known
after reset::

    xcheck lsq_tile: PASS 6 control outputs (14 bits, 14 unknown at the start) known in all 40 cycles after reset, 11 s

The SLVT share, counted from the netlists with tap, fill and decap cells left
out::

    lsq_tile  SLVT   0.0 % of  22434 cells  (LVT 22408  SLVT 0  RVT 26)
    lsq_top   SLVT   0.2 % of  20091 cells  (LVT 20046  SLVT 45  RVT 0)
    block     SLVT   0.0 % of 199563 cells  (LVT 199310  SLVT 45  RVT 208)

Coverage was measured by ``signoff run signoff/lsq_top.toml --only coverage``
on the bench of commit 9d67185: 100% of lines and 100% of branches, with no
exclusion.

On the placed top of run top-place-control-fix, with the placed tile's
netlist in each tile instance, the scan shift simulation passed through all
seven chains, the column chains through four tiles each::

    chain 0  length 5572 true  shifted 5572 true
    chain 2  length 5572 true  shifted 5572 true
    chain 4  length 939 inverting  shifted 939 inverting
    chain 6  length 249 inverting  shifted 249 inverting
    scan_sim lsq_top: PASS 7 chains of 5572 5576 5572 5576 939 940 249 flops, 5640 shift cycles, 288 s
    xcheck lsq_top: PASS 9 control outputs (20 bits, 20 unknown at the start) known in all 40 cycles after reset, 72 s

Both clocks ran in phase from one shift clock in that simulation.
