# ==========================================================================
# integration_figures.tcl  Figures of the integration notes, one corner
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set corner   [expr {[info exists env(FIGURES_CORNER)] ? $env(FIGURES_CORNER) : ""}]
set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : ""}]
if {$corner ni {slow typical fast}} {
    puts "integration_figures: FAIL FIGURES_CORNER must be slow, typical or fast, not '$corner'"
    exit 1
}
set spef $results/views/$design(name)_$corner.spef
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "integration_figures: FAIL $file not found"
        exit 1
    }
}

# The report goes beside the flow's unless FIGURES_REPORT names another file
set report $reports/integration_figures_$corner.txt
if {[info exists env(FIGURES_REPORT)] && $env(FIGURES_REPORT) ne ""} {
    set report $env(FIGURES_REPORT)
}
set output [open $report w]

proc show {text} {
    global output
    puts $output $text
    puts $text
}

proc slack_text {value} {
    if {$value eq ""} {
        return -
    }
    return [format %+.1f $value]
}

# ==========================================================================
# Loading
# ==========================================================================

# The SPEF is read before the constraints. The SDC picks the register
# nearest the mean clock arrival as it is read, and without wires that
# can be another register than the one that sign-off picks.
set ::clock_tree_built 1
read_corners [list $corner]
read_db $database
read_spef $spef
read_constraints

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

show "Integration figures of $database"
show "corner $corner, parasitics $spef"

# ==========================================================================
# Outline, pins and supply straps
# ==========================================================================

# Centre of each signal pin and its edge, layer and shape, in um
proc pin_table {block units} {
    set die [$block getDieArea]
    set found {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                if {[$box yMax] == [$die yMax]} {
                    set edge north
                } elseif {[$box yMin] == [$die yMin]} {
                    set edge south
                } elseif {[$box xMax] == [$die xMax]} {
                    set edge east
                } elseif {[$box xMin] == [$die xMin]} {
                    set edge west
                } else {
                    set edge inside
                }
                set position [expr {$edge in {north south} ? $x : $y}]
                set size [format "%.3f x %.3f" [expr {[$box getDX] / $units}] [expr {[$box getDY] / $units}]]
                dict set found [$port getName] [list $edge [[$box getTechLayer] getName] $position $x $y $size]
            }
        }
    }
    return $found
}

proc bus {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Edge, count, layer and span of one group, or each pin of a small one
proc pin_group {label names} {
    global pins listed
    set edges  {}
    set layers {}
    set rows   {}
    foreach name $names {
        if {![dict exists $pins $name]} {
            show [format "  %-28s missing %s" $label $name]
            continue
        }
        lassign [dict get $pins $name] edge layer position
        dict set edges $edge 1
        dict set layers $layer 1
        lappend rows [list $name $position]
        dict set listed $name 1
    }
    set rows [lsort -real -index 1 $rows]
    set low  [lindex $rows 0 1]
    set high [lindex $rows end 1]
    show [format "  %-28s %-6s %4d  %-5s %8.2f to %8.2f" $label [join [dict keys $edges] ,] \
        [llength $rows] [join [dict keys $layers] ,] $low $high]
    if {[llength $rows] <= 6} {
        foreach row $rows {
            show [format "  %-28s %-6s %4s  %-5s %8.2f" "" "" "" [lindex $row 0] [lindex $row 1]]
        }
    }
}

if {$corner eq "slow"} {
    show ""
    show "Outline, um"
    foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set width  [expr {[$box dx] / $units}]
        set height [expr {[$box dy] / $units}]
        show [format "  %-6s %8.2f x %6.2f  area %9.1f  ratio %6.3f  origin %.2f, %.2f" $label $width $height \
            [expr {$width * $height}] [expr {$width / $height}] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
    }

    set pins   [pin_table $block $units]
    set listed {}
    show ""
    show "Signal pins by group, position of the pin centre along its edge, um"
    show [format "  %-28s %-6s %4s  %-5s %20s" group edge pins layer position]
    pin_group "dec_bundle\[95:0\]"   [bus dec_bundle 0 95]
    pin_group "north centre"          {dec_valid dec_ready core_rst core_clk ctl_clk}
    pin_group "dec_bundle\[191:96\]" [bus dec_bundle 96 191]
    pin_group "dsp_bundle\[170:0\]"  [bus dsp_bundle 0 170]
    pin_group "dsp_valid, dsp_ready"  {dsp_valid dsp_ready}
    pin_group "dsp_bundle\[347:342\]" [bus dsp_bundle 342 347]
    pin_group "dsp_bundle\[341:171\]" [bus dsp_bundle 171 341]
    pin_group "brs_valid"             {brs_valid}
    pin_group "brs_ckpt"              [bus brs_ckpt 0 5]
    pin_group "rdr_valid"             {rdr_valid}
    pin_group "rdr_ckpt"              [bus rdr_ckpt 0 5]
    pin_group "ret_valid"             {ret_valid}
    pin_group "scan_in, scan_out"     [concat [bus scan_in 0 15] [bus scan_out 0 15]]
    pin_group "scan_en"               {scan_en}
    foreach axi_channel {r ar b w aw} {
        pin_group "axi_$axi_channel" [lsort [lsearch -all -inline -glob [dict keys $pins] axi_${axi_channel}*]]
    }
    pin_group "ctl_rst"               {ctl_rst}
    set others {}
    foreach name [dict keys $pins] {
        if {![dict exists $listed $name]} {
            lappend others $name
        }
    }
    show [format "  %-28s %d %s" "in no group" [llength $others] [lrange $others 0 9]]

    # Scan ports in their order from the south
    set scan_ports {}
    foreach name [concat [bus scan_in 0 15] [bus scan_out 0 15]] {
        lappend scan_ports [list $name [lindex [dict get $pins $name] 2]]
    }
    show ""
    show "Scan ports from the south: [join [lmap row [lsort -real -index 1 $scan_ports] {lindex $row 0}] { }]"

    # Row of each edge and the pin shapes
    show ""
    show "Pin rows and shapes, um"
    set rows {}
    dict for {name values} $pins {
        lassign $values edge layer position x y size
        set across [expr {$edge in {north south} ? [format "y = %.3f" $y] : [format "x = %.3f" $x]}]
        dict incr rows "$edge $layer $across $size"
    }
    foreach key [lsort [dict keys $rows]] {
        show [format "  %-52s %4d pins" $key [dict get $rows $key]]
    }

    # Each slot's decode and dispatch pins
    show ""
    show "Slot pins, x of the pin centres, um"
    show [format "  %-4s %-12s %20s   %-12s %20s" slot dec_bundle x dsp_bundle x]
    for {set slot 0} {$slot < 6} {incr slot} {
        set line [format "  %-4d" $slot]
        foreach {name width} {dec_bundle 32 dsp_bundle 57} {
            set low  [expr {$slot * $width}]
            set high [expr {$low + $width - 1}]
            set xs [lsort -real [lmap bit [bus $name $low $high] {lindex [dict get $pins $bit] 2}]]
            append line [format " %-12s %8.2f to %8.2f  " "$high:$low" [lindex $xs 0] [lindex $xs end]]
        }
        show $line
    }

    # Supply pins on the top layer
    show ""
    show "Supply pins, um"
    show [format "  %-4s %-5s %6s %7s %10s %10s %8s %16s" net layer straps width "first x" "last x" pitch "y"]
    foreach name [list $design(power_net) $design(ground_net)] {
        set straps {}
        foreach pin [[$block findBTerm $name] getBPins] {
            foreach box [$pin getBoxes] {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                    [expr {[$box getDX] / $units}] [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}] \
                    [[$box getTechLayer] getName]]
            }
        }
        set straps [lsort -real -index 0 $straps]
        set pitches [lsort -unique [lmap first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
            format %.2f [expr {[lindex $second 0] - [lindex $first 0]}]
        }]]
        set spans  [lsort -unique [lmap strap $straps {format "%.2f to %.2f" [lindex $strap 2] [lindex $strap 3]}]]
        set widths [lsort -unique [lmap strap $straps {format %.2f [lindex $strap 1]}]]
        set layers [lsort -unique [lmap strap $straps {lindex $strap 4}]]
        show [format "  %-4s %-5s %6d %7s %10.2f %10.2f %8s %16s" $name [join $layers ,] [llength $straps] \
            [join $widths ,] [lindex $straps 0 0] [lindex $straps end 0] [join $pitches ,] [join $spans ,]]
    }
}

# ==========================================================================
# Clock insertion
# ==========================================================================

# Each register clock pin counts once, midway between its early and late
# arrival of the rising edge. Macros are apart.
show ""
show "Insertion delay at the $corner corner, ps"
show [format "  %-9s %10s %10s %10s %10s %7s %10s" clock flip-flops mean earliest latest macros "macro mean"]
foreach clock {core_clk ctl_clk} {
    set count       0
    set total       0.0
    set earliest    ""
    set latest      ""
    set macros      0
    set macro_total 0.0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set middle [expr {($early + $late) / 2.0}]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr macros
            set macro_total [expr {$macro_total + $middle}]
            continue
        }
        incr count
        set total [expr {$total + $middle}]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    set mean($clock) [expr {$total / $count}]
    set macro_mean [expr {$macros ? [format %.1f [expr {$macro_total / $macros}]] : "none"}]
    show [format "  %-9s %10d %10.1f %10.1f %10.1f %7d %10s" $clock $count $mean($clock) $earliest $latest $macros $macro_mean]
}
show [format "  ctl_clk mean against core_clk mean %+.1f" [expr {$mean(ctl_clk) - $mean(core_clk)}]]

# Driving cell of the SDC and the port's wire, at the tree's first cells
foreach clock {core_clk ctl_clk} {
    set early ""
    set late  ""
    foreach pin [get_pins -of_objects [get_nets $clock]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $pin_early < $early} {
            set early $pin_early
        }
        if {$late eq "" || $pin_late > $late} {
            set late $pin_late
        }
    }
    show [format "  %-9s port to its first tree cell, early %.1f, late %.1f" $clock $early $late]
}

# ==========================================================================
# Crossing paths
# ==========================================================================

# Worst slack of the register paths from one clock's registers to the
# other's, split into scan inputs and the rest
proc crossing {from to delay} {
    set ends [find_timing_paths -from [all_registers -clock [get_clocks $from]] \
        -to [all_registers -clock [get_clocks $to]] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst [dict create functional "" scan ""]
    set pins {}
    foreach end $ends {
        set pin   [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        set kind  [expr {[string match */SI $pin] ? "scan" : "functional"}]
        dict set pins $pin 1
        if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    return [list [dict size $pins] [dict get $worst functional] [dict get $worst scan]]
}

show ""
show "Crossing paths at the $corner corner, worst slack in ps"
show [format "  %-9s %-9s %9s %10s %10s %10s %10s" from to endpoints "setup" "setup" "hold" "hold"]
show [format "  %-9s %-9s %9s %10s %10s %10s %10s" "" "" "" functional "scan in" functional "scan in"]
foreach {from to} {core_clk ctl_clk ctl_clk core_clk} {
    lassign [crossing $from $to max] count setup setup_scan
    lassign [crossing $from $to min] - hold hold_scan
    show [format "  %-9s %-9s %9d %10s %10s %10s %10s" $from $to $count [slack_text $setup] [slack_text $setup_scan] \
        [slack_text $hold] [slack_text $hold_scan]]
}

# ==========================================================================
# Ports
# ==========================================================================

# A path's pins run back from its end through the launching register's
# clock pin into the clock tree, so its start is the first register clock
# pin on the way, or else the input port at the far end.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc path_start {end} {
    global register_clock_pins
    set names [lmap pin [[$end path] pins] {get_full_name $pin}]
    foreach name $names {
        if {[dict exists $register_clock_pins $name]} {
            return $name
        }
    }
    return [lindex $names end]
}

# Worst path of a port group with its start and end, or nothing untimed
proc port_path {names direction delay} {
    set ports [get_ports $names]
    set side  [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [path_start $end] [get_full_name [$end pin]]]
        }
    }
    return $worst
}

set groups {
    "dec_valid, dec_bundle"  in  {dec_valid dec_bundle[*]}
    "dec_ready"              out {dec_ready}
    "dsp_valid, dsp_bundle"  out {dsp_valid dsp_bundle[*]}
    "dsp_ready"              in  {dsp_ready}
    "ret_, rdr_, brs_"       in  {ret_valid rdr_valid rdr_ckpt[*] brs_valid brs_ckpt[*]}
    "axi_ inputs"            in  {axi_*}
    "axi_ outputs"           out {axi_*}
    "scan_in"                in  {scan_in[*]}
    "scan_out"               out {scan_out[*]}
    "core_rst"               in  {core_rst}
    "ctl_rst"                in  {ctl_rst}
}

show ""
show "Port groups at the $corner corner, worst slack in ps"
show [format "  %-22s %-4s %9s %9s   %s" group dir setup hold "worst setup path"]
foreach {label direction names} $groups {
    set ports [get_ports -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $names]
    set names [lmap port $ports {get_name $port}]
    set setup [port_path $names $direction max]
    set hold  [port_path $names $direction min]
    set path  [expr {$setup eq "" ? "not timed" : "[lindex $setup 1] to [lindex $setup 2]"}]
    show [format "  %-22s %-4s %9s %9s   %s" $label $direction [slack_text [lindex $setup 0]] \
        [slack_text [lindex $hold 0]] $path]
}

close $output
puts "integration_figures: wrote $report"
