#!/bin/bash
# Metal-only fix qualification
#
# Usage: eco/metal-only/qualify.sh FINAL_DIR VIEWS_DIR WORK_DIR
# FINAL_DIR is release 1.3's final folder, VIEWS_DIR holds the SRAM LEF copies that its layout was made with.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
final_dir=$(realpath "$1")
views_dir=$(realpath "$2")
work=$(realpath -m "$3")
config=eco/metal-only/vitrel_dem-metal-only.toml
spare_group=${SPARE_GROUP:-27}
spare_kind=${SPARE_KIND:-inv}
spare_pin=${SPARE_PIN:-A}
route_layers=${ROUTE_LAYERS:-met1-met2}

fail() {
    echo "metal_only: FAIL: $*" >&2
    exit 1
}

# Check the tools and inputs
for tool in openroad python3 signoff; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
[ "$(basename "$final_dir")" = final ] || fail "$final_dir is not a final folder, which the configuration's start needs"
for file in "$final_dir/vitrel_dem.odb" "$final_dir/vitrel_dem.def" "$(dirname "$final_dir")/design.json"; do
    [ -f "$file" ] || fail "$file is missing"
done
lefs="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
for master in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    [ -f "$views_dir/$master.antenna.lef" ] || fail "$views_dir/$master.antenna.lef is missing"
    lefs="$lefs $views_dir/$master.antenna.lef"
done
rm -rf "$work" && mkdir -p "$work"
cd "$root"

# Run one step with its log, and print its own lines and time
step() {
    local label=$1
    shift
    local start=$SECONDS
    "$@" > "$work/$label.log" 2>&1 || { tail -n 20 "$work/$label.log"; fail "$label failed, log in $work/$label.log"; }
    grep -E "^[a-z_]+: |^(PASS|FAIL|ERROR) +[a-z]+ |^ +(fail|error) " "$work/$label.log" | grep -v ": reading " | sed 's/^/  /' || true
    echo "metal_only: $label took $((SECONDS - start)) s"
}

# Build a database from a DEF
build() {
    local def=$1 dir=$2
    mkdir -p "$dir"
    SPLICED_DEF=$def STAGE_DIR=$dir LEF_FILES=$lefs openroad -exit -no_init -no_splash -threads 4 eco/metal-only/build_db.tcl
}

# Compare the routing with the release's and fail on any net that the patch did not release, or on a changed grid
compare() {
    local def=$1 dir=$2
    python3 eco/release-1.3/rerouted_nets.py "$final_dir/vitrel_dem.def" "$def" --released "$work/changed_nets.txt" \
        --report "$dir/rerouted_nets.rpt" || return 1
    local unreleased
    unreleased=$(awk 'NR > 1 && ($2 == "unreleased" || $2 == "removed") {print $1}' "$dir/rerouted_nets.rpt")
    if [ -n "$unreleased" ]; then
        echo "rerouted_nets: FAIL nets rerouted without release: $unreleased"
        return 1
    fi
    if ! cmp -s <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' "$final_dir/vitrel_dem.def") \
            <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' "$def"); then
        echo "rerouted_nets: FAIL the special nets differ from the release's"
        return 1
    fi
    echo "rerouted_nets: only released nets rerouted, special nets unchanged"
}

# Run sign-off's frozen check on a layout folder
frozen() {
    local dir=$1 out=${2:-$1/signoff} configuration=${3:-$config}
    signoff run "$configuration" --only frozen -D eco2_dir="$(dirname "$final_dir")" -D metal_dir="$dir" --out "$out" || return 1
    layer_items "$out/report.json"
}

# Require a layer item in the frozen report for every layer above the routing layers
# An empty layers list passes the frozen check with no layer compared.
layer_items() {
    python3 - "$1" "${route_layers#*-}" <<'PYTHON'
import json
import sys

order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
report, top = sys.argv[1:]
items = {item["name"] for item in json.load(open(report))["checks"]["frozen"]["items"]}
above = order[order.index(top) + 1:]
missing = [layer for layer in above if f"layer/{layer}" not in items]
if missing:
    print(f"frozen_layers: FAIL no layer item for {' '.join(missing)} in {report}")
    sys.exit(1)
print(f"frozen_layers: every layer above {top} compared: {' '.join(above)}")
PYTHON
}

# Move the spare input and release both nets
step spare_patch env BASE_DIR="$final_dir" STAGE_DIR="$work" SPARE_GROUP=$spare_group SPARE_KIND=$spare_kind SPARE_PIN=$spare_pin \
    openroad -exit -no_init -no_splash -threads 4 eco/metal-only/spare_patch.tcl

# Route the changed nets among the held ones
step route_changed env PATCHED_DEF="$work/patched.def" CHANGED_NETS="$work/changed_nets.txt" STAGE_DIR="$work" \
    LEF_FILES="$lefs" ROUTE_LAYERS=$route_layers THREADS=4 openroad -exit -no_init -no_splash -threads 4 eco/metal-only/route_changed.tcl

# Splice the new wiring into the patched DEF and build the database
step splice_nets python3 eco/metal-only/splice_nets.py "$work/patched.def" "$work/routed.def" \
    --changed "$work/changed_nets.txt" --output "$work/spliced.def"
step build_db build "$work/spliced.def" "$work"

# Stream the GDS for the rest of sign-off
cell_gds=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
for master in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
    cell_gds="$cell_gds $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds"
done
step stream env DESIGN_NAME=vitrel_dem DEF_FILE="$work/vitrel_dem.def" GDS_FILE="$work/vitrel_dem.gds" LEF_FILES="$lefs" \
    CELL_GDS="$cell_gds" KLAYOUT_TECH="$FLOW_HOME/platforms/sky130hd/sky130hd.lyt" python3 flow/stream.py

# Hold the layout to the release's
step rerouted_nets compare "$work/vitrel_dem.def" "$work"
step frozen frozen "$work"
echo "metal_only: the fix passed both guards, layout in $work"

# Plant one fault at a time
for fault in moved_cell frozen_layer held_wire grid_rail; do
    dir=$work/faults/$fault
    mkdir -p "$dir"
    python3 eco/metal-only/fault_def.py $fault "$work/spliced.def" "$dir/spliced.def" --changed "$work/changed_nets.txt" | sed 's/^/  /'
    build "$dir/spliced.def" "$dir" > "$dir/build_db.log" 2>&1 || fail "no database for $fault, log in $dir/build_db.log"
    compare "$dir/vitrel_dem.def" "$dir" > "$dir/rerouted_nets.log" 2>&1 || true
    frozen "$dir" > "$dir/frozen.log" 2>&1 || true
    grep -E "^rerouted_nets: (FAIL|only|[0-9]+ nets with)|^(PASS|FAIL|ERROR) +frozen|^ +fail |^frozen_layers: " "$dir/rerouted_nets.log" "$dir/frozen.log" | sed "s|^$dir/|  |" || true
done

# Check the good layout with an empty layers list, which sign-off passes
dir=$work/faults/empty_layers
mkdir -p "$dir"
sed 's/^layers = .*/layers = []/' $config > "$dir/vitrel_dem-metal-only.toml"
frozen "$work" "$dir/signoff" "$dir/vitrel_dem-metal-only.toml" > "$dir/frozen.log" 2>&1 || true
grep -E "^(PASS|FAIL|ERROR) +frozen|^frozen_layers: " "$dir/frozen.log" | sed 's/^/  empty_layers: /' || true

# Feed the splice and the database build the unrouted patched DEF, which each must refuse
dir=$work/faults/unrouted
mkdir -p "$dir"
python3 eco/metal-only/splice_nets.py "$work/patched.def" "$work/patched.def" --changed "$work/changed_nets.txt" \
    --output "$dir/spliced.def" > "$dir/splice_nets.log" 2>&1 || true
build "$work/patched.def" "$dir" > "$dir/build_db.log" 2>&1 || true
grep -hE "FAIL" "$dir/splice_nets.log" "$dir/build_db.log" | sed 's/^/  unrouted: /' || true

# Require the guard that must see each fault to have failed on it
expect() {
    local label=$1 guard=$2 pattern=$3 line
    if line=$(grep -E "$pattern" "$work/faults/$label/$guard.log" | sed 's/^ *//'); [ -n "$line" ]; then
        echo "metal_only: ok   $label: $guard failed: $line"
    else
        fail "$guard did not fail on $label, log in $work/faults/$label/$guard.log"
    fi
}
expect moved_cell frozen "^ +fail base_layers: "
expect frozen_layer frozen "^ +fail layer/met4: "
expect frozen_layer rerouted_nets "^rerouted_nets: FAIL nets rerouted without release"
expect held_wire rerouted_nets "^rerouted_nets: FAIL nets rerouted without release"
expect grid_rail rerouted_nets "^rerouted_nets: FAIL the special nets differ from the release's"
expect unrouted splice_nets "^splice_nets: FAIL net spare_[0-9]+_(low|high) has no wiring in"
expect unrouted build_db "^build_db: FAIL: 2 nets have no wire"
expect empty_layers frozen "^frozen_layers: FAIL no layer item for via2 met3 via3 met4 via4 met5"
echo "metal_only: every planted fault failed its guard"
