# ==========================================================================
# place.tcl  Detailed placement and placed timing at the slow corner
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
# Cells
# ==========================================================================

# Counted without taps and fill, as the size target is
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
