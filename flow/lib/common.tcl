# ==========================================================================
# common.tcl  Set-up shared by the place-and-route stages
# ==========================================================================

foreach {name value} {
    BLOCK_DIR      flow/larkspur_ren
    TECH_TCL       build/flow/tech/tech.tcl
    FLOW_RESULTS   build/flow/larkspur_ren
    FLOW_THREADS   4
} {
    if {![info exists env($name)] || $env($name) eq ""} {
        set env($name) $value
    }
}

source $env(TECH_TCL)
source $env(BLOCK_DIR)/setup.tcl

set results $env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $env(FLOW_THREADS)
set stage_start [clock milliseconds]

# Some kit Liberty cells hold timing groups on output pins, which STA skips
suppress_message STA 1212

# ==========================================================================
# Loading
# ==========================================================================

proc read_corners {corners} {
    global tech
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $tech(lib_$corner) {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    global design tech
    foreach file $design(sdc) {
        read_sdc $file
    }
    source $tech(rc_script)
    stretch_signal_wires $design(wire_detour)
}

# Scales the unrouted signal wire RC of every scene
proc stretch_signal_wires {factor} {
    set scene  [lindex [sta::scenes] 0]
    set micron [sta::distance_ui_sta 1.0]
    set_wire_rc -signal \
        -resistance  [expr {$factor * [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $micron}]]}] \
        -capacitance [expr {$factor * [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $micron}]]}]
}

proc load_netlist {netlist corners} {
    global design tech
    foreach file $tech(lef) {
        read_lef $file
    }
    read_corners $corners
    read_verilog $netlist
    link_design $design(name)
    read_constraints
}

proc load_stage {database corners} {
    read_corners $corners
    read_db $database
    read_constraints
}

# ==========================================================================
# Records
# ==========================================================================

# Area of the standard cells, taps included, and of the macros, in um2
proc cell_areas {block} {
    set cells  0.0
    set macros 0.0
    set units  [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore] || [$master isEndCap]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc core_area {block} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set box [$block getCoreArea]
    return [expr {[$box dx] * [$box dy] / $units / $units}]
}

# Run time and peak memory of this session
proc report_run {stage} {
    global reports stage_start env
    set channel [open /proc/self/status r]
    regexp {VmHWM:\s+([0-9]+) kB} [read $channel] -> peak
    close $channel
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    set line [format "%-14s %8.1f s %8.0f MB  %s threads" $stage $seconds [expr {$peak / 1024.0}] $env(FLOW_THREADS)]
    set channel [open $reports/${stage}_run.txt w]
    puts $channel $line
    close $channel
    puts "run: $line"
}
