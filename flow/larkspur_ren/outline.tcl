# ==========================================================================
# outline.tcl  Core size of larkspur_ren, fixed at RTL freeze
# ==========================================================================

# The core that the 52% starting utilization gave for the frozen RTL
# (run r07). The die adds the core margin on each side: 317.52 x 82.08 um.
set design(core_size)            {313.20 77.76}
