# ==========================================================================
# clock_levels.tcl  Skew of the core_clk tree by level
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set corner   [expr {[info exists env(LEVELS_CORNER)] ? $env(LEVELS_CORNER) : "slow"}]
set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : ""}]
set spef     [expr {[info exists env(LEVELS_SPEF)] ? $env(LEVELS_SPEF) : ""}]
foreach file [list $database] {
    if {$file eq "" || ![file exists $file]} {
        puts "clock_levels: FAIL database '$file' not found"
        exit 1
    }
}

# Loading
set ::clock_tree_built 1
read_corners [list $corner]
read_db $database
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "clock_levels: FAIL $spef not found"
        exit 1
    }
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    set parasitics "placement estimate"
}
read_constraints
if {$spef eq ""} {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Rising arrival at a pin, midway between early and late
proc arrival {name} {
    set pin [get_pins [string map {[ \[ ] \]} $name]]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Clock input of the cell that drives an instance's clock input
proc driver_input {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    return $input
                }
            }
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ==========================================================================
# Parts of each register's arrival
# ==========================================================================

# Each register pin is traced up through its leaf, branch and tile drivers
set parts {trunk tile branch leaf total}
foreach part $parts {
    set values($part) {}
}
set traced 0
set other  0
foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set chain [list $iterm]
    set current $iterm
    for {set level 0} {$level < 3} {incr level} {
        set current [driver_input $current]
        if {$current eq ""} {
            break
        }
        lappend chain $current
    }
    lassign $chain register leaf branch tile
    if {[llength $chain] != 4 || ![string match clock_tile_* [[$tile getInst] getName]]
        || ![string match clock_branch_* [[$branch getInst] getName]]} {
        incr other
        continue
    }
    incr traced
    set at_register [arrival [iterm_name $register]]
    set at_leaf     [arrival [iterm_name $leaf]]
    set at_branch   [arrival [iterm_name $branch]]
    set at_tile     [arrival [iterm_name $tile]]
    lappend values(trunk)  $at_tile
    lappend values(tile)   [expr {$at_branch - $at_tile}]
    lappend values(branch) [expr {$at_leaf - $at_branch}]
    lappend values(leaf)   [expr {$at_register - $at_leaf}]
    lappend values(total)  $at_register
}
if {$traced == 0} {
    puts "clock_levels: FAIL no core_clk register traced to a tile driver"
    exit 1
}

# ==========================================================================
# Report
# ==========================================================================

proc percentile {sorted share} {
    set index [expr {int(round($share * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

set report $reports/clock_levels_$corner.txt
set channel [open $report w]
puts $channel "core_clk tree by level, $corner corner, $parasitics, [file tail $database]"
puts $channel "$traced registers traced through leaf, branch and tile drivers, $other through another chain"
puts $channel ""
puts $channel [format "%-8s %10s %10s %10s %10s %12s" part "2% (ps)" "mean (ps)" "98% (ps)" "max (ps)" "spread 2-98"]
foreach part $parts {
    set sorted [lsort -real $values($part)]
    set low  [percentile $sorted 0.02]
    set high [percentile $sorted 0.98]
    set mean [expr {[tcl::mathop::+ 0.0 {*}$sorted] / [llength $sorted]}]
    puts $channel [format "%-8s %10.1f %10.1f %10.1f %10.1f %12.1f" $part $low $mean $high \
        [lindex $sorted end] [expr {$high - $low}]]
}
close $channel
puts [exec cat $report]
