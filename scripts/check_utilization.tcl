# ==========================================================================
# check_utilization.tcl  Starting utilization on the final layout
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set target(utilization) 0.52
set target(tolerance)   0.02

# ==========================================================================
# Databases
# ==========================================================================

set database $env(CHECK_DB)
set floorplan_database [file join [file dirname $database] 2_floorplan.odb]
if {[info exists env(FLOORPLAN_DB)]} {
    set floorplan_database $env(FLOORPLAN_DB)
}
foreach file [list $database $floorplan_database] {
    if {![file exists $file]} {
        puts "check_utilization: FAIL $file not found"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set floorplan_block [[$floorplan getChip] getBlock]

set verdicts {}

# ==========================================================================
# Outline and macros
# ==========================================================================

# The starting figure only holds for this layout if the outline and the
# macros are still those of the floorplan
set found {}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name method} {die getDieArea core getCoreArea} {
    set final   [corners [$block $method]]
    set initial [corners [$floorplan_block $method]]
    if {$final ne $initial} {
        lappend found "$name $final, floorplan $initial"
    }
}
foreach inst [$floorplan_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL" || [$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
        lappend found "macro [$inst getName] moved or missing"
    }
}
if {[llength $found] == 0} {
    lappend verdicts "check_utilization: pass outline and macros as floorplanned"
} else {
    lappend verdicts "check_utilization: FAIL outline [join [lrange $found 0 4] {, }]"
}

# ==========================================================================
# Utilization
# ==========================================================================

# Starting cells and macros over the final core. The final figure leaves
# fill and decap out and is only reported.
lassign [cell_areas $floorplan_block] cell_area macro_area
set core [core_area $block]
set starting [expr {($cell_area + $macro_area) / $core}]

set units [expr {double([$block getDbUnitsPerMicron])}]
set final_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $tech(fill_cells) && ([$master isBlock] || [$master isCore] || [$master isEndCap])} {
        set final_area [expr {$final_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
}

set detail [format "starting %.1f %% (target %.0f +- %.0f %%), final %.1f %% of %.0f um2" [expr {100 * $starting}] \
    [expr {100 * $target(utilization)}] [expr {100 * $target(tolerance)}] [expr {100 * $final_area / $core}] $core]
if {abs($starting - $target(utilization)) > $target(tolerance)} {
    lappend verdicts "check_utilization: FAIL utilization $detail"
} else {
    lappend verdicts "check_utilization: pass utilization $detail"
}

set channel [open $reports/check_utilization.txt w]
puts $channel "Utilization of $database against $floorplan_database"
puts $channel ""
puts $channel [join $verdicts \n]
close $channel

puts [join $verdicts \n]
exit [string match "*FAIL*" $verdicts]
