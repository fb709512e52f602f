# ==========================================================================
# check_rc.tcl  Wire capacitance by layer against routed extraction
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set limit(layer_error) 0.10

set database $env(CHECK_DB)
if {![file exists $database]} {
    puts "check_rc: FAIL $database not found"
    exit 1
}
if {![file exists $tech(rcx_rules)]} {
    puts "check_rc: FAIL extraction rules $tech(rcx_rules) not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Signal layers and their resistance and capacitance before routing, in
# ohm/um and fF/um
set layers {}
set tech_db [[ord::get_db] getTech]
set low  [[$tech_db findLayer $tech(min_layer)] getRoutingLevel]
set high [[$tech_db findLayer $tech(max_layer)] getRoutingLevel]
foreach {layer values} $tech(layer_rc) {
    set level [[$tech_db findLayer $layer] getRoutingLevel]
    if {$level >= $low && $level <= $high} {
        lappend layers $layer
        set unit_c($layer) [dict get $values capacitance]
        set unit_r($layer) [dict get $values resistance]
    }
}
foreach layer $layers {
    set length($layer) 0.0
    set wire_c($layer) 0.0
    set plain_length($layer) 0.0
    set plain_r($layer) 0.0
}
set other_length 0.0
set other_c      0.0

# ==========================================================================
# Extraction
# ==========================================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    puts "check_rc: FAIL $database is not routed"
    exit 1
}
extract_parasitics -ext_model_file $tech(rcx_rules)

# ==========================================================================
# Length, capacitance and resistance by layer
# ==========================================================================

# Extraction merges the shapes between two nodes into one resistor
# segment, which is named by its last shape and carries the ground and
# coupling capacitance of them all. The wire paths are walked in order to
# give each segment its shapes. A segment that spans two layers has its
# capacitance shared out by length. Resistance is compared on the
# segments that lie on one layer and hold no via, since a via's resistance
# belongs to no layer.
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set mixed 0.0
set loose 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    set segments [dict create]
    foreach segment [$net getRSegs] {
        dict set segments [$segment getShapeId] [list [$segment getTotalCapacitance] [$segment getResistance]]
    }

    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set pending {}
        set via 0
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via 1
            } else {
                set layer   [[$shape getTechLayer] getName]
                set segment [expr {[$shape getLength] / $units}]
                lappend pending $layer $segment
                if {[info exists length($layer)]} {
                    set length($layer) [expr {$length($layer) + $segment}]
                } else {
                    set other_length [expr {$other_length + $segment}]
                }
            }
            set id [$piece cget -junction_id]
            if {![dict exists $segments $id]} {
                continue
            }

            # Share this segment's capacitance over its pending shapes
            lassign [dict get $segments $id] capacitance resistance
            dict unset segments $id
            set total 0.0
            set on_layers {}
            foreach {layer segment} $pending {
                set total [expr {$total + $segment}]
                dict set on_layers $layer 1
            }
            if {$total == 0.0} {
                set loose [expr {$loose + $capacitance}]
            } else {
                if {[dict size $on_layers] > 1} {
                    set mixed [expr {$mixed + $capacitance}]
                }
                set layer [lindex $pending 0]
                if {!$via && [dict size $on_layers] == 1 && [info exists plain_r($layer)]} {
                    set plain_length($layer) [expr {$plain_length($layer) + $total}]
                    set plain_r($layer) [expr {$plain_r($layer) + $resistance}]
                }
                foreach {layer segment} $pending {
                    set share [expr {$capacitance * $segment / $total}]
                    if {[info exists wire_c($layer)]} {
                        set wire_c($layer) [expr {$wire_c($layer) + $share}]
                    } else {
                        set other_c [expr {$other_c + $share}]
                    }
                }
            }
            set pending {}
            set via 0
        }
    }

    # A segment that no path shape names is not placed on any layer
    dict for {id values} $segments {
        set loose [expr {$loose + [lindex $values 0]}]
    }
}

# ==========================================================================
# Correlation record
# ==========================================================================

set extracted [expr {$other_c + $loose}]
foreach layer $layers {
    set extracted [expr {$extracted + $wire_c($layer)}]
}

set lines  {}
set misses {}
foreach layer $layers {
    set estimate($layer) [expr {$length($layer) * $unit_c($layer)}]
    if {$length($layer) == 0.0} {
        lappend lines [format "check_rc: %-4s %-3s no routed wire" pass $layer]
        continue
    }
    if {$wire_c($layer) == 0.0} {
        lappend lines [format "check_rc: %-4s %-3s %.0f um routed and no extracted capacitance" FAIL $layer $length($layer)]
        lappend misses $layer
        continue
    }
    set error [expr {($estimate($layer) - $wire_c($layer)) / $wire_c($layer)}]
    set state [expr {abs($error) > $limit(layer_error) ? "FAIL" : "pass"}]
    lappend lines [format "check_rc: %-4s %-3s estimate %9.1f fF, extracted %9.1f fF, error %+5.1f %% (limit %.0f %%)" \
        $state $layer $estimate($layer) $wire_c($layer) [expr {100 * $error}] [expr {100 * $limit(layer_error)}]]
    if {$state eq "FAIL"} {
        lappend misses $layer
    }
}

# Resistance per um on single-layer segments
foreach layer $layers {
    if {$plain_length($layer) == 0.0} {
        continue
    }
    set measured_r($layer) [expr {$plain_r($layer) / $plain_length($layer)}]
    set error [expr {($unit_r($layer) - $measured_r($layer)) / $measured_r($layer)}]
    set state [expr {abs($error) > $limit(layer_error) ? "FAIL" : "pass"}]
    lappend lines [format "check_rc: %-4s %-3s resistance %7.2f ohm/um before routing, %7.2f extracted on %.0f um, error %+5.1f %% (limit %.0f %%)" \
        $state $layer $unit_r($layer) $measured_r($layer) $plain_length($layer) [expr {100 * $error}] [expr {100 * $limit(layer_error)}]]
    if {$state eq "FAIL"} {
        lappend misses ${layer}_resistance
    }
}

# Wire outside the signal layers, and capacitance on no layer
set outside [expr {$extracted > 0.0 ? ($other_c + $loose) / $extracted : 1.0}]
set state [expr {$outside > 0.01 ? "FAIL" : "pass"}]
lappend lines [format "check_rc: %-4s %.0f um of wire outside %s to %s and %.1f fF on no layer, %.2f %% of %.1f fF" \
    $state $other_length $tech(min_layer) $tech(max_layer) [expr {$other_c + $loose}] [expr {100 * $outside}] $extracted]
if {$state eq "FAIL"} {
    lappend misses outside
}

set channel [open $reports/check_rc.txt w]
puts $channel "Wire capacitance before routing against extraction of $database"
puts $channel ""
puts $channel "The estimate is the routed length times the layer's pre-routing capacitance."
puts $channel "The extracted figure holds ground and coupling capacitance of the layer's wire."
puts $channel ""
puts $channel [format "%-6s %12s %10s %12s %12s %10s" layer "length (um)" "fF/um" "estimate" "extracted" "error"]
foreach layer $layers {
    set error [expr {$wire_c($layer) > 0.0 ? 100 * ($estimate($layer) - $wire_c($layer)) / $wire_c($layer) : 0.0}]
    puts $channel [format "%-6s %12.1f %10.4f %12.1f %12.1f %+9.1f%%" $layer $length($layer) $unit_c($layer) \
        $estimate($layer) $wire_c($layer) $error]
}
puts $channel ""
puts $channel [format "Segments that span two layers hold %.1f %% of the extracted capacitance." [expr {$extracted > 0.0 ? 100 * $mixed / $extracted : 0.0}]]
puts $channel ""
puts $channel "Resistance on the segments that lie on one layer and hold no via"
puts $channel ""
puts $channel [format "%-6s %12s %12s %12s %10s" layer "length (um)" "ohm/um" "extracted" "error"]
foreach layer $layers {
    if {[info exists measured_r($layer)]} {
        puts $channel [format "%-6s %12.1f %12.2f %12.2f %+9.1f%%" $layer $plain_length($layer) $unit_r($layer) \
            $measured_r($layer) [expr {100 * ($unit_r($layer) - $measured_r($layer)) / $measured_r($layer)}]]
    }
}
puts $channel ""
puts $channel [join $lines \n]
close $channel

puts [join $lines \n]
exit [expr {[llength $misses] > 0}]
