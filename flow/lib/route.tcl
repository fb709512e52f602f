# ==========================================================================
# route.tcl  Detailed routing of the globally routed block, routed timing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
load_stage $results/5_1_global_route.odb {slow fast}
set block [ord::get_db_block]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
source $env(BLOCK_DIR)/routing.tcl

# ==========================================================================
# Detailed route
# ==========================================================================

set route_start [clock seconds]
detailed_route \
    -output_drc            $reports/5_route_drc.rpt \
    -droute_end_iter       $design(route_end_iteration) \
    -verbose               1

set antennas(detailed) [check_antennas -report_file $reports/5_route_antenna.txt]
set rounds 0
while {$antennas(detailed) > 0 && $rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc            $reports/5_route_drc.rpt \
        -droute_end_iter       $design(route_end_iteration) \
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
puts $channel [exec cat $reports/5_1_global_route.txt]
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
puts $channel [format "%-28s %10d" "router markers" $markers]
puts $channel [format "%-28s %10d" "antenna nets" $antennas(detailed)]
puts $channel [format "%-28s %10d" "antenna repair rounds" $rounds]
puts $channel [format "%-28s %10d s" "detailed route" $route_seconds]
puts $channel ""
puts $channel [string trim $lengths]
close $channel

foreach file {5_route.txt 5_route_timing.txt 5_route_clock.txt} {
    puts [exec head -40 $reports/$file]
}
report_run route
