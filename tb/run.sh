#!/usr/bin/env bash
# ==========================================================================
# run.sh  Build the testbench with Verilator and run its tests
# ==========================================================================
# Usage: tb/run.sh [plusargs entry ...]   (default: every entry of design.json)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/sim
mkdir -p "$build"

# sources
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module larkspur_ren_tb -Mdir "$build" \
  $rtl macros/*.v "$cells" $bench > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

# runs
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")
fi

status=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vlarkspur_ren_tb" $entry +period_ns=1.25 > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1 || true)
  [ "$verdict" = "BENCH PASS" ] || status=1
  printf '%-28s %-12s %6.2f s\n' "$name" "${verdict:-NO VERDICT}" "$seconds"
done
exit $status
