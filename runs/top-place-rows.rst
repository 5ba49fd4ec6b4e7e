Top placement, legalization beside the tiles
============================================

The first two top placements failed in legalization. In the first, repair
had buffered long wires where they run, over the tiles too, and the
legalizer could not move one buffer far enough to reach a row::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  place11165
    [ERROR DPL-0036] Detailed placement failed.

The placement stage now allows 60 um horizontally and 30 um vertically,
more than half a tile's width. The second run legalized every cell, but
the placement check found ten taps and end caps under the channel
blockages::

    [WARNING DPL-0004] Placed in rows check failed (10).
     TAP_TAPCELL_ROW_447_3530
    [ERROR DPL-0033] detailed placement checks failed.

``cut_rows`` with a halo of half the channel had left the middle row of each
channel whole, and the tap cells were placed on it. The floorplan now cuts
every row that crosses a channel over the width of its column, beside the
blockage, so that the channels hold no row and no cell.

=============================  ==============  ==============  ==============
Figure                         Run 1           Run 2           Run 3
=============================  ==============  ==============  ==============
Legalizer window               27 x 27 um      1000 x 200 um   60 x 30 um
Rows crossing a channel        whole (6)       whole (6)       cut
Outcome                        DPL-0036        DPL-0033        placed
=============================  ==============  ==============  ==============

Run 2 passed the window in microns where sites were meant, which is why it
reads 1000 x 200 um; run 3 uses the present value. Its figures are in
run top-place.
