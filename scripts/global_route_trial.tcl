# ==========================================================================
# global_route_trial.tcl  First global route of a clock-tree database,
#                          judged on its estimate
# ==========================================================================
#
# Routes the clock-tree database once, as the global-route stage's first
# route does (its layers, adjustments and rounds), with the router options
# and layer resistances that the environment gives, and reports the
# overflow, the setup slack on the global-route estimate at the slow
# corner and each endpoint's loss against the clock-tree record that
# check_margin.tcl writes. It repairs nothing and writes no database.
#
#   TRIAL_DB        clock-tree database
#   TRIAL_RECORD    clock-tree slack record (reports/4_cts_slacks.txt)
#   TRIAL_CRITICAL  -critical_nets_percentage, or empty for the router's own
#   TRIAL_RESISTANCE_AWARE  1 for -resistance_aware
#   TRIAL_LAYER_R   layer resistances in ohm per um, as {M2 29.96 M3 ...},
#                   which replace the table's (capacitance kept)
#   TRIAL_REPORT    report file

source [file join [file dirname [info script]] .. flow lib common.tcl]

foreach name {TRIAL_DB TRIAL_RECORD TRIAL_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "global_route_trial: FAIL $name is not set"
        exit 1
    }
}
foreach file [list $env(TRIAL_DB) $env(TRIAL_RECORD)] {
    if {![file exists $file]} {
        puts "global_route_trial: FAIL $file not found"
        exit 1
    }
}
set critical  [expr {[info exists env(TRIAL_CRITICAL)] ? $env(TRIAL_CRITICAL) : ""}]
set aware     [expr {[info exists env(TRIAL_RESISTANCE_AWARE)] && $env(TRIAL_RESISTANCE_AWARE) eq "1"}]
set layer_r   [expr {[info exists env(TRIAL_LAYER_R)] ? $env(TRIAL_LAYER_R) : ""}]

set ::clock_tree_built 1
load_stage $env(TRIAL_DB) slow

# Layer resistance in kOhm per um, with the table's capacitance
foreach {layer resistance} $layer_r {
    if {![dict exists $tech(layer_rc) $layer]} {
        puts "global_route_trial: FAIL no layer $layer in the table"
        exit 1
    }
    set_layer_rc -layer $layer -resistance [expr {$resistance / 1000.0}] \
        -capacitance [dict get $tech(layer_rc) $layer capacitance]
}

set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)
source $env(BLOCK_DIR)/routing.tcl
estimate_parasitics -placement

set options {}
if {$critical ne ""} {
    lappend options -critical_nets_percentage $critical
}
if {$aware} {
    lappend options -resistance_aware
}
set start [clock seconds]
set log $env(TRIAL_REPORT).route
tee -file $log [list global_route -allow_congestion -verbose \
    -congestion_iterations $design(route_iterations) {*}$options]
set channel [open $log r]
set text [read $channel]
close $channel
file delete $log
set seconds [expr {[clock seconds] - $start}]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $text -> overflow]} {
    puts "global_route_trial: FAIL no overflow line in the router's output"
    exit 1
}
set wire ""
regexp {Total wirelength: (\d+) um} $text -> wire
set layers [regexp -all -inline -line {^M[0-9]\s.*$} $text]

estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Loss of the 1,000 worst endpoints of the global route against the
# clock-tree record
set record [dict create]
set channel [open $env(TRIAL_RECORD) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2 && [string index $line 0] ne "#"} {
        dict set record {*}$line
    }
}
close $channel
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}
set losses {}
set missing 0
foreach item [lrange [lsort -real -index 0 $ends] 0 999] {
    lassign $item slack pin
    if {[dict exists $record $pin]} {
        lappend losses [list [expr {[dict get $record $pin] - $slack}] $slack $pin]
    } else {
        incr missing
    }
}
set losses [lsort -real -decreasing -index 0 $losses]
set over 0
foreach item $losses {
    if {[lindex $item 0] > 60.0} {
        incr over
    }
}

set channel [open $env(TRIAL_REPORT) w]
puts $channel "Global-route trial of $env(TRIAL_DB)"
puts $channel "options: [expr {$options eq {} ? {none} : $options}]; layer resistance: [expr {$layer_r eq {} ? {the table's} : $layer_r}]"
puts $channel ""
foreach line $layers {
    puts $channel $line
}
puts $channel [format "%-36s %10d" "overflow" $overflow]
puts $channel [format "%-36s %10s um" "wire length" $wire]
puts $channel [format "%-36s %10d s" "route time" $seconds]
puts $channel [format "%-36s %10.1f ps" "setup WNS, global-route estimate" $wns]
puts $channel [format "%-36s %10d" "endpoints compared" [llength $losses]]
puts $channel [format "%-36s %10d" "endpoints not in the record" $missing]
puts $channel [format "%-36s %10d" "endpoints losing over 60 ps" $over]
puts $channel [format "%-36s %10.1f ps" "largest loss" [lindex $losses 0 0]]
puts $channel ""
puts $channel "largest losses: loss, slack, endpoint (ps)"
foreach item [lrange $losses 0 19] {
    puts $channel [format "%8.1f %8.1f  %s" {*}$item]
}
puts $channel ""
puts $channel "worst endpoints: slack, endpoint (ps)"
foreach item [lrange [lsort -real -index 0 $ends] 0 9] {
    puts $channel [format "%8.1f  %s" {*}$item]
}
puts $channel ""
puts $channel "named endpoints: slack (ps)"
foreach pin {u_map_int.g_shadow[3].copy_q[183]_reg/D u_map_int.g_shadow[0].copy_q[12]_reg/D
             u_free_int.available[6]_reg/D u_free_int.g_window[1].row_q[16]_reg/D} {
    set paths [find_timing_paths -to $pin -path_delay max]
    puts $channel [format "%8.1f  %s" [sta::time_sta_ui [[lindex $paths 0] slack]] $pin]
}
close $channel
puts [exec cat $env(TRIAL_REPORT)]
