#!/bin/bash
# Clock report and hold-closure session with spare flops
#
# Usage: tests/faults/spare_clock.sh FINAL_DIR WORK_DIR
# Copies of a final database without spares get four spare groups with tied inputs. The clock report and the
# hold-closure session in func mode at ss_100C_1v60 must pass the good copy and report four spare flops left out.
# They must fail a copy whose spare flop is clocked from a register's clock net, a copy whose tied flop lacks the
# spare prefix, and a copy in which a register's clock pin is moved onto a tie net.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
final_dir=$(realpath "$1")
work=$(realpath -m "$2")
corner=ss_100C_1v60
views_dir=${VIEWS_DIR:-$root/build/vitrel_dem/views}
copies="good clocked unnamed tied_register"

fail() {
    echo "spare_clock: FAIL: $*" >&2
    exit 1
}

# Make each copy with the parasitics of its new nets appended
rm -rf "$work" && mkdir -p "$work"
cd "$root"
for copy in $copies; do
    fault=$copy
    [ "$copy" = good ] && fault=none
    INPUT_ODB=$final_dir/vitrel_dem.odb OUTPUT_DIR=$work/$copy SPARE_PITCH=400 SPARE_LIMIT=4 SPARE_FAULT=$fault \
        openroad -exit -no_init -no_splash tests/faults/spare_copy.tcl > "$work/$copy.copy.log" 2>&1 \
        || fail "the $copy copy was not made, log in $work/$copy.copy.log"
    grep "^spare_copy:" "$work/$copy.copy.log" | sed 's/^/  /'
    cat "$final_dir/vitrel_dem_$corner.spef" "$work/$copy/spare_nets.spef" > "$work/$copy/vitrel_dem_$corner.spef"
    cp "$final_dir/hold_buffers.txt" "$work/$copy/"
done

# Run both checks on every copy, four sessions at once
for copy in $copies; do
    echo "clock $copy"
    echo "hold $copy"
done | xargs -P 4 -n 2 sh -c '
    copy_dir='"$work"'/$1
    if [ "$0" = clock ]; then
        CHECK_ODB=$copy_dir/vitrel_dem.odb CHECK_SPEF=$copy_dir/vitrel_dem_'"$corner"'.spef CHECK_CORNER='"$corner"' \
            CHECK_MODE=func CHECK_REPORT=$copy_dir/clocks.rpt VIEWS_DIR='"$views_dir"' \
            openroad -exit -no_init -no_splash scripts/clock_report.tcl > $copy_dir/clock.log 2>&1
    else
        mkdir -p $copy_dir/hold
        HOLD_STEP=session HOLD_MODE=func HOLD_CORNER='"$corner"' RUN_LABEL=spare HOLD_DIR=$copy_dir/hold \
            FINAL_DIR=$copy_dir VIEWS_DIR='"$views_dir"' \
            openroad -exit -no_init -no_splash scripts/hold_closure.tcl > $copy_dir/hold.log 2>&1
    fi
    echo "exit $?" >> $copy_dir/$0.log
    exit 0'

# Compare each session with what it must print
expect() {
    local copy=$1 check=$2 status=$3 pattern=$4
    local log=$work/$copy/$check.log
    echo "spare_clock: $check, $copy copy"
    grep -E "^(clock_report|hold_closure|ok|FAIL)" "$log" | grep -vE "^(ok  |clock_report: slack)" | sed 's/^/  /'
    tail -n 1 "$log" | grep -q "^exit $status$" || fail "$check ended with '$(tail -n 1 "$log")' on the $copy copy, log in $log"
    grep -qE "$pattern" "$log" || fail "$check did not print '$pattern' on the $copy copy, log in $log"
}
expect good clock 0 "^ok    0 of 4 spare flops on a clock net or clocked in timing$"
expect good hold 0 "^hold_closure: left out 4 spare flops"
expect clocked clock 1 "^FAIL  spare_00_flop/CLK is on the clock net "
expect clocked hold 1 "^FAIL  hold_closure: 1 of 4 spare flops on a clock net or clocked in timing, first spare_00_flop/CLK"
expect unnamed clock 1 "^FAIL  1 flops hang on no tree as registers, for example extra_00_flop \(sky130_fd_sc_hd__dfrtp_2\)$"
expect unnamed hold 1 "^FAIL  hold_closure: [0-9]+ of [0-9]+ registers found on the four clock trees, for example extra_00_flop"
expect tied_register clock 1 "^FAIL  1 flops hang on no tree as registers, for example "
expect tied_register hold 1 "^FAIL  hold_closure: [0-9]+ of [0-9]+ registers found on the four clock trees, for example "
echo "spare_clock: both checks failed on the three bad copies and passed the good one, as they must"
