# ==========================================================================
# setup.tcl  Block settings for larkspur_ren by flow stage
# ==========================================================================

set design(name)                 larkspur_ren
set design(sdc)                  {constraints/func.sdc}

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline from the netlist's area, width over height
set design(utilization)          0.52
set design(aspect_ratio)         4.0

# Width and height of the core in um once the outline is frozen; empty
# while it still follows the netlist's area.
set design(core_size)            {}

# Outline, core offset and macro origins snap to this pitch, which holds
# a whole number of rows (0.27 um), M4 and M5 tracks (0.048 um) and sites.
set design(grid)                 2.16
set design(core_margin)          2.16

# Regions along the block, west to east, in um of the planned 312 um core
set design(regions)              {
    west         20
    west_slots   58
    centre      136
    east_slots   58
    east         40
}

# Macro keep-out, pin channels and the east edge's register strip
set design(macro_halo)           1.08
set design(hold_buffers)         5
set design(channel_density)      0.5
set design(channel_minimum)      8.64
set design(east_strip)           6.48

# Read and bypass logic of each slot, fenced in its own column. At 0.6
# the fences of slots 4 and 5 were the block's busiest cut lines on M2.
set design(slot_fence_density)   0.45

# Pins
set design(pin_layer_north)      M5
set design(pin_layer_south)      M5
set design(pin_layer_east)       M4
set design(pin_layer_west)       M4

# Taps, each cell within 30 um of one
set design(tap_distance)         25

# ==========================================================================
# Power grid
# ==========================================================================

set design(power_net)            VDD
set design(ground_net)           VSS
set design(supply_pin_layer)     M9

# ==========================================================================
# Placement
# ==========================================================================

# Global placement density, a share of the way from an even spread to full
set design(place_density_share)  0.25
set design(place_options)        {-routability_driven}

# Legalisation reach in um, x and y. Repair can drop a large buffer
# inside a store macro, 15 um or more from the nearest free row.
set design(max_displacement)     {60 30}

# Unrouted signal wires are stretched by this factor over their Steiner
# length. Routed nets of run r17 carried 1.3 to 2.2 times the estimate's
# wire capacitance on its worst paths, with the per-um RC within 4% of
# extraction. At 1.3 one of r17's 1,000 worst endpoints lost more than
# 60 ps from the clock tree to the route, against 632 with no stretch.
set design(wire_detour)          1.3

# Spare cells for metal-only changes, one cluster of this mix at each
# spot, named with the prefix. The netlist's most used master of each
# function, in its most used flavour: the map read multiplexers are
# OA22x2, every flop is SDFHx1 in LVT and the tree swaps every clock gate
# to LVT at drive 2 or more.
set design(spare_prefix)         spare_
set design(spare_mix)            {
    nand2   NAND2x1_ASAP7_75t_R    2
    nor2    NOR2x1_ASAP7_75t_R     2
    inv     INVx1_ASAP7_75t_R      2
    buf     BUFx2_ASAP7_75t_L      1
    aoi21   AOI21x1_ASAP7_75t_R    1
    oai21   OAI21x1_ASAP7_75t_R    1
    mux     OA22x2_ASAP7_75t_R     1
    flop    SDFHx1_ASAP7_75t_L     1
    gate    ICGx2_ASAP7_75t_L      1
}

# Spare cells as a share of the design cells at placement, and the reach
# in um (Manhattan) from any register or clock gate to the centre of its
# nearest cluster
set design(spare_share)          0.01
set design(spare_reach)          25

# Clearance of the clusters from each macro's keep-out, in um, and the
# smaller clearance taken for a register that has no open point at the
# first within 2 um less than the reach
set design(spare_clearance)      4.32
set design(spare_clearance_near) 2.16

# Scan chains
set design(scan_chains)          16
set design(scan_enable)          scan_en
set design(scan_in)              scan_in
set design(scan_out)             scan_out

# ==========================================================================
# Routing
# ==========================================================================

# Clock nets route on M6 and M7, where the trunk's wide rule is set. With
# M4 to M7 open, global route put 77% of the trunk wire on M4 and M5.
set design(signal_layers)        $tech(min_layer)-$tech(max_layer)
set design(clock_layers)         M6-$tech(max_layer)
set design(layer_adjustment)     0.25
