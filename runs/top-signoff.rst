Top sign-off, first full run
============================

The routed top of run top-route-shift (commit 2005eb9, GDS with the tiles
in place) was signed off in full, with the figure record, after the feed
points were generated again from the final databases::

    python3 scripts/power_sources.py --top build/lsq_top/6_final.odb --tile build/lsq_tile/6_final.odb
    signoff run signoff/lsq_top.toml -j 12 --record --out build/signoff/lsq_top

The run took 42 minutes and ended ``SIGNOFF FAIL lsq_top (not signed off):
22 passed; failed: routing, drc, lvs, slack, clocks, electrical, levels``.
Passed: lock, placement, size, design, structure, grid, parasitics, equiv,
crossings, corners, macros, bench, coverage, rtl, gatesim, power,
exceptions, constrained, sdc, ir, mutants and goals. The misses::

    fail setup/func/SS: -0.070417 ns, u_tile4/fwd_hit[1] to u_search.fwd_data[108]$_DFF_P_/D; 208 of 9642 endpoints miss
    fail slew/func/SS: 83 pins over; worst _15965_/A1 0.6634 ns (at most 0.32)   (TT 27 pins, FF 19 pins; shift alike)
    fail clocks slew/func/TT: 76.237 ps (at most 60), u_search.load_ahead_s2[24]$_DFF_P_/CLK; 11 of 2245 pins over
    fail routing shorts: 1 shorts: VDD to VSS on M8 at 14.580 6.980 um   (lvs alike)
    fail rule/M7.W.2: 507 of 'Max. horizontal width of M7 : 640nm' at (122.58, 1.58) and 506 more
    fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (125.22, 15.19) and 12 more
    fail levels lsq_tile: build/signoff/lsq_tile/report.json says FAIL

Setup agrees with the flow's own extraction to 0.1 ps (run top-route-shift),
and hold passes at every corner (+5.4 ps worst). The slew misses lie on the
same long spine nets as the setup misses.

The supply short is in the grid, not in the signal routing: every other VSS
M6 strap of the spine and the south band lies under a VDD M8 pair, and the
stacked vias that join those straps to the VSS M9 pairs pass through it (122
stacks, 366 vias). The M8 pairs are a grid of their own in pdn.tcl, so the
generator did not see them. The final stage of the top now removes such
stacks (flow/lsq_top/final_fix.tcl); the lasting fix is an M8 offset in the
grid. The two DRC rules are also the grid's: the M7 landings of the M6 to M9
stacks are 1.6 um wide, against at most 0.64 um on M7, and the bump landing
squares are drawn 16 um wide on M9, against at most 2 um. Both need the grid
to be built again, and the top after it. The deck ran on 141 of the die's
704 windows.

=============================  ================
Figure                         Top
=============================  ================
Setup WNS at SS (func)         -70.4 ps
Hold WNS (worst corner)        +5.4 ps
Virus power (TT)               64.03 mW (8 x 6.30 mW in the tiles)
Top IR drop at virus power     0.977% (6.84 mV), limit 1.8%
Combined IR sum                0.807% (5.65 mV at u_tile7 VSS), limit 2.4%
Wire length                    899,233 um
Timed endpoints                20,056
=============================  ================

The combined sum is scripts/ir_sum.py on this run and on the tile's run of
record tile-signoff-record::

    ir_sum: PASS worst sum 5.65 mV at u_tile7 VSS, 0.807 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV)

Both IR figures come from the grid with the shorting stacks still in it.
The misses stand in signoff/pending. runs/signoff.csv holds the top's 23
figures.
