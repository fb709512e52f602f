# ==========================================================================
# routing.tcl  Routing settings of larkspur_ren
# ==========================================================================

# Global route sees 85% of each layer's tracks. At the placement stage's
# 75% the routed block had not converged after 50 rounds (about an hour).
set_global_routing_layer_adjustment $design(signal_layers) 0.15
set design(route_iterations)     30

# The detailed router stops after this many rounds. On the r10 tree it
# was down to 2 markers after round 32 (125 minutes) and then spent
# another 20 minutes on them without a change; markers left here go to
# the ECO stage and to sign-off's routing check.
set design(route_end_iteration)  33
