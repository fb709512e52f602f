# ==========================================================================
# routing.tcl  Routing settings of larkspur_ren
# ==========================================================================

# Global route keeps 30% of M2 and M3 for the detailed router's access to
# the M1 cell pins and its vias to the M1 and M2 rails, where r12's and
# r15's markers stood. M4 to M7 carry no cell pin, and global route already
# counts their straps, so only a tenth (M7 a twentieth) is held back. On the
# r16 placement this gave 0 overflow in 7 minutes, against 7 after 30
# rounds (16 minutes) with 15% on every layer.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05
set design(route_iterations)     30

# The router takes no net as timing-critical. With its own share of 10%
# it detoured the integer free-list head's nets above the store row, and
# its choice moved with the layer resistances. Without it, the r24 clock
# tree routed with no overflow, 2.5% less wire and +42.6 ps on the
# estimate, against 65 overflow and -7.1 ps (run r27).
set design(critical_nets)        0

# The detailed router stops after this many rounds. On the r10 tree it
# was down to 2 markers after round 32 (125 minutes) and then spent
# another 20 minutes on them without a change; markers left here go to
# the ECO stage and to sign-off's routing check.
set design(route_end_iteration)  33
