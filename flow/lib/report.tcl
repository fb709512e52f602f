# ==========================================================================
# report.tcl  Timing, clock tree and cell reports after the tree
# ==========================================================================

# Clock-pin slew limit of the sign-off at the typical corner, in ps
set clock_slew_limit 60

# Path groups as placement reports them, beside one group per clock
proc define_groups {} {
    set macros [get_cells -filter "is_memory" *]
    group_path -name inputs       -from [all_inputs -no_clocks]
    group_path -name outputs      -to   [all_outputs]
    group_path -name memory_read  -from $macros
    group_path -name memory_write -to   $macros
    return [concat [lmap clock [all_clocks] {get_name $clock}] {inputs outputs memory_read memory_write}]
}

proc figure {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.1f $value]
}

# ==========================================================================
# Slack by group
# ==========================================================================

# Endpoints, worst slack, total negative slack and failing endpoints of
# one group at one corner, in ps
proc group_slack {group delay corner} {
    set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
    set ends [find_timing_paths {*}$selection -path_delay $delay -scenes $corner \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst   ""
    set total   0.0
    set failing 0
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    return [list [llength $ends] $worst $total $failing]
}

# Setup at the slow corner and hold at both, by group. The last row takes
# every check, clock gating included.
proc timing_table {channel groups} {
    lappend groups all
    set format "%-14s %9s %10s %10s %8s %10s %10s %10s %8s"
    puts $channel [format $format group endpoints "setup WNS" "setup TNS" failing \
        "hold WNS" "hold WNS" "hold TNS" failing]
    puts $channel [format $format "" "" "slow (ps)" "slow (ps)" "" "slow (ps)" "fast (ps)" "fast (ps)" ""]
    foreach group $groups {
        lassign [group_slack $group max slow] ends setup setup_total setup_failing
        lassign [group_slack $group min slow] - hold_slow
        lassign [group_slack $group min fast] - hold_fast hold_total hold_failing
        puts $channel [format $format $group $ends [figure $setup] [format %.1f $setup_total] \
            $setup_failing [figure $hold_slow] [figure $hold_fast] [format %.1f $hold_total] $hold_failing]
    }
}

# ==========================================================================
# Clock network
# ==========================================================================

# Nets of each clock from its port down through buffers, inverters and
# clock gates to the clock pins
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach clock [all_clocks] {
        set nets {}
        set front {}
        foreach port [get_property $clock sources] {
            lappend front [[$block findBTerm [get_name $port]] getNet]
        }
        while {[llength $front]} {
            set next {}
            foreach net $front {
                lappend nets $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst   [$iterm getInst]
                    set output [$inst getFirstOutput]
                    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                        lappend next [$output getNet]
                    }
                }
            }
            set front $next
        }
        dict set found [get_name $clock] $nets
    }
    return $found
}

# Buffers and inverters of the clock trees, dummy loads included
proc clock_tree_cells {} {
    set cells {}
    dict for {clock nets} [clock_nets] {
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    dict set cells $inst 1
                }
            }
        }
    }
    return [dict keys $cells]
}

# Every cell pin on the clock nets of each clock, as timer pins
proc clock_network_pins {} {
    set owner {}
    dict for {clock nets} [clock_nets] {
        foreach net $nets {
            dict set owner $net $clock
        }
    }
    set found {}
    foreach pin [get_pins -hierarchical *] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $owner [$iterm getNet]]} {
            dict lappend found [dict get $owner [$iterm getNet]] $pin
        }
    }
    return $found
}

# Worst slew at one pin and corner, in ps
proc pin_slew {pin corner} {
    tee -quiet -variable text [list report_slews -scenes $corner -digits 2 $pin]
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# The numbers of one labelled line of a report, such as "latency"
proc report_line {text label} {
    foreach line [split $text \n] {
        if {[regexp "^\\s*(\[-0-9. \]+)\\s+$label\\s*$" $line -> values]} {
            return $values
        }
    }
    return {}
}

# ==========================================================================
# Clock table
# ==========================================================================

# Latency, skew and clock-pin slew of each clock at each corner, the
# offset between the synchronous trees, the macros' clock arrival and the
# tree cells by master
proc clock_table {channel corners parasitics} {
    global clock_slew_limit
    set pins [clock_network_pins]

    puts $channel "Clock trees, $parasitics"
    puts $channel ""
    set format "%-10s %-6s %7s %9s %9s %9s %9s %9s %9s"
    puts $channel [format $format clock corner sinks "min" "mean" "max" "skew" "slew max" "over"]
    puts $channel [format $format "" "" "" "(ps)" "(ps)" "(ps)" "(ps)" "(ps)" "$clock_slew_limit ps"]
    # Setup skew of each clock, from one report a corner
    set skews {}
    foreach corner $corners {
        tee -quiet -variable text [list report_clock_skew -setup -scenes $corner -digits 1]
        set name ""
        foreach line [split $text \n] {
            regexp {^Clock (\S+)} $line -> name
            if {[regexp {^\s*([-0-9.]+)\s+setup skew} $line -> value]} {
                dict set skews $corner $name $value
            }
        }
    }

    set means {}
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set sinks [llength [all_registers -clock_pins -clock $clock]]
        foreach corner $corners {
            tee -quiet -variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
            lassign [report_line $text latency] low high
            set skew [dict get $skews $corner $name]
            set mean [mean_clock_arrival $name $corner]
            dict set means $name $corner $mean
            set worst 0.0
            set over 0
            foreach pin [dict get $pins $name] {
                set slew [pin_slew $pin $corner]
                set worst [expr {max($worst, $slew)}]
                if {$slew > $clock_slew_limit} {
                    incr over
                    lappend worst_pins($corner) [list $slew [get_full_name $pin]]
                }
            }
            puts $channel [format $format $name $corner $sinks [figure $low] [figure $mean] [figure $high] \
                [figure $skew] [figure $worst] $over]
        }
    }

    foreach corner $corners {
        if {![info exists worst_pins($corner)]} {
            continue
        }
        puts $channel ""
        puts $channel "Worst clock pin slews at the $corner corner"
        foreach row [lrange [lsort -real -decreasing -index 0 $worst_pins($corner)] 0 9] {
            puts $channel [format "  %-52s %7.1f ps" [lindex $row 1] [lindex $row 0]]
        }
    }

    puts $channel ""
    puts $channel "Mean arrival of ctl_clk against core_clk"
    foreach corner $corners {
        puts $channel [format "  %-6s %7.1f ps" $corner \
            [expr {[dict get $means ctl_clk $corner] - [dict get $means core_clk $corner]}]]
    }

    # Macro clock pins against the register mean, late at the slow corner
    puts $channel ""
    puts $channel "Macro clock pins against the mean register arrival, slow corner"
    foreach clock [all_clocks] {
        set total 0.0
        set count 0
        set macros {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set arrival [get_property $pin arrival_max_rise]
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend macros [get_full_name $pin] $arrival
            } else {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        foreach {name arrival} $macros {
            puts $channel [format "  %-36s %7.1f ps" $name [expr {$arrival - $total / $count}]]
        }
    }

    # Tree cells
    set masters {}
    foreach inst [clock_tree_cells] {
        dict incr masters [[$inst getMaster] getName]
    }
    puts $channel ""
    puts $channel "Clock tree cells"
    set total 0
    foreach name [lsort [dict keys $masters]] {
        puts $channel [format "  %-28s %6d" $name [dict get $masters $name]]
        incr total [dict get $masters $name]
    }
    puts $channel [format "  %-28s %6d" total $total]
}

# ==========================================================================
# Cells
# ==========================================================================

# Instances by kind, without taps and fill; clock tree and spare cells
# apart, and spares left out of the total
proc cell_census {block} {
    global design
    set tree {}
    foreach inst [clock_tree_cells] {
        dict set tree $inst 1
    }
    set kinds {
        flops       {^SDF|^DFF}
        clock_gates {^ICG}
        delay_cells {^HB}
        buffers     {^BUF}
        inverters   {^INV|^CKINV}
        ties        {^TIE}
    }
    set count [dict create clock_tree 0 logic 0 macros 0 spares 0]
    foreach {kind pattern} $kinds {
        dict set count $kind 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            dict incr count macros
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        if {[string match $design(spare_prefix)* [$inst getName]]} {
            dict incr count spares
            continue
        }
        if {[dict exists $tree $inst]} {
            dict incr count clock_tree
            continue
        }
        set kind logic
        foreach {candidate pattern} $kinds {
            if {[regexp $pattern $name]} {
                set kind $candidate
                break
            }
        }
        dict incr count $kind
    }
    set total 0
    dict for {kind value} $count {
        if {$kind ni {macros spares}} {
            incr total $value
        }
    }
    dict set count cells $total
    return $count
}

# Counts after each step, and what each step added
proc census_table {channel steps} {
    set kinds {flops clock_gates clock_tree delay_cells buffers inverters ties logic cells spares macros}
    set names [dict keys $steps]
    puts $channel "Cells by kind after each step, without taps and fill"
    puts $channel ""
    puts $channel [format "%-12s[string repeat { %10s} [llength $names]]" kind {*}$names]
    foreach kind $kinds {
        set values [lmap name $names {dict get [dict get $steps $name] $kind}]
        puts $channel [format "%-12s[string repeat { %10d} [llength $names]]" $kind {*}$values]
    }
    set first [dict get [dict get $steps [lindex $names 0]] cells]
    set last  [dict get [dict get $steps [lindex $names end]] cells]
    puts $channel ""
    puts $channel [format "%-12s %10d" added [expr {$last - $first}]]
}
