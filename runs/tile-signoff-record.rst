Tile sign-off with the figure record
====================================

The routed tile of run tile-signoff, unchanged, was signed off in full once
more with the figure record::

    signoff run signoff/lsq_tile.toml -j 3 --record --out build/signoff/lsq_tile

The run took 47 minutes on three cores and ended ``SIGNOFF FAIL lsq_tile
(not signed off): 24 passed; failed: record; open: slack, electrical``.
Every figure equals run tile-signoff's (setup -33.4 ps at SS, hold -8.0 ps
at FF, 7 slew pins, 6.30 mW). The record check wrote the tile's 22 figures
to runs/signoff.csv and failed only because the pending row for the record
still stood::

    fail pending/*: nothing fails under the pending row lsq_tile:record: remove the row
    note: 22 figures were written to runs/signoff.csv, not compared

The row was removed from signoff/pending. The next full run compares its
figures with that file.

=============================  ================
Figure                         Tile
=============================  ================
Setup WNS at SS (func)         -33.4 ps
Hold WNS at FF (func, shift)   -8.0 ps
Virus power (TT)               6.30 mW
Cell area                      3,468.2 um2
Wire length                    204,291 um
Timed endpoints                11,855
=============================  ================
