# ==========================================================================
# outline.tcl  Core size of larkspur_ren, fixed at RTL freeze
# ==========================================================================

# The die is a 4:1 rectangle at the 52% starting utilization of the frozen
# netlist (run r07 measured 12,835 um2 of cells and macros). The core is
# the die less the core margin on each side, 285 rows high, so the die is
# 325.08 x 81.27 um.
set design(core_size)            {320.76 76.95}
