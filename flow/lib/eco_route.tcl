# ==========================================================================
# eco_route.tcl  Detailed route of the ECO stage's changed nets
# ==========================================================================

# The repaired block keeps the wires of every net whose pins did not
# change. This session routes the others among them. The router stopped
# on pins without an access point (DRT-1231) at pins of kept nets on the
# r17 and r18 blocks, and cannot be run again in the session that it
# stopped in. So a session that meets DRT-1231 exits with code 3, the
# stage (eco_route.sh) adds the pin to the list of stop pins, and the
# next session takes off the wires of the nets of each listed pin's cell
# and of every cell within a row height of it, and routes again from
# the repaired database. ECO_FULL_ROUTE=1 takes off every signal and
# clock wire instead, and routes the whole block from the guides of the
# incremental global route, as runs r14 to r20 did.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
load_stage $results/5_eco_repaired.odb {slow fast}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
source $env(BLOCK_DIR)/routing.tcl
set groups [define_groups]
source $results/5_eco_repair.tcl

set full [expr {[info exists env(ECO_FULL_ROUTE)] && $env(ECO_FULL_ROUTE) eq "1"}]
set stop_file $results/5_eco_stops.txt
set stops {}
if {[file exists $stop_file]} {
    set channel [open $stop_file r]
    set stops [lsort -unique [split [string trim [read $channel]] "\n"]]
    close $channel
}

# The nets of a cell and of every cell whose box lies within one row
# height of it
proc nets_around {inst} {
    global block
    set box [$inst getBBox]
    set reach [[$inst getMaster] getHeight]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    set names {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

set destroyed 0
set released {}
if {$full} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco_route: every wire taken off, $destroyed nets to route again"
} else {
    foreach pin $stops {
        # The router names the cell as the database does, with its
        # brackets escaped
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: stop pin $pin names no cell of the block"
        }
        lappend released {*}[nets_around $inst]
    }
    set released [lsort -unique $released]
    foreach name $released {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco_route: [llength $stops] stop pins, [llength $released] nets released, $destroyed wires taken off"
}

set route_start [clock seconds]
if {[catch {
    detailed_route \
        -output_drc      $reports/5_eco_drc.rpt \
        -droute_end_iter $design(route_end_iteration) \
        -verbose         1
} message]} {
    if {!$full && [string match *DRT-1231* $message]} {
        puts "eco_route: the router stopped with DRT-1231"
        exit 3
    }
    error $message
}
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas
    detailed_route \
        -output_drc      $reports/5_eco_drc.rpt \
        -droute_end_iter $design(route_end_iteration) \
        -verbose         1
    incr rounds
}
set route_seconds [expr {[clock seconds] - $route_start}]

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
write_db $results/5_eco.odb

# ==========================================================================
# Reports
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $results/5_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_eco.spef
}
set finish [figures $block 5_eco]

set channel [open $reports/5_eco_timing.txt w]
puts $channel "Timing after the ECO, extracted parasitics, functional mode"
puts $channel ""
timing_table $channel $groups
puts $channel ""
puts $channel [format "%-32s %10s %10s" figure routed ECO]
dict for {name value} $start {
    puts $channel [format "%-32s %10s %10s" $name $value [dict get $finish $name]]
}
puts $channel ""
foreach {step label} {
    swap   "swaps on the routed block"
    detour "detoured nets buffered"
    strong "weak drivers strengthened"
    clock  "clock leaves split"
    design "repair_design"
    reswap "swaps after repair_design"
    hold   "repair_hold"
    light  "delay cells made lighter"
} {
    lassign $repaired($step) added swapped
    puts $channel [format "%-32s %6d added %6d new masters" $label $added $swapped]
}
puts $channel [format "%-32s %10d" "drive changes taken back" $restored]
puts $channel [format "%-32s %10d" "cells locked" $locked_cells]
puts $channel [format "%-32s %10d" "nets changed" $changed_nets]
puts $channel [format "%-32s %10s" "route" [expr {$full ? "whole block" : "changed and released nets"}]]
puts $channel [format "%-32s %10d" "router stops" [llength $stops]]
puts $channel [format "%-32s %10d" "nets released at those stops" [llength $released]]
puts $channel [format "%-32s %10d" "nets unrouted" [llength $unrouted]]
puts $channel [format "%-32s %10d s" "repair and placement" $repair_seconds]
puts $channel [format "%-32s %10d s" "detailed route, last session" $route_seconds]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_eco_timing.txt
foreach group $groups {
    report_checks -path_group $group -path_delay max -scenes slow -group_path_count 2 \
        -fields {slew cap fanout} -digits 1 >> $reports/5_eco_timing.txt
}

set channel [open $reports/5_eco_cells.txt w]
census_table $channel [list routed $census(routed) swap $census(swap) design $census(design) \
    reswap $census(reswap) hold $census(hold) light $census(light)]
close $channel

puts [exec head -40 $reports/5_eco_timing.txt]
report_run eco_route

if {[llength $unrouted] > 0} {
    error "eco_route: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
