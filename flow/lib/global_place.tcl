# ==========================================================================
# global_place.tcl  Global placement, scan chains and electrical repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage $results/2_floorplan.odb slow
set block [ord::get_db_block]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)

# The functional constraints hold the scan enable at 0, which hides its
# thousands of loads from repair. It is freed here to get a buffer tree.
unset_case_analysis [get_ports $design(scan_enable)]

# ==========================================================================
# Global placement
# ==========================================================================

# Synthesis buffers go first, since timing-driven placement repairs the
# nets again as it goes and is far slower with them in place
remove_buffers

# Target density
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {$uniform + $design(place_density_share) * (1 - $uniform)}]
puts [format "global_place: target density %.3f, even spread %.3f" $density $uniform]

global_placement -timing_driven {*}$design(place_options) -density $density
estimate_parasitics -placement

# ==========================================================================
# Scan chains
# ==========================================================================

stitch_scan_chains $reports/3_scan_chains.txt
estimate_parasitics -placement

# ==========================================================================
# Ports and electrical repair
# ==========================================================================

buffer_ports
repair_design
global_connect

# ==========================================================================
# Report
# ==========================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results/3_1_global_place.odb
report_run global_place
