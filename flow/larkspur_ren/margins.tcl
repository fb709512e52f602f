# ==========================================================================
# margins.tcl  Setup and hold margins by flow stage
# ==========================================================================

# Setup margins in ps, taken off the core clock period by each stage
set margin(synthesis)   150   ;# no wires, repeaters or scan flops yet: one 125 um broadcast and the scan swap
set margin(placement)    80   ;# ideal clocks: the tree's skew is still to come, and routing after it
set margin(clock_tree)   40   ;# routing: a 10% RC error on the wire-driven share of a long path
set margin(routing)      10   ;# global-route wires against extraction of the detailed route

# Hold margin in ps, at every corner
set margin(hold)         20   ;# routed RC at the fast corner, and flat timing at the chip reads 4 to 6 ps worse
set margin(scan_hold)     5   ;# scan hops run over a few um of wire, where routed RC barely moves hold
