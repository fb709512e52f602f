# ==========================================================================
# floorplan.tcl  Outline, scan flops, macros, pins, taps and grid
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
if {[file exists $env(BLOCK_DIR)/outline.tcl]} {
    source $env(BLOCK_DIR)/outline.tcl
}

load_netlist $results/1_synth.v slow
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Scan flops before sizing, since they are larger
replace_scan_flops

# ==========================================================================
# Outline
# ==========================================================================

lassign [cell_areas $block] cell_area macro_area
set grid $design(grid)

if {[llength $design(core_size)] == 2} {
    lassign $design(core_size) core_width core_height
} else {
    # The die, not the core, has the aspect ratio: (a h - 2 m)(h - 2 m) = core area
    set core_target [expr {($cell_area + $macro_area) / $design(utilization)}]
    set ratio  $design(aspect_ratio)
    set margin $design(core_margin)
    set sum    [expr {2.0 * $margin * ($ratio + 1)}]
    set height [expr {($sum + sqrt($sum * $sum - 4.0 * $ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $ratio)}]
    foreach library [[ord::get_db] getLibs] {
        set found [$library findSite $tech(site)]
        if {$found ne "NULL"} {
            set site_master $found
        }
    }
    set row    [$site_master getHeight]
    set site   [$site_master getWidth]
    set core_height [expr {floor(($height - 2 * $margin) * $units / $row) * $row / $units}]
    set core_width  [expr {floor(($ratio * $height - 2 * $margin) * $units / $site) * $site / $units}]
}
set margin $design(core_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -site      $tech(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $tech(tracks)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)

# One tie cell for each constant load
set_dont_use [concat $tech(dont_use) $tech(hold_cells)]
repair_tie_fanout [lindex $tech(tie_low) 0]/[lindex $tech(tie_low) 1]
repair_tie_fanout [lindex $tech(tie_high) 0]/[lindex $tech(tie_high) 1]

# ==========================================================================
# Macros, pins and blockages
# ==========================================================================

source $env(BLOCK_DIR)/floorplan.tcl

# ==========================================================================
# Taps and power grid
# ==========================================================================

tapcell \
    -distance       $design(tap_distance) \
    -tapcell_master $tech(tap_cell) \
    -endcap_master  $tech(tap_cell) \
    -halo_width_x   $design(macro_halo) \
    -halo_width_y   $design(macro_halo)

source $env(BLOCK_DIR)/pdn.tcl
pdngen
global_connect

check_power_grid -net $design(power_net)  -floorplanning
check_power_grid -net $design(ground_net) -floorplanning

# ==========================================================================
# Report
# ==========================================================================

lassign [cell_areas $block] cell_area macro_area
set core [core_area $block]
set utilization [expr {($cell_area + $macro_area) / $core}]

set channel [open $reports/2_floorplan.txt w]
puts $channel [format "%-22s %10.2f x %.2f um" die $die_width $die_height]
puts $channel [format "%-22s %10.2f x %.2f um" core $core_width $core_height]
puts $channel [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $channel [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $channel [format "%-22s %10.1f %%" utilization [expr {100.0 * $utilization}]]
puts $channel [format "%-22s %10d" instances [llength [$block getInsts]]]
puts $channel ""
puts $channel [format "%-40s %-20s %-6s %10s %10s" macro master orient x y]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $channel [format "%-40s %-20s %-6s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {$x / $units}] [expr {$y / $units}]]
}
close $channel
puts [exec cat $reports/2_floorplan.txt]

write_db $results/2_floorplan.odb
report_run floorplan
