# ==========================================================================
# margins.tcl  Setup and hold margins by flow stage
# ==========================================================================

# Setup margins in ps, taken off the core clock period by each stage. The
# last three are the 90th percentile of the loss from that stage to the
# finished block among the 1,000 worst endpoints of release run r29
# (70.0, 27.5 and 37.9 ps), rounded up to 10 ps.
set margin(synthesis)   150   ;# no wires, repeaters or scan flops yet: one 125 um broadcast and the scan swap
set margin(placement)    70   ;# ideal clocks: the tree's skew is still to come, and routing after it
set margin(clock_tree)   30   ;# routing after the tree
set margin(routing)      40   ;# global-route wires against extraction of the detailed route

# Hold margin in ps, at every corner
set margin(hold)         20   ;# routed RC at the fast corner, and flat timing at the chip reads 4 to 6 ps worse
set margin(scan_hold)     5   ;# scan hops run over a few um of wire, where routed RC barely moves hold
