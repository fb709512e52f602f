# ==========================================================================
# check_clock_cells.tcl  Clock network cells and delay cell placement
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

# Clock cells must drive more than x1
set limit(clock_drive) 1.0

# ==========================================================================
# Databases
# ==========================================================================

set database $env(CHECK_DB)
set placed_database [file join [file dirname $database] 3_place.odb]
if {[info exists env(PLACED_DB)]} {
    set placed_database $env(PLACED_DB)
}
foreach file [list $database $placed_database] {
    if {![file exists $file]} {
        puts "check_clock_cells: FAIL $file not found"
        exit 1
    }
}
read_corners slow
read_db $database
read_constraints
set block [ord::get_db_block]

set misses {}
set lines  {}

proc verdict {check failures detail} {
    global misses lines
    set state [expr {[llength $failures] == 0 ? "pass" : "FAIL"}]
    puts [format "check_clock_cells: %-4s %-22s %s" $state $check $detail]
    lappend lines [format "%-22s %-4s  %s" $check $state $detail]
    foreach failure [lrange $failures 0 29] {
        lappend lines "    $failure"
    }
    if {[llength $failures] > 30} {
        lappend lines "    ... [expr {[llength $failures] - 30}] more"
    }
    if {$state eq "FAIL"} {
        lappend misses $check
    }
}

# ==========================================================================
# Clock network
# ==========================================================================

# Every cell between a clock source port and the register clock pins,
# clock gates included. A register or macro ends the walk.
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
    }
}
set ports [lsort -unique $ports]

set network [dict create]
set sinks   0
set queue   {}
foreach name $ports {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "check_clock_cells: FAIL clock port $name has no net"
        exit 1
    }
    lappend queue [$port getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            incr sinks
            continue
        }
        if {[string match ICG* $master] && $pin ne "CLK"} {
            continue
        }
        dict set network [$inst getName] $master
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
            }
        }
    }
}

# ==========================================================================
# Flavour and drive
# ==========================================================================

# Drive from the name: x2, x2p67, xp67 (HB1xp67 is a 0.67 drive)
proc drive_of {master} {
    if {![regexp {x([0-9]*)(?:p([0-9]+))?[A-Za-z]*_ASAP7_75t_[A-Z]+$} $master -> whole fraction]} {
        return {}
    }
    if {$whole eq "" && $fraction eq ""} {
        return {}
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}

set found {}
set delay_found {}
set masters [dict create]
dict for {inst master} $network {
    dict incr masters $master
    if {$master in $tech(hold_cells)} {
        lappend delay_found "$inst ($master) is a delay cell"
    }
    set drive [drive_of $master]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || $drive eq ""} {
        lappend found "$inst ($master) has no known flavour or drive"
        continue
    }
    if {$flavour eq "SL"} {
        lappend found "$inst ($master) is SLVT"
    }
    if {$drive <= $limit(clock_drive)} {
        lappend found "$inst ($master) has drive $drive"
    }
}
if {$sinks == 0} {
    lappend found "no register clock pin reached from [join $ports {, }]"
}
verdict "clock network cells" $found \
    "[dict size $network] cells to $sinks register and macro clock pins from [join $ports {, }]"
verdict "clock delay cells" $delay_found "[llength $delay_found] delay cells in the clock network"

# ==========================================================================
# Delay cells against the placed database
# ==========================================================================

# Hold repair runs after the clock tree, so the placed database has no
# delay cell and every one here must be new
set placed [odb::dbDatabase_create]
odb::read_db $placed $placed_database
set placed_block [[$placed getChip] getBlock]
set found {}
set before 0
foreach inst [$placed_block getInsts] {
    if {[[$inst getMaster] getName] in $tech(hold_cells)} {
        incr before
        lappend found "[$inst getName] ([[$inst getMaster] getName]) is in the placed database"
    }
}
set after 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tech(hold_cells)} {
        incr after
        if {[$placed_block findInst [$inst getName]] ne "NULL"} {
            lappend found "[$inst getName] ([[$inst getMaster] getName]) has the name of a placed cell"
        }
    }
}
verdict "data delay cells" $found "$before before the clock tree, $after now"

# ==========================================================================
# Report
# ==========================================================================

set channel [open $reports/check_clock_cells.txt w]
puts $channel "Clock network and delay cells on $database, against $placed_database"
puts $channel ""
puts $channel [join $lines \n]
puts $channel ""
puts $channel "Clock network cells by master"
foreach master [lsort [dict keys $masters]] {
    puts $channel [format "    %-28s %6d" $master [dict get $masters $master]]
}
close $channel

if {[llength $misses] > 0} {
    exit 1
}
