# ---------------------------------------------------------------------------
# lsq_top_shift.sdc  Load-store queue constraints, scan shift
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ---- Clocks, shift rate ----------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---- Clock crossings -------------------------------------------------------
# The two clocks stay asynchronous in shift, and each has its own chains.
# Crossings keep the functional bound of one core period and are not timed
# for hold.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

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
set clock_ports [get_ports {clk ring_clk}]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ---- Ring domain ports -----------------------------------------------------
# Chain 6 runs through the ring registers, so its scan pins are on ring_clk.
set ring_inputs  [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update scan_in[6]}]
set ring_outputs [get_ports {ring_so scan_out[6]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ---- Core domain ports -----------------------------------------------------
set core_inputs  [get_ports {agu_* dc_store_ready dc_miss_start dc_miss_done disp_valid* disp_store* disp_rob_tag* rob_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {dc_store_valid dc_store_addr* dc_store_mask* dc_store_data* fwd_* viol_* disp_ready disp_alloc_valid* disp_alloc_index* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
