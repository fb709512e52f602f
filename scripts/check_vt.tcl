# ==========================================================================
# check_vt.tcl  SLVT share of the placed cells
# ==========================================================================

source [file join [file dirname [info script]] .. flow lib common.tcl]

set limit(slvt_share) 0.25

set database $env(CHECK_DB)
if {![file exists $database]} {
    puts "check_vt: FAIL $database not found"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# ==========================================================================
# Count by flavour
# ==========================================================================

# Fill, decap and tap cells are left out, and so are the macros
set physical [concat $tech(fill_cells) $tech(tap_cell)]
foreach flavour {R L SL} {
    set count($flavour) 0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || $name in $physical || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown "[$inst getName] ($name)"
        continue
    }
    incr count($flavour)
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]

# ==========================================================================
# Verdict
# ==========================================================================

set share [expr {$cells > 0 ? double($count(SL)) / $cells : 0.0}]
set detail [format "SLVT %d of %d cells, %.1f %% (limit %.0f %%)" $count(SL) $cells [expr {100 * $share}] \
    [expr {100 * $limit(slvt_share)}]]
if {$cells == 0 || [llength $unknown] > 0} {
    set verdict "check_vt: FAIL [llength $unknown] cells of no known flavour, $cells counted"
} elseif {$share > $limit(slvt_share)} {
    set verdict "check_vt: FAIL $detail"
} else {
    set verdict "check_vt: pass $detail"
}

set channel [open $reports/check_vt.txt w]
puts $channel "Threshold flavours on $database, without fill, decap, taps and macros"
puts $channel ""
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $channel [format "%-6s %8d %7.1f %%" $label $count($flavour) \
        [expr {$cells > 0 ? 100.0 * $count($flavour) / $cells : 0.0}]]
}
puts $channel [format "%-6s %8d" cells $cells]
foreach line [lrange $unknown 0 19] {
    puts $channel "    no flavour: $line"
}
puts $channel ""
puts $channel $verdict
close $channel

puts $verdict
exit [string match "*FAIL*" $verdict]
