# ==========================================================================
# strap_guides.tcl  Clock route guides in columns under top-layer straps
# ==========================================================================

# An analysis, not a check: it reads a global-routed database with its
# route guides and writes, in reports/strap_guides.txt, the global-route
# columns of the top clock layer that have no free track under its
# straps, and for each net the vertical guide edges that cross such a
# column. Clock nets above the leaves route on the clock layers alone,
# so an edge of theirs there is overflow that the layer has no room for.

source [file join [file dirname [info script]] .. flow lib common.tcl]

set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
    puts "strap_guides: FAIL database '$database' not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set layer_name [lindex [split $design(clock_layers) -] end]
set layer [[[ord::get_db] getTech] findLayer $layer_name]
if {[$layer getDirection] ne "VERTICAL"} {
    puts "strap_guides: FAIL $layer_name is not a vertical layer"
    exit 1
}

set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    puts "strap_guides: FAIL $database holds no global-route grid"
    exit 1
}
set columns [$grid getGridX]
set rows    [$grid getGridY]
set step_x  [expr {[lindex $columns 1] - [lindex $columns 0]}]
set step_y  [expr {[lindex $rows 1] - [lindex $rows 0]}]
set origin_x [lindex $columns 0]
set origin_y [lindex $rows 0]

# ==========================================================================
# Tracks under the straps
# ==========================================================================

# A track is taken where a strap of the layer, widened by the layer's
# spacing and half its width, covers it
set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend straps [list [expr {[$box xMin] - $reach}] [$box yMin] \
                                 [expr {[$box xMax] + $reach}] [$box yMax]]
        }
    }
}
set tracks [[$block findTrackGrid $layer] getGridX]

# Columns and the row span in which every track of the column is taken:
# {column y0 y1}
set blocked {}
set column_count [llength $columns]
for {set column 0} {$column < $column_count} {incr column} {
    set x0 [expr {$origin_x + $column * $step_x}]
    set x1 [expr {$x0 + $step_x}]
    set inside [lmap track $tracks {expr {$track >= $x0 && $track < $x1 ? $track : [continue]}}]
    if {[llength $inside] == 0} continue
    foreach strap $straps {
        lassign $strap a b c d
        set covered 1
        foreach track $inside {
            if {$track <= $a || $track >= $c} {
                set covered 0
                break
            }
        }
        if {$covered} {
            lappend blocked [list $column $b $d]
        }
    }
}

# ==========================================================================
# Guide edges in those columns
# ==========================================================================

set by_net [dict create]
set clock_edges 0
set other_edges 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $layer} continue
        set box [$guide getBox]
        set first_column [expr {([$box xMin] - $origin_x) / $step_x}]
        set last_column  [expr {([$box xMax] - 1 - $origin_x) / $step_x}]
        set first_row    [expr {([$box yMin] - $origin_y) / $step_y}]
        set last_row     [expr {([$box yMax] - 1 - $origin_y) / $step_y}]
        if {$last_row == $first_row} continue
        foreach entry $blocked {
            lassign $entry column y0 y1
            if {$column < $first_column || $column > $last_column} continue
            for {set row $first_row} {$row < $last_row} {incr row} {
                set y [expr {$origin_y + ($row + 1) * $step_y}]
                if {$y <= $y0 || $y >= $y1} continue
                dict incr by_net [$net getName]
                if {[$net getSigType] eq "CLOCK"} {
                    incr clock_edges
                } else {
                    incr other_edges
                }
            }
        }
    }
}

set channel [open $reports/strap_guides.txt w]
puts $channel "Vertical $layer_name guide edges in columns with every track under a strap, $database"
puts $channel ""
puts $channel [format "%-40s %8d" "global-route columns" $column_count]
puts $channel [format "%-40s %8d" "column spans under a strap" [llength $blocked]]
puts $channel [format "%-40s %8d" "edges of clock nets" $clock_edges]
puts $channel [format "%-40s %8d" "edges of other nets" $other_edges]
puts $channel ""
puts $channel "nets by edges"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_net] {
    puts $channel [format "  %-50s %6d" $name $count]
}
close $channel
puts [exec cat $reports/strap_guides.txt]
