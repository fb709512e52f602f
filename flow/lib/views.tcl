# ==========================================================================
# views.tcl  Hand-off views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists env(VIEW_CORNER)] ? $env(VIEW_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
    error "views: VIEW_CORNER must be slow, typical or fast, not '$corner'"
}
set database $results/final.odb
set views    $results/views
set scratch  $results/views_scratch
file mkdir $views $scratch

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output.
read_corners [list $corner]
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ==========================================================================
# Constraints
# ==========================================================================

# The model is timed from a copy of the functional SDC without its
# driving cells, because write_timing_model adds the delay of the clock
# port's driver to every arc.
set drivers 0
set channel [open $scratch/model_$corner.sdc w]
foreach file $design(sdc) {
    set input [open $file r]
    set command ""
    foreach line [split [read $input] \n] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        if {[regexp {^\s*set_driving_cell\M} $command]} {
            incr drivers
        } else {
            puts -nonewline $channel $command
        }
        set command ""
    }
    close $input
}
close $channel

set ::clock_tree_built 1
read_sdc $scratch/model_$corner.sdc

# The constraints as the timer holds them, which must name no driver
write_sdc -no_timestamp $scratch/model_${corner}_read.sdc
set channel [open $scratch/model_${corner}_read.sdc r]
set constraints [read $channel]
close $channel
if {[regexp -line {^set_driving_cell.*$} $constraints found]} {
    error "views: the model's constraints still hold a driving cell ($found)"
}

# ==========================================================================
# Parasitics
# ==========================================================================

# ASAP7 has one set of extraction rules, so the SPEF of every corner holds
# the same net data. The slow session extracts it, and the typical and
# fast sessions copy that file (VIEW_SPEF) under their own corner's name.
set spef  $views/$design(name)_$corner.spef
set given ""
if {$corner eq "slow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
} else {
    set given [expr {[info exists env(VIEW_SPEF)] ? $env(VIEW_SPEF) : ""}]
    if {$given eq "" || ![file exists $given]} {
        error "views: VIEW_SPEF must name the slow session's SPEF, not '$given'"
    }
    exec cp $given $spef
}
read_spef $spef

# ==========================================================================
# Timing model
# ==========================================================================

write_timing_model \
    -library_name $design(name)_$corner \
    -cell_name    $design(name) \
    $views/$design(name)_$corner.lib

set written [list $design(name)_$corner.lib $design(name)_$corner.spef]

# ==========================================================================
# Views common to every corner
# ==========================================================================

if {$corner eq "slow"} {

    # Constraints exactly as signed off
    foreach mode {func shift} {
        exec cp constraints/$mode.sdc $views/$design(name)_$mode.sdc
        lappend written $design(name)_$mode.sdc
    }

    # The netlist of record leaves out every cell without a signal pin
    # (taps, fill and decaps), by the rule with which sign-off writes its
    # own from the database
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design(name).v
    write_verilog -include_pwr_gnd $views/$design(name)_physical.v
    lappend written $design(name).v $design(name)_physical.v

    # Copied by cp, because file copy keeps the source's date and make
    # would then find the views older than their stamp on every run
    if {![file exists $results/final.gds] || [file size $results/final.gds] == 0} {
        error "views: $results/final.gds is missing or empty"
    }
    exec cp $results/final.gds $views/$design(name).gds
    lappend written $design(name).gds

    # ======================================================================
    # Abstract
    # ======================================================================

    # write_abstract_lef gives the outline and every pin, but blocks each
    # occupied layer whole, over the pins too, and adds the implant layers.
    # Its obstructions are replaced below.
    write_abstract_lef -bloat_occupied_layers $scratch/abstract.lef
    set channel [open $scratch/abstract.lef r]
    set abstract [read $channel]
    close $channel

    # Rectangles that cover a box less its holes, cut in strips along
    # whichever axis gives the fewer rectangles
    proc cover {box holes} {
        set across [strips $box $holes]
        set along  [lmap shape [strips [flip $box] [lmap hole $holes {flip $hole}]] {flip $shape}]
        if {[llength $along] < [llength $across]} {
            return $along
        }
        return $across
    }

    proc flip {shape} {
        lassign $shape x0 y0 x1 y1
        return [list $y0 $x0 $y1 $x1]
    }

    # Each slab between two hole edges in x is free outside its holes in
    # y, and a free interval that the slab before had too grows its strip
    proc strips {box holes} {
        lassign $box left bottom right top
        set edges [list $left $right]
        set inside {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            set x0 [expr {max($x0, $left)}]
            set x1 [expr {min($x1, $right)}]
            set y0 [expr {max($y0, $bottom)}]
            set y1 [expr {min($y1, $top)}]
            if {$x0 < $x1 && $y0 < $y1} {
                lappend inside [list $x0 $y0 $x1 $y1]
                lappend edges $x0 $x1
            }
        }
        set edges [lsort -integer -unique $edges]

        set shapes  {}
        set running [dict create]
        foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
            set blocked {}
            foreach hole $inside {
                if {[lindex $hole 0] < $x1 && [lindex $hole 2] > $x0} {
                    lappend blocked [list [lindex $hole 1] [lindex $hole 3]]
                }
            }
            set free {}
            set y $bottom
            foreach interval [lsort -integer -index 0 $blocked] {
                lassign $interval y0 y1
                if {$y0 > $y} {
                    lappend free [list $y $y0]
                }
                set y [expr {max($y, $y1)}]
            }
            if {$y < $top} {
                lappend free [list $y $top]
            }

            set next [dict create]
            foreach interval $free {
                dict set next $interval [expr {[dict exists $running $interval] ? [dict get $running $interval] : $x0}]
            }
            dict for {interval start} $running {
                if {![dict exists $next $interval]} {
                    lappend shapes [list $start [lindex $interval 0] $x0 [lindex $interval 1]]
                }
            }
            set running $next
        }
        dict for {interval start} $running {
            lappend shapes [list $start [lindex $interval 0] $right [lindex $interval 1]]
        }
        return $shapes
    }

    # Pin shapes by layer, in database units
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # The supply pins are the block's only shapes on their layer, which is
    # left open for the top level's straps that land on them
    set top_layer $design(supply_pin_layer)

    # Signal layers are blocked whole but for a gap around each pin. A
    # router treats the obstruction as wide metal, which needs three
    # times the minimum spacing (72 nm on M4 and M5).
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set tech_db [[ord::get_db] getTech]
    set obstructions [dict create]
    for {set level 1} {$level <= [[$tech_db findLayer $tech(max_layer)] getRoutingLevel]} {incr level} {
        set layer [$tech_db findRoutingLayer $level]
        set name  [$layer getName]
        set gap   [expr {3 * [$layer getSpacing]}]
        set holes {}
        if {[dict exists $pins $name]} {
            foreach shape [dict get $pins $name] {
                lassign $shape x0 y0 x1 y1
                lappend holes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
            }
        }
        dict set obstructions $name [cover $outline $holes]
    }

    # The power layers below the supply pins keep their own straps
    foreach name $tech(power_layers) {
        if {$name eq $top_layer} continue
        set shapes {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $name} {
                        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        dict set obstructions $name $shapes
    }

    set text "  OBS\n"
    dict for {name shapes} $obstructions {
        append text "    LAYER $name ;\n"
        foreach shape $shapes {
            append text "      RECT [join [lmap value $shape {format %.3f [expr {$value / $units}]}]] ;\n"
        }
    }
    append text "  END\n"
    if {![regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$text" abstract]} {
        error "views: no OBS section in $scratch/abstract.lef"
    }
    set channel [open $views/$design(name).lef w]
    puts -nonewline $channel $abstract
    close $channel
    lappend written $design(name).lef
}

# ==========================================================================
# Report
# ==========================================================================

set channel [open $reports/7_views_$corner.txt w]
puts $channel [format "%-14s %s" corner $corner]
puts $channel [format "%-14s %s" database $database]
puts $channel [format "%-14s %s" parasitics [expr {$corner eq "slow" ? "extracted" : "copied from $given"}]]
puts $channel [format "%-14s %d held back from the model" drivers $drivers]
puts $channel ""
foreach name $written {
    puts $channel [format "%-28s %12d bytes" $name [file size $views/$name]]
}
close $channel

puts [exec cat $reports/7_views_$corner.txt]
report_run views_$corner
