#!/bin/bash
# ==========================================================================
# verdict_test.sh  The summary rule of make signoff on written summaries
# ==========================================================================
# Runs 'make signoff-verdict' on summaries written here: one that passes
# (sign-off's verdict line as it prints it, and every own check PASS), and
# failing ones: sign-off FAIL, OPEN or PARTIAL, an own check that fails, a
# line that is neither, a bare verdict without its counts, an empty
# summary and none at all.
set -u -o pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
checks="scan-shift xcheck check-vt check-utilization check-clock-cells check-rc check-margin"

# summary VERDICT [CHECK=RESULT]: a summary with every own check PASS
# except those given
summary() {
    local verdict=$1 check result
    shift
    echo "signoff: $verdict"
    for check in $checks; do
        result=PASS
        for given in "$@"; do
            [ "${given%%=*}" = "$check" ] && result=${given#*=}
        done
        echo "$check: $result"
    done
}

# case NAME EXPECTED_STATUS: judges $work/NAME/summary.txt
case_run() {
    local name=$1 expected=$2 status
    make --no-print-directory -s signoff-verdict SIGNOFF_OUT="$work/$name" > "$work/$name.log" 2>&1
    status=$?
    if { [ "$expected" = 0 ] && [ $status -eq 0 ]; } || { [ "$expected" = 1 ] && [ $status -ne 0 ]; }; then
        echo "verdict_test: pass $name (status $status)"
    else
        echo "verdict_test: FAIL $name: status $status, expected $expected"
        cat "$work/$name.log"
        failures=$((failures + 1))
    fi
}

pass_line="SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record"
for name in pass fail open partial own_fail stray bare empty; do
    mkdir -p "$work/$name"
done
summary "$pass_line" > "$work/pass/summary.txt"
summary "SIGNOFF FAIL larkspur_ren: 27 passed; failed: slack" > "$work/fail/summary.txt"
summary "SIGNOFF OPEN larkspur_ren: 27 passed; open: slack" > "$work/open/summary.txt"
summary "SIGNOFF PARTIAL larkspur_ren: 3 passed" > "$work/partial/summary.txt"
summary "$pass_line" check-margin=FAIL > "$work/own_fail/summary.txt"
{ summary "$pass_line"; echo "check-rc: skipped"; } > "$work/stray/summary.txt"
summary "SIGNOFF PASS" > "$work/bare/summary.txt"
: > "$work/empty/summary.txt"
mkdir -p "$work/missing"

case_run pass 0
case_run fail 1
case_run open 1
case_run partial 1
case_run own_fail 1
case_run stray 1
case_run bare 1
case_run empty 1
case_run missing 1

if [ $failures -ne 0 ]; then
    echo "verdict_test: $failures case(s) failed"
    exit 1
fi
echo "verdict_test: 9 cases passed"
