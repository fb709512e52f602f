# ==========================================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ==========================================================================

# Sourced by place.tcl on the legalized block, ahead of the scan enable
# tree and timing repair, with block, units and design() set

set spare_prefix $design(spare_prefix)
set spare_db     [ord::get_db]
set spare_core   [$block getCoreArea]
set spare_row    [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_site   [[[lindex [$block getRows] 0] getSite] getWidth]

# ==========================================================================
# Count
# ==========================================================================

set spare_kinds {}
set cluster_size 0
foreach {kind cell copies} $design(spare_mix) {
    if {[$spare_db findMaster $cell] eq "NULL"} {
        error "spares: no master $cell"
    }
    lappend spare_kinds $kind $cell $copies
    incr cluster_size $copies
}
set tie_master [$spare_db findMaster [lindex $tech(tie_low) 0]]
set tie_pin    [lindex $tech(tie_low) 1]

# Design cells without taps, fill and macros, and the registers and
# clock gates among them
set design_cells 0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spares: [$inst getName] is already in the block"
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr design_cells
    if {[$master isSequential]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
    }
}
set clusters [expr {max(1, int(round($design(spare_share) * $design_cells / $cluster_size)))}]

# ==========================================================================
# Open row spans
# ==========================================================================

# Fences are left to their own slot logic, since the slot's registers
# lie outside its fence and a cluster at the fence's edge is within half
# the fence's width of any cell inside it
set blocked {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fence_boxes $blocked

# Width of a cluster in one row
set cluster_width [$tie_master getWidth]
foreach {kind cell copies} $spare_kinds {
    incr cluster_width [expr {$copies * [[$spare_db findMaster $cell] getWidth]}]
}

# Spans {x0 x1 y} of every row wide enough for half a cluster in one
# row, where y is the row's middle, with the macros kept the clearance
# in um beyond their keep-outs, sorted by y. Macros keep a clearance so
# that no cluster stands in a pin channel, where the hold buffers of the
# macro inputs go, or in the band just north of the store row: run r31's
# clusters in those places left the global route with 69 overflow and
# -72.0 ps. At 4.32 um, the registers of the store channel had no open
# point within the reach on runs r32 to r35 (design review, row 60), so
# a register whose nearest point at the clearance lies past the reach
# target below takes the nearest point at the smaller clearance, if
# nearer.
proc open_spans {clearance} {
    global block design units fence_boxes cluster_width
    set blocked $fence_boxes
    set halo [expr {round(($design(macro_halo) + $clearance) * $units)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach cut $blocked {
            lassign $cut x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece left right
                if {$x0 > $left && min($right, $x0) > $left} {
                    lappend kept [list $left [expr {min($right, $x0)}]]
                }
                if {$x1 < $right && max($left, $x1) < $right} {
                    lappend kept [list [expr {max($left, $x1)}] $right]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece left right
            if {$right - $left >= $cluster_width / 2} {
                lappend spans [list $left $right [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {[llength $spans] == 0} {
        error "spares: no open row span at a clearance of $clearance um"
    }
    return [lsort -integer -index 2 $spans]
}
set spans_clear [open_spans $design(spare_clearance)]
set spans_near  [open_spans $design(spare_clearance_near)]

# The open point {distance x y} nearest to x y among the spans, Manhattan,
# searched outwards from the row at y
proc open_point {spans x y} {
    set count [llength $spans]
    set low 0
    set high $count
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $spans $middle 2] < $y} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set best {}
    foreach {start step} [list $low 1 [expr {$low - 1}] -1] {
        for {set k $start} {$k >= 0 && $k < $count} {incr k $step} {
            lassign [lindex $spans $k] x0 x1 row_y
            if {$best ne "" && abs($row_y - $y) > [lindex $best 0]} {
                break
            }
            set px [expr {min(max($x, $x0 + $::cluster_width / 4), $x1 - $::cluster_width / 4)}]
            set distance [expr {abs($px - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $row_y]
            }
        }
    }
    return $best
}

# ==========================================================================
# Cluster spots
# ==========================================================================

# Each register is taken to its nearest open point at the clearance, or
# at the smaller clearance when that is nearer and the first lies past
# the reach target. The clusters are then chosen farthest-first
# among the registers: the first at the point nearest their centre, each
# next one at the point of the register farthest from every cluster so
# far. This spreads the clusters evenly over the area that holds
# registers, whatever the macros and fences leave. Past the count of the
# share, clusters are added in the same way while a register that its
# own point would bring within the target lies farther from every
# cluster. The target keeps 2 um of the reach for legalization and the
# moves of later repair.
set target [expr {round(($design(spare_reach) - 2.0) * $units)}]
set points {}
set near_points 0
foreach register $registers {
    lassign $register x y
    set point [open_point $spans_clear $x $y]
    if {[lindex $point 0] > $target} {
        set near [open_point $spans_near $x $y]
        if {[lindex $near 0] < [lindex $point 0]} {
            set point $near
            incr near_points
        }
    }
    lappend points $point
}
set share_clusters $clusters
set sx 0.0
set sy 0.0
foreach register $registers {
    set sx [expr {$sx + [lindex $register 0]}]
    set sy [expr {$sy + [lindex $register 1]}]
}
set spots [list [lrange [open_point $spans_clear [expr {round($sx / [llength $registers])}] \
    [expr {round($sy / [llength $registers])}]] 1 2]]
set reach [lmap register $registers {expr {1e12}}]
while 1 {
    lassign [lindex $spots end] cx cy
    set far_index -1
    set far_reach -1
    set index 0
    foreach register $registers point $points old $reach {
        set distance [expr {min($old, abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy))}]
        lset reach $index $distance
        # Past the share, only a register that its own point brings
        # within the target counts
        if {$distance > $far_reach && ([llength $spots] < $clusters
            || ($distance > $target && [lindex $point 0] <= $target))} {
            set far_reach $distance
            set far_index $index
        }
        incr index
    }
    if {[llength $spots] >= $clusters} {
        if {$far_index < 0} {
            break
        }
        if {[llength $spots] >= 2 * $share_clusters} {
            error "spares: [llength $spots] clusters leave registers past the reach target"
        }
        incr clusters
    }
    lappend spots [lrange [lindex $points $far_index] 1 2]
}

# ==========================================================================
# Cells and ties
# ==========================================================================

# Every input of a cluster is held low by its own tie cell, which leaves
# each cell static: a clock gate with its enables low holds GCLK low, and
# a flop with its clock low never loads. Outputs stay open.
set spare_cells {}
set index 0
foreach spot $spots {
    set cluster [format %02d $index]
    set cells [list [odb::dbInst_create $block $tie_master ${spare_prefix}${cluster}_tie]]
    foreach {kind cell copies} $spare_kinds {
        for {set k 0} {$k < $copies} {incr k} {
            lappend cells [odb::dbInst_create $block [$spare_db findMaster $cell] ${spare_prefix}${cluster}_${kind}_$k]
        }
    }
    set low [odb::dbNet_create $block ${spare_prefix}${cluster}_low]
    [[lindex $cells 0] findITerm $tie_pin] connect $low
    foreach inst [lrange $cells 1 end] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }

    # Two rows of cells about the spot, which legalization then settles
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    lassign $spot x y
    set y [expr {[$spare_core yMin] + (($y - [$spare_core yMin]) / $spare_row) * $spare_row}]
    set upper [expr {$y + $spare_row < [$spare_core yMax] ? $y + $spare_row : $y - $spare_row}]
    set next [list [expr {$x - $width / 4}] [expr {$x - $width / 4}]]
    set side 0
    foreach inst $cells {
        set left [lindex $next $side]
        set left [expr {[$spare_core xMin] + (($left - [$spare_core xMin]) / $spare_site) * $spare_site}]
        $inst setLocation $left [expr {$side ? $upper : $y}]
        $inst setPlacementStatus PLACED
        lset next $side [expr {$left + [[$inst getMaster] getWidth]}]
        set side [expr {1 - $side}]
        dict set spare_cells $inst [list $cluster $x $y]
    }
    incr index
}

# Supplies go on before the cells are held, since global_connect skips a
# dont_touch cell (ODB-0383) and a connection to one is refused (ODB-0369)
global_connect
detailed_placement -max_displacement $design(max_displacement)

# ==========================================================================
# Hold
# ==========================================================================

# Fixed and dont_touch, the clusters keep their place, master and pins
# through every later legalization, repair, clock tree step and fill
dict for {inst entry} $spare_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
for {set k 0} {$k < $clusters} {incr k} {
    [$block findNet ${spare_prefix}[format %02d $k]_low] setDoNotTouch 1
}

# ==========================================================================
# Report
# ==========================================================================

# Reach from each register to the nearest cluster centre, as placed
set centres [dict create]
dict for {inst entry} $spare_cells {
    set box [$inst getBBox]
    dict lappend centres [lindex $entry 0] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre_points [dict values [dict map {cluster points} $centres {
    set cx 0
    set cy 0
    foreach point $points {
        incr cx [lindex $point 0]
        incr cy [lindex $point 1]
    }
    list [expr {$cx / [llength $points]}] [expr {$cy / [llength $points]}]
}]]
set worst_reach 0
set worst_register ""
set reaches {}
foreach register $registers {
    set nearest 1e12
    foreach centre $centre_points {
        set nearest [expr {min($nearest, abs([lindex $register 0] - [lindex $centre 0]) + abs([lindex $register 1] - [lindex $centre 1]))}]
    }
    lappend reaches $nearest
    if {$nearest > $worst_reach} {
        set worst_reach $nearest
        set worst_register [lindex $register 2]
    }
}
set reaches [lsort -real $reaches]
set reach_95 [lindex $reaches [expr {int(0.95 * ([llength $reaches] - 1))}]]

set spare_count [expr {$clusters * $cluster_size}]
set channel [open $reports/3_place_spares.txt w]
puts $channel "Spare cells, fixed and dont_touch, inputs tied low, outputs open"
puts $channel ""
puts $channel [format "%-26s %8d" "design cells" $design_cells]
puts $channel [format "%-26s %8d, %d of them for the reach" clusters $clusters [expr {$clusters - $share_clusters}]]
puts $channel [format "%-26s %8d past %.2f um at %.2f um clearance, at %.2f um" "registers taken nearer" \
    $near_points [expr {$target / $units}] $design(spare_clearance) $design(spare_clearance_near)]
puts $channel [format "%-26s %8d %6.2f %%" "spare cells" $spare_count [expr {100.0 * $spare_count / $design_cells}]]
puts $channel [format "%-26s %8d" "tie cells" $clusters]
foreach {kind cell copies} $spare_kinds {
    puts $channel [format "    %-10s %-24s %6d" $kind $cell [expr {$copies * $clusters}]]
}
puts $channel [format "%-26s %8.1f um, 95%% within %.1f um (%s)" "register reach, worst" \
    [expr {$worst_reach / $units}] [expr {$reach_95 / $units}] $worst_register]
puts $channel [format "%-26s %8.1f um" "reach limit" $design(spare_reach)]
puts $channel ""
puts $channel [format "%-24s %-26s %9s %9s %-4s %9s" cell master "x (um)" "y (um)" orient "from spot"]
set names [lsort [lmap inst [dict keys $spare_cells] {$inst getName}]]
foreach name $names {
    set inst [$block findInst $name]
    lassign [dict get $spare_cells $inst] cluster x y
    lassign [$inst getLocation] lx ly
    puts $channel [format "%-24s %-26s %9.3f %9.3f %-4s %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$lx / $units}] [expr {$ly / $units}] [$inst getOrient] \
        [expr {(abs($lx - $x) + abs($ly - $y)) / $units}]]
}
close $channel
puts [format "spares: %d clusters of %d cells, %d spare cells (%.2f %% of %d) and %d ties, register reach %.1f um" \
    $clusters $cluster_size $spare_count [expr {100.0 * $spare_count / $design_cells}] $design_cells $clusters \
    [expr {$worst_reach / $units}]]
if {$worst_reach > $design(spare_reach) * $units} {
    puts "spares: WARNING register $worst_register lies [expr {$worst_reach / $units}] um from every cluster"
}
