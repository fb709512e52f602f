# ==========================================================================
# func.sdc  Functional mode constraints in ps and fF
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

# ctl_clk is core_clk divided by two outside the block, with rising edges
# aligned, so the two are timed together as synchronous clocks.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ctl_clk  -period 2500 [get_ports ctl_clk]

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

# scan_en is low in functional operation, so every scan mux passes its
# functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Port budgets against the mean clock arrival
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_arrival    [at_mean_arrival core_clk]
set control_arrival [at_mean_arrival ctl_clk]

# Decode, north edge
set_input_delay  {*}$core_arrival -max 450 [get_ports {dec_valid dec_bundle[*]}]
set_input_delay  {*}$core_arrival -min   0 [get_ports {dec_valid dec_bundle[*]}]
set_output_delay {*}$core_arrival -max 500 [get_ports dec_ready]
set_output_delay {*}$core_arrival -min   0 [get_ports dec_ready]

# Dispatch, south edge
set_output_delay {*}$core_arrival -max 500 [get_ports {dsp_valid dsp_bundle[*]}]
set_output_delay {*}$core_arrival -min   0 [get_ports {dsp_valid dsp_bundle[*]}]
set_input_delay  {*}$core_arrival -max 450 [get_ports dsp_ready]
set_input_delay  {*}$core_arrival -min   0 [get_ports dsp_ready]

# Retire, redirect and resolve, east edge
set_input_delay  {*}$core_arrival -max 625 [get_ports {ret_valid rdr_valid rdr_ckpt[*] brs_valid brs_ckpt[*]}]
set_input_delay  {*}$core_arrival -min   0 [get_ports {ret_valid rdr_valid rdr_ckpt[*] brs_valid brs_ckpt[*]}]

# Resets, each at half the period of its own clock
set_input_delay  {*}$core_arrival    -max  625 [get_ports core_rst]
set_input_delay  {*}$core_arrival    -min    0 [get_ports core_rst]
set_input_delay  {*}$control_arrival -max 1250 [get_ports ctl_rst]
set_input_delay  {*}$control_arrival -min    0 [get_ports ctl_rst]

# AXI4-Lite, west edge
set_input_delay  {*}$control_arrival -max 1100 [get_ports -filter "direction == input"  axi_*]
set_input_delay  {*}$control_arrival -min    0 [get_ports -filter "direction == input"  axi_*]
set_output_delay {*}$control_arrival -max 1100 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$control_arrival -min    0 [get_ports -filter "direction == output" axi_*]

# Scan data carries nothing in this mode. The ports are still held to
# 30% of the core clock period, so that every endpoint is timed without
# an exception.
set_input_delay  {*}$core_arrival -max 375 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min   0 [get_ports {scan_out[*]}]
