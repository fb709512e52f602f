# ==========================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

# ==========================================================================
# Targets
# ==========================================================================

set target(utilization)  0.52
set target(tolerance)    0.02
set target(keep_out)     1.0
set target(chains)       16
set target(min_layer)    M2
set target(max_layer)    M7
set target(clock_centre) 0.05

# Port sides and layers, first matching pattern wins
set target(sides) {
    dec_*      north  M5
    core_clk   north  M5
    ctl_clk    north  M5
    core_rst   north  M5
    dsp_*      south  M5
    ret_*      east   M4
    rdr_*      east   M4
    brs_*      east   M4
    axi_*      west   M4
    scan_*     west   M4
    ctl_rst    west   M4
}

# Macro orientations: every pin edge faces its own logic
set target(orientations) {
    *u_store_sram0*     R0
    *u_store_sram1*     R0
    *u_store_sram2*     MY
    *u_free_sram_int*   MY
    *u_free_sram_vec*   MY
    *u_history_sram0*   R0
    *u_history_sram1*   R0
    *u_history_sram2*   R0
}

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
        puts "check_floorplan: $file not found"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set misses {}
set lines  {}

proc record {check failures {detail ""}} {
    global misses lines
    if {[llength $failures] == 0} {
        lappend lines [format "%-22s pass  %s" $check $detail]
    } else {
        lappend lines [format "%-22s FAIL  %s" $check $detail]
        foreach failure [lrange $failures 0 19] {
            lappend lines "    $failure"
        }
        if {[llength $failures] > 20} {
            lappend lines "    ... [expr {[llength $failures] - 20}] more"
        }
        lappend misses $check
    }
}

# ==========================================================================
# Utilization at the floorplan
# ==========================================================================

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set floorplan_block [[$floorplan getChip] getBlock]
lassign [cell_areas $floorplan_block] cell_area macro_area
set utilization [expr {($cell_area + $macro_area) / [core_area $floorplan_block]}]
set found {}
if {abs($utilization - $target(utilization)) > $target(tolerance)} {
    lappend found [format "%.1f %% at the floorplan" [expr {100 * $utilization}]]
}
if {$design(utilization) != $target(utilization)} {
    lappend found "the settings ask for $design(utilization)"
}
record utilization $found [format "%.1f %% (target %.0f +- %.0f %%)" [expr {100 * $utilization}] \
    [expr {100 * $target(utilization)}] [expr {100 * $target(tolerance)}]]

# ==========================================================================
# Keep-outs
# ==========================================================================

set margin [expr {round($target(keep_out) * $units)}]
set found {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
# No row may reach into a macro's keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend found "row [$row getName] reaches within $target(keep_out) um of $name"
        }
    }
}

# Once the cells sit on rows, none may lie in a keep-out either. Global
# placement alone leaves them off the rows, where this is not judged.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] - [[$block getCoreArea] yMin]) % $row_height != 0} {
        set legal 0
    }
    lappend cells [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$legal} {
    foreach cell $cells {
        lassign $cell inst left bottom right top
        foreach macro $macros {
            lassign $macro name x0 y0 x1 y1
            if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
                lappend found "$inst within $target(keep_out) um of $name"
            }
        }
    }
}
if {$design(macro_halo) < $target(keep_out)} {
    lappend found "the settings' halo of $design(macro_halo) um is below $target(keep_out) um"
}
record keep-outs $found "[llength $macros] macros, $target(keep_out) um, [expr {$legal ? "rows and cells" : "rows only, cells not legalized"}]"

# ==========================================================================
# Pins
# ==========================================================================

set die [$block getDieArea]
set found {}
set count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    set rule {}
    foreach {pattern side layer} $target(sides) {
        if {[string match $pattern $name]} {
            set rule [list $side $layer]
            break
        }
    }
    if {$rule eq ""} {
        lappend found "$name has no stated side"
        continue
    }
    lassign $rule side layer
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        lappend found "$name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set on [dict create \
                north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] \
                east  [expr {[$box xMax] == [$die xMax]}] \
                west  [expr {[$box xMin] == [$die xMin]}]]
            if {![dict get $on $side]} {
                lappend found "$name is not on the $side edge"
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                lappend found "$name is on [[$box getTechLayer] getName], not $layer"
            }
            set centre($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        }
    }
    incr count
}

# Slots in order west to east on both long edges
foreach {bus width} {dec_bundle 32 dsp_bundle 57} {
    set previous -1.0
    for {set slot 0} {$slot < 6} {incr slot} {
        set sum 0.0
        for {set bit [expr {$slot * $width}]} {$bit < ($slot + 1) * $width} {incr bit} {
            if {![info exists centre($bus\[$bit\])]} {
                lappend found "$bus\[$bit\] is missing"
                continue
            }
            set sum [expr {$sum + $centre($bus\[$bit\])}]
        }
        set mean [expr {$sum / $width}]
        if {$mean <= $previous} {
            lappend found "$bus slot $slot lies west of slot [expr {$slot - 1}]"
        }
        set previous $mean
    }
}

# Clocks at the middle of the north edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
foreach clock {core_clk ctl_clk} {
    if {[info exists centre($clock)] && abs($centre($clock) - $middle) > $target(clock_centre) * [$die dx] / $units} {
        lappend found [format "%s at x = %.1f um, away from the middle (%.1f um)" $clock $centre($clock) $middle]
    }
}
record pins $found "$count ports"

# ==========================================================================
# Macro orientation
# ==========================================================================

set found {}
foreach {pattern orient} $target(orientations) {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        lappend found "[llength $matches] macros match $pattern"
        continue
    }
    set inst [lindex $matches 0]
    if {[$inst getOrient] ne $orient} {
        lappend found "[$inst getName] is [$inst getOrient], not $orient"
    }
}
if {[llength $macros] != [llength $target(orientations)] / 2} {
    lappend found "[llength $macros] macros in the database"
}
record "macro orientation" $found

# ==========================================================================
# Scan chains
# ==========================================================================

# Nets of the scan enable tree, from the port through buffers
set enable_nets [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
        continue
    }
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

# An AND gate whose other input is the scan enable passes the chain to
# its scan output
proc gated_by_enable {iterm} {
    global enable_nets
    foreach other [[$iterm getInst] getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
            && [dict exists $enable_nets [[$other getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan inputs and scan outputs reached from a net, through buffers,
# inverters and scan output gates
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend sinks [list port [$port getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] || ([regexp {^AND2} $master] && [gated_by_enable $iterm])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Spare flops stay off the chains
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match $design(spare_prefix)* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend flops $inst
    }
}
set found {}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend found "scan_in\[$chain\] not found"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend found "chain $chain: [llength $sinks] scan loads after $length flops"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend found "chain $chain ends on $object"
            }
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend found "chain $chain: [$object getName] is already on chain [dict get $on_chain [$object getName]]"
            break
        }
        dict set on_chain [$object getName] $chain
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
}
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        lappend found "[$inst getName] ([[$inst getMaster] getName]) is on no chain"
    }
}
foreach inst $spare_flops {
    if {[dict exists $on_chain [$inst getName]]} {
        lappend found "spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    }
}
if {$design(scan_chains) != $target(chains)} {
    lappend found "the settings ask for $design(scan_chains) chains"
}
record "scan chains" $found "[llength $flops] flops, lengths [join [lsort -integer -unique $lengths] /], [llength $spare_flops] spare flops off the chains"

# ==========================================================================
# Spare cells
# ==========================================================================

# Judged once the cells sit on rows: every cluster holds the settings'
# mix and one tie cell, each cell is fixed and dont_touch, outside every
# fence and keep-out, with its inputs on its own tie net and its outputs
# open, and every register lies within the stated reach of a cluster
set found {}
set clusters [dict create]
set spare_count 0
set design_cells 0
set fences {}
foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
        foreach box [$region getBoundaries] {
            lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set spot [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![string match $design(spare_prefix)* $name]} {
        incr design_cells
        if {[$master isSequential]} {
            lappend registers [list $name {*}$spot]
        }
        continue
    }
    if {![regexp "^$design(spare_prefix)(\\d+)_(\[a-z0-9\]+)" $name -> cluster kind]} {
        lappend found "$name does not name its cluster and kind"
        continue
    }
    dict lappend clusters $cluster [list $kind [$master getName] {*}$spot]
    if {$kind ne "tie"} {
        incr spare_count
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend found "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {![$inst isDoNotTouch]} {
        lappend found "$name is not dont_touch"
    }
    foreach fence $fences {
        lassign $fence fence_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend found "$name lies in fence $fence_name"
        }
    }
    foreach macro $macros {
        lassign $macro macro_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend found "$name lies within $target(keep_out) um of $macro_name"
        }
    }
    set low "$design(spare_prefix)${cluster}_low"
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $low)} {
            lappend found "$name/$pin is not on $low"
        } elseif {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL"} {
            lappend found "$name/$pin drives [$net getName]"
        } elseif {[$iterm isOutputSignal] && $kind eq "tie" && ($net eq "NULL" || [$net getName] ne $low)} {
            lappend found "$name/$pin does not drive $low"
        }
    }
}
set mix [dict create tie 1]
foreach {kind cell count} $design(spare_mix) {
    dict set mix $kind $count
}
set centres {}
dict for {cluster cells} $clusters {
    set kinds [dict create]
    set sx 0
    set sy 0
    foreach cell $cells {
        lassign $cell kind master x y
        dict incr kinds $kind
        incr sx $x
        incr sy $y
    }
    if {[lsort -stride 2 $kinds] ne [lsort -stride 2 $mix]} {
        lappend found "cluster $cluster holds [lsort -stride 2 $kinds], not [lsort -stride 2 $mix]"
    }
    lappend centres [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}
set worst 0
set worst_name ""
if {[llength $centres] > 0} {
    foreach register $registers {
        lassign $register name x y
        set nearest {}
        foreach point $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
    }
}
if {$legal && [dict size $clusters] == 0} {
    lappend found "no spare cells in a legalized database"
}
if {$worst > $design(spare_reach) * $units} {
    lappend found [format "%s lies %.1f um from the nearest cluster, over %.0f um" $worst_name [expr {$worst / $units}] $design(spare_reach)]
}
if {$legal} {
    set detail [format "%d clusters, %d spare cells (%.2f %% of %d), register reach %.1f um (limit %.0f um)" \
        [dict size $clusters] $spare_count [expr {100.0 * $spare_count / max(1, $design_cells)}] $design_cells \
        [expr {$worst / $units}] $design(spare_reach)]
    record "spare cells" $found $detail
} else {
    record "spare cells" {} "not judged before legalization, [dict size $clusters] clusters"
}

# ==========================================================================
# Routing layers
# ==========================================================================

set found {}
set tech_db [[ord::get_db] getTech]
if {$tech(min_layer) ne $target(min_layer) || $tech(max_layer) ne $target(max_layer)} {
    lappend found "the technology set-up routes $tech(min_layer) to $tech(max_layer)"
}
if {$design(signal_layers) ne "$target(min_layer)-$target(max_layer)"} {
    lappend found "the settings route signals on $design(signal_layers)"
}
lassign [split $design(clock_layers) -] low high
if {[[$tech_db findLayer $low] getRoutingLevel] < [[$tech_db findLayer $target(min_layer)] getRoutingLevel]
    || [[$tech_db findLayer $high] getRoutingLevel] > [[$tech_db findLayer $target(max_layer)] getRoutingLevel]} {
    lappend found "the settings route clocks on $design(clock_layers)"
}
set low  [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {[[$tech_db findRoutingLayer $low] getName] ne $target(min_layer) || [[$tech_db findRoutingLayer $high] getName] ne $target(max_layer)} {
    lappend found "the database routes [[$tech_db findRoutingLayer $low] getName] to [[$tech_db findRoutingLayer $high] getName]"
}
record "routing layers" $found "$target(min_layer) to $target(max_layer)"

# ==========================================================================
# Verdict
# ==========================================================================

set channel [open $reports/check_floorplan.txt w]
puts $channel "Floorplan and scan checks on $database"
puts $channel ""
puts $channel [join $lines \n]
close $channel

if {[llength $misses] > 0} {
    puts "check_floorplan: FAIL ([join $misses {, }])"
    exit 1
}
puts "check_floorplan: pass"
