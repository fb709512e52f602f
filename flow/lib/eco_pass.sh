#!/bin/bash
# ==========================================================================
# eco_pass.sh  Second ECO pass on the ECO-routed block
# ==========================================================================
# Usage: eco_pass.sh OPENROAD THREADS
#
# The first pass repairs on the detailed route's extraction, and the nets
# that it changes are estimated until its route. Run r22's first pass
# left 19 slew pins, most of them at its own new delay cells and
# repeaters, whose routed wires it had not seen. When the first pass
# leaves a miss (setup or hold below 0, a slew, capacitance, marker or
# antenna count above 0), this script keeps its results as 5_eco_1.*, runs
# the repair again on its routed block and extraction (eco.tcl with
# ECO_SOURCE=5_eco_1) and routes the changed nets (eco_route.sh).
#
# The second pass is kept only if no miss grows: the amount by which
# setup and hold miss 0 and each count. A figure within its limit in both
# passes is not a miss. Otherwise the first pass's block is restored, and
# the second pass's reports stay as 5_eco_2_*. The comparison is written
# to reports/5_eco_passes.txt. A missing or unreadable figure fails the
# stage.
set -u -o pipefail
openroad=$1
threads=$2
results=${FLOW_RESULTS:?}
reports=$results/reports
logs=$results/logs
table=$reports/5_eco_passes.txt

# One figure, the ECO column of the stage's timing report
figure() {
    local file=$1 label=$2 value
    value=$(awk -v label="$label" 'index($0, label) == 1 { print $NF; exit }' "$file")
    if ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "eco_pass.sh: no figure '$label' in $file" >&2
        return 1
    fi
    echo "$value"
}

labels=("setup WNS, slow (ps)" "hold WNS, fast (ps)" "max slew pins" "max capacitance pins" "router markers" "antenna nets")

# Misses of one timing report, one per label: the slack below 0 for the
# two slacks, the count for the rest
misses() {
    local file=$1 label value
    for label in "${labels[@]}"; do
        value=$(figure "$file" "$label") || return 1
        case $label in
            *WNS*) awk -v v="$value" 'BEGIN { printf "%.1f\n", (v < 0 ? -v : 0) }' ;;
            *)     echo "$value" ;;
        esac
    done
}

first=$(misses "$reports/5_eco_timing.txt") || exit 1
mapfile -t first_misses <<< "$first"
total=$(printf '%s\n' "${first_misses[@]}" | awk '{ s += $1 } END { print s + 0 }')
{
    echo "ECO passes: misses of each figure (slack below 0 in ps, or count)"
    echo ""
    printf "%-24s %10s %10s\n" figure "pass 1" "pass 2"
} > "$table"
if [ "$total" = "0" ]; then
    for i in "${!labels[@]}"; do
        printf "%-24s %10s %10s\n" "${labels[$i]}" "${first_misses[$i]}" "not run" >> "$table"
    done
    echo "" >> "$table"
    echo "second pass not run: the first pass left no miss" >> "$table"
    cat "$table"
    exit 0
fi

# Keep the first pass
for name in 5_eco.odb 5_eco.spef; do
    mv "$results/$name" "$results/${name/5_eco/5_eco_1}"
done
for name in 5_eco_timing.txt 5_eco_changes.txt 5_eco_cells.txt 5_eco_drc.rpt; do
    if [ -f "$reports/$name" ]; then
        mv "$reports/$name" "$reports/${name/5_eco/5_eco_1}"
    fi
done

echo "eco_pass.sh: second pass on the first pass's routed block"
ECO_SOURCE=5_eco_1 "$openroad" -exit -no_init -threads "$threads" flow/lib/eco.tcl > "$logs/5_eco_2.log" 2>&1 || {
    tail -40 "$logs/5_eco_2.log"; echo "eco_pass.sh: second repair failed"; exit 1; }
flow/lib/eco_route.sh "$openroad" "$threads" > "$logs/5_eco_2_route.log" 2>&1 || {
    tail -40 "$logs/5_eco_2_route.log"; echo "eco_pass.sh: second route failed"; exit 1; }

second=$(misses "$reports/5_eco_timing.txt") || exit 1
mapfile -t second_misses <<< "$second"
keep=1
for i in "${!labels[@]}"; do
    printf "%-24s %10s %10s\n" "${labels[$i]}" "${first_misses[$i]}" "${second_misses[$i]}" >> "$table"
    if awk -v a="${first_misses[$i]}" -v b="${second_misses[$i]}" 'BEGIN { exit !(b > a) }'; then
        keep=0
    fi
done
echo "" >> "$table"

if [ "$keep" = 1 ]; then
    echo "second pass kept: no miss grew" >> "$table"
else
    # The first pass's block goes back, and the second's reports stay
    for name in 5_eco_timing.txt 5_eco_changes.txt 5_eco_cells.txt 5_eco_drc.rpt; do
        if [ -f "$reports/$name" ]; then
            mv "$reports/$name" "$reports/${name/5_eco/5_eco_2}"
        fi
    done
    for name in 5_eco.odb 5_eco.spef; do
        mv "$results/$name" "$results/${name/5_eco/5_eco_2}"
        mv "$results/${name/5_eco/5_eco_1}" "$results/$name"
    done
    for name in 5_eco_timing.txt 5_eco_changes.txt 5_eco_cells.txt 5_eco_drc.rpt; do
        if [ -f "$reports/${name/5_eco/5_eco_1}" ]; then
            cp "$reports/${name/5_eco/5_eco_1}" "$reports/$name"
        fi
    done
    echo "second pass not kept: a miss grew; the first pass's block is restored" >> "$table"
fi
cat "$table"
