#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh  Scan shift simulation of a placed netlist
# ==========================================================================

set -u

# Database, work directory and seed
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-}")
work=$(realpath -m "${2:-$root/build/checks/scan_shift}")
seed=${3:-1}

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

# ==========================================================================
# Tools and inputs
# ==========================================================================

for tool in openroad iverilog vvp timeout sed python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${1:-}" ] || fail "no database given"
[ -f "$database" ] || fail "$database not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
groups="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101"
for group in $groups; do
    [ -f "$kit/asap7sc7p5t_$group.v" ] || fail "cell models not found: $kit/asap7sc7p5t_$group.v"
done
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") \
    || fail "design.json not read"
models=""
for macro in $macros; do
    [ -f "$root/macros/$macro.v" ] || fail "macro model not found: macros/$macro.v"
    models="$models $root/macros/$macro.v"
done
bench=$root/tests/cases/scan_shift_tb.sv
[ -f "$bench" ] || fail "bench not found: $bench"

# The work directory is emptied first, so it must lie under build/, be
# new or empty, or carry the mark of an earlier run of this script
case "$work" in
    "$(realpath -m "$root/build")"/*) ;;
    *)
        if [ -e "$work" ]; then
            [ -d "$work" ] || fail "work directory $work is not a directory"
            [ -z "$(ls -A "$work")" ] || [ -f "$work/.scan_shift" ] \
                || fail "work directory $work holds files that no scan shift wrote"
        fi
        ;;
esac
rm -rf "$work"
mkdir -p "$work"
touch "$work/.scan_shift"

# ==========================================================================
# Netlist and chains
# ==========================================================================

# Each chain is traced from scan_in through buffers and inverters to one
# scan input, and on from each flop's QN, to its scan_out. The trace gives
# the expected length and inversion, and the simulation decides.
cat > "$work/chains.tcl" <<'EOF'
read_db $env(SCAN_DB)
set block [ord::get_db_block]
set work  $env(SCAN_WORK)

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}

# Verilog forbids a cell and a net of one name, which the database allows,
# so such cells are renamed in this session before the netlist is written
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
if {$renamed > 0} {
    puts "scan_shift: $renamed cells share a net's name, renamed in the simulated netlist"
}
write_verilog -remove_cells $physical $work/netlist.v

# Nets of the scan enable tree, from the port through buffers only
set enable_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
        continue
    }
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

# A scan output's AND gate with the scan enable passes the chain in shift
proc gated_by_enable {inst iterm} {
    global enable_nets
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"
            && [dict exists $enable_nets [[$other getNet] getName]]} {
            return 1
        }
    }
    return 0
}

# Scan loads reached from a net, each with the inverters passed on the way
proc scan_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    set seen  [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend loads [list port [$port getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend loads [list flop $inst $inverted]
                continue
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set step 0
            } elseif {[regexp {^AND2} $master] && [gated_by_enable $inst $iterm]} {
                set step 0
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list [$output getNet] [expr {$inverted + $step}]]
                }
            }
        }
    }
    return $loads
}

set chains [open $work/chains.txt w]
set order  [open $work/chain_order.txt w]
set broken 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        puts "scan_shift: FAIL scan_in\[$chain\] not found"
        exit 1
    }
    set net [$port getNet]
    set flops 0
    set stages 0
    set seen [dict create]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "scan_shift: chain $chain has [llength $loads] scan loads after $flops flops"
            incr broken
            break
        }
        lassign [lindex $loads 0] kind object inverted
        incr stages $inverted
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "scan_shift: chain $chain ends on $object"
                incr broken
            }
            break
        }
        if {[dict exists $seen [$object getName]]} {
            puts "scan_shift: chain $chain loops at [$object getName]"
            incr broken
            break
        }
        dict set seen [$object getName] 1
        incr flops
        incr stages
        puts $order "$chain $flops [$object getName]"
        set net [[$object findITerm QN] getNet]
    }
    puts $chains "$chain $flops $stages"
}
close $chains
close $order
exit [expr {$broken > 0}]
EOF

echo "scan_shift: tracing the chains of $database"
env SCAN_DB="$database" SCAN_WORK="$work" timeout 1200 \
    openroad -exit -no_init -threads 1 "$work/chains.tcl" > "$work/chains.log" 2>&1
status=$?
grep "^scan_shift:" "$work/chains.log"
[ $status -eq 0 ] || fail "chain trace ended with status $status (see $work/chains.log)"
[ -s "$work/netlist.v" ] || fail "no netlist written"
[ "$(wc -l < "$work/chains.txt")" -eq 16 ] || fail "chain file does not hold 16 chains"

# ==========================================================================
# Cell models
# ==========================================================================

# The kit's models are RVT only, and the flavours share their function, so
# each is renamed for LVT and SLVT at run time. Flop outputs get 10 ps to
# avoid a race: with a zero-delay clock tree, a flop whose clock passes
# more buffers would otherwise see its neighbour's new output.
cells=$work/cells.v
: > "$cells"
for flavour in R L SL; do
    for group in $groups; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
            "$kit/asap7sc7p5t_$group.v" >> "$cells"
    done
done
grep -q "buf #0.01 (QN" "$cells" || fail "flop outputs not found in the cell models"

# ==========================================================================
# Compile and simulate
# ==========================================================================

# Specify paths with ifnone only print a "sorry" note in Icarus
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$bench" "$work/netlist.v" "$cells" $models > "$work/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus could not compile the netlist (see $work/compile.log)"

timeout 1800 vvp -n "$work/scan_shift.vvp" "+chains=$work/chains.txt" "+seed=$seed" > "$work/simulation.log" 2>&1
status=$?
grep -e "^chain" -e "^SCAN SHIFT" "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $work/simulation.log)"
[ "$(grep -c '^chain' "$work/simulation.log")" -eq 16 ] || fail "not every chain reported"
[ "$(grep '^SCAN SHIFT' "$work/simulation.log" | tail -n 1)" = "SCAN SHIFT PASS" ] || fail "chains do not shift as traced"

echo "scan_shift: pass (16 chains shifted, seed $seed)"
