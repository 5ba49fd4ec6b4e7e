Top layer RC against extraction
===============================

The top's global-route stage of run top-route-shift reported +0.6 ps of
setup at SS, and extraction of the same top after detailed routing reported
-70.4 ps. The stage estimates its parasitics from the global routes with the
kit's layer values, while the final stage extracts them with the kit's
pattern rules. This run measured both on the routed top and fitted new
layer values, kept in ``flow/scripts/layer_rc.tcl``.

1 Measurement
-------------

Every net of ``build/lsq_top/6_final.odb`` was measured for its routed
length per layer and its vias, every net of ``7_1_groute.guide`` for its
global-route length per layer, and every net of ``6_final.spef`` for its
total capacitance (ground and coupling) and total resistance. The per-layer
values are least-squares fits of the extracted totals over the signal nets
longer than 100 um (3,693 nets).

Against the routed length, extraction gives the kit's resistance on M4 to
M7 within 2% and 30 and 31 ohm/um on M2 and M3 (kit 46 and 36). Its
capacitance is higher than the kit's on the vertical layers, where the spine
buses run side by side, and lower on the horizontal ones. Against the
global-route length, the resistance of M2 and M3 also takes in the vias of
the detailed router's jogs, such as the 100 M2 to M3 vias on the 150 um of
``net11375``. The values below are per micron of global route. M2 and M3
use the fit that includes every routed via, and M4 to M7 the fit of the
drawn wire, since their vias are few and the estimate adds its own.

=====  ==================  ==================  ===================
Layer  Kit R, C            Extracted R, C      Set R, C
       (ohm/um, fF/um)     per routed um       per global-route um
=====  ==================  ==================  ===================
M2     46.2   0.185        29.7   0.174        48.4   0.186
M3     36.3   0.154        31.3   0.174        34.3   0.182
M4     20.3   0.189        18.1   0.165        19.1   0.159
M5     19.3   0.172        19.0   0.206        19.2   0.212
M6     11.9   0.176        11.9   0.169        12.2   0.163
M7     12.5   0.147        12.5   0.206        12.2   0.211
=====  ==================  ==================  ===================

The signal wire value for placement is the average of these, weighted by
the layers' share of global-route length (25.1 ohm/um, 0.188 fF/um), and the
clock takes M5's.

2 Check
-------

The global routes are stored in ``7_1_groute.odb``, whose netlist the router
and the final stage leave unchanged, so the estimate and the SPEF were read
on it in one session (functional mode, SS, propagated clocks as in the
final stage). ``read_guides`` on ``6_final.odb`` could not be used: it does
not allow estimation from a guide file (GRT-0008). The kit's values give
back the stage's own figure exactly.

====================================  =========  ===============  ==========
Figure at SS                          Kit RC     layer_rc.tcl     Extracted
====================================  =========  ===============  ==========
Setup WNS                             +0.6 ps    -81.8 ps         -70.4 ps
Setup TNS                             0          -661.0 ps        -891.6 ps
Failing endpoints                     0          37               54
Estimate minus extraction, failing    +62.2 ps   +32.5 ps         --
Same, endpoints under 50 ps (430)     +35.9 ps   +13.6 ps         --
Scatter of that difference (sd)       21.1 ps    18.6 ps          --
====================================  =========  ===============  ==========

The long nets of the worst paths and of the spine, wire delay to the worst
sink and that sink's slew, in ps:

=========================  ===============  ===============  ===============
Net (driver)               Kit RC           layer_rc.tcl     Extracted
=========================  ===============  ===============  ===============
net11375 (place11375)      88.8 / 267       95.5 / 287       95.1 / 287
net11235 (place11235)      90.8 / 273       94.4 / 283       101.6 / 305
net11621 (place11621)      56.5 / 178       59.4 / 188       64.2 / 200
net11374 (place11374)      37.1 / 116       41.8 / 131       40.7 / 128
clknet_1_1_1_clk           52.9 / 168       54.1 / 172       54.4 / 171
net12490 (place12490)      499 / 1497       504 / 1512       526 / 1581
net13775 (place13775)      541 / 1624       558 / 1674       511 / 1534
net12201 (place12201)      385 / 1156       424 / 1274       367 / 1103
net11780 (place11780)      393 / 1168       418 / 1242       264 / 795
=========================  ===============  ===============  ===============

3 What remains
--------------

The new values move the estimate most of the way: the worst slack is now
11 ps pessimistic instead of 71 ps optimistic, and the near-critical
endpoints are on average 14 ps optimistic instead of 36 ps. The worst path
and the spine nets do not all come within a few ps, and no one set of layer
values can bring them there, because the difference changes from net to net
(sd 19 ps per endpoint). The causes seen:

* Via count. The detailed router's jogs put 100 M2 to M3 vias on
  ``net11375`` and 44 on ``net11235``, of about the same length, and the
  global routes show only the layer changes. The jog allowance in M2's value
  then overstates a net with few jogs: ``net11780`` runs 152 um on M2 with
  33 such vias and is estimated 58% slower than extracted.
* Unexplained nets. ``net12201`` (188 um of M6, 171 um of M7) is estimated
  15% slower and ``net13775`` 9% slower. They were not examined further.
* The clock input net. The estimate puts 7.5 to 8.9 fF on ``clk`` against
  4.5 fF extracted, so the port's slew is 62 to 72 ps against 40 ps. Most
  of it is common to launch and capture.

Other fits were tried on the same data. Resistance of the drawn wire on
every layer left the near-critical endpoints 28 ps optimistic (WNS -37.1
ps); resistance with every routed via on every layer made them 6 ps
optimistic but the worst slack 21 ps pessimistic (WNS -91.8 ps, TNS
-1,038 ps).

The file must be read after the kit's ``setRC.tcl``, which every call of
``read_constraints`` sources again. The placement estimate and the clock
tree stage were not checked with the new values, and the tile was not
measured.
