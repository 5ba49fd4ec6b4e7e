# ---------------------------------------------------------------------------
# layer_rc.tcl  Wire resistance and capacitance fitted to extraction
# ---------------------------------------------------------------------------
# Fitted to the extracted totals of the routed top's signal nets over 100 um
# against their global-route lengths per layer (run top-layer-rc). M2 and M3
# carry the vias of the detailed router's jogs, M4 to M7 the drawn wire.
set_layer_rc -layer M2 -resistance 4.84e-2 -capacitance 0.186
set_layer_rc -layer M3 -resistance 3.43e-2 -capacitance 0.182
set_layer_rc -layer M4 -resistance 1.91e-2 -capacitance 0.159
set_layer_rc -layer M5 -resistance 1.92e-2 -capacitance 0.212
set_layer_rc -layer M6 -resistance 1.22e-2 -capacitance 0.163
set_layer_rc -layer M7 -resistance 1.22e-2 -capacitance 0.211
set_wire_rc -signal     -resistance 2.51e-2 -capacitance 0.188
set_wire_rc -clock      -resistance 1.92e-2 -capacitance 0.212
