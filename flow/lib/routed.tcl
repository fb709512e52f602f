# ==========================================================================
# routed.tcl  Figures of a routed block, for the ECO stage's sessions
# ==========================================================================

# Pins over one electrical limit, from the timer's own list
proc violators {check} {
    tee -quiet -variable text [list report_check_types $check -violators]
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# Markers that the detailed router left in the database
proc router_markers {block} {
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

proc figures {block name} {
    global reports
    lassign [group_slack all max slow] - setup setup_total
    lassign [group_slack all min fast] - hold hold_total
    return [dict create \
        "setup WNS, slow (ps)"  [figure $setup] \
        "setup TNS, slow (ps)"  [format %.1f $setup_total] \
        "hold WNS, fast (ps)"   [figure $hold] \
        "hold TNS, fast (ps)"   [format %.1f $hold_total] \
        "max slew pins"         [violators -max_slew] \
        "max capacitance pins"  [violators -max_capacitance] \
        "max fanout pins"       [violators -max_fanout] \
        "router markers"        [router_markers $block] \
        "antenna nets"          [check_antennas -report_file $reports/${name}_antenna.txt]]
}
