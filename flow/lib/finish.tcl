# ==========================================================================
# finish.tcl  Fill, final views, GDS and shift-mode timing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]

read_corners {slow fast}
read_db $results/5_eco_clean.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ==========================================================================
# Fill
# ==========================================================================

# Every row is filled to its ends, taps kept in place. The placer fills
# beside each threshold flavour with that flavour's own fill cells, so
# the technology's RVT list is widened to LVT and SLVT.
set fill_cells {}
foreach name $tech(fill_cells) {
    foreach flavour {R L SL} {
        set candidate [regsub {_R$} $name _$flavour]
        if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
            lappend fill_cells $candidate
        }
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ==========================================================================
# Views
# ==========================================================================

write_db  $results/final.odb
write_def $results/final.def

# Taps, fill and decap cells have no logic and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/final.v

# ==========================================================================
# GDS
# ==========================================================================

# A run-time copy of the platform's KLayout technology, with every LEF by
# its full path. The kit's copy names one LEF relative to the DEF's
# folder, and a GDS streamed from elsewhere then loses its vias with only
# a warning.
set channel [open $tech(klayout) r]
set layout_tech [read $channel]
close $channel
set lefs [join [lmap file $tech(lef) {string cat <lef-files> [file normalize $file] </lef-files>}] ""]
if {![regsub {<lef-files>.*?</lef-files>} $layout_tech $lefs layout_tech]} {
    error "finish: no LEF entry in $tech(klayout)"
}
set channel [open $results/final.lyt w]
puts -nonewline $channel $layout_tech
close $channel

# The kit has no layout for the SRAM macros, which stay empty cells
set env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$design(name) \
    -rd in_def=[file normalize $results/final.def] \
    -rd in_files=[join $tech(gds) " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $results/final.gds] \
    -rd tech_file=[file normalize $results/final.lyt] \
    -rd layer_map= \
    -r $env(FLOW_HOME)/util/def2stream.py >& $reports/6_gds.log

# ==========================================================================
# Shift mode timing
# ==========================================================================

# The routed parasitics serve, since fill joins no signal net. The timer
# passes no clock through a gate whose SE is held at 1, so this report
# covers only the registers on free clock nets. The clock tree stage
# repairs hold with scan_en free, which times all of them.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_eco_clean.spef
}
set groups [define_groups]
set channel [open $reports/6_shift_timing.txt w]
puts $channel "Routed timing, extracted parasitics, shift mode"
puts $channel ""
timing_table $channel $groups
close $channel
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/6_shift_timing.txt

# ==========================================================================
# Report
# ==========================================================================

set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr fill
    }
}
set census [cell_census $block]
set channel [open $reports/6_final.txt w]
puts $channel [format "%-24s %10d" cells [dict get $census cells]]
puts $channel [format "%-24s %10d" "spare cells and ties" [dict get $census spares]]
puts $channel [format "%-24s %10d" "fill and decap cells" $fill]
puts $channel [format "%-24s %10d" macros [dict get $census macros]]
puts $channel [format "%-24s %10.1f MB" "GDS" [expr {[file size $results/final.gds] / 1e6}]]
close $channel

set die [$block getDieArea]
set resolution [expr {[$die dx] / $units / 2400.0}]
set quiet {Nets/Power Nets/Ground}
set options [concat {*}[lmap control $quiet {list -display_option [list $control false]}]]
save_image -resolution $resolution {*}$options $reports/final.png

puts [exec cat $reports/6_final.txt]
puts [exec head -14 $reports/6_shift_timing.txt]
report_run finish
