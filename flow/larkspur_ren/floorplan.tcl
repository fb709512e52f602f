# ==========================================================================
# floorplan.tcl  Regions, macros and pins of larkspur_ren
# ==========================================================================

set db         [ord::get_db]
set core       [$block getCoreArea]
set die        [$block getDieArea]
set core_west  [expr {[$core xMin] / $units}]
set core_south [expr {[$core yMin] / $units}]
set core_east  [expr {[$core xMax] / $units}]
set core_north [expr {[$core yMax] / $units}]
set halo       $design(macro_halo)

proc snap_up {value} {
    global design
    return [expr {ceil($value / $design(grid) - 1e-6) * $design(grid)}]
}

proc snap_down {value} {
    global design
    return [expr {floor($value / $design(grid) + 1e-6) * $design(grid)}]
}

# ==========================================================================
# Macros
# ==========================================================================

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

foreach {key master pattern} {
    store0     fakeram7_64x256     *u_store_sram0*
    store1     fakeram7_64x256     *u_store_sram1*
    store2     fakeram7_64x256     *u_store_sram2*
    free_int   fakeregfile_64x64   *u_free_sram_int*
    free_vec   fakeregfile_64x64   *u_free_sram_vec*
    history0   fakeregfile_128x64  *u_history_sram0*
    history1   fakeregfile_128x64  *u_history_sram1*
    history2   fakeregfile_128x64  *u_history_sram2*
} {
    set macro($key) [find_macro $master $pattern]
}

proc macro_size {key} {
    global macro units
    set master [$macro($key) getMaster]
    return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}

# Room for the hold buffers of every data and control input facing a
# channel, at the channel's density, plus a halo on each side. The channel
# runs the height of the taller side.
set hold_area 1e9
foreach name $tech(hold_cells) {
    set master [$db findMaster $name]
    set hold_area [expr {min($hold_area, [$master getWidth] * [$master getHeight] / $units / $units)}]
}

proc channel_width {west east} {
    global macro design hold_area halo
    set inputs 0
    set length 0.0
    foreach side [list $west $east] {
        set height 0.0
        foreach key $side {
            foreach terminal [[$macro($key) getMaster] getMTerms] {
                if {[$terminal getIoType] eq "INPUT" && [$terminal getSigType] eq "SIGNAL"
                    && ![string match -nocase *clk* [$terminal getName]]} {
                    incr inputs
                }
            }
            set height [expr {$height + [lindex [macro_size $key] 1]}]
        }
        set length [expr {max($length, $height)}]
    }
    set width [expr {$inputs * $design(hold_buffers) * $hold_area / ($length * $design(channel_density)) + 2 * $halo}]
    return [snap_up [expr {max($width, $design(channel_minimum))}]]
}

lassign [macro_size store0] store_width store_height
lassign [macro_size free_int] free_width free_height
lassign [macro_size history0] history_width history_height

set store_channel   [channel_width store0 store1]
set free_channel    [channel_width store2 free_int]
set pair_channel    [channel_width free_int free_vec]
set history_channel [channel_width history2 {history0 history1}]

# ==========================================================================
# Regions
# ==========================================================================

# The planned widths are scaled to the core, west to east. The store row
# and the first free-list macro are centred in the planned centre, which
# is widened where they need more. The second free-list macro widens the
# centre to the east, and the east slot region alone gives up that width,
# so that the history macros keep their region. Centred as one group in
# a centre widened on both sides, the store row moved 8.64 um west, away
# from the vector map above it, and the global route overflowed at
# store1's pin edge (trial t22). Each macro origin snaps up by at most one
# grid step.
set row  [expr {3 * $store_width + $free_width + $store_channel + $free_channel + 4 * $design(grid)}]
set pair [expr {$free_width + $pair_channel + $design(grid)}]
set span [expr {$core_east - $core_west}]
set planned 0
foreach {name width} $design(regions) {
    set planned [expr {$planned + $width}]
}
set centre [dict get $design(regions) centre]
set row_width [expr {max($centre * $span / $planned, $row)}]
set scale [expr {($span - $row_width) / ($planned - $centre)}]
set centre_width [expr {($row_width + $row) / 2 + $pair}]
set x $core_west
foreach {name width} $design(regions) {
    switch $name {
        centre     { set width $centre_width }
        east_slots { set width [expr {$width * $scale - ($centre_width - $row_width)}] }
        default    { set width [expr {$width * $scale}] }
    }
    set region($name) [list $x [expr {$x + $width}]]
    set x [lindex $region($name) 1]
}

# Three slot columns in each slot region
for {set slot 0} {$slot < 6} {incr slot} {
    lassign $region([expr {$slot < 3 ? "west_slots" : "east_slots"}]) x0 x1
    set step [expr {($x1 - $x0) / 3.0}]
    set column($slot) [list [expr {$x0 + ($slot % 3) * $step}] [expr {$x0 + ($slot % 3 + 1) * $step}]]
}

# ==========================================================================
# Macro placement
# ==========================================================================

# Centre, on the south edge: store0 faces west towards the slots,
# store1 faces west into the first channel, store2 faces east into the
# second, and the two free-list macros stand side by side, both facing
# east, free_int into the third channel and free_vec towards the east
# slots. The integer map copies that read and write store0 lie west of
# it, and the free-list logic east of each free-list macro.
#
# Stacked in one column, the free-list macros left M2 and M4 open over
# only the north 21 um of the core there, and the global route of run r21
# overflowed on M6 and M7 at the column's west edge. Side by side they
# are 28 um high, under the stores' 46.8 um, so the store row is the
# narrowest cut line of the centre.
lassign $region(centre) x0 x1
set x [snap_up [expr {$x0 + ($row_width - $row) / 2}]]

set place(store0) [list $x $core_south R0]
set x [snap_up [expr {$x + $store_width + $store_channel}]]
set place(store1) [list $x $core_south R0]
set x [snap_up [expr {$x + $store_width}]]
set place(store2) [list $x $core_south MY]
set x [snap_up [expr {$x + $store_width + $free_channel}]]
set place(free_int) [list $x $core_south MY]
set x [snap_up [expr {$x + $free_width + $pair_channel}]]
set place(free_vec) [list $x $core_south MY]
set store_gap [list [expr {[lindex $place(store0) 0] + $store_width}] [lindex $place(store1) 0]]

# East: history0 and history1 in a column inside the east strip, their
# pins facing the back of history2 across a channel, and history2 facing
# the east slots
set x [snap_down [expr {$core_east - $design(east_strip) - $history_width}]]
set place(history0) [list $x $core_south R0]
set place(history1) [list $x [snap_down [expr {$core_north - $history_height}]] R0]
set x [snap_down [expr {$x - $history_channel - $history_width}]]
set place(history2) [list $x $core_south R0]

if {[lindex $place(history1) 1] < $core_south + $history_height + 2 * $halo} {
    error "floorplan: core of [expr {$core_north - $core_south}] um too low for two history macros"
}
if {[lindex $place(free_vec) 0] + $free_width > [lindex $region(centre) 1]} {
    error "floorplan: centre macros overrun the centre region"
}

foreach key [lsort [array names place]] {
    lassign $place($key) x y orient
    place_macro -macro_name [$macro($key) getName] -location [list $x $y] -orientation $orient
    $macro($key) setPlacementStatus FIRM
}

# ==========================================================================
# Pins
# ==========================================================================

proc track_position {layer value} {
    global block units
    set layer [[[ord::get_db] getTech] findLayer $layer]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($value * $units - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / $units}]
}

# Pins spread evenly over a span of one edge, first name at the low end
proc place_edge_pins {names edge low high} {
    global design die units
    set layer  $design(pin_layer_$edge)
    set width  [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / $units}]
    set length 0.192
    set count  [llength $names]
    set step   [expr {($high - $low) / double($count)}]
    set index  0
    foreach name $names {
        set along [track_position $layer [expr {$low + ($index + 0.5) * $step}]]
        set inside [expr {$length / 2}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / $units - $inside}]] }
            south { set location [list $along [expr {[$die yMin] / $units + $inside}]] }
            east  { set location [list [expr {[$die xMax] / $units - $inside}] $along] }
            west  { set location [list [expr {[$die xMin] / $units + $inside}] $along] }
        }
        if {$edge in {north south}} {
            set size [list $width $length]
        } else {
            set size [list $length $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Decode on the north edge and dispatch on the south edge, each slot over
# its own column, bit 0 at the west end
for {set slot 0} {$slot < 6} {incr slot} {
    lassign $column($slot) x0 x1
    set inset [expr {0.05 * ($x1 - $x0)}]
    place_edge_pins [bits dec_bundle [expr {32 * $slot}] [expr {32 * $slot + 31}]] north \
        [expr {$x0 + $inset}] [expr {$x1 - $inset}]
    place_edge_pins [bits dsp_bundle [expr {57 * $slot}] [expr {57 * $slot + 56}]] south \
        [expr {$x0 + $inset}] [expr {$x1 - $inset}]
}

# Clocks, resets and the decode handshake at the centre of the north edge,
# the dispatch handshake and checkpoint number at the store channel's mouth
set middle [expr {($core_west + $core_east) / 2}]
# Both clock port nets carry the trunk rule and drop to the core's centre
# on M7. With ctl_clk's pin on an M7 strap, its net shared core_clk's
# column and the global route ended with 66 overflow on M7 (run r31), so
# the five pins sit between two straps.
set middle_gap [expr {$middle - 6}]
place_edge_pins {dec_valid dec_ready core_rst core_clk ctl_clk} north $middle_gap [expr {$middle_gap + 8}]
lassign $store_gap x0 x1
place_edge_pins [concat dsp_valid dsp_ready [bits dsp_bundle 342 347]] south [expr {$x0 + 1}] [expr {$x1 - 1}]

# Retire, redirect and resolve at the middle of the east edge
set middle [expr {($core_south + $core_north) / 2}]
place_edge_pins [concat brs_valid [bits brs_ckpt 0 5] rdr_valid [bits rdr_ckpt 0 5] ret_valid] east \
    [expr {$middle - 8}] [expr {$middle + 8}]

# AXI4-Lite on the upper west edge, channel by channel from the north, and
# scan below it with chain 0 lowest
set axi [concat \
    [bits axi_rresp 0 1] [bits axi_rdata 0 31] axi_rready axi_rvalid \
    [bits axi_araddr 0 11] axi_arready axi_arvalid \
    [bits axi_bresp 0 1] axi_bready axi_bvalid \
    [bits axi_wstrb 0 3] [bits axi_wdata 0 31] axi_wready axi_wvalid \
    [bits axi_awaddr 0 11] axi_awready axi_awvalid \
    ctl_rst]
set scan {}
for {set chain 0} {$chain < $design(scan_chains)} {incr chain} {
    lappend scan "$design(scan_in)\[$chain\]" "$design(scan_out)\[$chain\]"
}
lappend scan $design(scan_enable)
set split [expr {$core_south + 0.3 * ($core_north - $core_south)}]
place_edge_pins $scan west [expr {$core_south + 1}] $split
place_edge_pins $axi west [expr {$split + 1}] [expr {$core_north - 1}]

# Every port must have been placed above
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$port getBPins]] == 0} {
        error "floorplan: port [$port getName] has no place"
    }
}

# ==========================================================================
# Slot fences
# ==========================================================================

# Left free, the placer packs the 48 map read ports next to the maps in
# the strip above the store macros, which then overflows. The read and
# bypass logic of each slot, found as the cells that only that slot's
# output registers fan in from, is fenced in a full-height strip in the
# middle of the slot's own column, sized for the fence density. Clock and
# repair buffers join no fence.
proc fan_in_cells {start_pins} {
    set found [dict create]
    set front {}
    foreach iterm $start_pins {
        lappend front [$iterm getNet]
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TIE)} [$master getName]]} {
                    continue
                }
                if {[dict exists $found $inst]} {
                    continue
                }
                dict set found $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

set owner [dict create]
for {set slot 0} {$slot < 6} {incr slot} {
    set pattern [format {^g_egress\\?\[%d\\?\]\.} $slot]
    set pins {}
    foreach inst [$block getInsts] {
        set data [$inst findITerm D]
        if {[regexp $pattern [$inst getName]] && $data ne "NULL"} {
            lappend pins $data
        }
    }
    if {[llength $pins] == 0} {
        error "floorplan: no output registers of slot $slot"
    }
    foreach inst [fan_in_cells $pins] {
        dict lappend owner $inst $slot
    }
}

set fence_density $design(slot_fence_density)
set fence_south   [expr {$core_south + $halo}]
set fence_north   [expr {$core_north - $halo}]
for {set slot 0} {$slot < 6} {incr slot} {
    set fence_cells($slot) {}
    set fence_area($slot) 0.0
}
dict for {inst slots} $owner {
    if {[llength $slots] != 1} {
        continue
    }
    set master [$inst getMaster]
    lappend fence_cells($slots) $inst
    set fence_area($slots) [expr {$fence_area($slots) + [$master getWidth] * [$master getHeight] / $units / $units}]
}
for {set slot 0} {$slot < 6} {incr slot} {
    lassign $column($slot) x0 x1
    set width [expr {$fence_area($slot) / (($fence_north - $fence_south) * $fence_density)}]
    set west  [snap_down [expr {($x0 + $x1 - $width) / 2}]]
    set east  [snap_up   [expr {($x0 + $x1 + $width) / 2}]]

    set fence [odb::dbRegion_create $block slot$slot]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [expr {round($west * $units)}] [expr {round($fence_south * $units)}] \
        [expr {round($east * $units)}] [expr {round($fence_north * $units)}]
    set group [odb::dbGroup_create $block slot$slot]
    $fence addGroup $group
    foreach inst $fence_cells($slot) {
        $group addInst $inst
    }
    set fence_report($slot) [list $west $east [llength $fence_cells($slot)] $fence_area($slot)]
}

# ==========================================================================
# Report
# ==========================================================================

set channel [open $reports/2_floorplan_regions.txt w]
puts $channel [format "%-12s %10s %10s %10s" region "west (um)" "east (um)" "width (um)"]
foreach {name width} $design(regions) {
    lassign $region($name) x0 x1
    puts $channel [format "%-12s %10.2f %10.2f %10.2f" $name $x0 $x1 [expr {$x1 - $x0}]]
}
puts $channel ""
puts $channel [format "%-18s %10s" channel "width (um)"]
foreach {name width} [list store $store_channel free $free_channel free_pair $pair_channel history $history_channel] {
    puts $channel [format "%-18s %10.2f" $name $width]
}
puts $channel ""
puts $channel [format "%-12s %10s %10s %10s %10s" fence "west (um)" "east (um)" cells "area (um2)"]
for {set slot 0} {$slot < 6} {incr slot} {
    lassign $fence_report($slot) west east cells area
    puts $channel [format "%-12s %10.2f %10.2f %10d %10.1f" slot$slot $west $east $cells $area]
}
close $channel
