# ==========================================================================
# check_views.tcl  Hand-off views read back against the block
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$results/final.odb"}]
set views    [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "$results/views"}]
set name     $design(name)
set corners  {slow typical fast}

set lines {}
set misses 0
proc result {ok text} {
    global lines misses
    lappend lines [format "check_views: %-4s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr misses
    }
}

proc read_file {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc same_file {first second} {
    return [expr {![catch {exec cmp -s $first $second}]}]
}

# ==========================================================================
# Files and copies
# ==========================================================================

set files [list $name.gds $name.lef $name.v ${name}_physical.v ${name}_func.sdc ${name}_shift.sdc]
foreach corner $corners {
    lappend files ${name}_$corner.lib ${name}_$corner.spef
}
set missing {}
foreach file $files {
    if {![file exists $views/$file] || [file size $views/$file] == 0} {
        lappend missing $file
    }
}
result [expr {[llength $missing] == 0}] "[llength $files] views in $views, missing or empty: [expr {[llength $missing] ? $missing : "none"}]"
if {[llength $missing] > 0 || ![file exists $database]} {
    puts [join $lines \n]
    puts "check_views: FAIL cannot go on without every view and $database"
    exit 1
}

result [same_file $views/$name.gds $results/final.gds] "$name.gds equals final.gds"
result [same_file $views/$name.v $results/final.v] "$name.v equals final.v, the netlist of record"
foreach mode {func shift} {
    result [same_file $views/${name}_$mode.sdc constraints/$mode.sdc] "${name}_$mode.sdc equals constraints/$mode.sdc"
}
foreach corner {typical fast} {
    result [same_file $views/${name}_$corner.spef $views/${name}_slow.spef] "${name}_$corner.spef holds the net data of ${name}_slow.spef"
}

# ==========================================================================
# Netlists against the database
# ==========================================================================

read_corners slow
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set physical [dict create]
set logical  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    dict incr physical [$master getName]
    if {$signals > 0} {
        dict incr logical [$master getName]
    }
}

foreach {file expected} [list $name.v $logical ${name}_physical.v $physical] {
    set found [dict create]
    foreach {- master} [regexp -all -inline -line {^ (\S+) +\S+ +\(} [read_file $views/$file]] {
        dict incr found $master
    }
    set differ {}
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set a [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set b [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$a != $b} {
            lappend differ "$master $b of $a"
        }
    }
    set total [tcl::mathop::+ {*}[dict values $expected]]
    result [expr {[llength $differ] == 0}] "$file holds the $total instances of [dict size $expected] masters[expr {[llength $differ] ? ", differs in [lrange $differ 0 4]" : ""}]"
}

# ==========================================================================
# Abstract
# ==========================================================================

set lef [read_file $views/$name.lef]
set die [$block getDieArea]
set width  [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set size_ok [regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> lef_width lef_height]
result [expr {$size_ok && abs($lef_width - $width) < 1e-3 && abs($lef_height - $height) < 1e-3 && [$die xMin] == 0 && [$die yMin] == 0}] \
    "outline [format %.3f $width] x [format %.3f $height] um at the origin, LEF SIZE [expr {$size_ok ? "$lef_width x $lef_height" : "missing"}]"

# Pins of the LEF as {name {direction use {layer rect ...}}} and
# obstructions as {layer {rect ...}}, in um
set lef_pins [dict create]
set obstructions [dict create]
set pin ""
set section ""
foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section pin
        set direction ""
        set use ""
        set shapes {}
    } elseif {$line eq "  OBS"} {
        set section obstruction
    } elseif {$section eq "pin" && $line eq "  END $pin"} {
        dict set lef_pins $pin [list $direction $use $shapes]
        set section ""
    } elseif {$section eq "obstruction" && $line eq "  END"} {
        set section ""
    } elseif {$section ne ""} {
        regexp {DIRECTION (\S+) ;} $line -> direction
        regexp {USE (\S+) ;} $line -> use
        regexp {LAYER (\S+) ;} $line -> layer
        if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$section eq "pin"} {
                lappend shapes $layer [list $x0 $y0 $x1 $y1]
            } else {
                dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

proc in_um {box} {
    global units
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
}

proc same_rect {first second} {
    foreach a $first b $second {
        if {abs($a - $b) > 5e-4} {
            return 0
        }
    }
    return 1
}

# Side of the outline that a pin touches
proc side {rect} {
    global width height
    lassign $rect x0 y0 x1 y1
    if {$y1 >= $height - 1e-3} { return north }
    if {$y0 <= 1e-3}           { return south }
    if {$x1 >= $width - 1e-3}  { return east }
    if {$x0 <= 1e-3}           { return west }
    return inside
}

set wrong {}
set sides [dict create]
foreach bterm [$block getBTerms] {
    set pin [$bterm getName]
    if {![dict exists $lef_pins $pin]} {
        lappend wrong "$pin missing"
        continue
    }
    lassign [dict get $lef_pins $pin] direction use shapes
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [[$box getTechLayer] getName] [in_um $box]
        }
    }
    set matched [expr {[llength $shapes] == [llength $expected]}]
    foreach {layer rect} $expected {
        set hit 0
        foreach {lef_layer lef_rect} $shapes {
            if {$lef_layer eq $layer && [same_rect $lef_rect $rect]} {
                set hit 1
            }
        }
        set matched [expr {$matched && $hit}]
    }
    if {!$matched} {
        lappend wrong "$pin shapes differ"
    }
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers [lsort -unique [dict keys $shapes]]
        if {$use ne $type || $layers ne [list $design(supply_pin_layer)]} {
            lappend wrong "$pin is $use on $layers"
        }
        dict lappend sides supply $pin
        continue
    }
    if {$direction ne [$bterm getIoType]} {
        lappend wrong "$pin is $direction, not [$bterm getIoType]"
    }
    foreach {layer rect} $shapes {
        set edge [side $rect]
        if {$edge eq "inside" || $layer ne $design(pin_layer_$edge)} {
            lappend wrong "$pin on $layer at $edge"
        }
        dict lappend sides "$edge $layer" $pin
    }
}
dict for {pin entry} $lef_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        lappend wrong "$pin is no port"
    }
}
set counts [join [lmap key [lsort [dict keys $sides]] {string cat $key " " [llength [dict get $sides $key]]}] ", "]
result [expr {[llength $wrong] == 0}] "[dict size $lef_pins] pins as placed ($counts)[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

set tech_db [[ord::get_db] getTech]
set signal_layers {}
for {set level 1} {$level <= [[$tech_db findLayer $tech(max_layer)] getRoutingLevel]} {incr level} {
    lappend signal_layers [[$tech_db findRoutingLayer $level] getName]
}
set strap_layers [lsearch -all -inline -not -exact $tech(power_layers) $design(supply_pin_layer)]
result [expr {[dict keys $obstructions] eq [concat $signal_layers $strap_layers]}] \
    "obstructions on [dict keys $obstructions], expected [concat $signal_layers $strap_layers]"

proc area {rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc overlap {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [expr {min($a1, $c1) - max($a0, $c0) > 1e-4 && min($b1, $d1) - max($b0, $d0) > 1e-4}]
}

# Each signal layer is covered but for the gaps around its own pins,
# which stay clear of every obstruction
foreach layer $signal_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set spacing [expr {[[$tech_db findLayer $layer] getSpacing] / $units}]
    set pins {}
    dict for {pin entry} $lef_pins {
        foreach {pin_layer rect} [lindex $entry 2] {
            if {$pin_layer eq $layer} {
                lappend pins $rect
            }
        }
    }
    set covered 0.0
    foreach rect $rects {
        set covered [expr {$covered + [area $rect]}]
    }
    set gaps 0.0
    set blocked 0
    foreach rect $pins {
        lassign $rect x0 y0 x1 y1
        set gap [list [expr {max(0, $x0 - 3 * $spacing)}] [expr {max(0, $y0 - 3 * $spacing)}] \
            [expr {min($width, $x1 + 3 * $spacing)}] [expr {min($height, $y1 + 3 * $spacing)}]]
        set gaps [expr {$gaps + [area $gap]}]
        set clear [list [expr {$x0 - 2.9 * $spacing}] [expr {$y0 - 2.9 * $spacing}] [expr {$x1 + 2.9 * $spacing}] [expr {$y1 + 2.9 * $spacing}]]
        foreach obstruction $rects {
            incr blocked [overlap $obstruction $clear]
        }
    }

    # Rectangles must not overlap, or the area sum would overstate the cover
    set overlaps 0
    set sorted [lsort -real -index 0 $rects]
    for {set i 0} {$i < [llength $sorted]} {incr i} {
        set first [lindex $sorted $i]
        for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
            set second [lindex $sorted $j]
            if {[lindex $second 0] >= [lindex $first 2]} break
            incr overlaps [overlap $first $second]
        }
    }
    set whole [expr {$width * $height}]
    set ok [expr {$blocked == 0 && $overlaps == 0 && $covered >= $whole - $gaps - 1e-3 && $covered <= $whole + 1e-3}]
    result $ok [format "%-3s obstruction %.1f of %.1f um2, %d pin gaps of %.1f um2, %d pins blocked, %d overlaps" \
        $layer $covered $whole [llength $pins] $gaps $blocked $overlaps]
}

# The abstract leaves the supply pins' layer open, so the grid must have
# no other shape there
set supply_pins {}
dict for {pin entry} $lef_pins {
    foreach {layer rect} [lindex $entry 2] {
        if {$layer eq $design(supply_pin_layer)} {
            lappend supply_pins $rect
        }
    }
}
set shapes 0
set others 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $design(supply_pin_layer)} continue
            incr shapes
            set hit 0
            foreach rect $supply_pins {
                if {[same_rect $rect [in_um $box]]} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                incr others
            }
        }
    }
}
result [expr {$others == 0 && $shapes > 0}] \
    "$design(supply_pin_layer) holds $shapes grid shapes, $others of them not a supply pin"

# Straps below the supply pins, shape for shape
foreach layer $strap_layers {
    set expected {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend expected [in_um $box]
                }
            }
        }
    }
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set found 0
    foreach rect $expected {
        foreach obstruction $rects {
            if {[same_rect $rect $obstruction]} {
                incr found
                break
            }
        }
    }
    result [expr {$found == [llength $expected] && [llength $rects] == [llength $expected]}] \
        "$layer obstruction holds $found of the block's [llength $expected] straps in [llength $rects] rectangles"
}

# ==========================================================================
# Timing models
# ==========================================================================

# Ports that carry no arc in functional mode: inputs that nothing reads,
# and ports held at a constant by the mode's case analysis or a tie cell
set ::clock_tree_built 0
foreach file $design(sdc) {
    read_sdc $file
}
sta::find_timing_cmd 1
set clocks {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clocks [get_name $port]
    }
}
set idle [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $clocks} continue
    set net [$bterm getNet]
    set pin   [sta::get_port_pin [get_ports $port]]
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
        set value [sta::pin_case_logic_value $pin]
    }
    if {$value in {0 1}} {
        dict set idle $port "held at $value"
    } elseif {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        dict set idle $port unread
    }
}

# Arcs of a model as {pin {direction {type related delays}}}, where the
# delays are the first column of the arc's cell_rise and cell_fall tables
proc model_arcs {text} {
    set starts [lmap {whole name} [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\)} $text] {
        list [lindex $whole 0] [string range $text {*}$name]
    }]
    lappend starts [list [string length $text] ""]
    set pins [dict create]
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
        set body [string range $text [lindex $start 0] [lindex $next 0]]
        set direction ""
        regexp {direction : (\w+)} $body -> direction
        set arcs {}
        foreach group [lrange [split [string map [list "timing()" \x01] $body] \x01] 1 end] {
            set related ""
            set type ""
            regexp {related_pin : "([^"]+)"} $group -> related
            regexp {timing_type : (\w+)} $group -> type
            set first {}
            foreach {- values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*?values\("([^"]+)"\)} $group] {
                lappend first [lindex [split $values ,] 0]
            }
            lappend arcs [list $type $related $first]
        }
        dict set pins [lindex $start 1] [list $direction $arcs]
    }
    return $pins
}

# Worst delay of each pin's arcs of one type
proc worst_delay {arcs type} {
    set found [dict create]
    dict for {pin entry} $arcs {
        foreach arc [lindex $entry 1] {
            if {[lindex $arc 0] eq $type} {
                dict set found $pin [tcl::mathfunc::max {*}[lindex $arc 2]]
            }
        }
    }
    return $found
}

foreach corner $corners {
    set text [read_file $views/${name}_$corner.lib]
    set voltage [dict get $tech(voltage) $corner]
    set nominal ""
    regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> nominal
    set header [expr {$nominal ne "" && abs($nominal - $voltage) < 1e-3 && [regexp "cell\\s*\\(\"?$name\"?\\)" $text]}]
    set arcs [model_arcs $text]
    set model($corner) $arcs

    set wrong {}
    set kinds [dict create]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![dict exists $arcs $port]} {
            lappend wrong "$port missing"
            continue
        }
        set types [lmap arc [lindex [dict get $arcs $port] 1] {lindex $arc 0}]
        set related [lsort -unique [lmap arc [lindex [dict get $arcs $port] 1] {lindex $arc 1}]]
        if {[$bterm getSigType] in {POWER GROUND}} {
            set needed {}
        } elseif {$port in $clocks} {
            set needed {min_clock_tree_path max_clock_tree_path}
        } elseif {[dict exists $idle $port]} {
            set needed {}
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set needed {setup_rising hold_rising}
        } else {
            set needed {rising_edge}
        }
        foreach type $needed {
            if {$type ni $types} {
                lappend wrong "$port has no $type"
            }
        }
        if {[llength $needed] == 0 && [llength $types] > 0} {
            lappend wrong "$port has arcs ([lsort -unique $types]) but is [expr {[dict exists $idle $port] ? [dict get $idle $port] : "a supply"}]"
        }
        if {$port ni $clocks && [llength $needed] > 0 && ([llength $related] != 1 || $related ni $clocks)} {
            lappend wrong "$port is related to '$related'"
        }
        foreach type [lsort -unique $types] {
            dict incr kinds $type
        }
    }
    set summary [join [lmap type [lsort [dict keys $kinds]] {string cat $type " " [dict get $kinds $type]}] ", "]
    result [expr {$header && [llength $wrong] == 0}] \
        "${name}_$corner.lib of cell $name at $nominal V for [format %.2f $voltage] V: $summary, [dict size $idle] ports without arcs[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}
set reasons [dict create]
dict for {port reason} $idle {
    dict lappend reasons $reason $port
}
dict for {reason ports} $reasons {
    lappend lines "check_views:      [llength $ports] $reason: [lrange [lsort -dictionary $ports] 0 5][expr {[llength $ports] > 6 ? " ..." : ""}]"
}

# Every output and clock insertion is faster at each faster corner
foreach type {rising_edge max_clock_tree_path min_clock_tree_path} {
    set delays [dict create]
    foreach corner $corners {
        dict set delays $corner [worst_delay $model($corner) $type]
    }
    set wrong {}
    set ranges {}
    foreach corner $corners {
        set values [dict values [dict get $delays $corner]]
        if {[llength $values] == 0} {
            lappend ranges "$corner none"
            lappend wrong "no $corner arc"
        } else {
            lappend ranges [format "%s %.1f to %.1f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    dict for {pin slow} [dict get $delays slow] {
        if {![dict exists $delays typical $pin] || ![dict exists $delays fast $pin]} {
            lappend wrong "$pin missing"
        } elseif {!($slow > [dict get $delays typical $pin] && [dict get $delays typical $pin] > [dict get $delays fast $pin])} {
            lappend wrong [format "%s %.1f %.1f %.1f" $pin $slow [dict get $delays typical $pin] [dict get $delays fast $pin]]
        }
    }
    result [expr {[llength $wrong] == 0}] \
        "$type of [dict size [dict get $delays slow]] pins falls from slow to fast (ps, [join $ranges ", "])[expr {[llength $wrong] ? ", [llength $wrong] do not: [lrange $wrong 0 2]" : ""}]"
}

# ==========================================================================
# Report
# ==========================================================================

set channel [open $reports/check_views.txt w]
puts $channel "Hand-off views in $views against $database"
puts $channel ""
puts $channel [join $lines \n]
close $channel

puts [join $lines \n]
exit [expr {$misses > 0}]
