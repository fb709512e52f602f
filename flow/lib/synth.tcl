# ==========================================================================
# synth.tcl  Flat synthesis at the slow corner
# ==========================================================================

yosys -import
package require json
set start [clock milliseconds]

foreach {name value} {
    DESIGN_JSON    design.json
    BLOCK_DIR      flow/larkspur_ren
    TECH_TCL       build/flow/tech/tech.tcl
    SYNTH_NETLIST  build/flow/larkspur_ren/1_synth.v
    SYNTH_REPORTS  build/flow/larkspur_ren/reports
    FLOW_THREADS   4
} {
    if {![info exists env($name)] || $env($name) eq ""} {
        set env($name) $value
    }
}
source $env(TECH_TCL)
source $env(BLOCK_DIR)/margins.tcl
file mkdir $env(SYNTH_REPORTS) [file dirname $env(SYNTH_NETLIST)]

# Design and target period
set channel [open $env(DESIGN_JSON) r]
set design  [json::json2dict [read $channel]]
close $channel
set top     [dict get $design top]
set period  [expr {round(1000 * [dict get [lindex [dict get $design clocks] 0] period_ns])}]
set target  [expr {$period - $margin(synthesis)}]
log "synth: $top at $target ps ($period ps less $margin(synthesis) ps)"

# ==========================================================================
# Read
# ==========================================================================

# Cells and macros as black boxes
foreach file [concat $tech(lib_synthesis) $tech(lib_macros)] {
    read_liberty -lib -overwrite $file
}

read_slang -D SYNTHESIS --ignore-assertions --threads $env(FLOW_THREADS) --top $top {*}[dict get $design files]
# Initial values have no meaning in silicon
setattr -unset init
hierarchy -check -top $top

# ==========================================================================
# Generic synthesis
# ==========================================================================

# Parallel-prefix carries, and no full-adder cells
synth -top $top -flatten -noabc -extra-map $env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops named after the registers they hold, for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# ==========================================================================
# Mapping
# ==========================================================================

set dont_use {}
foreach name [concat $tech(dont_use) $tech(hold_cells)] {
    lappend dont_use -dont_use $name
}

# Flops on LVT DFFHQN, swapped for scan flops after placement
dfflibmap -liberty [lsearch -inline $tech(lib_synthesis) *SEQ_LVT*] {*}$dont_use
opt

setundef -zero

# Logic restructured and mapped for delay against the target, LVT and RVT
set liberty {}
foreach file $tech(lib_synthesis) {
    lappend liberty -liberty $file
}
set constraints $env(SYNTH_REPORTS)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 3.0"
close $channel
set restructure " &st; &syn2; &if -g -K 6; &synch2; &nf {D};"
set script "strash; &get -n; &st; &dch; &nf {D};[string repeat $restructure 5]"
append script " &put; buffer -c; topo; stime -c; upsize {D} -c; dnsize {D} -c; stime -p"
abc -script +$script {*}$liberty {*}$dont_use -D $target -constr $constraints

# Constants and port-to-port wires
opt_clean -purge
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf BUFx2_ASAP7_75t_R A Y
splitnets
opt_clean -purge
check -assert -mapped

# ==========================================================================
# Write
# ==========================================================================

write_verilog -noattr -noexpr -nohex -nodec $env(SYNTH_NETLIST)

foreach file $tech(lib_macros) {
    lappend liberty -liberty $file
}
tee -q -o $env(SYNTH_REPORTS)/synth_area.txt stat {*}$liberty

# Cell counts and area by class
set classes {
    flops        {t:DFF* t:SDF*}
    clock_gates  {t:ICG*}
    macros       {t:fake*}
    ties         {t:TIE*}
    buffers      {t:BUF*}
    inverters    {t:INV*}
    logic        {t:* t:DFF* %d t:SDF* %d t:ICG* %d t:fake* %d t:TIE* %d t:BUF* %d t:INV* %d}
    total        {t:*}
    LVT          {t:*_ASAP7_75t_L}
    RVT          {t:*_ASAP7_75t_R}
    SLVT         {t:*_ASAP7_75t_SL}
}
foreach {class selection} $classes {
    set text [tee -q -s result.string stat {*}$liberty {*}$selection]
    set count($class) 0
    set area($class)  0.0
    regexp {\n\s+([0-9]+)\s+\S+\s+cells\n} $text -> count($class)
    regexp {Chip area for module '[^']+': ([0-9.]+)} $text -> area($class)
}
if {$count(total) == 0} {
    error "synth: no cells counted"
}

set channel [open /proc/self/status r]
regexp {VmHWM:\s+([0-9]+) kB} [read $channel] -> peak
close $channel
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set channel [open $env(SYNTH_REPORTS)/synth_cells.txt w]
puts $channel "Synthesis of $top at $target ps, slow corner"
puts $channel ""
puts $channel [format "%-12s %8s %12s" class cells "area (um2)"]
foreach class {flops clock_gates macros ties buffers inverters logic total} {
    puts $channel [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
}
puts $channel ""
foreach class {LVT RVT SLVT} {
    puts $channel [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
}
puts $channel ""
puts $channel [format "%-12s %8.1f s" "run time" $seconds]
puts $channel [format "%-12s %8.0f MB (Yosys process, ABC runs apart)" "peak memory" [expr {$peak / 1024.0}]]
close $channel
log [exec cat $env(SYNTH_REPORTS)/synth_cells.txt]
