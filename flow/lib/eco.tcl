# ==========================================================================
# eco.tcl  Timing repair on the routed block
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] routed.tcl]
source [file join [file dirname [info script]] hold.tcl]
source $env(BLOCK_DIR)/margins.tcl

# The routed block that the repair starts from, with its extraction: the
# detailed route's, or in a second pass the first pass's
# (flow/lib/eco_pass.sh)
set ::clock_tree_built 1
set eco_source [expr {[info exists env(ECO_SOURCE)] ? $env(ECO_SOURCE) : "5_route"}]
load_stage $results/$eco_source.odb {slow fast}
set block [ord::get_db_block]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)
source $env(BLOCK_DIR)/routing.tcl
set groups [define_groups]

# ==========================================================================
# Records of the repair
# ==========================================================================

# Master, place and orientation of every cell
proc placements {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $result
}

# A net's pins with their shapes in the block, to count changed nets
proc signatures {block} {
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# Cells added or given a new master since an earlier snapshot, one line
# each in the changes report
proc changes {block earlier step channel} {
    set added 0
    set swapped 0
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $earlier $name]} {
            set output [$inst getFirstOutput]
            set net [expr {$output eq "NULL" ? "-" : [[$output getNet] getName]}]
            puts $channel [format "%-8s %-40s %-28s drives %s" $step $name $master $net]
            incr added
        } elseif {[lindex [dict get $earlier $name] 0] ne $master} {
            puts $channel [format "%-8s %-40s %-28s was %s" $step $name $master [lindex [dict get $earlier $name] 0]]
            incr swapped
        }
    }
    return [list $added $swapped]
}

# ==========================================================================
# Threshold-voltage swaps
# ==========================================================================

# A swap keeps the cell's footprint, pins and wires, and the timer keeps
# the extraction of its nets. The resizer's swap move also takes a larger
# drive (NAND2x1 to NAND2x2) and a BUFx4 for an HB4xp67 hold cell. Both
# move pins, and they put an estimate in place of the nets' extraction,
# which took the setup WNS from -137 to -213 ps on the r12 block. Hold
# cells are therefore held, and every other drive change goes back to
# the old drive in the new flavour.
proc swap_threshold_voltage {} {
    global tech
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create]
    set held {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[lsearch -exact $tech(hold_cells) [[$inst getMaster] getName]] >= 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -setup -setup_margin 0 -sequence vt_swap \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    # On a routed block repair_timing turns to global-route estimates,
    # which the guides in the database cannot give for every net
    # (RSZ-0074 in repair_design), so the Steiner estimate is set again.
    est::set_parasitics_src placement

    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set old  [dict get $masters $name]
        if {$old eq [[$inst getMaster] getName]} {
            continue
        }
        regexp {^(.*)_([^_]+)$} $old -> old_cell -
        regexp {^(.*)_([^_]+)$} [[$inst getMaster] getName] -> new_cell flavour
        if {$old_cell eq $new_cell} {
            continue
        }
        set master [$db findMaster ${old_cell}_$flavour]
        if {$master eq "NULL" || [lsearch -exact $tech(dont_use) [$master getName]] >= 0} {
            set master [$db findMaster $old]
        }
        $inst swapMaster $master
        incr restored
    }
    puts "eco: $restored drive changes of the swap move taken back"
    return $restored
}

# ==========================================================================
# Clock leaves
# ==========================================================================

# A leaf net whose routed slew at SS passes the limit is split in two by
# location, and the far half gets a copy of the driver with the same
# inputs, placed at its centre. The gate copies of the vector map drove
# 22 registers each through 23 fF of routed wire, 54 to 62 ps at the
# driver and up to 100 ps at the registers (r18 route).
proc split_clock_leaves {block limit} {
    set split 0
    set drivers [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] == 1 && ![dict exists $drivers [get_full_name $net]]} {
            dict set drivers [get_full_name $net] [sta::sta_to_db_net $net]
        }
    }
    dict for {name net} $drivers {
        set source {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            } else {
                set box [$iterm getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$source eq "" || [llength $loads] < 2} {
            continue
        }

        # Halves along the wider spread
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set far [lrange $loads $half end]
        set driver_box [[$source getInst] getBBox]
        set driver_position [expr {$axis == 1 ? [$driver_box xMin] : [$driver_box yMin]}]
        set middle [lindex [lindex $loads $half] $axis]
        if {$driver_position >= $middle} {
            set far [lrange $loads 0 [expr {$half - 1}]]
        }

        # Copy of the driver at the far half's centre. A leaf split in the
        # first pass can be split again in the second, so the name takes
        # a number when the first pass's copy holds it.
        set inst [$source getInst]
        set master [$inst getMaster]
        set copy_name [$inst getName]_split
        for {set k 2} {[$block findInst $copy_name] ne "NULL" || [$block findNet ${copy_name}_net] ne "NULL"} {incr k} {
            set copy_name [$inst getName]_split$k
        }
        set copy [odb::dbInst_create $block $master $copy_name]
        set copy_net [odb::dbNet_create $block ${copy_name}_net]
        $copy_net setSigType CLOCK
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
        [$copy findITerm [[$source getMTerm] getName]] connect $copy_net
        set x 0
        set y 0
        foreach load $far {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        $copy setOrient [$inst getOrient]
        $copy setLocation [expr {$x / [llength $far] - [$master getWidth] / 2}] [expr {$y / [llength $far]}]
        $copy setPlacementStatus PLACED
        incr split
        puts "eco: clock leaf $name split, [llength $far] of [llength $loads] loads to [$copy getName]"
    }
    return $split
}

# ==========================================================================
# Detoured nets
# ==========================================================================

# A net over the slew limit on its routed wires gets a buffer that takes
# over all its loads. repair_design estimates every net that it checks
# from its pins, so it does not see a net whose pins lie close but whose
# route detoured: in run r22 the scan flop
# u_map_vec.g_entry[2].entry_q[8]_reg drove net _00169_, whose five pins
# lie within 9 um, through 28.1 fF of routed wire, at up to 394.6 ps, and
# two repair passes left it. Such a net gets its buffer at the driver.
# Clock nets are left to the leaf split.
#
# The loads that lie farther than the repeater reach from the driver
# get the buffer halfway instead, at the nearest row point outside the
# macros and the exclusive fences, so that their wire is cut in two, and
# the near loads stay on the driver. A buffer at the driver leaves such
# a wire as long as it was: in run r38, detour_net38789 ran 118 um across
# the store row from a buffer at its driver to place33985, whose pin
# stayed at 474.4 ps after both passes.
set detour_buffer  BUFx6f_ASAP7_75t_L
set repeater_reach 40.0

# The row point nearest x y in database units, Manhattan, with room for
# a cell of the given width
proc open_point {block x y width} {
    global design
    set halo [expr {round($design(macro_halo) * [$block getDbUnitsPerMicron])}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            foreach box [$region getBoundaries] {
                lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$best ne "" && abs($row_y - $y) >= [lindex $best 0]} {
            continue
        }
        set free [list [list [$box xMin] [$box xMax]]]
        foreach cut $blocked {
            lassign $cut x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            set left_over {}
            foreach span $free {
                lassign $span left right
                if {$x0 > $left} {
                    lappend left_over [list $left [expr {min($right, $x0)}]]
                }
                if {$x1 < $right} {
                    lappend left_over [list [expr {max($left, $x1)}] $right]
                }
            }
            set free $left_over
        }
        foreach span $free {
            lassign $span left right
            if {$right - $left < $width} {
                continue
            }
            set px [expr {min(max($x, $left), $right - $width)}]
            set distance [expr {abs($px - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $row_y]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no open row point near ($x, $y)"
    }
    return [lrange $best 1 2]
}

proc buffer_detoured_nets {} {
    global detour_buffer repeater_reach
    set block [ord::get_db_block]
    set width [[[ord::get_db] findMaster $detour_buffer] getWidth]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    tee -quiet -variable text [list report_check_types -max_slew -violators]
    set nets [dict create]
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)\s*$} $text] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco: slew violator $name is not one pin"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] $net
    }
    set added 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
            puts "eco: detoured net $name left alone: no cell drives it, or it reaches a port"
            continue
        }
        lassign [$driver getAvgXY] - x y
        set near {}
        set far {}
        set far_x 0.0
        set far_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [$iterm getAvgXY] - lx ly
            if {abs($lx - $x) + abs($ly - $y) > $repeater_reach * $units} {
                lappend far $pin
                set far_x [expr {$far_x + $lx}]
                set far_y [expr {$far_y + $ly}]
            } else {
                lappend near $pin
            }
        }

        # Far loads to a repeater halfway to their centre, or every load
        # to a buffer at the driver
        if {[llength $near] + [llength $far] == 0} {
            puts "eco: detoured net $name left alone: it has no load"
            continue
        }
        if {[llength $far] > 0} {
            set middle_x [expr {round(($x + $far_x / [llength $far]) / 2)}]
            set middle_y [expr {round(($y + $far_y / [llength $far]) / 2)}]
            lassign [open_point $block $middle_x $middle_y $width] x y
            set loads $far
            set place "halfway at ([format %.2f [expr {$x / $units}]], [format %.2f [expr {$y / $units}]]) um"
        } else {
            set loads $near
            set place "at its driver [[$driver getInst] getName]"
        }
        insert_buffer -buffer_cell $detour_buffer -load_pins $loads \
            -location [list [expr {$x / $units}] [expr {$y / $units}]] \
            -buffer_name detour -net_name detour_net
        incr added
        puts "eco: detoured net $name, [llength $loads] of [expr {[llength $near] + [llength $far]}] loads, buffered $place"
    }
    return $added
}

# ==========================================================================
# Weak drivers of long routed wires
# ==========================================================================

# A gate whose routed output slew passes 200 ps at SS, on a path within
# 200 ps of failing setup, takes the next drive of its cell in the same
# threshold voltage. The placement estimate sees such a net from its
# pins, and its route can run twice as far. In run r39, _77978_ (AO21x1)
# drove u_map_vec.g_entry[5].entry_q[2]_reg 30 um away through 16.1 fF
# of routed wire, against 8.7 fF estimated after the clock tree, at
# 252.8 ps of slew, and that register lost 70.2 ps of setup slack from
# the clock tree to the finished block. Registers and clock gates keep
# their drive, since theirs loads the clock tree. The slack bound takes
# in the 1,000 worst endpoints of r39's finished block, which reach
# 144.9 ps.
set strong_slew  200.0
set strong_slack 200.0

# Base name, drive and threshold-voltage suffix of a kit cell, or an
# empty list: AO21x1_ASAP7_75t_R gives AO21 1.0 ASAP7_75t_R, and
# HB1xp67_ASAP7_75t_L gives HB1 0.67 ASAP7_75t_L
proc cell_drive {name} {
    if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_[A-Z]+)$} $name -> base drive flavour]} {
        return {}
    }
    set drive [string map {p .} $drive]
    if {[string index $drive 0] eq "."} {
        set drive 0$drive
    }
    return [list $base $drive $flavour]
}

# Signal pin names of a master, sorted
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

# The usable master of the same cell and flavour with the least drive
# above the given one, or NULL
proc next_drive {master} {
    global tech
    set own [cell_drive [$master getName]]
    if {$own eq ""} {
        return NULL
    }
    lassign $own base drive flavour
    set pins [signal_pins $master]
    set best NULL
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {$name in $tech(dont_use) || $name in $tech(hold_cells)} {
                continue
            }
            set other [cell_drive $name]
            if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 2] ne $flavour ||
                [lindex $other 1] <= $drive || [signal_pins $candidate] ne $pins} {
                continue
            }
            if {$best eq "NULL" || [lindex $other 1] < $best_drive} {
                set best $candidate
                set best_drive [lindex $other 1]
            }
        }
    }
    return $best
}

proc strengthen_weak_drivers {} {
    global strong_slew strong_slack
    set block [ord::get_db_block]
    set chosen {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] ||
            [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" ||
            [[$output getNet] getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set slew  [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slew <= $strong_slew || $slack >= $strong_slack} {
            continue
        }
        lappend chosen [list $inst $slew $slack]
    }
    set swapped 0
    foreach entry $chosen {
        lassign $entry inst slew slack
        set old [[$inst getMaster] getName]
        set master [next_drive [$inst getMaster]]
        if {$master eq "NULL"} {
            puts [format "eco: weak driver %s (%s) kept, no larger drive, slew %.1f ps, slack %.1f ps" \
                [$inst getName] $old $slew $slack]
            continue
        }
        $inst swapMaster $master
        incr swapped
        puts [format "eco: weak driver %s %s to %s, slew %.1f ps, slack %.1f ps" \
            [$inst getName] $old [$master getName] $slew $slack]
    }
    return $swapped
}

# ==========================================================================
# Delay cells of the hold repair
# ==========================================================================

# Each delay cell that this repair added takes the master, among the hold
# cells and a plain BUFx2 in two flavours, that leaves its pin the most
# setup slack while the pin keeps the hold margin. The hold repair puts
# an HB1xp67 at every failing pin that shares its driver or lies beyond
# the hold reach from it, whatever the pin lacks, and on a routed block
# most pins lack a few ps. In run r39, store0's write data pins lacked
# 1.1 to 8.3 ps of the 20 ps margin at FF after the route. Each got an
# HB1xp67, which the legalizer put outside the macro halo with 7.2 fF of
# wire to the pin: wd_in[192] went from 18.9 to 82.0 ps of hold at FF,
# and from 237.6 to 112.3 ps of setup at SS, 87.0 ps below its slack
# after the clock tree. This step runs on the legalized cells, with their
# wires estimated. A cell whose pin has no setup check (a scan hop) keeps
# its master.
set light_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc lighten_delay_cells {block earlier} {
    global margin tech light_delay_cells
    set masters [lmap name [concat $light_delay_cells $tech(hold_cells)] {[ord::get_db] findMaster $name}]

    # The pin at the end of each new cell's chain, before any master changes
    set ends {}
    foreach inst [$block getInsts] {
        if {[dict exists $earlier [$inst getName]] || ![is_hold_cell $inst]} {
            continue
        }
        set load [single_load [chain_end $inst]]
        if {$load ne ""} {
            lappend ends [list $inst [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        }
    }

    set changed 0
    foreach entry $ends {
        lassign $entry inst end_pin
        set current [$inst getMaster]
        if {[get_property $end_pin slack_max] eq "INF"} {
            continue
        }
        set best {}
        foreach master $masters {
            hold_swap $inst $master
            set hold  [get_property $end_pin slack_min]
            set setup [get_property $end_pin slack_max]
            if {$hold eq "INF" || $setup eq "INF" || $hold < $margin(hold)} {
                continue
            }
            if {$best eq "" || $setup > [lindex $best 0] + 0.01} {
                set best [list $setup $hold $master]
            }
        }
        if {$best eq "" || [lindex $best 2] eq $current} {
            hold_swap $inst $current
            continue
        }
        hold_swap $inst [lindex $best 2]
        incr changed
        puts [format "eco: delay cell %s %s to %s, setup %.1f ps, hold %.1f ps at its pin" \
            [$inst getName] [$current getName] [[lindex $best 2] getName] [lindex $best 0] [lindex $best 1]]
    }
    return $changed
}

# Only new and resized cells are legalized. The others are locked, so
# that the repair's timing on the old wires still holds.
proc legalize_new_cells {block cells} {
    global design
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
            continue
        }
        lassign [dict get $cells $name] master location
        if {[[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth] &&
            $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $design(max_displacement)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return [llength $locked]
}

# ==========================================================================
# Routed parasitics
# ==========================================================================

# The route stage's own extraction times every routed net. Extraction
# in this session would rewrite every wire and drop the router's patches,
# and the detailed router then met 5.7 million markers (run r11).
if {![file exists $results/$eco_source.spef]} {
    error "eco: $results/$eco_source.spef is missing"
}

# A net that the repair creates or changes is estimated from its Steiner
# tree, so the placement estimate goes first and the extraction
# overwrites it. New wires run through a routed block, and on the r12
# block the 579 nets that an ECO added came out at 1.7 times the
# capacitance of their unstretched estimates, so the block's own stretch
# is raised to that.
stretch_signal_wires [expr {1.7 / $design(wire_detour)}]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_source.spef
}
set start [figures $block 5_eco_start]
set census(routed) [cell_census $block]

# ==========================================================================
# Repair
# ==========================================================================

set repair_start [clock seconds]
set before [signatures $block]
set cells  [placements $block]
set log    [open $reports/5_eco_changes.txt w]
global_route -start_incremental

# Setup on the routed wires alone. No net has changed yet, so the
# extraction is read again for the nets whose estimates the swap move
# left behind.
set step [placements $block]
set restored [swap_threshold_voltage]
foreach corner {slow fast} {
    read_spef -corner $corner $results/$eco_source.spef
}
set repaired(swap) [changes $block $step swap $log]
set census(swap) [cell_census $block]

# Nets that detoured on their routed wires, while every net's extraction
# is still read. After the clock split below, insert_buffer stopped with
# EST-0104 (inconsistent parasitics state) on r23's block.
set step [placements $block]
set detours [buffer_detoured_nets]
set repaired(detour) [changes $block $step detour $log]

# Weak drivers of long routed wires, on the extraction as read. A master
# changed in the database leaves the timer's parasitics in a state in
# which insert_buffer stops with EST-0104, so this comes after the
# detoured nets.
set step [placements $block]
set strengthened [strengthen_weak_drivers]
set repaired(strong) [changes $block $step strong $log]

# Sign-off holds clock pins to 60 ps at TT, which is about 55 ps at SS.
# The new leaves are estimated until they are routed.
set step [placements $block]
set clock_leaves [split_clock_leaves $block 55.0]
set repaired(clock) [changes $block $step clock $log]

# The scan enable is held constant in both modes, and the routed block
# still had 705 ps of slew on its clock-gate and shadow-copy SE pins
# (r12). It is freed for electrical repair, since sign-off judges every
# pin's slew.
set step [placements $block]
free_scan_enable
repair_design
hold_scan_enable
set repaired(design) [changes $block $step design $log]
set census(design) [cell_census $block]

# Paths through the new buffers
set step [placements $block]
incr restored [swap_threshold_voltage]
set repaired(reswap) [changes $block $step reswap $log]
set census(reswap) [cell_census $block]

set step [placements $block]
repair_hold
set repaired(hold) [changes $block $step hold $log]
set census(hold) [cell_census $block]

# The new cells are legalized, the delay cells of the hold repair take
# their lightest master on their legal wires, and the cells are
# legalized again for the new widths
legalize_new_cells $block $cells
set light [placements $block]
set lightened [lighten_delay_cells $block $step]
set repaired(light) [changes $block $light light $log]
set census(light) [cell_census $block]
close $log
set locked_count [legalize_new_cells $block $cells]
global_connect

# Only the nets whose pins changed lose their wires, and the detailed
# router routes them among the kept wires of every other net, so that
# the repair's timing on the routed wires holds. Rerouting the whole
# block from the incremental guides (runs r14 to r20) made nets that the
# repair had fixed longer again: r18 ended with 22 slew pins and a hold
# miss on a hop whose wires were rerouted. The detailed route runs in
# sessions of its own (eco_route.tcl), since the router stopped with
# DRT-1231 at pins of kept nets on the r17 and r18 blocks and could not
# be run again in the session that it stopped in.
set changed [dict create]
dict for {name pins} [signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        dict set changed $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $changed] nets changed, $destroyed wires taken off, $locked_count cells locked"
set repair_seconds [expr {[clock seconds] - $repair_start}]

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt
write_db $results/5_eco_repaired.odb

# The figures before the repair and the repair's counts, for the route
# session's report
set channel [open $results/5_eco_repair.tcl w]
puts $channel "# Written by flow/lib/eco.tcl for flow/lib/eco_route.tcl"
foreach name {start repaired census restored repair_seconds} {
    puts $channel [list array unset $name]
    if {[array exists $name]} {
        puts $channel [list array set $name [array get $name]]
    } else {
        puts $channel [list set $name [set $name]]
    }
}
puts $channel [list set changed_nets [dict size $changed]]
puts $channel [list set locked_cells $locked_count]
close $channel
report_run eco
