# ==========================================================================
# cts.tcl  Clock trees and timing repair after them
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] clock_columns.tcl]
source $env(BLOCK_DIR)/margins.tcl

load_stage $results/3_place.odb {slow fast}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)
estimate_parasitics -placement

set census(placed) [cell_census $block]

# ==========================================================================
# Clock trees
# ==========================================================================

source $env(BLOCK_DIR)/clock.tcl
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement

# Clock gate copies stretch the enable and test enable nets over their
# register groups. Electrical repair runs with scan_en free, so that it
# buffers the test enables too.
unset_case_analysis [get_ports $design(scan_enable)]
repair_design
set_case_analysis 0 [get_ports $design(scan_enable)]
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement
set census(tree) [cell_census $block]

# ==========================================================================
# Constraints after the tree
# ==========================================================================

# Port delays now count from the registers' mean arrival. The SDC is read
# once more with the tree built, and never again in this session.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ==========================================================================
# Timing repair
# ==========================================================================

repair_timing -setup -setup_margin $margin(clock_tree)
set census(setup) [cell_census $block]

repair_hold
set census(hold) [cell_census $block]

detailed_placement -max_displacement $design(max_displacement)
optimize_mirroring
clear_strap_columns
check_placement -verbose
estimate_parasitics -placement

write_db $results/4_cts.odb

# ==========================================================================
# Reports
# ==========================================================================

set groups [define_groups]

set channel [open $reports/4_cts_timing.txt w]
puts $channel "Timing after the tree, placement parasitics, functional mode"
puts $channel ""
timing_table $channel $groups
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.txt
foreach group $groups {
    report_checks -path_group $group -path_delay max -scenes slow -group_path_count 2 \
        -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.txt
    report_checks -path_group $group -path_delay min -scenes fast -group_path_count 2 \
        -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.txt
}

set channel [open $reports/4_cts_clock.txt w]
clock_table $channel {slow fast} "placement parasitics"
close $channel

set channel [open $reports/4_cts_cells.txt w]
census_table $channel [list placed $census(placed) tree $census(tree) setup $census(setup) hold $census(hold)]
close $channel

foreach file {4_cts_clock.txt 4_cts_cells.txt} {
    puts [exec cat $reports/$file]
}
report_run cts
