# ==========================================================================
# check_margin.tcl  Setup slack lost by routing against the clock tree
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set limit(endpoints) 1000
set limit(loss)      60.0

# A run with SLACK_RECORD writes every endpoint's setup slack, and one with
# CLOCK_TREE_SLACKS compares against such a record
set database $env(CHECK_DB)
set record   [expr {[info exists env(SLACK_RECORD)] ? $env(SLACK_RECORD) : ""}]
set baseline [expr {[info exists env(CLOCK_TREE_SLACKS)] ? $env(CLOCK_TREE_SLACKS) : ""}]
if {($record eq "") == ($baseline eq "")} {
    puts "check_margin: FAIL give exactly one of SLACK_RECORD and CLOCK_TREE_SLACKS"
    exit 1
}
foreach file [concat [list $database] $baseline] {
    if {![file exists $file]} {
        puts "check_margin: FAIL $file not found"
        exit 1
    }
}

# The clock tree record uses the placement estimate, as the clock tree
# stage does, and the routed block its own extraction
set parasitics [expr {$record ne "" ? "placement" : "extracted"}]
if {[info exists env(PARASITICS)]} {
    set parasitics $env(PARASITICS)
}

# ==========================================================================
# Timing at the slow corner
# ==========================================================================

set ::clock_tree_built 1
load_stage $database slow
set block [ord::get_db_block]

# A net with no wire would be timed with no wire load at all
set wires 0
set open  {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    } else {
        incr wires
    }
}
switch $parasitics {
    extracted {
        if {$wires == 0 || [llength $open] > 0} {
            puts "check_margin: FAIL $database has [llength $open] unrouted nets ([lrange $open 0 4])"
            exit 1
        }
        extract_parasitics -ext_model_file $tech(rcx_rules)

        # The timer sees the extraction only once it is read back as SPEF
        set spef $reports/check_margin.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        puts "check_margin: FAIL unknown parasitics $parasitics"
        exit 1
    }
}

# Worst setup slack of every constrained endpoint, in ps
set slack [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin   [get_full_name [$end pin]]
    set value [sta::time_sta_ui [$end slack]]
    if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
        dict set slack $pin $value
    }
}
if {[dict size $slack] == 0} {
    puts "check_margin: FAIL no constrained endpoint in $database"
    exit 1
}

# ==========================================================================
# Record
# ==========================================================================

if {$record ne ""} {
    set channel [open $record w]
    puts $channel "# setup slack in ps at the slow corner, $parasitics parasitics, $database"
    dict for {pin value} $slack {
        puts $channel [format "%s %.2f" $pin $value]
    }
    close $channel
    puts "check_margin: recorded [dict size $slack] endpoints of $database in $record"
    exit 0
}

# ==========================================================================
# Comparison
# ==========================================================================

set before [dict create]
set channel [open $baseline r]
set unread {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)$} $line -> pin value]} {
        lappend unread $line
        continue
    }
    dict set before $pin $value
}
close $channel
if {[llength $unread] > 0 || [dict size $before] == 0} {
    puts "check_margin: FAIL [llength $unread] unread lines in $baseline"
    exit 1
}

set worst [lrange [lsort -real -index 1 [lmap {pin value} $slack {list $pin $value}]] 0 [expr {$limit(endpoints) - 1}]]
set found {}
set largest {}
set rows {}
foreach entry $worst {
    lassign $entry pin after
    if {![dict exists $before $pin]} {
        lappend found "$pin has no clock tree slack"
        lappend rows [format "%-60s %10s %10.1f %10s" $pin - $after -]
        continue
    }
    set loss [expr {[dict get $before $pin] - $after}]
    if {$largest eq "" || $loss > [lindex $largest 1]} {
        set largest [list $pin $loss]
    }
    if {$loss > $limit(loss)} {
        lappend found [format "%s loses %.1f ps" $pin $loss]
    }
    lappend rows [format "%-60s %10.1f %10.1f %10.1f" $pin [dict get $before $pin] $after $loss]
}

if {$largest eq ""} {
    set largest {none 0.0}
}
set detail [format "%d worst endpoints, largest loss %.1f ps at %s (limit %.0f ps)" \
    [llength $worst] [lindex $largest 1] [lindex $largest 0] $limit(loss)]
if {[llength $found] > 0} {
    set verdict [concat [list "check_margin: FAIL $detail, [llength $found] over"] \
        [lmap line [lrange $found 0 9] {string cat "    " $line}]]
} else {
    set verdict [list "check_margin: pass $detail"]
}

set channel [open $reports/check_margin.txt w]
puts $channel "Setup slack of the $limit(endpoints) worst endpoints of $database ($parasitics)"
puts $channel "against $baseline, in ps"
puts $channel ""
puts $channel [join $verdict \n]
puts $channel ""
puts $channel [format "%-60s %10s %10s %10s" endpoint "clock tree" routed loss]
puts $channel [join $rows \n]
close $channel

puts [join $verdict \n]
exit [expr {[llength $found] > 0}]
