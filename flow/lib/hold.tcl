# ==========================================================================
# hold.tcl  Hold repair of functional and shift paths
# ==========================================================================

# The functional constraints hold scan_en at 0, which hides every scan
# input from the timer. The shift constraints serve no better here,
# because the timer passes no clock through a gate whose SE is held at 1.
# Hold is a same-edge check, so the scan inputs are timed against the
# core clock for hold, and their setup is left out, since a shift never
# runs at the core period. The exception lives only in the flow's
# session, and the shift mode times these paths at sign-off.
proc free_scan_enable {} {
    global design scan_inputs
    unset_case_analysis [get_ports $design(scan_enable)]
    set scan_inputs {}
    foreach pin [get_pins -of_objects [all_registers -cells]] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend scan_inputs $pin
        }
    }
    set_false_path -setup -to $scan_inputs
}

# The constraints carry no exception of their own to a scan input
proc hold_scan_enable {} {
    global design scan_inputs
    unset_path_exceptions -setup -to $scan_inputs
    set_case_analysis 0 [get_ports $design(scan_enable)]
}

# Functional paths first at the full margin, then the scan hops at the
# scan margin. The scan inputs keep their hold checks with scan_en at 0,
# so the first pass leaves them out. Delay cells are free for this step
# only.
proc repair_hold {} {
    global tech margin scan_inputs
    unset_dont_use $tech(hold_cells)
    free_scan_enable
    hold_scan_enable
    set_false_path -hold -to $scan_inputs
    repair_timing -hold -hold_margin $margin(hold)
    unset_path_exceptions -hold -to $scan_inputs
    free_scan_enable
    repair_timing -hold -hold_margin $margin(scan_hold)
    hold_scan_enable
    set_dont_use $tech(hold_cells)
}
