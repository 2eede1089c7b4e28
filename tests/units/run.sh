#!/bin/bash
# Unit testbenches
#
# Usage: tests/units/run.sh [--src DIR] [UNIT...]
# DIR holds the rtl/ and tb/ to build from instead of the project's own, and
# adds ring_handshake to the default units.
# An overload run passes only when the RTL's own assertion stops it, which
# shows that the assertions are compiled in.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units
src=
if [ "${1:-}" = --src ]; then
    src=$(cd "${2:?--src needs a directory}" && pwd) || exit 1
    shift 2
fi
cd "$root" || exit 1

common=(tests/units/common/kit_cells.sv tests/units/common/unit_pkg.sv)
declare -A sources
sources[traceback]="rtl/clock_gate.sv rtl/sram_256x32.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv rtl/acs_array.sv rtl/traceback.sv tests/units/traceback/traceback_tb.sv"
sources[branch_metric]="rtl/clock_gate.sv rtl/branch_metric.sv tests/units/branch_metric/branch_metric_tb.sv"
sources[deinterleaver]="rtl/clock_gate.sv rtl/deinterleaver.sv tests/units/deinterleaver/deinterleaver_tb.sv"
sources[frame_carrier]="rtl/clock_gate.sv rtl/sram_256x32.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv rtl/frame_sync.sv rtl/carrier_recovery.sv tests/units/frame_carrier/frame_carrier_tb.sv"
sources[front_end]="rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_reset.sv rtl/adc_capture.sv rtl/sample_fifo.sv rtl/rrc_filter.sv rtl/timing_recovery.sv tests/units/front_end/front_end_tb.sv"
sources[ring_handshake]="rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_interface.sv rtl/registers.sv tests/units/ring_handshake/ring_handshake_tb.sv"

# Runs: unit, name, expected outcome, plusargs
runs=(
    "traceback|qpsk78_rate106_clean|pass|+code=5 +rate=1.06 +jitter=0.5"
    "traceback|qpsk78_rate106_noise|pass|+code=5 +rate=1.06 +jitter=0.5 +esn0=6.5 +seed=2"
    "traceback|tc8psk_noise|pass|+code=6 +rate=1.0 +jitter=0.5 +esn0=9 +slots=16 +seed=3"
    "traceback|qpsk78_rate108_overload|assertion|+code=5 +rate=1.08 +jitter=0.5"
    "branch_metric|modes|pass|+test=modes"
    "branch_metric|spacing_seed1|pass|+test=spacing +seed=1"
    "branch_metric|spacing_seed2|pass|+test=spacing +seed=2"
    "branch_metric|half_ready|pass|+test=half"
    "branch_metric|qpsk78_half_ready_overload|assertion|+test=overload"
    "front_end|plus100ppm|pass|+ppm=100 +seed=1"
    "front_end|minus100ppm|pass|+ppm=-100 +seed=2"
    "deinterleaver|restarts|pass|+seed=1"
    "frame_carrier|acquire|pass|+test=acquire +seed=1"
    "frame_carrier|acquire_every_cycle|pass|+test=acquire +spacing=1 +seed=2"
    "frame_carrier|candidate|pass|+test=candidate +seed=3"
    "ring_handshake|ring_reset|pass|+test=ring_reset"
    "ring_handshake|ring_reset_slow|pass|+test=ring_reset +crossing=12"
    "ring_handshake|ring_reset_skew|pass|+test=ring_reset +skew=1 +seed=1"
    "ring_handshake|core_reset|pass|+test=core_reset"
    "ring_handshake|core_reset_slow|pass|+test=core_reset +crossing=12"
    "ring_handshake|core_reset_skew|pass|+test=core_reset +skew=1 +seed=2"
)

units=("$@")
if [ "${#units[@]}" -eq 0 ]; then
    units=(traceback branch_metric front_end deinterleaver frame_carrier)
    [ -n "$src" ] && units+=(ring_handshake)
fi

passed=0
failed=0
failures=()

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$2")
    fi
}

if ! command -v verilator > /dev/null; then
    echo "units: FAIL: verilator not found"
    echo "units: 0 passed, ${#units[@]} failed"
    exit 1
fi

echo "units: $(verilator --version)"
[ -n "$src" ] && echo "units: rtl/ and tb/ from $src"

# Build the testbenches, four at a time with one compile job each
build_unit() {
    local unit=$1
    local work=$build/$unit
    rm -rf "$work"
    mkdir -p "$work"
    local start=$SECONDS
    local files=()
    local file
    # shellcheck disable=SC2086
    for file in ${sources[$unit]}; do
        case $file in
            rtl/* | tb/*) files+=("${src:+$src/}$file") ;;
            *) files+=("$file") ;;
        esac
    done
    if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 \
            --top-module "${unit}_tb" -Mdir "$work/obj" -o "${unit}_sim" \
            "${common[@]}" "${files[@]}" > "$work/build.log" 2>&1; then
        echo "units: $unit: built in $((SECONDS - start)) s"
    else
        grep -m 10 "%Error" "$work/build.log"
        echo "units: $unit: the testbench did not build (log in $work/build.log)"
    fi
}

running=0
for unit in "${units[@]}"; do
    [ -n "${sources[$unit]:-}" ] || continue
    echo "units: $unit: building"
    build_unit "$unit" &
    running=$((running + 1))
    if [ "$running" -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

for unit in "${units[@]}"; do
    if [ -z "${sources[$unit]:-}" ]; then
        echo "units: $unit: FAIL, no such unit testbench"
        record fail "$unit"
        continue
    fi
    work=$build/$unit
    if [ ! -x "$work/obj/${unit}_sim" ]; then
        echo "units: $unit: FAIL, the testbench did not build (log in $work/build.log)"
        record fail "$unit build"
        continue
    fi

    # Run each setting
    for entry in "${runs[@]}"; do
        IFS='|' read -r run_unit name outcome plusargs <<< "$entry"
        [ "$run_unit" = "$unit" ] || continue
        log=$work/$name.log
        echo "units: $unit $name: running $plusargs"
        start=$EPOCHREALTIME
        status=0
        # shellcheck disable=SC2086
        timeout 120 "$work/obj/${unit}_sim" $plusargs > "$log" 2>&1 || status=$?
        seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
        grep "^$unit: " "$log" | grep -v "ERROR" | sed 's/^/    /'
        grep -m 10 "ERROR\|%Error" "$log" | sed 's/^/    /'
        if [ "$outcome" = pass ]; then
            if [ "$status" -eq 0 ] && grep -q "^$unit: PASS$" "$log" && ! grep -q "%Error\|ERROR\|FAIL" "$log"; then
                echo "units: $unit $name: PASS in $seconds s"
                record pass
            else
                echo "units: $unit $name: FAIL in $seconds s, exit $status (log in $log)"
                record fail "$unit $name"
            fi
        else
            if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "Assertion failed.*$unit: " "$log"; then
                echo "units: $unit $name: PASS in $seconds s, stopped by the unit's assertion as required"
                record pass
            else
                echo "units: $unit $name: FAIL in $seconds s, exit $status without the unit's assertion (log in $log)"
                record fail "$unit $name"
            fi
        fi
    done
done

for failure in "${failures[@]}"; do
    echo "units: failed: $failure"
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
