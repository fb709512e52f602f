# ==========================================================================
# routing.tcl  Routing settings of larkspur_ren
# ==========================================================================

# Global route sees 85% of each layer's tracks. At the placement stage's
# 75% the routed block had not converged after 50 rounds (about an hour).
set_global_routing_layer_adjustment $design(signal_layers) 0.15
set design(route_iterations)     30
