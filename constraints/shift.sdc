# ==========================================================================
# shift.sdc  Scan shift mode constraints in ps and fF
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

# The chip clock unit drives the scan clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk ctl_clk}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# ==========================================================================
# Drivers, loads and modes
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Every scan flop shifts, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# Port budgets against the mean clock arrival
# ==========================================================================

source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

# Every data port at 30% of the scan period
set_input_delay  {*}$scan_arrival -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_arrival -min    0 [all_inputs -no_clocks]
set_output_delay {*}$scan_arrival -max 3000 [all_outputs]
set_output_delay {*}$scan_arrival -min    0 [all_outputs]
