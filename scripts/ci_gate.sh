#!/bin/bash
# Usage: ci_gate.sh BUILD_FOLDER PENDING_FILE
set -uo pipefail
build=$1
pending=$2
passed=0
failed=0

listed() {
    [ -f "$pending" ] && grep -q -E "^$1([[:space:]]|$)" "$pending"
}

judge() {
    local name=$1 ok=$2 key=$3 figure=$4
    if [ "$ok" = yes ]; then
        echo "ci: $name passed ($figure)"
        passed=$((passed + 1))
    elif [ -n "$key" ] && listed "$key"; then
        echo "ci: $name open, listed as $key ($figure)"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED ($figure)"
        failed=$((failed + 1))
    fi
}

# ROUTED DESIGN
log=$build/eco.log
if [ ! -f "$log" ]; then
    echo "ci: no log of the routed repair in $build"
    echo "0 passed, 1 failed"
    exit 1
fi

setup=$(grep "^worst slack max" "$log" | tail -1 | awk '{print $4}')
if [ -z "$setup" ]; then
    judge "setup slack" no "" "no figure in the log"
else
    ok=$(awk -v slack="$setup" 'BEGIN {print (slack >= 0) ? "yes" : "no"}')
    judge "setup slack" "$ok" "arnstadt_nat:slack" "$setup ps"
fi

hold=$(grep "^worst slack min" "$log" | tail -1 | awk '{print $4}')
if [ -z "$hold" ]; then
    judge "hold slack" no "" "no figure in the log"
else
    ok=$(awk -v slack="$hold" 'BEGIN {print (slack >= 0) ? "yes" : "no"}')
    judge "hold slack" "$ok" "arnstadt_nat:slack" "$hold ps"
fi

# The reports end with the violators of the slew, capacitance and fanout limits, on
# extracted wires, and a line that marks the end of that report.
over=$(awk '/^worst slack min/ {n = 0; seen = 1; ended = 0} seen && /VIOLATED/ {n++}
    seen && /^limit check ended/ {ended = 1} END {if (seen && ended) print n}' "$log")
if [ -z "$over" ]; then
    judge "slew and load limits" no "" "no report in the log"
else
    judge "slew and load limits" "$([ "$over" -eq 0 ] && echo yes || echo no)" "arnstadt_nat:electrical" "$over pins over"
fi

faults=$(grep -o "check_wiring: [0-9]* faults" "$log" | tail -1 | awk '{print $2}')
if [ -z "$faults" ]; then
    judge "unrouted nets" no "" "no wiring check in the log"
else
    judge "unrouted nets" "$([ "$faults" -eq 0 ] && echo yes || echo no)" "" "$faults wiring faults"
fi

drc=$build/eco_drc.rpt
if [ ! -f "$drc" ]; then
    judge "router DRC" no "" "no DRC report"
else
    markers=$(grep -c -i "violation type" "$drc")
    judge "router DRC" "$([ "$markers" -eq 0 ] && echo yes || echo no)" "arnstadt_nat:routing" "$markers markers"
fi

setup_report=$build/eco_setup.rpt
if [ ! -f "$setup_report" ]; then
    judge "constrained endpoints" no "" "no timing setup report"
else
    lines=$(grep -c -v -e '^[[:space:]]*$' "$setup_report")
    judge "constrained endpoints" "$([ "$lines" -eq 0 ] && echo yes || echo no)" "" "$lines report lines"
fi

# SUPPLIES
# The fill stage checks both supply nets once every cell is in.
finish_log=$build/finish.log
for net in VDD VSS; do
    if [ ! -f "$finish_log" ]; then
        judge "supply $net" no "" "no finish log"
    elif grep -q "All shapes on net $net are connected" "$finish_log"; then
        judge "supply $net" yes "" "connected"
    else
        judge "supply $net" no "" "no connection check in the finish log"
    fi
done

# CHECKS RUN BESIDE EACH OTHER
# The sign-off's own runs stand open only through signoff/pending, which they read
# themselves, so they have no key here. A missing status counts as a failure.
for check in bench early floorplan equivalence; do
    status=$(cat "$build/ci_$check.status" 2>/dev/null)
    key=""
    [ "$check" = equivalence ] && key=equivalence
    case $status in
        pass) judge "$check" yes "" "done" ;;
        fail) judge "$check" no "$key" "see its log" ;;
        error) judge "$check" no "" "ended without its report" ;;
        *) judge "$check" no "" "not run" ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
