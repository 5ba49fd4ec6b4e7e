Tile placement with the scan enable held by case analysis
=========================================================

The first placement of the full tile read the functional constraints, which
hold ``scan_en`` at 0 by case analysis. The run met setup but left the scan
enable unbuffered, because repair_design passes over a constant net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 2814 terminals.
    g_load_entry[3].u_entry/addr[28]$_DFF_P_/SE  320.00 11575.01 -11255.01 (VIOLATED)

2,814 SE pins broke the Liberty slew limit of 320 ps. The placement stage now
removes the case analysis on ``scan_en`` after reading the functional
constraints, so that its tree is buffered and the shift paths get hold
repair later, and sets a false path for setup from ``scan_en``, whose setup
counts only in shift mode. ``test_mode`` stays held and gets its port buffer
by ``insert_buffer``.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Slew, capacitance, fanout violations   2,814        0
Setup WNS                              +28.0 ps     +25.3 ps
Placed cells                           22,197       22,404
Placement stage time                   284 s        331 s
=====================================  ===========  ===========

Both columns are run B of run tile-synth-vt, placed with the earlier and
the present ``flow/scripts/place.tcl``; the second run also had the M6 pins
moved clear of the supply straps. Shift-mode timing was not run.
