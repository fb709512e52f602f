# ==========================================================================
# correlation.tcl  Endpoint setup slack by flow stage
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set limit(endpoints) 1000
set limit(loss)      60.0
set limit(listed)    20
set stages           {synthesis placement clock_tree global_route route eco}

proc fail {message} {
    puts "correlation: FAIL $message"
    exit 1
}

proc setting {name} {
    global env
    return [expr {[info exists env($name)] ? $env($name) : ""}]
}

# A run with CORRELATION_STAGE records one database, and one with
# CORRELATION_COMPARE compares the records of the stages that it names
set stage   [setting CORRELATION_STAGE]
set compare [setting CORRELATION_COMPARE]
if {($stage eq "") == ($compare eq "")} {
    fail "give exactly one of CORRELATION_STAGE and CORRELATION_COMPARE"
}

proc record_file {stage} {
    global reports
    return $reports/correlation_$stage.txt
}

if {$stage ne ""} {

    # ======================================================================
    # Inputs
    # ======================================================================

    if {$stage ni $stages} {
        fail "unknown stage '$stage', expected one of $stages"
    }
    set database [setting CORRELATION_DB]
    set spef     [setting CORRELATION_SPEF]
    if {$database eq "" || ![file exists $database]} {
        fail "$stage database '$database' not found"
    }
    if {$stage in {route eco}} {
        if {$spef eq "" || ![file exists $spef]} {
            fail "$stage needs the SPEF of $database, '$spef' not found"
        }
    } elseif {$spef ne ""} {
        fail "$stage is timed without a SPEF, but CORRELATION_SPEF is $spef"
    }

    # ======================================================================
    # Timing at the slow corner
    # ======================================================================

    # Clocks are ideal before the tree, as the synthesis and placement
    # stages time them
    if {$stage eq "synthesis"} {
        load_netlist $database slow
    } else {
        if {$stage ne "placement"} {
            set ::clock_tree_built 1
        }
        load_stage $database slow
    }
    set block [ord::get_db_block]

    # A routed block must have every signal net wired, or it would be timed
    # with no wire at those nets
    set open {}
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open [$net getName]
        } else {
            incr wired
        }
    }

    switch $stage {
        synthesis {
            set parasitics "none"
        }
        placement -
        clock_tree {
            estimate_parasitics -placement
            set parasitics "placement estimate"
        }
        global_route {
            set guides 0
            foreach net [$block getNets] {
                incr guides [llength [$net getGuides]]
            }
            if {$guides == 0} {
                fail "$database holds no global route"
            }
            estimate_parasitics -global_routing
            set parasitics "global route estimate"
        }
        route -
        eco {
            if {$wired == 0 || [llength $open] > 0} {
                fail "$database has [llength $open] unrouted nets ([lrange $open 0 4])"
            }
            read_spef $spef
            set parasitics "extracted, $spef"
        }
    }

    # Worst setup slack of every constrained endpoint and its start, in ps
    set slack [dict create]
    set start [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$end pin]]
        set value [sta::time_sta_ui [$end slack]]
        if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
            dict set slack $pin $value
            set from [[[$end path] start_path] pin]
            dict set start $pin [get_full_name [expr {[$from is_top_level_port] ? $from : [$from instance]}]]
        }
    }
    if {[dict size $slack] == 0} {
        fail "no constrained endpoint in $database"
    }

    # ======================================================================
    # Wire share of the worst paths
    # ======================================================================

    # Net delay over data path delay, from the start point's clock pin or
    # port to the end point. The worst paths of each group come from one
    # JSON report, in which only driver pins carry a capacitance.
    set scratch $reports/correlation_$stage.json
    report_checks -path_delay max -group_path_count $limit(endpoints) -endpoint_path_count 1 \
        -format json > $scratch
    set channel [open $scratch r]
    set json [read $channel]
    close $channel
    file delete $scratch

    set share [dict create]
    set section ""
    set points {}
    foreach line [split $json \n] {
        if {[regexp {^\s*"startpoint": "(.*)",$} $line -> from]} {
            set from [string map {\\\\ \\} $from]
        } elseif {[regexp {^\s*"endpoint": "(.*)",$} $line -> to]} {
            set to [string map {\\\\ \\} $to]
        } elseif {[regexp {^\s*"source_path": \[$} $line]} {
            set section source
            set points {}
        } elseif {$section eq "source" && [regexp {^\s*\],?$} $line]} {
            set section ""
            set first [lsearch -exact -index 0 $points $from]
            if {$first < 0} {
                set first [lsearch -glob -index 0 $points "$from/*"]
            }
            if {$first < 0} {
                fail "start point $from of $to is not on its own path"
            }
            set wire 0.0
            set previous {}
            foreach point [lrange $points $first end] {
                lassign $point pin arrival driver
                if {$previous ne "" && !$driver && [lindex $previous 2]} {
                    set wire [expr {$wire + $arrival - [lindex $previous 1]}]
                }
                set previous $point
            }
            set total [expr {[lindex $points end 1] - [lindex $points $first 1]}]
            if {$total > 0 && (![dict exists $share $to])} {
                dict set share $to [expr {$wire / $total}]
            }
        } elseif {$section eq "source"} {
            if {[regexp {^\s*"pin": "(.*)",$} $line -> pin]} {
                lappend points [list [string map {\\\\ \\} $pin] "" 0]
            } elseif {[regexp {^\s*"arrival": (\S+?),?$} $line -> arrival]} {
                lset points end 1 $arrival
            } elseif {[regexp {^\s*"capacitance":} $line]} {
                lset points end 2 1
            }
        }
    }
    if {[dict size $share] == 0} {
        fail "no path in the JSON report of $database"
    }

    # ======================================================================
    # Record
    # ======================================================================

    set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
    set channel [open [record_file $stage] w]
    puts $channel "# stage      $stage"
    puts $channel "# database   $database"
    puts $channel "# parasitics $parasitics"
    puts $channel "# clocks     $clocks"
    puts $channel "# endpoint, setup slack at the slow corner in ps, start point, wire share of the path"
    dict for {pin value} $slack {
        set fraction [expr {[dict exists $share $pin] ? [format %.3f [dict get $share $pin]] : "-"}]
        puts $channel [format "%s %.2f %s %s" $pin $value [dict get $start $pin] $fraction]
    }
    close $channel
    puts "correlation: recorded [dict size $slack] endpoints of $database ($stage, $parasitics, $clocks clocks) in [record_file $stage]"
    report_run correlation_$stage
    exit 0
}

# ==========================================================================
# Records
# ==========================================================================

foreach name $compare {
    if {$name ni $stages} {
        fail "unknown stage '$name' in CORRELATION_COMPARE, expected some of $stages"
    }
}
if {"clock_tree" ni $compare || [lindex $compare end] ni {route eco}} {
    fail "CORRELATION_COMPARE must name clock_tree and end with route or eco, not '$compare'"
}

foreach name $compare {
    set file [record_file $name]
    if {![file exists $file]} {
        fail "no record of stage $name ($file)"
    }
    set channel [open $file r]
    set unread {}
    set record($name) [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        if {[regexp {^# (database|parasitics|clocks)\s+(.*)$} $line -> key value]} {
            set meta($name,$key) $value
            continue
        }
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+) (\S+) (-|[0-9.]+)$} $line -> pin value from fraction]} {
            lappend unread $line
            continue
        }
        dict set record($name) $pin [list $value $from $fraction]
    }
    close $channel
    if {[llength $unread] > 0 || [dict size $record($name)] == 0 || ![info exists meta($name,database)]} {
        fail "[llength $unread] unread lines and [dict size $record($name)] endpoints in $file ([lindex $unread 0])"
    }
}

proc slack_of {name pin} {
    global record
    if {![dict exists $record($name) $pin]} {
        return ""
    }
    return [lindex [dict get $record($name) $pin] 0]
}

proc figure {value {digits 1}} {
    return [expr {$value eq "" ? "-" : [format %.${digits}f $value]}]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# ==========================================================================
# Comparison
# ==========================================================================

set final [lindex $compare end]
set later [lrange $compare [expr {[lsearch $compare clock_tree] + 1}] end]
set worst [lrange [lsort -real -index 1 [lmap {pin entry} $record($final) {list $pin [lindex $entry 0]}]] \
    0 [expr {$limit(endpoints) - 1}]]
set worst_pins [lmap entry $worst {lindex $entry 0}]

set label(synthesis)    synthesis
set label(placement)    placement
set label(clock_tree)   "clock tree"
set label(global_route) "global route"
set label(route)        route
set label(eco)          ECO

set lines {}
lappend lines "Setup slack by flow stage at the slow corner, in ps"
lappend lines ""
lappend lines "The records are the following, with every endpoint's worst setup slack."
lappend lines ""
lappend lines [format "%-13s %-44s %-30s %-10s" stage database parasitics clocks]
foreach name $compare {
    set parasitics [lindex [split $meta($name,parasitics) ,] 0]
    lappend lines [format "%-13s %-44s %-30s %-10s" $label($name) [file tail $meta($name,database)] $parasitics $meta($name,clocks)]
}

# Every endpoint, then the worst endpoints of the final stage
lappend lines ""
lappend lines "Slack of every endpoint of each stage, and of the $limit(endpoints) worst endpoints after $label($final)."
lappend lines ""
lappend lines [format "%-13s %9s %9s %11s %8s   %9s %9s %9s %9s" stage endpoints WNS TNS failing found worst median mean]
foreach name $compare {
    set values [lmap {pin entry} $record($name) {lindex $entry 0}]
    set total 0.0
    set failing 0
    foreach value $values {
        if {$value < 0} {
            set total [expr {$total + $value}]
            incr failing
        }
    }
    set found {}
    foreach pin $worst_pins {
        set value [slack_of $name $pin]
        if {$value ne ""} {
            lappend found $value
        }
    }
    set mean [expr {[llength $found] ? [tcl::mathop::+ 0.0 {*}$found] / [llength $found] : ""}]
    lappend lines [format "%-13s %9d %9.1f %11.1f %8d   %9d %9s %9s %9s" $label($name) [llength $values] \
        [tcl::mathfunc::min {*}$values] $total $failing [llength $found] \
        [figure [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]] [figure [median $found]] [figure $mean]]
}

# Loss against the clock tree, by bin
set bins [list "gain or none" "0 to 20" "20 to 40" "40 to 60" "over 60" "not timed at the clock tree"]
foreach name $later {
    foreach bin $bins {
        set count($name,$bin) 0
    }
    foreach pin $worst_pins {
        set before [slack_of clock_tree $pin]
        set after  [slack_of $name $pin]
        if {$before eq "" || $after eq ""} {
            incr count($name,[lindex $bins end])
            continue
        }
        set loss [expr {$before - $after}]
        set bin [expr {$loss <= 0 ? 0 : $loss <= 20 ? 1 : $loss <= 40 ? 2 : $loss <= $limit(loss) ? 3 : 4}]
        incr count($name,[lindex $bins $bin])
    }
}
lappend lines ""
lappend lines "Loss of setup slack from the clock tree to each later stage, among the $limit(endpoints) worst endpoints after $label($final), in ps."
lappend lines ""
lappend lines [format "%-28s[string repeat " %12s" [llength $later]]" "loss (ps)" {*}[lmap name $later {set label($name)}]]
foreach bin $bins {
    lappend lines [format "%-28s[string repeat " %12d" [llength $later]]" $bin {*}[lmap name $later {set count($name,$bin)}]]
}

# Largest losses, with the wire share of the final stage's path
set losses {}
foreach pin $worst_pins {
    set before [slack_of clock_tree $pin]
    set after  [slack_of $final $pin]
    if {$before ne ""} {
        lappend losses [list $pin [expr {$before - $after}]]
    }
}
set largest [lrange [lsort -real -decreasing -index 1 $losses] 0 [expr {$limit(listed) - 1}]]
lappend lines ""
lappend lines "The $limit(listed) largest losses from the clock tree to $label($final). The wire share is the net delay over the"
lappend lines "data path delay of the endpoint's worst path after $label($final)."
lappend lines ""
set columns [lrange $compare [lsearch $compare clock_tree] end]
set format "%-44s %-44s[string repeat " %12s" [llength $columns]] %8s %6s"
lappend lines [format $format endpoint "start point" {*}[lmap name $columns {set label($name)}] loss wire]
foreach entry $largest {
    lassign $entry pin loss
    lassign [dict get $record($final) $pin] - from fraction
    lappend lines [format $format $pin $from {*}[lmap name $columns {figure [slack_of $name $pin]}] \
        [format %.1f $loss] [expr {$fraction eq "-" ? "-" : [format "%.0f%%" [expr {100 * $fraction}]]}]]
}

# Loss from each margined stage to the final one, against its margin
source $env(BLOCK_DIR)/margins.tcl
set margined {synthesis synthesis placement placement clock_tree clock_tree global_route routing}
lappend lines ""
lappend lines "Loss from each stage to $label($final) among the $limit(endpoints) worst endpoints after $label($final), against the"
lappend lines "setup margin that the stage repairs to, in ps. A negative loss is a gain."
lappend lines ""
set format "%-13s %8s %8s %8s %8s %8s %8s %10s"
lappend lines [format $format stage margin "stage WNS" found median "90%" most "over margin"]
foreach {name key} $margined {
    if {$name ni $compare} {
        continue
    }
    set values {}
    foreach pin $worst_pins {
        set before [slack_of $name $pin]
        if {$before ne ""} {
            lappend values [expr {$before - [slack_of $final $pin]}]
        }
    }
    set values [lsort -real $values]
    set over 0
    foreach value $values {
        if {$value > $margin($key)} {
            incr over
        }
    }
    set found_count [llength $values]
    set tail [expr {$found_count ? [lindex $values [expr {int(ceil(0.9 * $found_count)) - 1}]] : ""}]
    set stage_wns [tcl::mathfunc::min {*}[lmap {pin entry} $record($name) {lindex $entry 0}]]
    lappend lines [format $format $label($name) $margin($key) [figure $stage_wns] $found_count \
        [figure [median $values]] [figure $tail] [figure [expr {$found_count ? [lindex $values end] : ""}]] $over]
}

# Every endpoint of the comparison
lappend lines ""
lappend lines "Slack of the $limit(endpoints) worst endpoints after $label($final) at each stage, in ps."
lappend lines ""
set format "%-44s[string repeat " %12s" [llength $compare]] %8s"
lappend lines [format $format endpoint {*}[lmap name $compare {set label($name)}] loss]
foreach pin $worst_pins {
    set before [slack_of clock_tree $pin]
    set loss [expr {$before eq "" ? "" : $before - [slack_of $final $pin]}]
    lappend lines [format $format $pin {*}[lmap name $compare {figure [slack_of $name $pin]}] [figure $loss]]
}

set channel [open $reports/correlation.txt w]
puts $channel [join $lines \n]
close $channel

set over $count([lindex $later end],over\ 60)
puts "correlation: $limit(endpoints) worst endpoints after $label($final), $over lose more than $limit(loss) ps against the clock tree, table in $reports/correlation.txt"
report_run correlation
