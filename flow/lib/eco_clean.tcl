# ==========================================================================
# eco_clean.tcl  Reroute the nets of markers left after the ECO
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routed.tcl]

set ::clock_tree_built 1
load_stage $results/5_eco.odb {slow fast}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
source $env(BLOCK_DIR)/routing.tcl

# ==========================================================================
# Nets at the markers
# ==========================================================================

# The ECO route keeps every wire whose pins did not change, so a marker
# that the detailed route left between such a wire and the grid stays to
# the end: on run r31 one M3 spacing marker between a signal net and VSS
# lasted from the route stage through both ECO passes. The signal nets
# that the ECO route's report names at each marker, and the nets of every
# cell within a micron of it, lose their wires and are routed again.
set markers {}
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    foreach sub [$category getMarkerCategories] {
        foreach marker [$sub getMarkers] {
            lappend markers [$marker getBBox]
        }
    }
}
puts "eco_clean: [llength $markers] markers in 5_eco.odb"

set released [dict create]
if {[llength $markers] > 0} {
    set channel [open $reports/5_eco_drc.rpt r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set released $name $net
                    }
                }
            }
        }
    }
    close $channel
}
set reach $units
foreach box $markers {
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
                && ![$net isDoNotTouch]} {
                dict set released [$net getName] $net
            }
        }
    }
}
if {[llength $markers] > 0 && [dict size $released] == 0} {
    error "eco_clean: no signal net found at the [llength $markers] markers"
}

# ==========================================================================
# Route
# ==========================================================================

set route_seconds 0
if {[dict size $released] > 0} {
    global_route -start_incremental
    dict for {name net} $released {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -critical_nets_percentage $design(critical_nets)
    puts "eco_clean: [dict size $released] nets routed again: [dict keys $released]"
    set route_start [clock seconds]
    detailed_route \
        -output_drc      $reports/5_eco_clean_drc.rpt \
        -droute_end_iter $design(route_end_iteration) \
        -verbose         1
    set route_seconds [expr {[clock seconds] - $route_start}]
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco_clean: [llength $unrouted] unrouted nets ([lrange $unrouted 0 4])"
}
write_db $results/5_eco_clean.odb

# ==========================================================================
# Reports
# ==========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $results/5_eco_clean.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_eco_clean.spef
}
set figures [figures $block 5_eco_clean]
set channel [open $reports/5_eco_clean.txt w]
puts $channel [format "%-28s %10d" "markers before" [llength $markers]]
puts $channel [format "%-28s %10d" "nets routed again" [dict size $released]]
puts $channel [format "%-28s %10d s" "detailed route" $route_seconds]
dict for {name value} $figures {
    puts $channel [format "%-28s %10s" $name $value]
}
close $channel
puts [exec cat $reports/5_eco_clean.txt]
report_run eco_clean
