# ==========================================================================
# route.tcl  Global and detailed routing with routed timing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold.tcl]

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

# Each repair moves cells, and only the nets that legalisation touched
# are routed again
source $env(BLOCK_DIR)/margins.tcl
repair_design
global_route -start_incremental
detailed_placement -max_displacement $design(max_displacement)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion_repair.rpt

repair_timing -setup -setup_margin $margin(routing)
repair_hold
global_route -start_incremental
detailed_placement -max_displacement $design(max_displacement)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
set repaired_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set repaired_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_db $results/5_1_global_route.odb

# ==========================================================================
# Antennas
# ==========================================================================

set antennas(global) [check_antennas -report_file $reports/5_route_antenna_global.txt]
if {$antennas(global) > 0} {
    repair_antennas -iterations 5
    check_placement
}

# ==========================================================================
# Detailed route
# ==========================================================================

set route_start [clock seconds]
detailed_route \
    -output_drc            $reports/5_route_drc.rpt \
    -verbose               1

set antennas(detailed) [check_antennas -report_file $reports/5_route_antenna.txt]
set rounds 0
while {$antennas(detailed) > 0 && $rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc            $reports/5_route_drc.rpt \
        -verbose               1
    set antennas(detailed) [check_antennas -report_file $reports/5_route_antenna.txt]
    incr rounds
}
set route_seconds [expr {[clock seconds] - $route_start}]

# Markers left by the router, one "violation type" line each
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set channel [open $reports/5_route_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# Extraction drops the router's patches, so the database is written
# first. Markers and antenna nets left here go to the ECO stage and are
# judged by sign-off's routing and antenna checks.
if {$markers > 0 || $antennas(detailed) > 0} {
    puts "route: WARNING $markers router markers and $antennas(detailed) antenna nets left"
}
write_db $results/5_route.odb

# ==========================================================================
# Extraction
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $results/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route.spef
}

# ==========================================================================
# Reports
# ==========================================================================

set groups [define_groups]

set channel [open $reports/5_route_timing.txt w]
puts $channel "Routed timing, extracted parasitics, functional mode"
puts $channel ""
timing_table $channel $groups
puts $channel ""
puts $channel [format "%-28s %8.1f ps" "setup WNS at global route" $global_setup]
puts $channel [format "%-28s %8.1f ps" "hold WNS at global route" $global_hold]
puts $channel [format "%-28s %8.1f ps" "setup WNS after its repair" $repaired_setup]
puts $channel [format "%-28s %8.1f ps" "hold WNS after its repair" $repaired_hold]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_route_timing.txt
foreach group $groups {
    report_checks -path_group $group -path_delay max -scenes slow -group_path_count 2 \
        -fields {slew cap fanout} -digits 1 >> $reports/5_route_timing.txt
    report_checks -path_group $group -path_delay min -scenes fast -group_path_count 2 \
        -fields {slew cap fanout} -digits 1 >> $reports/5_route_timing.txt
}

set channel [open $reports/5_route_clock.txt w]
clock_table $channel {slow fast} "routed, extracted parasitics"
close $channel

tee -quiet -variable lengths {report_wire_length -summary -detailed_route}
set channel [open $reports/5_route.txt w]
puts $channel [format "%-28s %10d" "global-route overflow" $overflow]
puts $channel [format "%-28s %10d" "router markers" $markers]
puts $channel [format "%-28s %10d" "antenna nets" $antennas(detailed)]
puts $channel [format "%-28s %10d" "antenna repair rounds" $rounds]
puts $channel [format "%-28s %10d s" "detailed route" $route_seconds]
puts $channel [format "%-28s %10s" "clock rule" [expr {$clock_ndr ? "double width and spacing" : "default"}]]
puts $channel ""
puts $channel [string trim $lengths]
close $channel

foreach file {5_route.txt 5_route_timing.txt 5_route_clock.txt} {
    puts [exec head -40 $reports/$file]
}
report_run route
