.. ==========================================================================
.. r04_shadow_gate_fix.rst  Placement after the shadow gate fix
.. ==========================================================================

=====================================
r04 Placement after the shadow fix
=====================================

1 Run
=====

The review of the RTL changes (design review, row 14) found the redirect
liveness test driving the enables of the shadow copies' clock gates, a
path that misses the east input budget once the gates' early clock is
counted. The shadow copy is now written on the rename of a branch bundle
alone and invalidated in the next cycle when the redirect is accepted. A
quick timing run of the synthesized netlist confirmed that no input port
reaches a clock-gate enable of a shadow copy (worst east input endpoint
``error_seen[0]`` at +202.6 ps, ideal wires). The RTL was then taken
through ``make place`` unchanged otherwise (synthesis 111 s, global
placement 153 s).

2 Result
========

51,021 cells were synthesized and 52,003 placed (without 3,708 taps), at
53.3% utilization. Placed setup slack at the slow corner is given in the
next table.

=============  =========  ========  ========
Group          Endpoints  WNS (ps)  TNS (ps)
=============  =========  ========  ========
core_clk          14,060      84.1       0.0
ctl_clk               90     539.6       0.0
inputs               533      81.4       0.0
outputs              403      89.7       0.0
memory_read        1,819      81.7       0.0
memory_write       1,335      86.7       0.0
=============  =========  ========  ========

The global route of five rounds overflows by 24,311 (M2 3,517, M4 11,090,
M6 9,623). The same flow on the previous RTL gave 17,547 to 20,952 from
run to run, so this figure moves by several thousand with small changes
of the netlist, and the cause is the floorplan (r05).
