Tile synthesis threshold-voltage mix
====================================

Two syntheses of the bank tile were run on the same RTL and carried through
floorplan, power grid, scan swap and placement with the tile flow. Run A let
Yosys and ABC map to LVT and SLVT together. Run B mapped to LVT alone, with
SLVT left to placement repair. Both used the slow corner (WC libraries),
``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE`` and hierarchical
synthesis.

Run A came out of synthesis with 35.7% SLVT cells, over the specification's
limit of 25%, and still held 29.2% after placement::

    cells         21770
    LVT             13971   64.2%
    SLVT             7773   35.7%
    SLVT share    35.7% against at most 25%: MISSED

ABC gives cells of equal area the same cost, so on paths with slack it took
LVT and SLVT cells alike. Run B mapped to LVT alone and met timing at
placement with no SLVT cell at all, so synthesis now leaves SLVT out
(``SYNTH_DONT_USE`` in the Makefile), and repair may still use it.

The table gives the figures after placement (``make LEVEL=lsq_tile place``,
ideal clocks, SS with 5% derate and 35 ps uncertainty).

=========================  ==============  ==============
Figure                     Run A           Run B
=========================  ==============  ==============
Synthesized cells          21,770          21,783
Synthesized SLVT share     35.7%           0.0%
Synthesized cell area      2,894.5 um2     2,906.6 um2
Setup WNS at placement     +23.3 ps        +25.3 ps
Setup TNS at placement     0 ps            0 ps
Placed cells               22,124          22,404
SLVT share at placement    29.2%           0.0%
=========================  ==============  ==============

Run A's placement used an earlier scan-enable setting (the tree unbuffered,
see run tile-place-scan-enable) and an earlier copy of ``lsq_tile.sv``.
``repair_timing -recover_power 100`` on run A's database brought its share
to 20.3% at a WNS of +11.7 ps; it was not kept, since run B needs no
recovery. Hold, clock tree and routing were not run.
