# ==========================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ==========================================================================

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: port $name not found"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ==========================================================================
# Swap
# ==========================================================================

# Every DFFHQNxN becomes the SDFHxN of its flavour. Both have QN only, so
# the logic is unchanged. SE goes to the scan enable, and SI stays open
# until the chains are stitched.
proc replace_scan_flops {} {
    global design
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [port_net $block $design(scan_enable)]
    set count  0

    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $name"
        }

        set connections {}
        foreach pin {CLK D QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }

    # Any other flop would be left off the chains
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
            error "scan: [$inst getName] ($name) has no scan twin"
        }
    }
    puts "scan: $count flops replaced by scan flops"
    return $count
}

# ==========================================================================
# Stitching
# ==========================================================================

# A chain that ends on a port leaves the port's old driver (a tie cell or
# a buffer of one) with no load: remove it.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads   {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > 0 || [llength $drivers] != 1} {
            return
        }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            return
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The interface holds scan_out low in functional operation, so the chain
# reaches its port through an AND gate with the scan enable. The gate goes
# on the row at the chain's last flop, since a chain can end 50 um from
# its port, and that wire belongs to the gate, not to the flop's
# functional net. Legalization moves it the rest.
proc gate_scan_output {port flop chain enable name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "scan: no AND2x2_ASAP7_75t_R for the scan output gates"
    }
    set net [odb::dbNet_create $block [$port getName]]
    if {$net eq "NULL"} {
        error "scan: net [$port getName] is still in use"
    }
    $port connect $net
    set gate [odb::dbInst_create $block $master $name]
    [$gate findITerm A] connect $chain
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $net

    set core [$block getCoreArea]
    set row  [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$flop getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# The flops are cut into one band per chain by height, each with the same
# count. A chain runs east along the upper half of its band and back west
# along the lower half, so both its ends lie near the west edge.
proc stitch_scan_chains {report} {
    global design
    set block  [ord::get_db_block]
    set chains $design(scan_chains)
    set enable [port_net $block $design(scan_enable)]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < 2 * $chains} {
        error "scan: $total scan flops for $chains chains"
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

    set channel [open $report w]
    puts $channel [format "%-6s %8s %10s %10s" chain flops "y low" "y high"]
    for {set k 0} {$k < $chains} {incr k} {
        set band  [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
        set half  [expr {[llength $band] / 2}]
        set upper [lsort -integer -index 1 [lrange $band $half end]]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set chain [lmap entry [concat $upper $lower] {lindex $entry 0}]

        # Scan in to the first flop
        set net [port_net $block "$design(scan_in)\[$k\]"]
        [[lindex $chain 0] findITerm SI] connect $net

        # Each flop's QN to the next flop's SI
        set previous [lindex $chain 0]
        foreach inst [lrange $chain 1 end] {
            set output [$previous findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${k}_[$previous getName]"]
                $output connect $net
            }
            [$inst findITerm SI] connect $net
            set previous $inst
        }

        # Last flop to scan out, in place of the port's tie
        set output [$previous findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_out_chain_$k]
            $output connect $net
        } else {
            $net rename scan_out_chain_$k
        }
        set port [$block findBTerm "$design(scan_out)\[$k\]"]
        if {$port eq "NULL"} {
            error "scan: port $design(scan_out)\[$k\] not found"
        }
        set old [$port getNet]
        $port disconnect
        remove_dead_driver $old
        gate_scan_output $port $previous $net $enable scan_out_gate_$k

        set heights [lmap entry $band {lindex $entry 2}]
        set units [expr {double([$block getDbUnitsPerMicron])}]
        puts $channel [format "%-6d %8d %10.2f %10.2f" $k [llength $chain] \
            [expr {[lindex $heights 0] / $units}] [expr {[lindex $heights end] / $units}]]
    }
    close $channel
    global_connect
    puts "scan: $total flops stitched into $chains chains, each through its output gate"
}
