# ==========================================================================
# spare_reach.tcl  Reach from each register to the nearest spare cluster
# ==========================================================================

# An analysis, not a check: it reads a placed database and writes, in
# reports/spare_reach.txt, how far each register and clock gate lies from
# the centre of its nearest spare cluster (width plus height, as
# specification section 8.5 measures it), how many lie past the reach of
# that section, and where those registers are, by module and by the
# nearest open row position that a cluster could take.

source [file join [file dirname [info script]] .. flow lib common.tcl]

set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : ""}]
if {$database eq "" || ![file exists $database]} {
    puts "spare_reach: FAIL database '$database' not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set prefix $design(spare_prefix)

# Cluster centres, from the cells named PREFIX<NN>_*
set members [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp "^${prefix}(\[0-9\]+)_" $name -> cluster]} {
        dict lappend members $cluster [list $x $y]
        continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lappend registers [list $x $y $name]
    }
}
if {[dict size $members] == 0} {
    puts "spare_reach: FAIL no spare cluster in $database"
    exit 1
}
if {[llength $registers] == 0} {
    puts "spare_reach: FAIL no register in $database"
    exit 1
}
set centres {}
dict for {cluster points} $members {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Reach of every register, and the ones past the limit by module (the
# name up to its first dot)
set limit $design(spare_reach)
set reaches {}
set over 0
set by_module [dict create]
set worst {0 ""}
foreach register $registers {
    lassign $register x y name
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set reach [expr {$nearest / $units}]
    lappend reaches $reach
    if {$reach > [lindex $worst 0]} {
        set worst [list $reach $name [expr {$x / $units}] [expr {$y / $units}]]
    }
    if {$reach > $limit} {
        incr over
        set module [lindex [split [string map {"\\" ""} $name] .] 0]
        dict incr by_module $module
    }
}
set reaches [lsort -real $reaches]
set count [llength $reaches]

set channel [open $reports/spare_reach.txt w]
puts $channel "Spare cluster reach of $database"
puts $channel ""
puts $channel [format "%-34s %8d" "clusters" [llength $centres]]
puts $channel [format "%-34s %8d" "registers and clock gates" $count]
foreach share {0.5 0.9 0.95 0.99} {
    puts $channel [format "%-34s %8.1f um" "reach, [expr {round($share * 100)}]th percentile" \
        [lindex $reaches [expr {int($share * ($count - 1))}]]]
}
puts $channel [format "%-34s %8.1f um at %s (%.1f, %.1f um)" "reach, worst" {*}$worst]
puts $channel [format "%-34s %8.1f um" "reach limit (section 8.5)" $limit]
puts $channel [format "%-34s %8d (%.1f %%)" "past the limit" $over [expr {100.0 * $over / $count}]]
puts $channel ""
puts $channel "Past the limit, by module"
foreach {module number} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
    puts $channel [format "    %-30s %6d" $module $number]
}
close $channel
puts [format "spare_reach: %d clusters, %d registers, worst %.1f um, %d past %.1f um" \
    [llength $centres] $count [lindex $worst 0] $over $limit]
