# ==========================================================================
# clock.tcl  Clock trees of larkspur_ren
# ==========================================================================

# ==========================================================================
# Settings
# ==========================================================================

# LVT buffers of drive 4 and up, from the technology's clock cell list
set clock(buffers)                {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock(root_buffer)            BUFx12_ASAP7_75t_L
set clock(pad_buffer)             BUFx4_ASAP7_75t_L

# Both clock ports lie within this share of the die width from the
# middle of the north edge
set clock(root_window)            0.05

# Clock gates with more registers than this are cloned before the tree
set clock(gate_fanout)            48

# The builder treats clock gates as macros, one level above their own
# trees. Its default clusters of gates span 90 um and spread their
# arrivals by 100 ps.
set clock(gate_cluster_size)      8
set clock(gate_cluster_diameter)  20

# Registers further than this from their leaf driver, in um, get a leaf
# buffer of their own, and tree loads further than the branch length get
# a buffer half way
set clock(reach)                  30
set clock(branch)                 40

# Mean register arrivals held together at the slow corner, in ps: the
# free core_clk registers against the gated ones, and ctl_clk against
# core_clk
set clock(tolerance)              12
set clock(pad_limit)              40

foreach name [concat $clock(buffers) $clock(root_buffer) $clock(pad_buffer)] {
    if {$name ni $tech(clock_cells)} {
        error "clock: $name is not in the technology's clock cell list"
    }
}

# ==========================================================================
# Roots
# ==========================================================================

set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set window [expr {$clock(root_window) * [$die dx]}]
foreach port {core_clk ctl_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($x - $middle) > $window || [$box yMax] < [$die yMax]} {
        error "clock: $port is not at the middle of the north edge"
    }
    set root($port) [[$block findBTerm $port] getNet]
}

# ==========================================================================
# Macro clock pins
# ==========================================================================

# The tree builder gives macros a tree of their own, which clocks them
# well ahead of the registers around them and costs hold buffers at every
# macro input. Their clock pins are taken off the root before the tree is
# built and hung on the nearest free register leaf afterwards.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set macro_clocks {}
foreach master [lsort -unique $macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $root(core_clk)} {
            error "clock: [get_full_name $pin] is not on the core_clk root"
        }
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "clock: [llength $macro_clocks] macro clock pins taken off the root"

# ==========================================================================
# Clock gate clones
# ==========================================================================

# A gate of 366 shadow registers sits three buffer levels above them, so
# its clock arrives 230 ps before theirs and its enable path loses that
# much. Each large gate is cloned, one clone for each strip of nearby
# registers, and every clone shares the gate's enable and test enable.
proc clone_gate {gate} {
    global clock block
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $iterm]
        }
    }
    set count [llength $sinks]
    set parts [expr {($count + $clock(gate_fanout) - 1) / $clock(gate_fanout)}]
    if {$parts < 2} {
        return 0
    }
    set sinks [lsort -integer -index 0 $sinks]
    set size  [expr {($count + $parts - 1) / $parts}]
    for {set part 1} {$part < $parts} {incr part} {
        set name  [$gate getName]_clone_$part
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone_net_$part]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sx 0
        set sy 0
        set chunk [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        foreach entry $chunk {
            set iterm [lindex $entry 1]
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]
        $clone setPlacementStatus PLACED
    }
    return [expr {$parts - 1}]
}

set clones 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr clones [clone_gate $inst]
    }
}
detailed_placement -max_displacement $design(max_displacement)
puts "clock: $clones clock gate clones"

# ==========================================================================
# Trees
# ==========================================================================

# The builder takes dummy loads and long-wire repeaters from the whole
# library, SLVT included. Every buffer and inverter outside the clock
# list is barred while it runs.
set barred {}
foreach cell [get_lib_cells {*/BUF* */INV* */CKINV*}] {
    set name [get_name $cell]
    if {$name ni $tech(clock_cells)} {
        lappend barred $name
    }
}
set barred [lsort -unique $barred]
set_dont_use $barred

clock_tree_synthesis \
    -root_buf                      $clock(root_buffer) \
    -buf_list                      $clock(buffers) \
    -sink_clustering_enable \
    -macro_clustering_size         $clock(gate_cluster_size) \
    -macro_clustering_max_diameter $clock(gate_cluster_diameter) \
    -repair_clock_nets \
    -apply_ndr                     none

unset_dont_use [lmap name $barred {
    if {$name in $tech(dont_use) || $name in $tech(hold_cells)} continue
    set name
}]

# ==========================================================================
# Tree walk
# ==========================================================================

# Nets of one tree from its root down to its clock gates, and the gates
set clock_cell_pattern {^(BUF|INV|CKINV)}

proc free_tree {root} {
    global clock_cell_pattern
    set nets  {}
    set gates {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[regexp $clock_cell_pattern $master]} {
                    lappend next [$output getNet]
                } elseif {[string match ICG* $master]} {
                    lappend gates $inst
                }
            }
        }
        set front $next
    }
    return [list $nets $gates]
}

# Register clock pins of a clock whose net is or is not among nets
proc register_pins {clock nets inside} {
    set members [dict create]
    foreach net $nets {
        dict set members $net 1
    }
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getInst] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[dict exists $members [$iterm getNet]] == $inside} {
            lappend found $pin
        }
    }
    return $found
}

# The timer's pin of a database pin. Database names keep the escapes
# of the netlist, which the timer's patterns read as literals.
proc timer_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

# ==========================================================================
# Free register tree
# ==========================================================================

# The builder matches the free registers to the gated ones with a chain
# of delay buffers at the root, which here lands them about 100 ps late.
# The chain is taken out, and the root is padded by measure further down.
proc remove_buffer {inst} {
    set input  [[lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }] 0] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set free_root {}
foreach iterm [$root(core_clk) getITerms] {
    set inst [$iterm getInst]
    lassign [free_tree [[$inst getFirstOutput] getNet]] - gates
    if {[llength $gates] == 0} {
        lappend free_root $inst
    }
}
if {[llength $free_root] != 1} {
    error "clock: [llength $free_root] free register trees on core_clk, one expected"
}
set inst [lindex $free_root 0]
set removed 0
while {[string match delaybuf* [$inst getName]]} {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    remove_buffer $inst
    incr removed
    if {[llength $loads] != 1} {
        break
    }
    set inst [[lindex $loads 0] getInst]
}
puts "clock: $removed delay buffers taken off the free register root"

# ==========================================================================
# Macros on the free register tree
# ==========================================================================

# Each macro gets a buffer of its own at its clock pins, fed by the net
# that feeds the nearest free register leaf. Its clock then arrives one
# stage down, with the registers around it.
lassign [free_tree $root(core_clk)] core_nets core_gates
set leaves {}
foreach net $core_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
            break
        }
    }
}

set macro_pins [dict create]
foreach iterm $macro_clocks {
    dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best {}
    set distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] bx by
        set length [expr {abs($bx - $x) + abs($by - $y)}]
        if {$length < $distance} {
            set distance $length
            set best $leaf
        }
    }
    set feed [[lindex [lmap iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }] 0] getNet]
    set pins {}
    foreach iterm $iterms {
        $iterm connect $feed
        lappend pins [timer_pin $iterm]
    }
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -net [get_nets [$feed getName]] \
        -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name clock_macro_buf -net_name clock_macro_net]
    puts [format "clock: %-24s fed beside %-28s %6.1f um away" \
        [$macro getName] [$best getName] [expr {$distance / $units}]]
}

# ==========================================================================
# Reach
# ==========================================================================

# The registers of one gate can lie 150 um apart, which leaves some leaf
# nets with wires of over 100 um and clock-pin slews near 170 ps.
# Registers beyond the reach of their leaf driver are grouped in squares
# of that size, and each group gets a buffer at its centre, fed by the
# same net.
proc extend_reach {roots} {
    global clock units clock_cell_pattern
    set reach [expr {$clock(reach) * $units}]
    set added 0
    set nets {}
    foreach root $roots {
        lappend nets {*}[lindex [free_tree $root] 0]
        foreach gate [lindex [free_tree $root] 1] {
            lappend nets {*}[lindex [free_tree [[$gate getFirstOutput] getNet]] 0]
        }
    }
    foreach net [lsort -unique $nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $clock_cell_pattern [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set groups [dict create]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                dict lappend groups [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $iterm
            }
        }
        dict for {square iterms} $groups {
            set sx 0.0
            set sy 0.0
            set pins {}
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins [timer_pin $iterm]
            }
            set count [llength $iterms]
            insert_buffer -buffer_cell [lindex $clock(buffers) [expr {$count > 12}]] \
                -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {$sx / $count / $units}] [expr {$sy / $count / $units}]] \
                -buffer_name clock_leaf_buf -net_name clock_leaf_net
            incr added
        }
    }
    puts "clock: $added leaf buffers for registers beyond $clock(reach) um"
}

extend_reach [list $root(core_clk) $root(ctl_clk)]

# The builder's upper levels drive leaf buffers up to 110 um away with
# 180 ps of slew. Loads of a tree net beyond the branch length are
# grouped in squares of that size, and each group is fed by a buffer
# half way from the driver, until no load lies that far.
proc shorten_branches {roots} {
    global clock units clock_cell_pattern
    set limit [expr {$clock(branch) * $units}]
    set work {}
    foreach root $roots {
        foreach net [lindex [free_tree $root] 0] {
            if {$net ne $root} {
                lappend work $net
            }
        }
    }
    set added 0
    for {set round 0} {$round < 6 && [llength $work]} {incr round} {
        set next {}
        foreach net [lsort -unique $work] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp $clock_cell_pattern [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$driver getInst] getLocation] dx dy
            set groups [dict create]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {abs($x - $dx) + abs($y - $dy) > $limit} {
                    dict lappend groups [list [expr {int($x / $limit)}] [expr {int($y / $limit)}]] $iterm
                }
            }
            dict for {square iterms} $groups {
                set sx 0.0
                set sy 0.0
                set pins {}
                foreach iterm $iterms {
                    lassign [[$iterm getInst] getLocation] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    lappend pins [timer_pin $iterm]
                }
                set count [llength $iterms]
                set x [expr {($dx + $sx / $count) / 2.0 / $units}]
                set y [expr {($dy + $sy / $count) / 2.0 / $units}]
                set buffer [insert_buffer -buffer_cell $clock(root_buffer) -net [get_nets [$net getName]] \
                    -load_pins $pins -location [list $x $y] \
                    -buffer_name clock_branch_buf -net_name clock_branch_net]
                lappend next [[[ord::get_db_block] findInst [get_full_name $buffer]] getFirstOutput]
                incr added
            }
        }
        set work [lmap iterm $next {$iterm getNet}]
    }
    puts "clock: $added branch buffers for loads beyond $clock(branch) um"
}

shorten_branches [list $root(core_clk) $root(ctl_clk)]

# ==========================================================================
# Root padding
# ==========================================================================

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each side is {net loads name pins}: the root net, the loads behind which
# the side is padded, a name for the pads and the side's register clock
# pins. Buffers go in series ahead of the earlier side's loads, at the
# root, until the two mean arrivals are within tolerance or the last pad
# took the earlier side past the other.
proc balance {first second} {
    global clock units
    set count 0
    set last 0.0
    while {$count < $clock(pad_limit)} {
        set offset [expr {[mean_arrival [lindex $second 3]] - [mean_arrival [lindex $first 3]]}]
        puts [format "clock: %s %.1f ps ahead of %s" [lindex $first 2] $offset [lindex $second 2]]
        if {abs($offset) <= $clock(tolerance) || $offset * $last < 0} {
            return $offset
        }
        set last $offset
        if {$offset > 0} {
            set first [pad $first $count]
        } else {
            set second [pad $second $count]
        }
        incr count
        estimate_parasitics -placement
    }
    error "clock: [lindex $first 2] and [lindex $second 2] still apart after $count pads"
}

proc pad {side count} {
    global clock units
    lassign $side net loads name pins
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {[$box yMin] / $units - 1.0}]
    } else {
        lassign [[$driver getInst] getLocation] x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
    }
    set buffer [insert_buffer -buffer_cell $clock(pad_buffer) -net [get_nets [$net getName]] \
        -load_pins $loads -location [list $x $y] \
        -buffer_name clock_pad_${name}_buf$count -net_name clock_pad_${name}_net$count]
    puts "clock: [get_full_name $buffer] ahead of $name"
    return [list $net [get_pins -of_objects [get_cells $buffer] -filter "direction == input"] $name $pins]
}

# Free core_clk registers against the gated ones, each padded at its own
# root load
lassign [free_tree $root(core_clk)] core_nets core_gates
set gated [register_pins core_clk $core_nets 0]
set free  [register_pins core_clk $core_nets 1]
set free_loads {}
set gate_loads {}
foreach iterm [$root(core_clk) getITerms] {
    set pin [timer_pin $iterm]
    lassign [free_tree [[[$iterm getInst] getFirstOutput] getNet]] - gates
    if {[llength $gates] == 0} {
        lappend free_loads $pin
    } else {
        lappend gate_loads $pin
    }
}
balance [list $root(core_clk) $free_loads core_free $free] [list $root(core_clk) $gate_loads core_gated $gated]

# ctl_clk against core_clk as a whole
set ctl_loads  [lmap iterm [$root(ctl_clk) getITerms] {timer_pin $iterm}]
set core_loads [lmap iterm [$root(core_clk) getITerms] {timer_pin $iterm}]
balance [list $root(ctl_clk) $ctl_loads ctl [register_pins ctl_clk {} 0]] \
    [list $root(core_clk) $core_loads core [concat $gated $free]]
