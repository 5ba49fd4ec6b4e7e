Choice of LQ_PER_BANK
=====================

The tile was synthesized with the project flow (``make LEVEL=lsq_tile synth``,
LVT mapping at the slow corner) at three values of ``LQ_PER_BANK``, on the RTL
of commit c3d9830. Store entries follow as ``(2 * LQ_PER_BANK) / 3``.

=============  ==============  =================  ==================
LQ_PER_BANK    Store entries   Synthesized cells  Cell area (um2)
=============  ==============  =================  ==================
11             7               18,838             not recorded
12             8               21,783             2,906.6
13             8               21,978             2,970.3
=============  ==============  =================  ==================

At 12 the tile places at 22,433 cells (run tile-place), and the block at
8 x 22,433 + 18,338 = 197,802 placed cells against the specification's
estimate of about 188,000 placed instances. The estimate of about 22,000
cells a tile is a placed figure, so any value above 12 moves the block
further from it, while 11 drops a store entry a bank and about 2,900 cells.
``LQ_PER_BANK`` therefore stays at 12.

At 13 the synthesized count lies nearer 22,000 than at 12. That run was not
placed: its floorplan stopped at the pin check (``68 pins do not fit on the
west edge``), which was not investigated, so no placed figure exists for 13.
