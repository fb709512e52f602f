# ==========================================================================
# place.tcl  Detailed placement, scan enable tree, placed timing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage $results/3_1_global_place.odb slow
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)

# ==========================================================================
# Detailed placement
# ==========================================================================

detailed_placement -max_displacement $design(max_displacement)

# ==========================================================================
# Spare cells
# ==========================================================================

source [file join [file dirname [info script]] spares.tcl]

# ==========================================================================
# Scan enable tree
# ==========================================================================

# Both modes hold scan_en constant, so timing repair never sees its 5,900
# loads. The tree that global placement's electrical repair left has long
# leaves with no room for routed wires, so it is replaced by one built by
# location: the loads are cut into clusters by count and reach, each
# cluster gets a buffer at its centre, and a trunk of repeaters from the
# port feeds the upper level.
set scan_enable(levels) {
    leaf    24   30  BUFx4_ASAP7_75t_R
    branch   8  100  BUFx8_ASAP7_75t_R
}
set scan_enable(trunk_step)  40
set scan_enable(trunk_cell)  BUFx12f_ASAP7_75t_R

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Items {iterm x y} cut at the median of their longer side until each
# part holds at most count items within a half-perimeter of reach
proc cut_clusters {items count reach} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $count && $width + $height <= $reach)} {
        return [list $items]
    }
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half  [expr {[llength $items] / 2}]
    return [concat [cut_clusters [lrange $items 0 [expr {$half - 1}]] $count $reach] \
        [cut_clusters [lrange $items $half end] $count $reach]]
}

# A buffer of the tree on the row nearest to x y, its input left open
proc tree_buffer {name master x y} {
    global block row_height site_width
    set core [$block getCoreArea]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin] + $row_height / 2) / $row_height * $row_height}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$name]
    set net    [odb::dbNet_create $block scan_enable_$name]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Item {iterm x y} at the centre of its cell
proc load_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads behind the port, and the buffers of an earlier tree
set enable_port [$block findBTerm $design(scan_enable)]
set root   [$enable_port getNet]
set loads  {}
set old_buffers {}
set nets   [list $root]
while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(INV|CKINV)} $name]} {
            error "place: inverter [$inst getName] on the scan enable tree"
        } else {
            lappend loads [load_item $iterm]
        }
    }
}
foreach item $loads {
    [lindex $item 0] disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "place: [llength $old_buffers] buffers of the old scan enable tree removed, [llength $loads] loads"

# Levels from the loads up
set tree_cells 0
foreach {level fanout reach cell} $scan_enable(levels) {
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    set index 0
    foreach cluster [cut_clusters $loads $fanout [expr {round($reach * $units)}]] {
        set sx 0
        set sy 0
        foreach item $cluster {
            incr sx [lindex $item 1]
            incr sy [lindex $item 2]
        }
        set size   [llength $cluster]
        set buffer [tree_buffer ${level}_$index $master [expr {$sx / $size}] [expr {$sy / $size}]]
        set net    [[$buffer findITerm Y] getNet]
        foreach item $cluster {
            [lindex $item 0] connect $net
        }
        lappend inputs [load_item [$buffer findITerm A]]
        incr index
    }
    puts "place: scan enable $level level, $index buffers"
    incr tree_cells $index
    set loads $inputs
}

# Trunk from the port along the block, one repeater a step, each feeding
# the next repeater and the upper level within its own step
set core  [$block getCoreArea]
set box   [$enable_port getBBox]
set start [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
set far   [expr {$start - [$core xMin] > [$core xMax] - $start ? [$core xMin] : [$core xMax]}]
set step  [expr {round($scan_enable(trunk_step) * $units) * ($far > $start ? 1 : -1)}]
set steps [expr {max(1, int(ceil(double($far - $start) / $step)))}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set master [[ord::get_db] findMaster $scan_enable(trunk_cell)]
set feed   $root
for {set k 0} {$k < $steps} {incr k} {
    set y [expr {$k == 0 ? ([$box yMin] + [$box yMax]) / 2 : $middle}]
    set repeater [tree_buffer trunk_$k $master [expr {$start + $k * $step}] $y]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm Y] getNet]
    foreach item $loads {
        if {min($steps - 1, abs([lindex $item 1] - $start) / abs($step)) == $k} {
            [lindex $item 0] connect $feed
        }
    }
}
incr tree_cells $steps
puts "place: scan enable trunk, $steps repeaters, $tree_cells buffers in all"

estimate_parasitics -placement

# Setup repair against this stage's margin, then the new cells legalized
source $env(BLOCK_DIR)/margins.tcl
repair_timing -setup -setup_margin $margin(placement)
detailed_placement -max_displacement $design(max_displacement)
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $results/3_place.odb

# ==========================================================================
# Timing by path group
# ==========================================================================

set macros [get_cells -filter "ref_name =~ fake*" *]
group_path -name inputs       -from [all_inputs -no_clocks]
group_path -name outputs      -to   [all_outputs]
group_path -name memory_read  -from $macros
group_path -name memory_write -to   $macros

set groups [concat [lmap clock [all_clocks] {get_name $clock}] {inputs outputs memory_read memory_write}]
set channel [open $reports/3_place_timing.txt w]
puts $channel "Placed timing at the slow corner, ideal clocks, setup"
puts $channel ""
puts $channel [format "%-14s %10s %12s %10s %10s" group endpoints "WNS (ps)" "TNS (ps)" failing]
set total 0.0
set worst 1e30
foreach group $groups {
    set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set failing 0
    set tns 0.0
    set wns 1e30
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    set worst [expr {min($worst, $wns)}]
    set total [expr {$total + $tns}]
    puts $channel [format "%-14s %10d %12.1f %10.1f %10d" $group [llength $ends] $wns $tns $failing]
}
puts $channel [format "%-14s %10s %12.1f %10.1f" all "" $worst $total]
close $channel

foreach group $groups {
    report_checks -path_group $group -path_delay max -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_timing.txt

# ==========================================================================
# Scan enable slews
# ==========================================================================

set kinds {
    flops        {^SDF}
    clock_gates  {^ICG}
    output_gates {^AND2}
    tree         {^BUF}
}
foreach {kind pattern} $kinds {
    set load_count($kind) 0
    set load_slew($kind)  0.0
}
set pins [concat [get_pins scan_enable_buffer_trunk_0/A] [get_pins -of_objects [get_nets scan_enable_*]]]
foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach {kind pattern} $kinds {
        if {[regexp $pattern $cell]} {
            incr load_count($kind)
            set load_slew($kind) [expr {max($load_slew($kind), [get_property $pin slew_max])}]
            break
        }
    }
}
set channel [open $reports/3_place_scan_enable.txt w]
puts $channel "Scan enable tree, placement parasitics, slow corner"
puts $channel ""
puts $channel [format "%-14s %8s %12s" loads count "slew (ps)"]
foreach {kind pattern} $kinds {
    puts $channel [format "%-14s %8d %12.1f" $kind $load_count($kind) $load_slew($kind)]
}
puts $channel ""
puts $channel [format "%-14s %8d" buffers $tree_cells]
puts $channel [format "%-14s %8.1f ps" "slew limit" [sta::max_slew_check_limit]]
close $channel
puts [exec cat $reports/3_place_scan_enable.txt]

# ==========================================================================
# Cells
# ==========================================================================

# Counted without taps and fill, as the size target is, and without the
# spare cells, which are counted apart
set classes {
    flops       {^SDF|^DFF}
    clock_gates {^ICG}
    buffers     {^BUF|^HB}
    inverters   {^INV|^CKINV}
    ties        {^TIE}
}
foreach {class pattern} $classes {
    set count($class) 0
}
set count(logic)  0
set count(macros) 0
set count(taps)   0
set count(spares) 0
foreach flavour {L R SL} {
    set count($flavour) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr count(macros)
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match FILLER* $name] || [string match DECAP* $name]} {
        incr count(taps)
        continue
    }
    if {[string match $design(spare_prefix)* [$inst getName]]} {
        incr count(spares)
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    incr count($flavour)
    set class logic
    foreach {candidate pattern} $classes {
        if {[regexp $pattern $name]} {
            set class $candidate
            break
        }
    }
    incr count($class)
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]

lassign [cell_areas $block] cell_area macro_area
set channel [open $reports/3_place_cells.txt w]
puts $channel "Placed cells, without taps and fill"
puts $channel ""
foreach class {flops clock_gates buffers inverters ties logic} {
    puts $channel [format "%-12s %8d" $class $count($class)]
}
puts $channel [format "%-12s %8d" cells $cells]
puts $channel [format "%-12s %8d" macros $count(macros)]
puts $channel [format "%-12s %8d" "taps" $count(taps)]
puts $channel [format "%-12s %8d" spares $count(spares)]
puts $channel ""
foreach flavour {L R SL} {
    puts $channel [format "%-12s %8d %7.1f %%" ${flavour}VT $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
puts $channel ""
puts $channel [format "%-12s %8.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area $block]}]]
close $channel

# ==========================================================================
# Congestion and picture
# ==========================================================================

# A global route on the placed cells, not kept. A few rounds of rip-up
# show where the overflow lies, and the route stage makes the full effort.
tee -file $reports/3_place_congestion.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations 5 -congestion_report_file $reports/3_place_congestion.rpt]

set die [$block getDieArea]
set resolution [expr {[$die dx] / $units / 2400.0}]
set quiet {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
set options [concat {*}[lmap control $quiet {list -display_option [list $control false]}]]
save_image -resolution $resolution {*}$options $reports/3_place.png
save_image -resolution $resolution {*}$options \
    -display_option [list "Heat Maps/Routing Congestion" true] $reports/3_place_congestion.png

report_run place
