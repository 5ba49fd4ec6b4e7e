=================
Okavango-LSQ runs
=================

Each run that decided something is listed below with the stage it reached and
its figures. Timing is at SS (0.63 V, 100 C) with 5% derates and 35 ps setup
uncertainty, on placement parasitics with ideal clocks, until a clock tree is
built. Hold is at SS with ideal clocks at placement. Overflow is that of global
routing and DRC the detailed router's markers. Figures of run tile-signoff are
the sign-off command's, with extracted parasitics. Each run has a record of the
same name in this folder.

===========================  ===========  =========  =========  ========  ========  =====  ====================
Run                          Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area (um2)
===========================  ===========  =========  =========  ========  ========  =====  ====================
tile-synth-vt A              place        +23.3      0          +12.4     not run   --     3,118.8 cells
tile-synth-vt B              place        +28.0      0          +13.0     not run   --     3,123.7 cells, taps
tile-place-scan-enable       place        +25.3      0          +13.2     not run   --     3,173.0
tile-place                   abstract     +19.8      0          +13.1     not run   --     3,179.6 (die 4,829.5)
lq-per-bank                  synth        --         --         --        --        --     2,906.6 at 12
top-synth-blackbox           floorplan    --         --         --        --        --     --
top-pdn-mesh                 pdn          --         --         --        --        --     --
top-synth-flat               place        --         --         --        --        --     --
top-place-rows               place        --         --         --        --        --     --
top-place                    place        -116.6     -753.8     +11.4     not run   --     41,102 (64.7% core)
top-place-control-fix        place        +0.8       0          +5.6      not run   --     41,300 (65.0% core)
top-tile-view-cts            place        -125.2     -17,426    --        not run   --     41,300 (65.0% core)
tile-cts-route D             cts          -96.4      -14,026    +2.2 FF   8,374     --     3,558.1 cells
tile-cts-route E             cts          -30.5      -181.7     +1.8 FF   2,905     --     3,531.9 cells
tile-cts-hold-mux            cts          -8.7       -134.2     -36.8 FF  not run   --     --
top-place-pick               place        +1.4       0          +6.0      not run   --     41,333 (65.1% core)
tile-cts-port-branch         cts          -23.2      -259.8     +3.5 FF   not run   --     3,468.0 cells (74.2%)
tile-route                   groute       +0.5       0          -15.3 FF  0         --     3,468.2 cells (74.2%)
tile-cts-delay-cells         groute       -16.4      -1,060.8   -15.4 FF  0         --     3,379.6 cells
top-cts-views                cts          -23.6      -307.2     +9.5 FF   0 (GR)    --     --
top-groute                   groute       -79.3      -2,423     -4.4 FF   0         --     41,682 cells (65.6%)
tile-signoff                 signoff      -33.4      --         -8.0 FF   0         0      3,468.2 cells (74.8%)
own-checks-route             final        --         --         --        --        --     --
tile-signoff-record          signoff      -33.4      --         -8.0 FF   0         0      3,468.2 cells (74.8%)
top-route-views              groute       -52.1      -1,258     +7.1 FF   0         --     25,240 cells (65.6%)
tile-eco-probe               route        --         --         --        --        --     --
top-route-shift              final        -70.4      -891.6     +2.3 FF   0         0      26,373 cells (65.7%)
top-signoff                  signoff      -70.4      --         +5.4      0         fails  26,373 cells (65.7%)
top-signoff-grid-fix         signoff      -70.4      --         +5.4      0         fails  26,373 cells (65.7%)
flat-timing                  signoff      -93.4      -2,760     -8.0 FF   --        --     both levels flat
own-checks-final             final        --         --         --        --        --     --
tile-views-boundary          views        -70.4      -891.6     --        --        --     top on new tile views
top-layer-rc                 groute       -81.8      -661.0     --        --        --     estimate on 7_1_groute.odb
top-hold-census              final        --         --         --        --        --     --
top-pdn-rebuild              pdn          --         --         --        --        --     --
tile-hold-restitch           signoff      -32.2      --         +5.3 FF   0         0      3,326.9 cells (71.8%)
top-spine-rebuild            final        -50.2      -645.9     -1.9 FF   0         0      25,178 cells (65.6%)
top-signoff-rebuild          signoff      -50.2      -607.1     +0.2      0         0      25,178 cells (65.6%)
top-eco-setup                final        +0.7       0          +0.4 FF   0         0      25,178 cells (65.6%)
top-signoff-eco              signoff      +0.5       0          +0.2      0         0      25,178 cells (65.6%)
top-eco-stage                final        +0.5       0          +0.3 FF   0         0      25,186 cells (65.6%)
bench-virus-full             bench        --         --         --        --        --     --
tile-input-budget            eco          -4.5       --         +5.0 FF   0         --     3,286.3 cells (70.3%)
views-readback               views        +0.7       0          +0.35 FF  --        --     hand-off views of top-signoff-eco
bench-mutants                bench        --         --         --        --        --     --
bench-repeat-search          bench        --         --         --        --        --     --
ir-maps                      signoff      --         --         --        --        --     IR sum 0.914%
tile-input-skew              groute       -0.4       -0.5       -9.9      0         --     3,336.7 cells (71.4%), 747 hold buffers
tile-leaf-flavour            signoff      +0.8       0          +6.1 FF   0         0      3,290.4 cells (70.4%), 57 hold buffers
clean-signoff                signoff      -11.5      -11.5      +1.7 FF   0         2      top 25,141 cells (65.8%); tile +0.8 ps, PASS
top-eco-markers              signoff      +0.5       0          +1.6 FF   0         0      25,149 cells (65.6%); record fails on old csv
top-eco-markers (2nd)        signoff      +0.5       0          +5.2 FF   0         0      PASS; flat -4.8 ps SS, -0.4 ps FF
ir-maps-clean                signoff      --         --         --        --        --     IR sum 1.446%, 1.808% at 1.25 x
top-eco-flat-margin          signoff      +1.3       0          +6.8 FF   0         0      PASS; flat -0.1 ps func SS
clean-signoff-pass           signoff      +0.8       0          +5.1 FF   0         0      both PASS, flat met; 7,009 s
tile-ir-m6-centre            final        -7.9       -148.2     +6.1 FF   0         0      tile VDD drop 2.56 mV (3.65 before)
views-clean                  views        +0.4       0          +5.1 FF   --        --     11 views read back, model -36.0 ps hold
ir-maps-pass                 signoff      --         --         --        --        --     IR sum 1.447%, 1.808% at 1.25 x
release-1.0                  signoff      +0.8       0          +5.1 FF   0         0      --release PASS on both levels
top-ir-spine-edges           signoff      -9.1       --         +6.3 FF   0         --     top IR 1.139% (1.386% before)
top-ir-spine-edges (3rd)     signoff      +6.2       0          +6.3 FF   0         0      both PASS; flat hold -8.5 ps SS, not kept
tile-ir-north-pair           signoff      +1.8       0          +5.4      0         1      tile PASS 0.500%; top 1 short, IR 1.082%
top-ir-closure               signoff      +3.7       0          +6.4 FF   0         0      both PASS, flat met; IR sum 1.390%
hold-census                  groute       --         --         --        --        --     top 3,900 hold buffers at groute, tile 56
views-hold-model             views        --         --         --        --        --     tile early models, hold +21.5 to -0.1 ps
top-port-clock               groute       +0.4       0          -0.5 FF   0         --     top 1,208 hold buffers (3,900 before)
top-port-window              cts          +0.4       0          +8.9 FF   --        --     top 1,747 hold buffers; clocks 123.9 ps before
top-port-window (signoff)    signoff      +6.1       0          +5.0 FF   0         0      top FAIL clocks 63.0 ps SS; 2,066 hold buffers
top-port-window (2nd)        signoff      +7.4       0          +4.5 FF   0         2      top FAIL routing, clocks 55.9 ps; 2,449 hold buffers
views-top-early              views        +5.9       0          +4.5 FF   --        --     top models: 10 scan port misses, others 0.3 ps
top-port-window (3rd)        signoff      +7.4       0          +6.0 FF   0         0      top PASS; flat hold -5.5 ps FF; 2,508 hold bufs
top-eco-rounds               signoff      +4.7       0          +6.0 FF   0         0      top PASS; flat inputs met, -0.6 ps out of tiles
views-top-flat               views        --         --         --        --        --     top models flat: views-check liberty +0.3 ps
top-eco-early                signoff      +6.5       0          +6.0 FF   0         0      top PASS; flat met in both modes, +3.1 ps FF
release-1.1                  signoff      +1.8/+3.8  0          +6.0 FF   0         0      clean make signoff PASS, 9,102 s; 2,039 hold bufs
bench-resize-control         bench        --         --         --        --        --     4 new tests fail before, pass after
resize-signoff               signoff      +1.8/+3.5  0          +5.6 FF   0         0      make signoff PASS, 6,000 s; 2,688 hold bufs
===========================  ===========  =========  =========  ========  ========  =====  ====================

The rows without figures stopped before timing, at the error that their
record gives, and were rerun after the fix.

runs/signoff.csv is written by ``signoff run --record`` and is not edited by
hand; each full run compares its figures with the rows it holds.
