# ==========================================================================
# clock_columns.tcl  Clock tree cells clear of the top straps
# ==========================================================================

# The router keeps every clock net above the leaves on the clock layers,
# where the top layer alone runs vertically. Under a strap of that layer
# a global-route column has no track, and a clock pin there gives its net
# a vertical run with no room: run r37 ended its second global route with
# 74 overflow on M7, all of it on tile and branch nets with a pin under an
# M7 strap. Each tree cell with such a pin is moved sideways by the least
# number of sites that clears both its clock pins, and the block is
# legalized again, for up to three rounds.
proc clear_strap_columns {} {
    global block design units

    # Strap columns, one global-route cell wide on each side
    set layer_name [lindex [split $design(clock_layers) -] end]
    set clearance [expr {round(0.6 * $units)}]
    set bands {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend bands [list [expr {[$box xMin] - $clearance}] [$box yMin] \
                                    [expr {[$box xMax] + $clearance}] [$box yMax]]
            }
        }
    }
    if {[llength $bands] == 0} {
        error "clock: no $layer_name strap found"
    }

    # Tree cells and their clock pins
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match ICG* $master]} {
            set pins {CLK GCLK}
        } elseif {[string match clock_* $name] && ![string match clock_enable_* $name]} {
            set pins {A Y}
        } else {
            continue
        }
        lappend cells [list $inst [lmap pin $pins {$inst findITerm $pin}]]
    }

    # Fences that the tree cells must stay out of
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set first 0
    for {set round 1} {$round <= 3} {incr round} {

        # Occupied spans of each row, so that a cell is moved into free
        # sites where it can, and legalization leaves it there
        array unset spans
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
            set box [$inst getBBox]
            lappend spans([$box yMin]) [list [$box xMin] [$box xMax] $inst]
        }

        set moved 0
        foreach cell $cells {
            lassign $cell inst iterms
            set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
            if {![points_in_band $points 0 $bands]} continue
            incr moved
            lassign [$inst getLocation] x y
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set row [expr {[info exists spans([[$inst getBBox] yMin])] ? $spans([[$inst getBBox] yMin]) : {}}]
            set fallback ""
            set shift ""
            for {set step 1} {$step <= 200 && $shift eq ""} {incr step} {
                foreach candidate [list [expr {-$step * $site}] [expr {$step * $site}]] {
                    set left [expr {$x + $candidate}]
                    if {$left < [$core xMin] || $left + $width > [$core xMax]} continue
                    if {[points_in_band $points $candidate $bands]} continue
                    if {[in_fence $fences $left $y [expr {$left + $width}] [expr {$y + $height}]]} continue
                    if {$fallback eq ""} {
                        set fallback $candidate
                    }
                    if {[span_free $row $left [expr {$left + $width}] $inst]} {
                        set shift $candidate
                        break
                    }
                }
            }
            if {$shift eq ""} {
                set shift $fallback
            }
            if {$shift ne ""} {
                $inst setLocation [expr {$x + $shift}] $y
            }
        }
        if {$round == 1} {
            set first $moved
        }
        if {$moved == 0} break
        detailed_placement -max_displacement $design(max_displacement)
    }

    set left 0
    foreach cell $cells {
        lassign $cell inst iterms
        incr left [points_in_band [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}] 0 $bands]
    }
    puts [format "clock: %d of %d tree cells had a clock pin in a %s strap column, %d after the move" \
        $first [llength $cells] $layer_name $left]
    return $left
}

# Whether a box overlaps a fence
proc in_fence {fences x0 y0 x1 y1} {
    foreach fence $fences {
        lassign $fence a b c d
        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
            return 1
        }
    }
    return 0
}

# Whether a row's span from x0 to x1 holds no cell but inst
proc span_free {row x0 x1 inst} {
    foreach span $row {
        lassign $span a b other
        if {$a < $x1 && $b > $x0 && $other ne $inst} {
            return 0
        }
    }
    return 1
}

# Whether any of the points {x y}, moved by shift, lies in a band
proc points_in_band {points shift bands} {
    foreach point $points {
        lassign $point px py
        set px [expr {$px + $shift}]
        foreach band $bands {
            lassign $band x0 y0 x1 y1
            if {$px > $x0 && $px < $x1 && $py >= $y0 && $py <= $y1} {
                return 1
            }
        }
    }
    return 0
}
