#!/bin/bash
# ==========================================================================
# eco_route.sh  Detailed route sessions of the ECO stage
# ==========================================================================
# Usage: eco_route.sh OPENROAD THREADS
#
# Runs flow/lib/eco_route.tcl until it routes the block. A session that
# exits with code 3 stopped with DRT-1231; its pin joins the stop list
# ($FLOW_RESULTS/5_eco_stops.txt) and the next session releases the nets
# around every listed pin. After ECO_ROUTE_TRIES sessions (6) that
# stopped, one last session routes the whole block (ECO_FULL_ROUTE=1).
# Any other failure, or a stop whose pin cannot be read, fails the stage.
set -u -o pipefail
openroad=$1
threads=$2
results=${FLOW_RESULTS:?}
tries=${ECO_ROUTE_TRIES:-6}
stops=$results/5_eco_stops.txt
session_log=$results/5_eco_route_session.log
rm -f "$stops"

session=0
while [ "$session" -lt "$tries" ]; do
    session=$((session + 1))
    echo "eco_route.sh: session $session, $(cat "$stops" 2>/dev/null | wc -l) stop pins"
    "$openroad" -exit -no_init -threads "$threads" flow/lib/eco_route.tcl 2>&1 | tee "$session_log"
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "eco_route.sh: routed in session $session"
        exit 0
    fi
    if [ "$status" -ne 3 ]; then
        echo "eco_route.sh: session $session failed with status $status"
        exit 1
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$session_log" | tail -1)
    if [ -z "$pin" ]; then
        echo "eco_route.sh: session $session stopped with DRT-1231 but no pin was read"
        exit 1
    fi
    if grep -qxF -- "$pin" "$stops" 2>/dev/null; then
        echo "eco_route.sh: the router stopped again at $pin after its nets were released"
        break
    fi
    echo "$pin" >> "$stops"
done

echo "eco_route.sh: routing the whole block again after $session sessions"
ECO_FULL_ROUTE=1 "$openroad" -exit -no_init -threads "$threads" flow/lib/eco_route.tcl
