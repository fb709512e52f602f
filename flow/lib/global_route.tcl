# ==========================================================================
# global_route.tcl  Global routing and repair on its parasitics
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold.tcl]
source [file join [file dirname [info script]] clock_columns.tcl]

set ::clock_tree_built 1
load_stage $results/4_cts.odb {slow fast}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]

# ==========================================================================
# Layers and rules
# ==========================================================================

set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)
source $env(BLOCK_DIR)/routing.tcl

# Clock nets at twice the width and spacing. Off while the placed block
# does not route clean: on the first placement the global router gave the
# rule up on 75 clock nets and had not converged after two hours.
set clock_ndr 0
if {$clock_ndr} {
    create_ndr -name clock_double -spacing *2 -width *2
    assign_ndr -ndr clock_double -all_clocks
}

# ==========================================================================
# Global route
# ==========================================================================

# The overflow left after the block's rounds is written down, and
# detailed routing goes on from it
tee -file $reports/5_route_global.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations $design(route_iterations) \
    -critical_nets_percentage $design(critical_nets) \
    -congestion_report_file $reports/5_route_congestion.rpt]
set channel [open $reports/5_route_global.txt r]
set global_text [read $channel]
close $channel
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $global_text -> overflow
puts "route: global-route overflow $overflow"
estimate_parasitics -global_routing
set global_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ==========================================================================
# Repair on global-route parasitics
# ==========================================================================

# The repair works on the first route's parasitics, legalization moves
# its cells, and the block is then routed again in full rather than
# incrementally. On r24's clock tree with no critical nets (run r27) the
# incremental route rerouted the moved cells' nets through the tracks that
# the first route had filled: a placement buffer's 116 um net came back
# with 94.7 fF, and the stage ended at -40.1 ps with 3 overflow. Routed
# again in full, the same repair ended at +35.8 ps with no overflow
# (run r28).
source $env(BLOCK_DIR)/margins.tcl
repair_design
repair_timing -setup -setup_margin $margin(routing)
repair_hold
detailed_placement -max_displacement $design(max_displacement)
clear_strap_columns
check_placement
estimate_parasitics -global_routing
puts [format "route: setup WNS after the repair on the first route's parasitics %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

file delete -force $reports/5_route_congestion.rpt $reports/5_route_congestion_repair.rpt
tee -file $reports/5_route_global_repaired.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations $design(route_iterations) \
    -critical_nets_percentage $design(critical_nets) \
    -congestion_report_file $reports/5_route_congestion_repair.rpt]
set channel [open $reports/5_route_global_repaired.txt r]
set repaired_text [read $channel]
close $channel
set repaired_overflow ""
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $repaired_text -> repaired_overflow
if {$repaired_overflow eq ""} {
    error "route: no overflow figure in the second global route's report"
}
puts "route: overflow of the repaired block's route $repaired_overflow"
estimate_parasitics -global_routing
set repaired_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set repaired_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ==========================================================================
# Antennas
# ==========================================================================

set antennas(global) [check_antennas -report_file $reports/5_route_antenna_global.txt]
if {$antennas(global) > 0} {
    repair_antennas -iterations 5
    check_placement
}
write_db $results/5_1_global_route.odb

# ==========================================================================
# Reports
# ==========================================================================

# The detailed-route stage reads these figures back into its own report
set channel [open $reports/5_1_global_route.txt w]
puts $channel [format "%-28s %10d" "global-route overflow" $overflow]
puts $channel [format "%-28s %10d" "overflow after its repair" $repaired_overflow]
puts $channel [format "%-28s %10.1f ps" "setup WNS at global route" $global_setup]
puts $channel [format "%-28s %10.1f ps" "hold WNS at global route" $global_hold]
puts $channel [format "%-28s %10.1f ps" "setup WNS after its repair" $repaired_setup]
puts $channel [format "%-28s %10.1f ps" "hold WNS after its repair" $repaired_hold]
puts $channel [format "%-28s %10d" "antenna nets" $antennas(global)]
puts $channel [format "%-28s %9d%%" "critical nets" $design(critical_nets)]
puts $channel [format "%-28s %10s" "clock rule" [expr {$clock_ndr ? "double width and spacing" : "default"}]]
close $channel
puts [exec cat $reports/5_1_global_route.txt]
report_run global_route
