Release 1.1: one clean make signoff
===================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
commit d127a9c, with an empty ``build/`` and, through ``env -i``, only
``PATH`` and an empty ``HOME``, started 08:28:30 and ended after 9,102 s
with::

    SIGNOFF PASS lsq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: SIGNOFF PASS at both levels and every own check passed

The lock check does not apply in a checkout without the specification lock
beside it, and the record check compares nothing on a first ``--record``
of a clean clone; it wrote the figures of ``runs/signoff.csv``. Stage
times as printed: the tile's back end about 35 minutes (route 768 s, ECO
644 s), the top's place 256 s, tree 204 s, global route 884 s, route
1,892 s, ECO 2,486 s, final 74 s; the tile's sign-off ran beside the
top's back end; the top's sign-off took its drc 581 s, and the own checks
ran beside the four flat timing sessions.

Figures
-------

=============================  =====================  =====================  ==================
Figure                         release 1.0            this run               issue's floor
=============================  =====================  =====================  ==================
tile setup at SS, hold at FF   +0.8, +6.1 ps          +1.847, +5.352 ps      +0.8, +5.35 ps
top setup at SS, hold at FF    +1.9, +5.1 ps          +3.766, +6.006 ps      +1.9, +5.1 ps
top port skew (window 58.8)    --                     52.0 ps                --
flat func SS setup, hold       --                     +3.8, +7.6 ps          >= 0
flat func FF hold              +2.5 ps                +0.9 ps                >= 0
flat shift SS, FF              pass                   hold +7.6, +0.9 ps     >= 0
top hold buffers               4,192                  2,039                  aim 1,000
spine placed cells             --                     23,148 (15,678 synth)  --
top ECO hold buffers           --                     290 in 3 rounds        --
virus power at TT              109.3 mW               109.17 mW (tiles       --
                                                      84.46)
top IR drop                    1.386%                 1.022% (7.15 mV VSS)   1.8% share
IR sum, 1.25 x                 1.808%                 1.389%, 1.736%         3%
own checks                     pass                   pass (25 bad inputs)   pass
=============================  =====================  =====================  ==================

The top's ECO on this build read its input hold margins as 18.3 ps at FF
and 31.9 ps at SS (flat mean 7.0 and 19.2 ps ahead), found 261 hold pins
under them and padded them with 290 buffers in three rounds, none left
under its margin or for setup.

The flat hold at FF, +0.9 ps, is on a path into a tile; the IR sum is the
one that ``make signoff`` makes, from the tile's one run of record.

After the run
-------------

``make views`` on this build first started the tile's final stage again:
the post-run shell carried ``PYTHON_EXE``, which the final stage's command
names, so its stamp did not match. It was stopped at once. The tile's
database came out byte-equal, but its GDS was streamed again (the stream
writes a time stamp), and the top's final stage, which reads the tile's
GDS, had started too and rewrote a byte-equal top database before it was
stopped; the top's GDS is the one signed off. The tile's sign-off was
therefore run again on the restreamed GDS, and the views, maps and release
runs below were made with ``env -i`` as ``make signoff`` was.

On the same build after the run (``env -i`` as above):

- The tile's sign-off on the restreamed GDS: ``SIGNOFF PASS lsq_tile: 27
  passed`` (its record check compared the run's rows).
- ``make -j8 ir-maps IR_THREADS=1``: eight tile runs of 605 to 628 s, all
  exit 0; ``ir_sum: PASS worst sum 9.72 mV at u_tile1 VSS, 1.389 %``,
  1.736% at 1.25 x virus power against 3%. The top's worst VSS spot is
  7.153 mV at (127.98, 1.62) um under ``input14582``, 46.5 um from a bump;
  ``runs/ir_top.png`` and ``runs/ir_tiles.png`` are of this build.
- The top's views, early views and hand-off SDC (``make LEVEL=lsq_top
  views early-views handoff-sdc``) were written, 1,145 s, exit 0.

Not done on this build: ``make views-check`` had not ended when this
record was written, ``signoff run --release`` was not run on either
level, the integration notes were not recomputed (``scripts/pin_timing.tcl``
wrote its three reports), and the hold census was not rerun.
