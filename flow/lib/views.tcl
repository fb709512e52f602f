# ==========================================================================
# views.tcl  Hand-off views of the finished block
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

set corner [expr {[info exists env(VIEW_CORNER)] ? $env(VIEW_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
    error "views: VIEW_CORNER must be slow, typical or fast, not '$corner'"
}
set database $results/final.odb
if {[info exists env(VIEW_DB)] && $env(VIEW_DB) ne ""} {
    set database $env(VIEW_DB)
}
set views $results/views
set scratch $results/views_scratch
file mkdir $views $scratch

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output.
read_corners [list $corner]
read_db $database

# ==========================================================================
# Constraints
# ==========================================================================

# The model is timed from a copy of the functional SDC without its
# driving cells, because write_timing_model adds the delay of the clock
# port's driver to every arc. The timer cannot remove a driving cell once
# set, so those commands are held back and applied after the model.
set drivers {}
set channel [open $scratch/model_$corner.sdc w]
foreach file $design(sdc) {
    set input [open $file r]
    set command ""
    foreach line [split [read $input] \n] {
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        if {[regexp {^\s*set_driving_cell\M} $command]} {
            lappend drivers $command
        } else {
            puts -nonewline $channel $command
        }
        set command ""
    }
    close $input
}
close $channel

set ::clock_tree_built 1
read_sdc $scratch/model_$corner.sdc

# The constraints as the timer holds them, which must name no driver
write_sdc -no_timestamp $scratch/model_${corner}_read.sdc
set channel [open $scratch/model_${corner}_read.sdc r]
set constraints [read $channel]
close $channel
if {[regexp -line {^set_driving_cell.*$} $constraints found]} {
    error "views: the model's constraints still hold a driving cell ($found)"
}

# ==========================================================================
# Parasitics
# ==========================================================================

# ASAP7 has one extraction rule set, so one SPEF serves every corner. The
# slow session extracts it into the views, and the other corners read it
# from VIEW_SPEF or extract a scratch copy of their own.
set given_spef [expr {[info exists env(VIEW_SPEF)] ? $env(VIEW_SPEF) : ""}]
set parasitics [expr {[info exists env(VIEW_PARASITICS)] ? $env(VIEW_PARASITICS) : "extracted"}]

if {$parasitics eq "placement"} {
    # Unrouted trial databases only
    source $tech(rc_script)
    estimate_parasitics -placement
} elseif {$parasitics ne "extracted"} {
    error "views: VIEW_PARASITICS must be extracted or placement, not '$parasitics'"
} elseif {$given_spef ne ""} {
    read_spef $given_spef
} else {
    set spef $scratch/$design(name)_$corner.spef
    if {$corner eq "slow"} {
        set spef $views/$design(name).spef
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $spef
    read_spef $spef
}

# ==========================================================================
# Timing model
# ==========================================================================

write_timing_model \
    -library_name $design(name)_$corner \
    -cell_name    $design(name) \
    $views/$design(name)_$corner.lib

foreach command $drivers {
    uplevel #0 $command
}

# ==========================================================================
# Views common to every corner
# ==========================================================================

set written [list $design(name)_$corner.lib]
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/$design(name)_func.sdc

    # Every layer that the block uses is blocked whole. Signals fill M2 to
    # M7 and the grid fills M8 and M9, so the top has no usable track over
    # the block, and exact shapes would only make the LEF large.
    write_abstract_lef -bloat_occupied_layers $views/$design(name).lef

    # Copied by cp, because file copy keeps the source's date and make
    # would then find the views older than their stamp on every run
    foreach extension {v gds} {
        set file [file rootname $database].$extension
        if {![file exists $file] || [file size $file] == 0} {
            error "views: $file is missing or empty"
        }
        exec cp $file $views/$design(name).$extension
    }

    lappend written $design(name)_func.sdc $design(name).lef $design(name).v $design(name).gds
    if {[info exists spef]} {
        lappend written $design(name).spef
    }
}

# ==========================================================================
# Report
# ==========================================================================

set channel [open $reports/7_views_$corner.txt w]
puts $channel [format "%-14s %s" corner $corner]
puts $channel [format "%-14s %s" database $database]
if {$parasitics eq "placement"} {
    puts $channel [format "%-14s %s" parasitics "placement estimate, no SPEF"]
} elseif {$given_spef ne ""} {
    puts $channel [format "%-14s %s" parasitics $given_spef]
} else {
    puts $channel [format "%-14s %s" parasitics "extracted to $spef"]
}
puts $channel [format "%-14s %d held back from the model" "drivers" [llength $drivers]]
puts $channel ""
foreach name $written {
    puts $channel [format "%-28s %12d bytes" $name [file size $views/$name]]
}
close $channel

puts [exec cat $reports/7_views_$corner.txt]
report_run views_$corner
