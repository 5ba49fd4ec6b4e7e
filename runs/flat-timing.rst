Flat timing across the hierarchy
================================

scripts/flat_timing.tcl ran in sta, one session for each mode and corner,
on the netlists and parasitics that sign-off wrote for each level: the top's
of run top-signoff and the tile's of run tile-signoff-record, with each of
the eight tile instances' SPEF read by ``-path``. The top's final stage run
after top-signoff removed only supply vias, so its netlist and signal
parasitics are those of run top-signoff-grid-fix too::

    make flat-timing SIGNOFF_OUT=<copy of build/signoff after run top-signoff> FLAT_THREADS=3

Each session took about 13 minutes on three threads beside other runs.

==========  =========  ===========  ========  ==========  ===========  =========  ================
Mode        Setup WNS  Setup TNS    Hold WNS  Hold TNS    Setup into   Hold into  Setup / hold
                                                          tiles        tiles      out of tiles
==========  =========  ===========  ========  ==========  ===========  =========  ================
func SS     -93.4 ps   -2,760.2 ps  +7.2 ps   0           -93.2 ps     +99.2 ps   -93.4 / +65.4
func FF     +129.1 ps  0            -8.0 ps   -324.7 ps   +189.7 ps    +39.7 ps   +247.2 / +15.5
shift SS    +410.6 ps  0            +7.2 ps   0           +5,613.5 ps  +99.2 ps   +5,418.3 / +65.4
shift FF    +770.2 ps  0            -8.0 ps   -324.7 ps   +5,765.1 ps  +39.7 ps   +5,594.3 / +15.5
==========  =========  ===========  ========  ==========  ===========  =========  ================

The worst setup path is the top's (run top-signoff), 23 ps worse flat than
on the tile's Liberty view::

    Startpoint: u_tile4/fwd_hit[1]$_SDFF_PP0_     Endpoint: u_search.fwd_data[108]$_DFF_P_     -93.4 ps

The worst path into a tile shows what the views leave out. The load index
broadcast ``place12490`` (BUFx6f, 122.6 fF) reaches the tile's input hold
buffer with 1,551.9 ps of slew and 516.8 ps of wire delay, top and tile wire
together::

    Startpoint: u_search.g_load_pins[2].index[5]$_DFFE_PP_
    Endpoint: u_tile4/g_load_input[2].index[5]$_DFFE_PP_
       122.6 fF   place12490/Y (BUFx6f)   970.2
      1551.9 ps slew, 516.8 ps   u_tile4/hold4838/A   1487.0
                                  data arrival   1741.4, required 1648.1      -93.2 ps

The hold misses at FF are the tile's own scan hops (-8.0 ps,
``g_load_entry[5].u_entry/addr[39]`` to ``g_load_entry[2].u_entry/addr[9]``)
in every tile, as in the tile's sign-off; no boundary path misses hold.

Every report lists 1,276 drivers without parasitics. All are the outputs of
the tile clock tree builder's dummy loads (``u_tileN/clkloadM/Y``), which
drive no net; the script now counts such drivers apart and fails on any
unannotated driver that has loads (0 here). That failure is now seen on a
bad input in ``tests/cases/check_scripts.sh``: a small top with the ports
of the top's SDC, whose SPEF leaves out the net from ``ring_reg/QN`` to
``ring_so``, fails with 1 loaded driver and counts its 17 unused inputs
apart. The case also showed that an unannotated top port stopped the count
with an error, because sta takes no port in ``get_nets -of_objects``. The
script now finds a port's net by the port's name. These reports had no
unannotated port, so their figures stand.
