# ==========================================================================
# hold_margins.tcl  Endpoint hold slack at FF by flow stage
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set stages {clock_tree global_route route eco}

proc fail {message} {
    puts "hold_margins: FAIL $message"
    exit 1
}

proc setting {name} {
    global env
    return [expr {[info exists env($name)] ? $env($name) : ""}]
}

proc record_file {stage} {
    global reports
    return $reports/hold_$stage.txt
}

# HOLD_STAGE records one database, and HOLD_COMPARE compares the records
# of the stages that it names
set stage   [setting HOLD_STAGE]
set compare [setting HOLD_COMPARE]
if {($stage eq "") == ($compare eq "")} {
    fail "give exactly one of HOLD_STAGE and HOLD_COMPARE"
}

if {$stage ne ""} {

    # ======================================================================
    # Hold at the fast corner
    # ======================================================================

    if {$stage ni $stages} {
        fail "unknown stage '$stage', expected one of $stages"
    }
    set database [setting HOLD_DB]
    set spef     [setting HOLD_SPEF]
    if {$database eq "" || ![file exists $database]} {
        fail "$stage database '$database' not found"
    }
    if {$stage in {route eco} && ($spef eq "" || ![file exists $spef])} {
        fail "$stage needs the SPEF of $database, '$spef' not found"
    }

    set ::clock_tree_built 1
    load_stage $database fast
    switch $stage {
        clock_tree   { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        default      { read_spef $spef }
    }

    # Worst hold slack of every constrained endpoint, in ps
    set slack [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set pin   [get_full_name [$end pin]]
        set value [sta::time_sta_ui [$end slack]]
        if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
            dict set slack $pin $value
        }
    }
    if {[dict size $slack] == 0} {
        fail "no constrained endpoint in $database"
    }
    set channel [open [record_file $stage] w]
    puts $channel "# stage $stage, [file tail $database], hold slack at the fast corner in ps"
    dict for {pin value} $slack {
        puts $channel [format "%s %.2f" $pin $value]
    }
    close $channel
    puts "hold_margins: recorded [dict size $slack] endpoints of $database ($stage)"
    exit 0
}

# ==========================================================================
# Comparison
# ==========================================================================

foreach name $compare {
    if {$name ni $stages} {
        fail "unknown stage '$name' in HOLD_COMPARE"
    }
    set file [record_file $name]
    if {![file exists $file]} {
        fail "no record of stage $name ($file)"
    }
    set record($name) [dict create]
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+) (-?[0-9]+\.[0-9]+)$} $line -> pin value]} {
            close $channel
            fail "unread line in $file: $line"
        }
        dict set record($name) $pin $value
    }
    close $channel
}
source $env(BLOCK_DIR)/margins.tcl
set first [lindex $compare 0]
set last  [lindex $compare end]

proc percentile {sorted share} {
    return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

# Scan hops end at a scan input, every other endpoint is functional. The
# endpoints near their margin at the first stage are followed.
set lines {}
lappend lines "Hold slack at the fast corner from $first to $last, in ps"
lappend lines ""
set format "%-11s %6s %6s %9s[string repeat " %12s" [llength $compare]] %8s %8s %8s %7s"
lappend lines [format $format paths margin near followed {*}[lmap name $compare {set name}] "loss 50%" "loss 90%" "most" "below 0"]
foreach class {functional scan} {
    set margin_value [expr {$class eq "scan" ? $margin(scan_hold) : $margin(hold)}]
    set window [expr {$class eq "scan" ? 20.0 : 50.0}]
    set followed {}
    foreach {pin value} $record($first) {
        set is_scan [string match */SI $pin]
        if {($class eq "scan") != $is_scan || $value > $window} {
            continue
        }
        if {[dict exists $record($last) $pin]} {
            lappend followed $pin
        }
    }
    if {[llength $followed] == 0} {
        fail "no $class endpoint within $window ps at $first"
    }
    set worst {}
    foreach name $compare {
        set values [lmap pin $followed {expr {[dict exists $record($name) $pin] ? [dict get $record($name) $pin] : 1e9}}]
        lappend worst [format %+.1f [tcl::mathfunc::min {*}$values]]
    }
    set losses [lsort -real [lmap pin $followed {expr {[dict get $record($first) $pin] - [dict get $record($last) $pin]}}]]
    set below 0
    foreach pin $followed {
        if {[dict get $record($last) $pin] < 0} {
            incr below
        }
    }
    lappend lines [format $format $class $margin_value "<$window" [llength $followed] {*}$worst \
        [format %.1f [percentile $losses 0.5]] [format %.1f [percentile $losses 0.9]] \
        [format %.1f [lindex $losses end]] $below]
}
set report $reports/hold_margins.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
