# ==========================================================================
# check_flow.tcl  Constraint, macro and supply checks on a database
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set database $env(CHECK_DB)
if {![file exists $database]} {
    puts "check_flow: $database not found"
    exit 1
}
read_corners slow
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set misses {}
set lines  {}

proc record {check failures {detail ""}} {
    global misses lines
    if {[llength $failures] == 0} {
        lappend lines [format "%-24s pass  %s" $check $detail]
    } else {
        lappend lines [format "%-24s FAIL  %s" $check $detail]
        foreach failure [lrange $failures 0 19] {
            lappend lines "    $failure"
        }
        if {[llength $failures] > 20} {
            lappend lines "    ... [expr {[llength $failures] - 20}] more"
        }
        lappend misses $check
    }
}

# ==========================================================================
# Constraints
# ==========================================================================

# Every object that the SDC names must exist, so any warning while it is
# read counts, not only the one for a pattern that matches nothing
tee -variable text -quiet {read_constraints}
record "constraints read" [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}]

# A spare flop's clock pin is tied low, so the timer counts it among the
# unclocked registers. Spare pins are left out of every warning.
estimate_parasitics -placement
set found {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lsearch -all -inline -not -glob [lrange $error 1 end] $design(spare_prefix)*]
    if {[llength $error] > 1 && [llength $objects] == 0} {
        continue
    }
    lappend found [lindex $error 0]
    foreach object [lrange $objects 0 9] {
        lappend found "  $object"
    }
}
record "timing set-up" $found

# ==========================================================================
# Macros
# ==========================================================================

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die  [$block getDieArea]
set core [$block getCoreArea]
set found {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros index [lsearch -all $macros *] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend found "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend found "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend found "$name at ([expr {$x / $units}], [expr {$y / $units}]) is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend found "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] == 0} {
    lappend found "no macro in the database"
}
record "macros" $found

# ==========================================================================
# Supplies
# ==========================================================================

set found {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
        }
    }
}
record "supply pins" $found

# Every macro supply pin carries grid vias from above
set macro_vias [dict create]
foreach name [list $design(power_net) $design(ground_net)] {
    foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getBlockVia]
            if {$via eq "NULL"} {
                set via [$shape getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            foreach inst $macros {
                set box [$inst getBBox]
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    dict incr macro_vias "[$inst getName] $name"
                }
            }
        }
    }
}
set found {}
foreach inst $macros {
    foreach name [list $design(power_net) $design(ground_net)] {
        if {![dict exists $macro_vias "[$inst getName] $name"]} {
            lappend found "[$inst getName] has no $name via from the grid"
        }
    }
}
record "macro supplies" $found

# Cells reach the rails only once they sit on rows, so an unlegalized
# database gets the grid's own connectivity check
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height != 0} {
        set legal 0
        break
    }
}
set mode [expr {$legal ? {} : {-floorplanning}}]
foreach net [list $design(power_net) $design(ground_net)] {
    if {[catch {tee -variable text -quiet [list check_power_grid -net $net {*}$mode]} message]} {
        record "grid $net" [list $message] $mode
    } else {
        record "grid $net" [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR}] $mode
    }
}

# ==========================================================================
# Verdict
# ==========================================================================

set channel [open $reports/check_flow.txt w]
puts $channel "Flow checks on $database"
puts $channel ""
puts $channel [join $lines \n]
close $channel

if {[llength $misses] > 0} {
    puts "check_flow: FAIL ([join $misses {, }])"
    exit 1
}
puts "check_flow: pass"
