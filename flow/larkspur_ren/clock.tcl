# ==========================================================================
# clock.tcl  Clock trees of larkspur_ren
# ==========================================================================

# ==========================================================================
# Settings
# ==========================================================================

# Trunk columns of about this width in um, each cut into tiles of equal
# height. A trunk segment longer than the last figure, in um, gets a
# repeater at its middle.
set clock(column_width)     40
set clock(rows)             2
set clock(segment)          50

# Leaf clusters: registers per leaf driver, and width plus height in um
set clock(leaf_registers)   24
set clock(leaf_span)        50

# Clusters behind a clock gate copy. The gate's output is weaker than a
# leaf buffer's and its registers lie among the map's data cells, so the
# router took their nets round the crowded rows. On the routed block of
# run r18, the vector map's copies of 22 registers reached 57 to 60 ps at
# the gate and up to 100.1 ps at the registers at SS (33 fF, against 27
# fF estimated), and one integer copy of 6 registers spread over 44 um
# reached 83.7 ps on a 3.4 kOhm detour. Half the registers and two
# thirds of the span keep each gate copy within the ECO's 55 ps. On the
# same block, gate copies of 2 to 16 registers routed at up to 1.21
# times their estimated slew, so gate copies are sized to a tighter
# target than buffers.
set clock(gate_registers)   16
set clock(gate_span)        32
set clock(gate_slew_target) 38

# Branch groups: leaf drivers per branch driver, width plus height in um
set clock(branch_loads)     8
set clock(branch_span)      50

# Cells in LVT, from the technology's clock cell list and clock gates of
# drive 2 and up, each list from weak to strong. The buffers are those
# whose delays agree at equal output slew; BUFx4, x8 and x12 are some
# 10 ps slower than their neighbours and are left out.
set clock(trunk_buffer)     BUFx24_ASAP7_75t_L
set clock(enable_buffer)    BUFx4f_ASAP7_75t_L
set clock(buffers)          {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                             BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock(gates)            {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
                             ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Every tile, branch and leaf driver gets the weakest cell whose slew at
# its loads stays within the target at SS (gate copies: their own target
# above), in ps, so that each level has
# about one stage delay. The ctl_clk drivers that are sized for arrival
# keep within the limit. At the typical corner the two are about 30 and
# 40 ps, against the sign-off's 60 ps.
set clock(slew_target)      45
set clock(slew_limit)       60

# Trunk rule on the upper signal layers
set clock(trunk_layers)     M6:M7

foreach name [concat $clock(trunk_buffer) $clock(buffers)] {
    if {$name ni $tech(clock_cells)} {
        error "clock: $name is not in the technology's clock cell list"
    }
}
foreach name $clock(gates) {
    if {![regexp {^ICGx([0-9]+)[A-Za-z0-9]*_ASAP7_75t_[LR]$} $name -> drive] || $drive < 2} {
        error "clock: $name is not a clock gate of drive 2 or more"
    }
}

# ==========================================================================
# Geometry
# ==========================================================================

set database [ord::get_db]
set core     [$block getCoreArea]
set halo     [expr {round(($design(macro_halo) + 0.27) * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# The nearest point inside the core and outside every macro and its halo
proc free_point {x y} {
    global macro_boxes core
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves {}
        if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
        if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
        if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    return [list $x $y]
}

# Mean of points {x y ...}
proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# Points {x y item} cut in two at the median of the longer side, again
# and again, until each group holds at most limit points and spans at
# most span um in width plus height. A group of less than half the limit
# may span a fifth more, so that a register just outside joins its
# neighbours rather than get a driver of its own.
proc partition {points limit span} {
    global units
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    set count  [llength $points]
    set reach  [expr {2 * $count < $limit ? 1.2 * $span : $span}]
    if {$count == 1 || ($count <= $limit && $width + $height <= $reach)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half   [expr {$count / 2}]
    return [concat [partition [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [partition [lrange $sorted $half end] $limit $span]]
}

# Columns across the core, a power of two for the binary trunk, and tiles
set columns      [expr {int(pow(2, round(log([$core dx] / $units / $clock(column_width)) / log(2))))}]
set levels       [expr {int(round(log($columns) / log(2)))}]
set column_width [expr {[$core dx] / double($columns)}]
set row_height   [expr {[$core dy] / double($clock(rows))}]

proc tile_of {point} {
    global core columns column_width row_height clock
    lassign $point x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    set row    [expr {min($clock(rows) - 1, max(0, int(($y - [$core yMin]) / $row_height)))}]
    return [list $column $row]
}

# ==========================================================================
# Cells and nets
# ==========================================================================

proc place {inst x y} {
    lassign [free_point $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc add_cell {master name x y} {
    global block database
    set inst [odb::dbInst_create $block [$database findMaster $master] $name]
    place $inst $x $y
    return $inst
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    return [$inst getFirstOutput]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y $iterm]
}

# A new clock net from the driver to its loads, each {x y iterm}
proc connect {inst loads} {
    global block
    set net [odb::dbNet_create $block [$inst getName]_net]
    $net setSigType CLOCK
    foreach iterm [concat [list [clock_output $inst]] [lmap load $loads {lindex $load 2}]] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return $net
}

# A buffer at the centre of its loads, recorded with its stage
set stage(tile)   {}
set stage(branch) {}
set stage(leaf)   {}
proc add_driver {level name loads} {
    global clock stage
    set inst [add_cell $clock(trunk_buffer) $name {*}[centre $loads]]
    connect $inst $loads
    lappend stage($level) $inst
    return $inst
}

# ==========================================================================
# Roots and sinks
# ==========================================================================

# Both clock ports lie at the middle of the north edge
set die [$block getDieArea]
foreach port {core_clk ctl_clk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx] || [$box yMax] < [$die yMax]} {
        error "clock: $port is not at the middle of the north edge"
    }
    set root($port) [[$block findBTerm $port] getNet]
}

# Every sink is taken off its root: clock gates, registers and macros
set gates {}
set registers(core_clk) {}
set registers(ctl_clk)  {}
set macro_pins [dict create]
foreach port {core_clk ctl_clk} {
    foreach iterm [$root($port) getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && $port eq "core_clk"} {
            dict lappend macro_pins $inst [location $iterm]
        } elseif {[string match ICG* [$master getName]] && $port eq "core_clk"} {
            lappend gates $inst
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            lappend registers($port) [location $iterm]
        } else {
            error "clock: [$inst getName]/[[$iterm getMTerm] getName] is an unexpected sink of $port"
        }
        $iterm disconnect
    }
}

# ==========================================================================
# Leaf drivers
# ==========================================================================

# Leaf drivers by tile, fed by a branch buffer, and branch drivers by
# tile, fed by the tile buffer. A leaf cluster belongs to the tile that
# holds its centre.
set tile_leaves   [dict create]
set tile_branches [dict create]
set leaf_count    0

foreach cluster [partition $registers(core_clk) $clock(leaf_registers) $clock(leaf_span)] {
    set inst [add_driver leaf clock_leaf_[incr leaf_count] $cluster]
    dict lappend tile_leaves [tile_of [centre $cluster]] [location [clock_input $inst]]
}

# Each macro gets a leaf buffer of its own at its clock pins, so that it
# is clocked with the registers
set macro_leaves {}
dict for {macro pins} $macro_pins {
    set inst [add_driver leaf clock_leaf_[incr leaf_count] $pins]
    lappend macro_leaves $inst
    dict lappend tile_leaves [tile_of [centre $pins]] [location [clock_input $inst]]
}

# ==========================================================================
# Clock gates
# ==========================================================================

# A gate's registers are cut into leaf clusters, and each cluster is
# driven by a copy of the gate at its centre, as a leaf driver. Copies
# share the gate's enable and test enable.
set clones 0
proc gate_copy {gate} {
    global block clones
    if {![info exists ::gate_copies($gate)]} {
        set ::gate_copies($gate) 1
        return $gate
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone[incr ::gate_copies($gate)]]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    incr clones
    return $copy
}

# The copies of a gate spread its enable and test enable over the whole
# register group, and each copy adds a pin to both nets. Every group of
# copies is therefore fed through a buffer of its own.
proc buffer_enables {copies} {
    global clock block
    foreach pin {ENA SE} {
        set net [[[lindex $copies 0] findITerm $pin] getNet]
        set points [lmap copy $copies {location [$copy findITerm $pin]}]
        foreach group [partition $points $clock(branch_loads) $clock(branch_span)] {
            set buffer [add_cell $clock(enable_buffer) clock_enable_[incr ::enable_count] {*}[centre $group]]
            set output [odb::dbNet_create $block [$buffer getName]_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach point $group {
                [lindex $point 2] disconnect
                [lindex $point 2] connect $output
            }
        }
    }
}
set enable_count 0

foreach gate $gates {
    $gate swapMaster [$database findMaster [lindex $clock(gates) 0]]
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            error "clock: [[$iterm getInst] getName] behind [$gate getName] is not a register"
        }
        lappend points [location $iterm]
        $iterm disconnect
    }
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $output

    set copies {}
    foreach cluster [partition $points $clock(gate_registers) $clock(gate_span)] {
        set copy [gate_copy $gate]
        place $copy {*}[centre $cluster]
        connect $copy $cluster
        lappend stage(leaf) $copy
        lappend copies $copy
        dict lappend tile_leaves [tile_of [centre $cluster]] [location [clock_input $copy]]
    }
    if {[llength $copies] > 1} {
        buffer_enables $copies
    }
}
puts "clock: [llength $gates] clock gates and $clones clones"

# ==========================================================================
# Branches and tiles
# ==========================================================================

set branch_count 0
dict for {tile loads} $tile_leaves {
    foreach group [partition $loads $clock(branch_loads) $clock(branch_span)] {
        set inst [add_driver branch clock_branch_[incr branch_count] $group]
        dict lappend tile_branches $tile [location [clock_input $inst]]
    }
}

set column_loads [dict create]
dict for {tile loads} $tile_branches {
    lassign $tile column row
    set inst [add_driver tile clock_tile_${column}_$row $loads]
    set tile_cell($column,$row) $inst
    dict lappend column_loads $column [location [clock_input $inst]]
}

# ==========================================================================
# Trunk
# ==========================================================================

# A binary trunk along the middle of the core: level 0 at the centre,
# level l at the middle of each of 2^l equal spans, so that the last
# level stands at the middle of each column and feeds its tile buffers.
# Every node of a level lies the same distance from its parent, and a
# repeater at the middle of a long segment serves the whole level.
proc trunk_point {level index} {
    global core
    set x [expr {[$core xMin] + (2 * $index + 1) * [$core dx] / pow(2, $level + 1)}]
    return [list [expr {round($x)}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

proc segment_length {level} {
    global units
    lassign [trunk_point $level 0] x
    lassign [trunk_point [expr {$level - 1}] 0] parent
    return [expr {abs($x - $parent) / $units}]
}

set trunk_nets {}
set loads $column_loads
for {set level $levels} {$level >= 0} {incr level -1} {
    set parents [dict create]
    dict for {index group} $loads {
        set inst [add_cell $clock(trunk_buffer) clock_trunk_${level}_$index {*}[trunk_point $level $index]]
        lappend trunk_nets [connect $inst $group]
        set trunk_cell($level,$index) $inst
        set input [location [clock_input $inst]]
        if {$level > 0 && [segment_length $level] > $clock(segment)} {
            lassign [trunk_point $level $index] x y
            lassign [trunk_point [expr {$level - 1}] [expr {$index / 2}]] parent
            set repeater [add_cell $clock(trunk_buffer) clock_repeater_${level}_$index \
                [expr {($x + $parent) / 2}] $y]
            lappend trunk_nets [connect $repeater [list $input]]
            set repeater_cell($level,$index) $repeater
            set input [location [clock_input $repeater]]
        }
        dict lappend parents [expr {$index / 2}] $input
    }
    set loads $parents
}
[lindex [dict get $loads 0] 0 2] connect $root(core_clk)

# ==========================================================================
# Control clock
# ==========================================================================

# ctl_clk takes the core_clk path to the tile of its registers: the same
# levels, each cell beside its core_clk twin, and its own branch and
# leaf drivers
set loads {}
set control_leaves {}
foreach cluster [partition $registers(ctl_clk) $clock(leaf_registers) $clock(leaf_span)] {
    set inst [add_driver leaf clock_control_leaf_[incr leaf_count] $cluster]
    lappend control_leaves $inst
    lappend loads [location [clock_input $inst]]
}
set group {}
set control_branches {}
set count 0
foreach part [partition $loads $clock(branch_loads) $clock(branch_span)] {
    set inst [add_driver branch clock_control_branch_[incr count] $part]
    lappend control_branches $inst
    lappend group [location [clock_input $inst]]
}
lassign [tile_of [centre $group]] column row
if {![info exists tile_cell($column,$row)]} {
    error "clock: the ctl_clk registers lie in tile $column,$row, which holds no core_clk register"
}
set control_tile [add_cell $clock(trunk_buffer) clock_control_tile {*}[$tile_cell($column,$row) getLocation]]
connect $control_tile $group
set load [location [clock_input $control_tile]]
for {set level $levels} {$level >= 0} {incr level -1} {
    set index [expr {$column >> ($levels - $level)}]
    set twin  $trunk_cell($level,$index)
    set inst  [add_cell $clock(trunk_buffer) clock_control_trunk_$level {*}[$twin getLocation]]
    lappend trunk_nets [connect $inst [list $load]]
    set load [location [clock_input $inst]]
    if {[info exists repeater_cell($level,$index)]} {
        set twin $repeater_cell($level,$index)
        set inst [add_cell $clock(trunk_buffer) clock_control_repeater_$level {*}[$twin getLocation]]
        lappend trunk_nets [connect $inst [list $load]]
        set load [location [clock_input $inst]]
    }
}
# One more trunk cell at the root, beside the first, slows the ctl_clk
# path alike at every corner: the ctl_clk registers otherwise come 24 to
# 33 ps before the core_clk mean (run r34), against a budget of 10 ps.
set control_root [add_cell $clock(trunk_buffer) clock_control_root {*}[$inst getLocation]]
lappend trunk_nets [connect $control_root [list $load]]
set load [location [clock_input $control_root]]
[lindex $load 2] connect $root(ctl_clk)

# ==========================================================================
# Trunk rule
# ==========================================================================

# Twice the spacing at the minimum width. The width table of M6 and M7
# allows 0.032 um or 0.16 um and up, and the doubled width of 0.064 um
# broke M6.W.3 and M7.W.3 at sign-off (run r17). The two port nets, from
# the north pins to the first trunk cells, keep the default rule: they
# share one column between two M7 straps, and with the rule the global
# route's second route overflowed there (66 on r35, 0 without the rule on
# the same clock tree in trial t36a).
create_ndr -name clock_trunk -spacing [list $clock(trunk_layers) *2]
foreach net $trunk_nets {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

# ==========================================================================
# Sizing
# ==========================================================================

detailed_placement -max_displacement $design(max_displacement)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst slew at the loads of a driver, in ps
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[clock_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# A swap drops the estimated parasitics of the cell's nets, so they are
# estimated again before each reading
proc swap {inst master} {
    global database
    $inst swapMaster [$database findMaster $master]
    foreach iterm [list [clock_input $inst] [clock_output $inst]] {
        est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
}

proc family {inst} {
    global clock
    return [expr {[string match ICG* [[$inst getMaster] getName]] ? $clock(gates) : $clock(buffers)}]
}

# The weakest cell that meets the slew target
proc size_to_target {inst} {
    global clock
    set target [expr {[string match ICG* [[$inst getMaster] getName]] ? $clock(gate_slew_target) : $clock(slew_target)}]
    foreach master [family $inst] {
        swap $inst $master
        if {[load_slew $inst] <= $target} {
            return
        }
    }
}

# Mean arrival at some pins, in ps, halfway between the late arrival at
# SS and the early one at FF
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
    }
    return [expr {$total / (2 * [llength $iterms])}]
}

proc loads {inst} {
    return [lmap iterm [[[clock_output $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

# The cell that brings the mean arrival at the given pins nearest the
# target, within the slew limit
proc size_to_arrival {inst target pins} {
    global clock
    set best {}
    foreach master [family $inst] {
        swap $inst $master
        if {[load_slew $inst] > $clock(slew_limit)} {
            continue
        }
        set miss [expr {abs([mean_arrival $pins] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $master]
        }
    }
    if {$best ne ""} {
        swap $inst [lindex $best 1]
    }
}

# Top down, twice, so that each driver meets its final input slew and
# loads. The ctl_clk tile buffer then follows its twin, and the ctl_clk
# branch and leaf drivers bring their registers to the mean of the
# core_clk ones.
foreach pass {1 2} {
    foreach level {tile branch leaf} {
        foreach inst $stage($level) {
            size_to_target $inst
        }
    }
}
size_to_arrival $control_tile [mean_arrival [loads $tile_cell($column,$row)]] [loads $control_tile]
set core_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend core_pins $iterm
    }
}
set target [mean_arrival $core_pins]
set control_pins [concat {*}[lmap inst $control_leaves {loads $inst}]]
foreach inst [concat $control_branches $control_leaves] {
    size_to_arrival $inst $target $control_pins
}

# Each ctl_clk trunk cell drives one load where its core_clk twin drives
# two, so the ctl_clk tile input runs ahead of its twin's, and the tile,
# branch and leaf drivers cannot take that back within the slew limit
# (13.4 ps on the r29 placement, halfway between SS and FF). Both misses
# are logged.
set control_cells [lmap inst [concat [list $control_tile] $control_branches $control_leaves] {
    regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}
}]
puts [format "clock: ctl_clk tile input %+.1f ps from its core_clk twin, registers %+.1f ps from the core_clk mean (%s)" \
    [expr {[mean_arrival [list [clock_input $control_tile]]] - [mean_arrival [list [clock_input $tile_cell($column,$row)]]]}] \
    [expr {[mean_arrival $control_pins] - $target}] [join $control_cells {, }]]

# A macro's one clock pin loads its leaf lightly, so the slew target alone
# gave the store macros BUFx6f leaves behind BUFx4f branches, and run r22
# clocked them 13.5 to 23.9 ps after the register mean at SS (7.4 to 13.8
# ps at FF). Every macro input has the 50 ps hold time of the SRAM model,
# and that lateness adds to each write's hold repair at the store macros'
# crowded pin edges. A late macro leaf takes the stronger cell that brings
# it nearest the register mean, within the slew limit; a leaf that is not
# late keeps its size, since a weaker cell saves a few ps of arrival for
# more slew.
foreach inst $macro_leaves {
    set before [mean_arrival [loads $inst]]
    set current [[$inst getMaster] getName]
    set best [list [expr {abs($before - $target)}] $current]
    if {$before > $target} {
        foreach master [lrange $clock(buffers) [expr {[lsearch -exact $clock(buffers) $current] + 1}] end] {
            swap $inst $master
            set miss [expr {abs([mean_arrival [loads $inst]] - $target)}]
            if {[load_slew $inst] <= $clock(slew_limit) && $miss < [lindex $best 0]} {
                set best [list $miss $master]
            }
        }
        swap $inst [lindex $best 1]
    }
    puts [format "clock: macro leaf %s %s, %+.1f ps to %+.1f ps from the register mean" \
        [$inst getName] [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}] \
        [expr {$before - $target}] [expr {[mean_arrival [loads $inst]] - $target}]]
}

set sized [dict create]
foreach level {tile branch leaf} {
    foreach inst $stage($level) {
        dict incr sized [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    }
}
puts "clock: drivers by cell $sized"
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement
