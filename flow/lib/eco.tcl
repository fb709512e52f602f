# ==========================================================================
# eco.tcl  Timing repair on the routed block
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold.tcl]
source $env(BLOCK_DIR)/margins.tcl

set ::clock_tree_built 1
load_stage $results/5_route.odb {slow fast}
set block [ord::get_db_block]
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
set_global_routing_layer_adjustment $design(signal_layers) $design(layer_adjustment)
source $env(BLOCK_DIR)/routing.tcl

# ==========================================================================
# Routed parasitics
# ==========================================================================

proc extract {name} {
    global tech results
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $results/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/$name.spef
    }
}

extract 5_eco_start
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set census(start) [cell_census $block]

# ==========================================================================
# Net signatures
# ==========================================================================

# A net's pins with their cells' places. A net whose signature changes
# loses its wires and is routed again.
proc signatures {block} {
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [[$inst getMaster] getName] [$inst getOrient]]
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

set before [signatures $block]

# ==========================================================================
# Scan output gates
# ==========================================================================

global_route -start_incremental

# The interface holds scan_out low in functional operation, as the RTL's
# tie does. After stitching, each port carries its chain's last flop, so
# an AND gate with the scan enable goes in front of every scan_out port.
# The gates go in after the incremental global route has started, since
# the router routes only the nets that change after that point: placed
# before it, 14 of the 16 port nets stayed open (run r14).
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set enable_net [[$block findBTerm $design(scan_enable)] getNet]
for {set k 0} {$k < $design(scan_chains)} {incr k} {
    set port [$block findBTerm "$design(scan_out)\[$k\]"]
    set chain_net [$port getNet]
    if {[$block findInst scan_out_gate_$k] ne "NULL"} {
        continue
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$k]
    $chain_net rename scan_out_chain_$k
    set port_net [odb::dbNet_create $block [$port getName]]
    $port disconnect
    $port connect $port_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $port_net
    set box  [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
global_connect

# ==========================================================================
# Repair
# ==========================================================================

# The scan enable is held constant in both modes, and the routed block
# still had 705 ps of slew on its clock-gate and shadow-copy SE pins
# (r12). It is freed for electrical repair, since sign-off judges every
# pin's slew.
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin 0
repair_hold
detailed_placement -max_displacement $design(max_displacement)
check_placement -verbose
global_connect

set after [signatures $block]
set changed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
puts "eco: [llength $changed] nets changed"

# Every signal and clock wire goes, and the detailed router starts again
# from the global routes. With only the changed nets' wires destroyed,
# the router laid tracks for every net over the old wires, reached 5.7
# million markers in its first round and crashed (run r11).
if {[llength $changed] > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set census(repair) [cell_census $block]

global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_eco_congestion.rpt

# ==========================================================================
# Detailed route
# ==========================================================================

if {[llength $changed] > 0} {
    detailed_route \
        -output_drc            $reports/5_eco_drc.rpt \
        -droute_end_iter       $design(route_end_iteration) \
        -verbose               1
}

set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
    set channel [open $reports/5_eco_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $reports/5_eco_antenna.txt]
write_db $results/5_eco.odb

# ==========================================================================
# Reports
# ==========================================================================

extract 5_eco
set groups [define_groups]

set channel [open $reports/5_eco_timing.txt w]
puts $channel "Timing after the ECO, extracted parasitics, functional mode"
puts $channel ""
timing_table $channel $groups
puts $channel ""
puts $channel [format "%-32s %8.1f ps" "setup WNS before" $start_setup]
puts $channel [format "%-32s %8.1f ps" "hold WNS before" $start_hold]
puts $channel [format "%-32s %8d" "nets changed" [llength $changed]]
puts $channel [format "%-32s %8d" "router markers" $markers]
puts $channel [format "%-32s %8d" "antenna nets" $antennas]
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_eco_timing.txt

set channel [open $reports/5_eco_cells.txt w]
census_table $channel [list routed $census(start) repaired $census(repair)]
close $channel

puts [exec head -30 $reports/5_eco_timing.txt]
report_run eco
