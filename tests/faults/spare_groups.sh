#!/bin/bash
# Spare cell check on good and bad spare groups
#
# Usage: tests/faults/spare_groups.sh FINAL_ODB WORK_DIR
# A copy of a final database without spares gets a spare group in every 160 um square that holds a register, which
# the check must pass at the plan's limits. It must fail the database without spares, the good copy with tighter
# limits, a copy with the groups around one register removed, a copy whose spare flop is clocked from a register's
# clock net and a copy in which a spare drives another.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
final_odb=$(realpath "$1")
work=$(realpath -m "$2")

fail() {
    echo "spare_groups: FAIL: $*" >&2
    exit 1
}

# Make the copies
rm -rf "$work" && mkdir -p "$work"
cd "$root"
for fault in none removed_group clocked output_used; do
    INPUT_ODB=$final_odb OUTPUT_DIR=$work/$fault SPARE_PITCH=160 SPARE_FAULT=$fault \
        openroad -exit -no_init -no_splash tests/faults/spare_copy.tcl > "$work/$fault.copy.log" 2>&1 \
        || fail "the $fault copy was not made, log in $work/$fault.copy.log"
    grep "^spare_copy:" "$work/$fault.copy.log" | sed 's/^/  /'
done

# Run the check and compare with what it must print
check() {
    local label=$1 odb=$2 status=$3 pattern=$4
    shift 4
    echo "spare_groups: $label"
    local result=0
    env CHECK_ODB="$odb" CHECK_REPORT="$work/$label.rpt" "$@" openroad -exit -no_init -no_splash scripts/check_spares.tcl \
        > "$work/$label.log" 2>&1 || result=$?
    grep -E "^(check_spares|ok|FAIL)" "$work/$label.log" | sed 's/^/  /'
    [ $result -eq $status ] || fail "the check ended with $result on $label, log in $work/$label.log"
    grep -qE "$pattern" "$work/$label.log" || fail "the check did not print '$pattern' on $label"
}
check good "$work/none/vitrel_dem.odb" 0 "^check_spares: all checks passed"
check no_spares "$final_odb" 1 "^FAIL  check_spares: no spare cells"
complete=$(sed -n 's/^ok    \([0-9]*\) complete groups.*/\1/p' "$work/good.log")
check fewer_groups_allowed "$work/none/vitrel_dem.odb" 1 "^FAIL  $complete complete groups of $complete numbered \(at least $((complete + 1))\)" \
    SPARE_MIN_GROUPS=$((complete + 1))
check shorter_distance "$work/none/vitrel_dem.odb" 1 "^FAIL  flop: [0-9]+ cells, worst [0-9.]+ um from .* \(at most 100.0\)" \
    SPARE_MAX_DISTANCE=100
check shorter_channel_distance "$work/none/vitrel_dem.odb" 1 "^FAIL  flop: worst [0-9.]+ um from .* inside a channel \(at most 100.0\)" \
    SPARE_MAX_CHANNEL_DISTANCE=100
check looser_distance "$work/none/vitrel_dem.odb" 1 "^FAIL  check_spares: SPARE_MAX_DISTANCE 250 is not a distance of at most" \
    SPARE_MAX_DISTANCE=250
check removed_group "$work/removed_group/vitrel_dem.odb" 1 "^FAIL  inv: [0-9]+ cells, worst [0-9.]+ um from .* \(at most 200.0\)"
check clocked "$work/clocked/vitrel_dem.odb" 1 "^FAIL  spare_00_flop/CLK is not on a tie net$"
check output_used "$work/output_used/vitrel_dem.odb" 1 "^FAIL  spare_00_inv/Y drives spare_00_used$"
echo "spare_groups: the check failed on every bad input and passed the good copy, as it must"
