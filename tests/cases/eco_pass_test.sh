#!/bin/bash
# ==========================================================================
# eco_pass_test.sh  Decisions of flow/lib/eco_pass.sh on written inputs
# ==========================================================================
# Runs the second-pass script with a stand-in for openroad that writes a
# second-pass timing report, and checks four cases: a first pass without
# a miss (no second pass), a second pass that removes the slew pins (kept),
# one that also loses hold (the first pass restored), and a report without
# one of its figures (the script fails).
set -u -o pipefail
cd "$(dirname "$0")/../.."
input=tests/cases/eco_pass_timing.txt
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Stand-in for openroad: the repair does nothing, and the route writes the
# first pass's report with the slew pin count and hold slack of the case
cat > "$work/openroad" <<'EOF'
#!/bin/bash
case "$*" in
    *eco_route.tcl*)
        sed -e "s/^\(max slew pins *[0-9]* *\)[0-9]*$/\1$SLEW2/" \
            -e "s/^\(hold WNS, fast (ps) *[-0-9.]* *\)[-0-9.]*$/\1$HOLD2/" \
            "$FLOW_RESULTS/reports/5_eco_1_timing.txt" > "$FLOW_RESULTS/reports/5_eco_timing.txt"
        echo second > "$FLOW_RESULTS/5_eco.odb"
        echo second > "$FLOW_RESULTS/5_eco.spef" ;;
esac
exit 0
EOF
chmod +x "$work/openroad"

# case NAME REPORT SLEW2 HOLD2 EXPECTED_STATUS EXPECTED_BLOCK
case_run() {
    local name=$1 report=$2 slew=$3 hold=$4 status=$5 block=$6 got
    rm -rf "$work/results"
    mkdir -p "$work/results/reports" "$work/results/logs"
    cp "$report" "$work/results/reports/5_eco_timing.txt"
    echo first > "$work/results/5_eco.odb"
    echo first > "$work/results/5_eco.spef"
    FLOW_RESULTS=$work/results SLEW2=$slew HOLD2=$hold \
        flow/lib/eco_pass.sh "$work/openroad" 1 > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -ne "$status" ] || { [ "$status" -eq 0 ] && [ "$(cat "$work/results/5_eco.odb")" != "$block" ]; }; then
        echo "eco_pass_test: $name: FAIL (status $got, block $(cat "$work/results/5_eco.odb" 2>/dev/null))"
        cat "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "eco_pass_test: $name: pass"
    fi
}

sed -e 's/^\(max slew pins *[0-9]* *\)[0-9]*$/\10/' "$input" > "$work/clean.txt"
grep -v '^router markers' "$input" > "$work/broken.txt"

case_run no_miss          "$work/clean.txt"  0  3.9  0 first
case_run slew_fixed       "$input"           0  3.9  0 second
case_run hold_lost        "$input"           0 -2.0  0 first
case_run missing_figure   "$work/broken.txt" 0  3.9  1 first

if [ "$failures" -ne 0 ]; then
    echo "eco_pass_test: $failures of 4 cases failed"
    exit 1
fi
echo "eco_pass_test: 4 of 4 cases pass"
