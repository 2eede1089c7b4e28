#!/bin/bash
# Model check on a model without its TS_SYNC arc
#
# Usage: tests/faults/dropped_ts_arc.sh FINAL_DIR MODELS_DIR WORK_DIR
# The check must fail and name TS_SYNC, since flat timing times that port and the damaged model has no arc to it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
final_dir=$1
models_dir=$2
work=$3

fail() {
    echo "dropped_ts_arc: FAIL: $*" >&2
    exit 1
}

# Copy the models and remove the arc
rm -rf "$work" && mkdir -p "$work/models" "$work/check"
cp "$models_dir"/vitrel_dem_func_*.lib "$models_dir"/vitrel_dem_shift_*.lib "$work/models/"
damaged=$work/models/vitrel_dem_func_ss_100C_1v60.lib
python3 - "$damaged" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
pattern = r'(\n    pin\("TS_SYNC"\) \{\n(?:      (?!timing)[^\n]*\n)*)      timing\(\) \{\n.*?\n      \}\n'
damaged, count = re.subn(pattern, r'\1', text, count=1, flags=re.S)
if count != 1:
    sys.exit("no TS_SYNC timing group in " + path)
open(path, "w").write(damaged)
PYTHON
grep -A4 'pin("TS_SYNC")' "$damaged" | grep -q related_pin && fail "the TS_SYNC arc is still in $damaged"
echo "dropped_ts_arc: removed the TS_SYNC arc from $damaged"

# Run the check on the copy
cd "$root"
export CHECK_DIR=$work/check FINAL_DIR=$final_dir MODEL_DIR=$work/models
for mode in func shift; do
    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
        echo "$mode $corner"
    done
done | xargs -P 4 -n 2 sh -c 'CHECK_STEP=flat CHECK_MODE=$0 CHECK_CORNER=$1 sta -exit -no_init -no_splash scripts/check_models.tcl > $CHECK_DIR/flat_$0_$1.log 2>&1 \
    && CHECK_STEP=model CHECK_MODE=$0 CHECK_CORNER=$1 sta -exit -no_init -no_splash scripts/check_models.tcl > $CHECK_DIR/model_$0_$1.log 2>&1' \
    || fail "a timing session failed, logs in $work/check"
if CHECK_STEP=compare sta -exit -no_init -no_splash scripts/check_models.tcl > "$work/check/compare.log" 2>&1; then
    cat "$work/check/compare.log"
    fail "the check passed on a model without the TS_SYNC arc"
fi
cat "$work/check/compare.log"
grep -q "^no arc in the model for TS_SYNC (setup, func, ss_100C_1v60)" "$work/check/compare.log" \
    || fail "the check failed without naming the missing TS_SYNC arc"
echo "dropped_ts_arc: the check failed on the missing TS_SYNC arc, as it must"
