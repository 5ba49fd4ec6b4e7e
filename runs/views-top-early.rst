The top's early and late models read back
=========================================

Run views-hold-model wrote early timing models beside the late ones and
read them back on the tile alone. This run wrote the top's, on the routed
top of run top-port-window's second sign-off (commit 5fcd425's flow, the
port register branch inside sign-off's window; the tile of the same
build), and read every hand-off view back.

Commands, in that build's checkout: ``make LEVEL=lsq_tile early-views``,
``make LEVEL=lsq_top abstract handoff-sdc NUM_CORES=12``, then ``make
views-files`` and ``make views-check`` once the top's sign-off run
(``--record``, SIGNOFF FAIL on the routing check alone) had written its
report. ``views-files`` takes the netlist and parasitics from that run,
which it checks was made on the same database and GDS.

Result
------

As printed::

    views_readback: files    PASS 14 files in build/views
    views_readback: lef      PASS lsq_top BLOCK 150.444 by 430.380 um, 961 pins as in the database (M4 4, M5 476, M6 3, M7 476, M9 2)
    views_readback: pins     PASS 959 signal ports in the netlist, abstract and the six models; lsq_tile netlist 994 ports
    views_readback: gds      PASS top cell lsq_top 150.444 by 430.380 um (as the database's die), 8 lsq_tile instances, 111 cells of the tile equal to build/lsq_tile/6_final.gds, 162 cells in all
    views_readback: sdc      PASS both modes read without an unmatched object and write back line for line as handed off; func setup +5.85 ps at SS, hold +4.46 ps at FF, shift setup +398.42 ps at SS, hold +4.46 ps at FF
    views_readback: liberty  FAIL 10 port checks optimistic by more than 2.0 ps or one-sided, such as SS scan_in[1] hold: model -388.7, flat -391.1 ps, +2.4 ps optimistic; TT read, 959 ports timed, not compared; SS 1914 checks, model less flat at most +8.4 ps on setup (scan_out[1]), +2.4 ps on hold (scan_in[1]); FF 1914 checks, model less flat at most +8.2 ps on setup (scan_out[1]), +0.7 ps on hold (scan_in[1])
    views_readback: FAIL in liberty, report build/checks/views/readback.rpt

The ten misses, all on scan ports timed in the functional mode::

    SS scan_in[1] hold: model -388.7, flat -391.1 ps, +2.4 ps optimistic
    SS scan_in[3] hold: model -383.6, flat -385.9 ps, +2.3 ps optimistic
    SS scan_out[0] setup: model 118.2, flat 112.2 ps, +6.0 ps optimistic
    SS scan_out[1] setup: model 133.2, flat 124.7 ps, +8.4 ps optimistic
    SS scan_out[2] setup: model 135.0, flat 129.6 ps, +5.4 ps optimistic
    SS scan_out[3] setup: model 205.8, flat 199.6 ps, +6.2 ps optimistic
    FF scan_out[0] setup: model 510.7, flat 505.3 ps, +5.4 ps optimistic
    FF scan_out[1] setup: model 508.3, flat 500.1 ps, +8.2 ps optimistic
    FF scan_out[2] setup: model 502.9, flat 497.9 ps, +5.0 ps optimistic
    FF scan_out[3] setup: model 556.3, flat 551.4 ps, +4.9 ps optimistic

Every other port group is within 0.3 ps of flat timing at SS and FF, on
setup and hold. Hold at ``dc_store_valid``, 36.0 ps (SS) and 18.6 ps (FF)
optimistic on the latest-only model of run views-clean, now reads at most
0.3 ps either way on the ``dc_`` outputs.

Cause
-----

``scan_out[0..3]`` are the only outputs that a tile pin drives, through
the top's buffers, and ``scan_in`` reaches a tile's ``scan_in`` pin. The
tile's views hold scalar setup and hold constraints and clock-to-output
tables indexed by load alone, written for an ideal edge at the tile's
pins. The check also times the flat side again with the slew at every
load behind a tile input set to zero (the table's last column): that
moves ``scan_out[0]`` setup by +6.7 ps at SS and +3.4 ps at FF, and
``scan_in[2]`` hold by +3.1 ps at SS, most of each miss. So the slew at
the tile's clock and scan input pins, which the views leave out, is what
the top's model misses there. The same effect is the known 5 to 10 ps on
paths out of the tiles that the top's ECO covers with a 14 ps margin.

Not done
--------

- The models were not changed in this run. Writing the tile's views with
  the clock slew that the top's tile clock drivers deliver, in place of
  an ideal edge, would change the tile's views and so the whole top; it
  was not tried.
- The TT models were read and timed, not compared.
- This top is not signed off (its routing check failed), so these views
  are not a hand-off.
