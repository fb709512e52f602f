#!/usr/bin/env bash
# ==========================================================================
# xcheck.sh  Four-state check of the outputs after reset
# ==========================================================================

set -u

# Optional RTL directory in place of rtl/, and seed
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${1:-$root/rtl}")
seed=${2:-1}
work=$root/build/xcheck
log=$work/xcheck.log

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "cell models not found: $cell_models"
[ -d "$rtl_dir" ] || fail "RTL directory not found: $rtl_dir"

mkdir -p "$work"
sources=$work/sources.f

python3 - "$root" "$rtl_dir" "$cell_models" > "$sources" <<'EOF' || fail "design.json not read"
import json, os, sys
root, rtl_dir, cells = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
print(os.path.join(root, "tests/cases/xcheck_tb.sv"))
for name in design["files"]:
    if name.startswith("rtl/"):
        print(os.path.join(rtl_dir, name[len("rtl/"):]))
    else:
        print(os.path.join(root, name))
for name in design["macros"]:
    print(os.path.join(root, "macros", name + ".v"))
print(cells)
EOF

while read -r file; do
    [ -f "$file" ] || fail "source not found: $file"
done < "$sources"

# --------------------------------------------------------------------------
# Compile
# --------------------------------------------------------------------------
iverilog -V 2>&1 | head -n 1

# The cell models carry specify paths that Icarus does not support, and the
# RTL has constant selects in always_comb; both only print a "sorry" note.
iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" -c "$sources" > "$work/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" \
        -e "sorry: constant selects in always_\* processes" "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus could not compile the design (see $work/compile.log)"

# --------------------------------------------------------------------------
# Simulate
# --------------------------------------------------------------------------
timeout 600 vvp -n "$work/xcheck.vvp" "+seed=$seed" > "$log" 2>&1
status=$?
cat "$log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
grep -q "XCHECK FAIL" "$log" && fail "unknown outputs after reset"
[ "$(grep -v '^$' "$log" | grep -v '\$finish called' | tail -n 1)" = "XCHECK PASS" ] \
    || fail "no pass line in $log"

echo "XCHECK PASS"
