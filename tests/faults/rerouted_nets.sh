#!/bin/bash
# Rerouted-net comparison on small DEF files
#
# Usage: tests/faults/rerouted_nets.sh
# The same routing must give no net, a moved wire one net, and a wire that is neither level nor upright a failure.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/rerouted_nets
work=$(mktemp -d)
status=0

# Run the comparison and check its last line and exit code
expect() {
    local label=$1 final=$2 code=$3 text=$4
    python3 "$root/eco/release-1.3/rerouted_nets.py" "$cases/start.def" "$cases/$final" \
        --released "$cases/released.txt" --report "$work/$label.rpt" > "$work/$label.log" 2>&1
    local got=$?
    if [ "$got" -eq "$code" ] && grep -q "$text" "$work/$label.log"; then
        echo "rerouted_nets_fault: ok   $label: exit $got, $(tail -n 1 "$work/$label.log")"
    else
        echo "rerouted_nets_fault: FAIL $label: exit $got, expected $code and '$text'"
        cat "$work/$label.log"
        status=1
    fi
}

expect same start.def 0 "0 nets with new routing"
expect moved moved.def 0 "1 nets with new routing"
expect diagonal diagonal.def 1 "FAIL diagonal wire in net n1"
rm -rf "$work"
exit $status
