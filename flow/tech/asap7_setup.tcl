#!/usr/bin/env tclsh
# ==========================================================================
# asap7_setup.tcl  ASAP7 technology set-up generated from the kit
# ==========================================================================

# Usage: tclsh flow/tech/asap7_setup.tcl OUTPUT_DIR

if {[llength $argv] != 1} {
    puts stderr "usage: asap7_setup.tcl OUTPUT_DIR"
    exit 1
}
set output   [file normalize [lindex $argv 0]]
set platform [file normalize $env(FLOW_HOME)/platforms/asap7]
set library  $platform/lib/NLDM
file mkdir $output/lib

# ==========================================================================
# Liberty
# ==========================================================================

# Kit releases, as the platform reads them
set release(AO)      211120
set release(INVBUF)  220122
set release(OA)      211120
set release(SIMPLE)  211120
set release(SEQ)     220123

set groups   {AO INVBUF OA SIMPLE SEQ}
set flavours {LVT RVT SLVT}
set corners  {slow SS typical TT fast FF}
set macros   {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

# Kit file, unzipped into the run-time copy where it is compressed
proc liberty {group flavour code} {
    global library output release
    set name asap7sc7p5t_${group}_${flavour}_${code}_nldm_$release($group).lib
    if {[file exists $library/$name]} {
        return $library/$name
    }
    if {![file exists $library/$name.gz]} {
        error "kit Liberty $name not found in $library"
    }
    set copy $output/lib/$name
    if {![file exists $copy] || [file size $copy] == 0} {
        set source [open $library/$name.gz rb]
        zlib push gunzip $source
        set target [open $copy.part wb]
        fcopy $source $target
        close $source
        close $target
        file rename -force $copy.part $copy
    }
    return $copy
}

# Cell names of one Liberty file
proc cell_names {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    return [lmap {match name} $found {set name}]
}

# Cells, by corner
foreach {corner code} $corners {
    set tech(lib_$corner) {}
    foreach flavour $flavours {
        foreach group $groups {
            lappend tech(lib_$corner) [liberty $group $flavour $code]
        }
    }
}

# Synthesis reads LVT and RVT at the slow corner only
set tech(lib_synthesis) {}
foreach flavour {LVT RVT} {
    foreach group $groups {
        lappend tech(lib_synthesis) [liberty $group $flavour SS]
    }
}

# Macros have one typical view, read at every corner after the cells
set tech(lib_macros) {}
foreach macro $macros {
    lappend tech(lib_macros) $library/$macro.lib
}
foreach corner {slow typical fast} {
    lappend tech(lib_$corner) {*}$tech(lib_macros)
}

# ==========================================================================
# Cell lists
# ==========================================================================

set cells {}
foreach file $tech(lib_typical) {
    if {$file in $tech(lib_macros)} continue
    lappend cells {*}[cell_names $file]
}
set cells [lsort -unique $cells]

# Delay cells, freed for hold repair only
set tech(hold_cells) [lsearch -all -inline -regexp $cells {^HB[0-9]xp67_ASAP7_75t_[LR]$}]

# Never placed by synthesis or repair
set barred {
    {*x1p*_ASAP7*}  {small cells, barred by the platform to ease congestion}
    {*xp*_ASAP7*}   {small cells, barred by the platform to ease congestion}
    {SDF*}          {scan flops, swapped in by the scan step only}
    {ICG*}          {clock gates, instantiated in the RTL only}
    {DFFHQx4*}      {flop with no scan twin}
    {DFFL*}         {falling-edge flops, not used by the design}
    {DFFASR*}       {asynchronous set and reset, not used by the design}
    {DHL* DLL*}     {latches, placed as scan lockups only}
}
set tech(dont_use) {}
set dont_use_report {}
foreach {patterns reason} $barred {
    set matched {}
    foreach pattern $patterns {
        foreach name [lsearch -all -inline -glob $cells $pattern] {
            if {$name ni $tech(hold_cells) && $name ni $tech(dont_use)} {
                lappend matched $name
                lappend tech(dont_use) $name
            }
        }
    }
    lappend dont_use_report $patterns $reason $matched
}

# Clock buffers and inverters: no SLVT, no drive 1 or below
set tech(clock_cells) {}
foreach name $cells {
    if {![regexp {^(BUF|INV|CKINVDC)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([LR])$} $name -> kind drive]} continue
    if {$drive < 2 || $name in $tech(dont_use)} continue
    lappend tech(clock_cells) $name
}

# ==========================================================================
# Layers and wire RC
# ==========================================================================

set tech(min_layer)      M2
set tech(max_layer)      M7
set tech(clock_layer)    M5
set tech(power_layers)   {M8 M9}

# Kit's per-layer values, kOhm and fF per um
set channel [open $platform/setRC.tcl r]
set rc_text [read $channel]
close $channel
set kit_rc [dict create]
foreach {match layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    dict set kit_rc $layer [list $resistance $capacitance]
}
set kit_vias [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $rc_text]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> signal_r signal_c]} {
    error "no signal wire RC in $platform/setRC.tcl"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $kit_rc $layer]} {
        error "no RC for $layer in $platform/setRC.tcl"
    }
}

# M8 and M9 carry no resistance in the kit, which stops IR analysis
dict set kit_rc M8 [list 8.4e-3 {}]
dict set kit_rc M9 [list 8.9e-3 {}]

# Wire capacitance by layer in fF per um read from extraction of a routed
# larkspur_ren (runs/ names the run). The kit's figures for M2 to M7 lie
# 10 to 25% below what extraction gives for routed wires of this block.
# Only a raise is taken, so the table never gets more optimistic than the
# kit's.
set extracted_c {M2 0.204 M3 0.189 M4 0.222 M5 0.201 M6 0.234 M7 0.193}

# Wire resistance of M2 to M4 in ohm per um from extraction of the routed
# r24 block, on segments that lie on one layer without a via. The kit's
# figures lie 54%, 15% and 12% above; M5 to M7 agree within 1.3% and keep
# the kit's.
set extracted_r {M2 29.96 M3 31.55 M4 18.13}

# Unrouted signals take the mean of the extracted figures where it is higher
set mean_c [expr {[tcl::mathop::+ {*}[dict values $extracted_c]] / double([dict size $extracted_c])}]
set signal_c [format %.6g [expr {max($signal_c, $mean_c)}]]

# Table in ohm and fF per um
set tech(layer_rc) [dict create]
dict for {layer values} $kit_rc {
    lassign $values resistance capacitance
    if {[dict exists $extracted_c $layer] && $capacitance ne ""} {
        set capacitance [expr {max($capacitance, [dict get $extracted_c $layer])}]
        dict set kit_rc $layer [list $resistance $capacitance]
    }
    if {[dict exists $extracted_r $layer]} {
        set resistance [expr {[dict get $extracted_r $layer] / 1000.0}]
        dict set kit_rc $layer [list $resistance $capacitance]
    }
    dict set tech(layer_rc) $layer resistance [format %.6g [expr {$resistance * 1000.0}]]
    if {$capacitance ne ""} {
        set capacitance [format %.6g $capacitance]
    }
    dict set tech(layer_rc) $layer capacitance $capacitance
}

# ==========================================================================
# Other kit files
# ==========================================================================

set tech(lef) [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
    lappend tech(lef) $platform/lef/$macro.lef
}
set tech(gds) [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
foreach file [concat $tech(lef) $tech(gds) $tech(lib_macros)] {
    if {![file exists $file]} {
        error "kit file $file not found"
    }
}

set tech(site)        asap7sc7p5t
set tech(tracks)      $platform/openRoad/make_tracks.tcl
set tech(rcx_rules)   $platform/rcx_patterns.rules
set tech(klayout)     $platform/KLayout/asap7.lyt
set tech(tap_cell)    TAPCELL_ASAP7_75t_R
set tech(tie_high)    {TIEHIx1_ASAP7_75t_R H}
set tech(tie_low)     {TIELOx1_ASAP7_75t_R L}
set tech(fill_cells)  {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                       DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set tech(voltage)     {slow 0.63 typical 0.70 fast 0.77}
set tech(rc_script)   $output/layer_rc.tcl

# Physical cells must exist in the RVT LEF
set channel [open $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef r]
set lef_masters [lmap {match name} [regexp -all -inline -line {^MACRO (\S+)} [read $channel]] {set name}]
close $channel
foreach name [concat $tech(tap_cell) [lindex $tech(tie_high) 0] [lindex $tech(tie_low) 0] $tech(fill_cells)] {
    if {$name ni $lef_masters} {
        error "cell $name not found in the RVT LEF"
    }
}

# ==========================================================================
# Outputs
# ==========================================================================

set banner "# [string repeat = 74]"
set notice "# Generated by flow/tech/asap7_setup.tcl from $platform. Do not edit."

# tech.tcl
set channel [open $output/tech.tcl w]
puts $channel $banner
puts $channel "# tech.tcl  ASAP7 technology set-up for every stage"
puts $channel $banner
puts $channel $notice
puts $channel ""
foreach key [lsort [array names tech]] {
    if {$key eq "layer_rc"} continue
    set value [list $tech($key)]
    if {[string length $value] > 90} {
        set value "\{\n    [join $tech($key) "\n    "]\n\}"
    }
    puts $channel [format "set tech(%-14s %s" $key) $value]
}
puts $channel ""
puts $channel "# Layer R in ohm/um and C in fF/um before routing (layer_rc.tcl sets them)"
puts $channel "set tech(layer_rc) \{"
dict for {layer values} $tech(layer_rc) {
    puts $channel [format "    %-3s \{resistance %-8s capacitance %s\}" $layer \
        [dict get $values resistance] [list [dict get $values capacitance]]]
}
puts $channel "\}"
close $channel

# Cell lists
foreach {name title} {
    clock_cells  {Clock tree buffers and inverters}
    hold_cells   {Delay cells for hold repair only}
} {
    set channel [open $output/$name.txt w]
    puts $channel $banner
    puts $channel "# $name.txt  $title"
    puts $channel $banner
    puts $channel $notice
    puts $channel [join $tech($name) \n]
    close $channel
}
set channel [open $output/dont_use.txt w]
puts $channel $banner
puts $channel "# dont_use.txt  Cells never placed by synthesis or repair"
puts $channel $banner
puts $channel $notice
foreach {patterns reason matched} $dont_use_report {
    puts $channel ""
    puts $channel "# $patterns: $reason"
    puts $channel [join $matched \n]
}
close $channel

# RC table
set channel [open $output/layer_rc.txt w]
puts $channel $banner
puts $channel "# layer_rc.txt  Wire R and C per layer before routing"
puts $channel $banner
puts $channel $notice
puts $channel ""
puts $channel [format "%-6s %14s %14s  %s" layer "R (ohm/um)" "C (fF/um)" use]
dict for {layer values} $tech(layer_rc) {
    set capacitance [dict get $values capacitance]
    if {$capacitance eq ""} {
        set capacitance -
    }
    set use signal
    if {$layer eq "M1"} {
        set use "cell pins"
    } elseif {$layer in $tech(power_layers)} {
        set use "power only"
    } elseif {$layer eq $tech(clock_layer)} {
        set use "signal, clock estimate"
    }
    puts $channel [format "%-6s %14s %14s  %s" $layer [dict get $values resistance] $capacitance $use]
}
puts $channel ""
puts $channel [format "%-6s %14.6g %14.6g  %s" signal [expr {$signal_r * 1000.0}] $signal_c "unrouted signals: the kit's average or the extracted mean, the higher"]
close $channel

# RC script, in the session units of kOhm and fF
set channel [open $output/layer_rc.tcl w]
puts $channel $banner
puts $channel "# layer_rc.tcl  Wire RC before routing, kOhm and fF per um"
puts $channel $banner
puts $channel $notice
puts $channel ""
puts $channel "# Layers"
dict for {layer values} $kit_rc {
    lassign $values resistance capacitance
    if {$capacitance eq ""} {
        puts $channel [format "set_layer_rc -layer %-3s -resistance %s" $layer $resistance]
    } else {
        puts $channel [format "set_layer_rc -layer %-3s -resistance %-12s -capacitance %s" $layer $resistance $capacitance]
    }
}
puts $channel ""
puts $channel "# Vias"
foreach {match via resistance} $kit_vias {
    puts $channel [format "set_layer_rc -via %-3s -resistance %s" $via $resistance]
}
puts $channel ""
puts $channel "# Unrouted wires"
puts $channel "set_wire_rc -signal -resistance $signal_r -capacitance $signal_c"
puts $channel "set_wire_rc -clock  -layer $tech(clock_layer)"
close $channel

puts "asap7_setup: wrote $output/tech.tcl ([llength $tech(dont_use)] barred, [llength $tech(clock_cells)] clock, [llength $tech(hold_cells)] hold cells)"
