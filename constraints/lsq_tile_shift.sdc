# ---------------------------------------------------------------------------
# lsq_tile_shift.sdc  Bank tile constraints, scan shift
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ---- Core clock ------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Mode ------------------------------------------------------------------
# Scan shift: every flop takes its scan input and the test overrides are on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---- On-chip variation -----------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---- Port environment ------------------------------------------------------
set clock_ports  [get_ports clk]
set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

# A timing view is written without the clock port's driver, which would
# otherwise be counted into every arc of the model.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 $data_outputs

# ---- Port budgets ----------------------------------------------------------
# The tile registers every port, and each cycle across its edge is split
# 20% tile and 80% top. The outside then takes 0.8 x 10000 = 8000 ps on both
# inputs and outputs.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 8000  $data_inputs
set_output_delay {*}$outside -max 8000  $data_outputs
set_output_delay {*}$outside -min 0     $data_outputs

# The top's paths into the tile have setup to spare and the tile's do not,
# so hold padding on them belongs to the top. Its repair works on the
# tile's timing views, whose input hold arcs carry what the tile leaves out.
set_input_delay  {*}$outside -min 50    $data_inputs
