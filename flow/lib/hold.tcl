# ==========================================================================
# hold.tcl  Hold repair of functional and shift paths
# ==========================================================================

# The functional constraints hold scan_en at 0, which hides every scan
# input from the timer. The shift constraints serve no better here,
# because the timer passes no clock through a gate whose SE is held at 1.
# Hold is a same-edge check, so the scan inputs are timed against the
# core clock for hold, and their setup is left out, since a shift never
# runs at the core period. The exception lives only in the flow's
# session, and the shift mode times these paths at sign-off.
proc free_scan_enable {} {
    global design scan_inputs
    unset_case_analysis [get_ports $design(scan_enable)]
    set scan_inputs {}
    foreach pin [get_pins -of_objects [all_registers -cells]] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend scan_inputs $pin
        }
    }
    set_false_path -setup -to $scan_inputs
}

# The constraints carry no exception of their own to a scan input
proc hold_scan_enable {} {
    global design scan_inputs
    unset_path_exceptions -setup -to $scan_inputs
    set_case_analysis 0 [get_ports $design(scan_enable)]
}

# ==========================================================================
# Delay cells at the capturing pin
# ==========================================================================

# Setup margin that hold repair leaves, the same as the calling stage's
# own setup repair. Without one, repair_timing lets a delay cell take a
# path down to 0 ps, and the clock-tree stage ended at -1.7 ps (r15).
proc hold_setup_margin {} {
    global margin
    switch -- [file tail [info script]] {
        cts.tcl          { return $margin(clock_tree) }
        global_route.tcl { return $margin(routing) }
        eco.tcl          { return 0 }
    }
    error "hold: no setup margin for [info script]"
}

# Manhattan distance in um between the centres of two pins
proc pin_distance {first second} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$first getAvgXY] - x1 y1
    lassign [$second getAvgXY] - x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($units)}]
}

proc is_hold_cell {inst} {
    global tech
    return [expr {[lsearch -exact $tech(hold_cells) [[$inst getMaster] getName]] >= 0}]
}

# The one load of a net, or an empty string
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return ""
    }
    return [lindex $loads 0]
}

# Net at the far end of a chain of delay cells
proc chain_end {inst} {
    set net [[$inst findITerm Y] getNet]
    set load [single_load $net]
    while {$load ne "" && [is_hold_cell [$load getInst]]} {
        set net [[[$load getInst] findITerm Y] getNet]
        set load [single_load $net]
    }
    return $net
}

# A swap drops the estimated parasitics of the cell's nets, so they are
# estimated again before the next reading
proc hold_swap {inst master} {
    $inst swapMaster $master
    foreach name {A Y} {
        set net [[$inst findITerm $name] getNet]
        if {$net ne "NULL"} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}

# Hold cell reach and isolating cell
set hold_reach     5.0                     ;# um from a delay cell to its pin
set hold_isolation HB1xp67_ASAP7_75t_L     ;# least delay of the hold cells

# Each failing pin gets a net of its own, driven by a delay cell placed
# at the pin, and every other signal net is dont_touch while
# repair_timing runs, so its cells delay that pin alone. Left free, the
# repair puts them at the first driver of the path, often a register
# output that also feeds setup-critical logic, and at the driver's end
# of a long wire (run r12).
proc repair_hold_at_pins {hold_margin setup_margin {from {}}} {
    global hold_reach hold_isolation
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # Failing pins, of the paths from the given ports only where some are
    # given
    set search [list -path_delay min -slack_max $hold_margin \
                    -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $from] > 0} {
        lappend search -from $from
    }
    set pins {}
    foreach path [find_timing_paths {*}$search] {
        lappend pins [$path pin]
    }

    # Isolating cells
    set isolated {}
    set free [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match *dbITerm $iterm]} {
            set port [$block findBTerm [get_full_name $pin]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                dict set free [[$port getNet] getId] 1
            }
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {[single_load $net] ne "" && $driver ne "NULL" && [pin_distance $driver $iterm] <= $hold_reach} {
            dict set free [$net getId] 1
            continue
        }
        lassign [$iterm getAvgXY] - x y
        lappend isolated [insert_buffer -buffer_cell $hold_isolation -load_pins $pin \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name hold_pin -net_name hold_pin_net]
    }

    # An isolating cell that breaks the setup margin goes again. Note that
    # remove_buffers without names removes every buffer in the block.
    set removed {}
    foreach inst $isolated {
        set output [get_pins -of_objects $inst -filter "direction==output"]
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack < $setup_margin} {
            lappend removed $inst
            continue
        }
        set net [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]
        dict set free [$net getId] 1
    }
    if {[llength $removed] > 0} {
        remove_buffers {*}[lmap inst $removed {get_full_name $inst}]
    }

    # Repair on the pins' own nets only
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] ||
            [dict exists $free [$net getId]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getId] 1
    }
    # The repair stops after a round in which its worst pin did not move,
    # and that pin may be one that the setup margin holds back, so it is
    # called again while it still adds cells
    try {
        for {set call 0} {$call < 3} {incr call} {
            set count [llength [$block getInsts]]
            repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
            if {[llength [$block getInsts]] == $count} {
                break
            }
        }
    } finally {
        foreach net $held {
            $net setDoNotTouch 0
        }
    }

    # A new delay cell that breaks the setup margin goes again, one per
    # pin and round. The repair's own check let 140 ps cells onto output
    # paths with 30 ps to spare on global-route parasitics.
    for {set round 0} {$round < 8} {incr round} {
        set late [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getId]] || ![is_hold_cell $inst]} {
                continue
            }
            set slack [get_property [get_pins [$inst getName]/Y] slack_max]
            if {$slack ne "INF" && $slack < $setup_margin} {
                dict set late [[chain_end $inst] getId] [$inst getName]
            }
        }
        if {[dict size $late] == 0} {
            break
        }
        remove_buffers {*}[dict values $late]
        lappend removed {*}[dict values $late]
    }

    # Each new delay cell then takes the master that leaves its pin the
    # most setup slack while its hold slack keeps the margin.
    # repair_timing gives every delay cell the one master that it picks
    # for the block, HB4xp67 (50.6 ps at FF and 106.5 ps at SS on the
    # routed block of trial 50d81f7), so a pin that lacked a few ps at FF
    # got some 50 ps more than it needed, and lost twice that at SS:
    # there, store0's write data pins lost up to 109.7 ps of setup slack
    # between the clock tree and the routed block, almost all of it in
    # such cells. Each cell drives its pin's own chain, so its master
    # changes the slack of that pin alone.
    set hold_masters [lmap name $::tech(hold_cells) {[ord::get_db] findMaster $name}]
    set resized 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getId]] || ![is_hold_cell $inst]} {
            continue
        }
        set last [[chain_end $inst] getFirstOutput]
        if {$last eq "NULL"} {
            continue
        }
        set end_pin [get_pins [[$last getInst] getName]/[[$last getMTerm] getName]]
        set current [$inst getMaster]
        set best {}
        foreach master $hold_masters {
            hold_swap $inst $master
            set hold [get_property $end_pin slack_min]
            set setup [get_property $end_pin slack_max]
            if {$hold eq "INF" || $hold < $hold_margin} {
                continue
            }
            if {$setup eq "INF"} {
                set setup 1e9
            }
            # Scan inputs have no setup check in the flow's session, and
            # there the least hold slack wins
            if {$best eq "" || $setup > [lindex $best 0] + 0.01
                || ($setup > [lindex $best 0] - 0.01 && $hold < [lindex $best 1])} {
                set best [list $setup $hold $master]
            }
        }
        if {$best eq ""} {
            hold_swap $inst $current
        } else {
            hold_swap $inst [lindex $best 2]
            if {[lindex $best 2] ne $current} {
                incr resized
            }
        }
    }
    puts "hold: $resized delay cells resized to the most setup slack that keeps the hold margin"

    # Every new delay cell next to the pin at the end of its chain
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getId]] || ![is_hold_cell $inst]} {
            continue
        }
        incr added
        set load [single_load [chain_end $inst]]
        if {$load eq "" || [pin_distance [$inst findITerm Y] $load] <= $hold_reach} {
            continue
        }
        lassign [$load getAvgXY] - x y
        $inst setLocation $x $y
        incr moved
    }
    puts [format "hold: %d pins under %.0f ps, %d isolated, %d refused for setup, %d cells added, %d moved" \
        [llength $pins] $hold_margin [llength $isolated] [llength $removed] $added $moved]
}

# Functional paths first at the full margin, then the scan inputs that
# the scan_in ports feed at the full margin too, then the scan hops
# between registers at the scan margin. The scan inputs keep their hold
# checks with scan_en at 0, so the first pass leaves them out. Delay
# cells are free for this step only.
#
# A scan_in port path is timed from an input delay at the mean clock
# arrival, like a functional port, and not from a register a few um
# away. At the scan margin, run r33's flow left scan_in[15] to
# g_ingress[0].slot_q[8]_reg/SI without a delay cell, and sign-off read
# -6.9 ps of hold on it at FF (-4.3 ps at SS), in the functional and the
# shift mode. The functional ports' hold, repaired at the full margin,
# came out at +5.0 ps at FF on runs r31 and r32.
proc repair_hold {} {
    global tech margin scan_inputs design
    set setup_margin [hold_setup_margin]
    unset_dont_use $tech(hold_cells)
    free_scan_enable
    hold_scan_enable
    set_false_path -hold -to $scan_inputs
    repair_hold_at_pins $margin(hold) $setup_margin
    unset_path_exceptions -hold -to $scan_inputs
    free_scan_enable
    repair_hold_at_pins $margin(hold) $setup_margin [get_ports $design(scan_in)*]
    repair_hold_at_pins $margin(scan_hold) $setup_margin
    hold_scan_enable
    set_dont_use $tech(hold_cells)
}
