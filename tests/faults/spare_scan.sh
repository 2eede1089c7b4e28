#!/bin/bash
# Scan shift check with spare flops
#
# Usage: tests/faults/spare_scan.sh NETLIST CHAINS WORK_DIR
# A copy of the netlist gets one spare group with every input on its own tie net, and the check must pass it and
# report one spare flop left out. It must fail a copy whose spare flop is clocked from a register's clock net, a copy
# whose tied flop lacks the spare prefix, and a copy whose spare flop is a scan flop on the last chain.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3

fail() {
    echo "spare_scan: FAIL: $*" >&2
    exit 1
}

# Write the three copies
rm -rf "$work" && mkdir -p "$work"
python3 - "$netlist" "$chains" "$work" <<'PYTHON'
import re, sys
netlist, chains, work = sys.argv[1:]
text = open(netlist).read()
first = next(line.split()[2] for line in open(chains) if re.match(r"^1 (rise|fall) ", line))
match = re.search(r"\n\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(first) + r"\s*\(.*?\.(CLK|CLK_N)\(\s*(\\\S+|[^()\s]+)\s*\)", text, re.S)
if not match:
    sys.exit("no clock pin found for " + first)
leaf = match.group(2)

def group(number, flop, clock, master="dfrtp_2"):
    low = f"spare_{number}_low"
    lines = [f" wire {low};", f" sky130_fd_sc_hd__conb_1 spare_{number}_tie (.LO({low}));"]
    kinds = [("inv", "inv_2", "A"), ("nand2", "nand2_2", "A B"), ("nor2", "nor2_2", "A B"),
             ("aoi", "a21oi_2", "A1 A2 B1"), ("mux", "mux2_2", "A0 A1 S"), ("xor", "xor2_2", "A B"),
             ("buf", "buf_4", "A")]
    for kind, cell, pins in kinds:
        lines.append(f" sky130_fd_sc_hd__{cell} spare_{number}_{kind} ("
                     + ", ".join(f".{pin}({low})" for pin in pins.split()) + ");")
    scan = f", .SCD({low}), .SCE({low})" if master.startswith("sdf") else ""
    lines.append(f" sky130_fd_sc_hd__{master} {flop} (.CLK({clock or low}), .D({low}), .RESET_B({low}){scan});")
    return "\n".join(lines) + "\n"

copies = {
    "good": group("00", "spare_00_flop", None),
    "clocked": group("00", "spare_00_flop", leaf),
    "unnamed": group("00", "extra_00_flop", None),
    "chained": group("00", "spare_00_flop", None, "sdfrtp_2"),
}
for name, cells in copies.items():
    at = text.rindex("endmodule")
    open(f"{work}/{name}.v", "w").write(text[:at] + cells + text[at:])

# Append the scan spare to the last chain of a copy of the definition
lines = open(chains).read().splitlines()
last = max(index for index, line in enumerate(lines) if line.startswith("chain "))
fields = lines[last].split()
fields[3] = str(int(fields[3]) + 1)
lines[last] = " ".join(fields)
lines.append(f"{fields[3]} rise spare_00_flop")
open(f"{work}/chained_chains.txt", "w").write("\n".join(lines) + "\n")
print(f"spare_scan: wrote four copies of {netlist}, the clocked one on {leaf.strip()}, the clock net of {first}")
PYTHON

# Run the check on each copy
cd "$root"
for copy in clocked unnamed chained good; do
    echo "spare_scan: $copy copy"
    definition=$chains
    [ "$copy" = chained ] && definition=$work/chained_chains.txt
    status=0
    python3 scripts/scan_shift_check.py "$work/$copy.v" "$definition" --work "$work/$copy" > "$work/$copy.log" 2>&1 || status=$?
    grep -E "^scan: (left out|FAIL|PASS)" "$work/$copy.log" | sed 's/^/  /'
    case $copy in
        clocked)
            [ $status -ne 0 ] || fail "the check passed a spare flop on a clock net"
            grep -q "^scan: FAIL 1 of 1 spare flops on a clock net, first spare_00_flop/CLK" "$work/$copy.log" \
                || fail "the check failed without naming the clocked spare flop" ;;
        unnamed)
            [ $status -ne 0 ] || fail "the check passed a tied flop without the spare prefix"
            grep -q "^scan: FAIL extra_00_flop (sky130_fd_sc_hd__dfrtp_2) is on no chain" "$work/$copy.log" \
                || fail "the check failed without naming the unchained flop" ;;
        chained)
            [ $status -ne 0 ] || fail "the check passed a spare flop on a chain"
            grep -q "^scan: FAIL the spare flop spare_00_flop is on a chain" "$work/$copy.log" \
                || fail "the check failed without naming the chained spare flop" ;;
        good)
            [ $status -eq 0 ] || fail "the check failed on the good copy, log in $work/$copy.log"
            grep -q "^scan: left out 1 spare flops" "$work/$copy.log" || fail "the good copy's spare flop was not counted" ;;
    esac
done
echo "spare_scan: the check failed on the three bad copies and passed the good one, as it must"
