#!/bin/bash
# Four-state reset check of vitrel_dem
#
# Usage: tests/reset_x/run.sh [TREE]
# TREE is a copy of the project whose RTL is checked in place of the project's own.
#
# Icarus can't read several SystemVerilog forms that the RTL uses (packed-array
# parameters, variables driven by several instance ports, unpacked arrays as
# function arguments), so Yosys elaborates the RTL first, without its
# assertions. The elaborated form turns if and case into multiplexers, which
# pass an unknown select on as unknown, as gates do.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$(cd "${1:-$root}" && pwd)
build=$root/build/bench/reset_x

fail() {
    echo "reset_x: FAIL: $*" >&2
    exit 1
}

# Check tools and kit
for tool in yosys iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
liberty=$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
[ -f "$cells/verilog/sky130_fd_sc_hd.v" ] || fail "no cell models under $cells/verilog"
[ -f "$liberty" ] || fail "no Liberty file $liberty"
[ -d "$macros" ] || fail "no SRAM models under $macros"

# Read the RTL list and macros from the design file
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$tree/design.json")
mapfile -t names < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['macros']))" "$tree/design.json")
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no RTL files"
rtl=()
for file in "${files[@]}"; do
    [ -f "$tree/$file" ] || fail "missing $file"
    rtl+=("$tree/$file")
done
rm -rf "$build"
mkdir -p "$build"

# Copy the SRAM models with access printing off. Icarus also needs the memory
# array declared ahead of the blocks that print it.
models=()
for name in "${names[@]}"; do
    [ -f "$macros/$name.v" ] || fail "no model for $name"
    python3 - "$macros/$name.v" "$build/$name.v" <<'EOF' || fail "could not prepare the model of $name"
import re, sys
text = open(sys.argv[1]).read().replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
memory = re.search(r"\nreg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text)
first = text.find("\n  reg ")
if "parameter VERBOSE = 0 ;" not in text or not memory or first < 0 or first > memory.start():
    sys.exit(1)
text = text[:memory.start()] + "\n" + text[memory.end():]
text = text[:first] + memory.group(0).rstrip("\n") + text[first:]
open(sys.argv[2], "w").write(text)
EOF
    models+=("$build/$name.v")
done

# Elaborate the RTL with the cells and macros as black boxes
echo "reset_x: elaborating ${#rtl[@]} RTL files from $tree"
yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $liberty
    read_verilog -lib ${models[*]}
    read_slang --top vitrel_dem --ignore-assertions ${rtl[*]}
    hierarchy -top vitrel_dem
    proc
    chformal -remove
    opt_clean
    write_verilog -noattr $build/vitrel_dem_elaborated.v
    flatten
    opt_dff
    opt_clean -purge
    select -set outputs o:TS_VALID o:TS_SYNC o:TS_CLK o:SM_WR_EN o:SM_RD_EN o:RING_OUT_STROBE o:scan_out %u %u %u %u %u %u
    select -set cone @outputs %ci*:-\$dff,\$dffe,\$adff,\$adffe,\$sdff,\$sdffe,\$sdffce,\$aldff,\$aldffe,\$dffsr,\$dffsre,\$dlatch,\$adlatch[D,CLK,EN,ARST,SRST,AD,ALOAD,SET,CLR]
    tee -q -o $build/unreset.txt select -list @cone t:\$dff t:\$dffe t:\$dlatch %u %u %i" > /dev/null 2>&1 \
    || { tail -20 "$build/yosys.log"; fail "yosys could not elaborate the RTL"; }

# Fail on a register without reset that drives a control output through logic alone
# The simulation can miss one: a derived clock that leaves X at reset makes an edge that loads a known value.
[ -f "$build/unreset.txt" ] || fail "yosys wrote no list of registers ahead of the control outputs"
if [ -s "$build/unreset.txt" ]; then
    sed 's/^/reset_x: no reset: /' "$build/unreset.txt"
    fail "a register without reset drives a control output ($(wc -l < "$build/unreset.txt") found)"
fi
echo "reset_x: every register ahead of a control output has a reset"

# Compile; the cell library comes last because it sets default_nettype none
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$build/reset_x.vvp" \
    "$root/tests/reset_x/reset_x_tb.sv" "$build/vitrel_dem_elaborated.v" "${models[@]}" \
    "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" > "$build/compile.log" 2>&1 \
    || { grep -i error "$build/compile.log" | head -20; fail "iverilog could not compile the design"; }

# Simulate
echo "reset_x: simulating"
status=0
timeout 600 vvp -n "$build/reset_x.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
[ "$status" -eq 124 ] && fail "simulation timed out"
grep -q "^RESET X PASS" "$build/sim.log" || fail "a control output is unknown after reset, or there is no verdict (exit $status)"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
echo "reset_x: PASS"
