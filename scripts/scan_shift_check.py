#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

SHIFT_PERIOD_NS = 40
RISE_NS = 10
FALL_NS = 30
STROBE_NS = 35
UNLOAD_CYCLES = 64
CELL_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__(s?)e?df[a-z]+_\d+$")
LATCH_CELL = re.compile(r"^sky130_fd_sc_hd__dl[a-z]+_\d+$")
CLOCK_GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MUX_CELL = re.compile(r"^sky130_fd_sc_hd__mux")
TIE_CELL = "sky130_fd_sc_hd__conb_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "COUT_N", "SUM", "Z"}
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
SPARE_PREFIX = "spare_"
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?_reg$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class CheckError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain definition {path}")
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[3].isdigit():
                chains.append({"index": int(fields[1]), "tree": fields[2], "length": int(fields[3]),
                               "scan_in": fields[4], "scan_out": fields[5], "flops": []})
            elif len(fields) == 3 and fields[0].isdigit() and fields[1] in ("rise", "fall") and chains:
                chain = chains[-1]
                if int(fields[0]) != len(chain["flops"]) + 1:
                    raise CheckError(f"{path}:{number}: position {fields[0]} out of order")
                chain["flops"].append((fields[2], fields[1]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        raise CheckError(f"{path} defines no chain")
    return chains


def check_rules(chains):
    seen = {}
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position:
            raise CheckError(f"chain {index} stands at place {position} of the definition")
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {index} lists {len(chain['flops'])} flops against its length {chain['length']}")
        if chain["length"] == 0:
            raise CheckError(f"chain {index} is empty")
        edges = [edge for name, edge in chain["flops"]]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            raise CheckError(f"chain {index} has a falling-edge flop after a rising-edge one")
        if FIRST_STAGE.search(chain["flops"][-1][0]):
            raise CheckError(f"chain {index} ends on the synchronizer stage {chain['flops'][-1][0]}")
        for name, edge in chain["flops"]:
            if name in seen:
                raise CheckError(f"{name} is on chain {seen[name]} and chain {index}")
            seen[name] = index


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    top = None
    ports = []
    cells = {}
    pins = {}
    aliases = []
    current = None
    with open(path) as source:
        for line in source:
            if top is None:
                match = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
                if match:
                    top = match.group(1)
                continue
            if current is not None:
                text = pins[current] + line
                pins[current] = text
                if text.rstrip().endswith(";"):
                    pins[current] = dict(PIN_PATTERN.findall(text))
                    current = None
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = PORT_PATTERN.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, name.lstrip("\\"), width))
                continue
            match = re.match(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", line)
            if match:
                aliases.append(match.groups())
                continue
            match = CELL_PATTERN.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
                pins[name] = line
                if line.rstrip().endswith(";"):
                    pins[name] = dict(PIN_PATTERN.findall(line))
                else:
                    current = name
    if top is None or not cells:
        raise CheckError(f"{path} holds no module with cells")
    if current is not None:
        raise CheckError(f"{path} ends inside the cell {current}")
    return top, ports, cells, Connections(cells, pins, aliases)


class Connections:
    """Drivers and loads of every net, with assigned nets joined"""

    def __init__(self, cells, pins, aliases):
        self.cells = cells
        self.pins = {name: {pin: self.net_name(net) for pin, net in connected.items() if net}
                     for name, connected in pins.items()}
        self.alias = {}
        for left, right in aliases:
            self.alias[self.find(self.net_name(left))] = self.find(self.net_name(right))
        self.driver = {}
        self.loads = {}
        for name, connected in self.pins.items():
            for pin, net in connected.items():
                net = self.find(net)
                connected[pin] = net
                if pin in POWER_PINS:
                    continue
                if pin in OUTPUT_PINS or (cells[name].startswith("sky130_sram_") and pin.startswith("dout")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(text):
        return text.strip().lstrip("\\")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def clock_inputs(self, name):
        # Sinks pass nothing on, a clock gate passes its CLK and a mux its data inputs
        cell = self.cells[name]
        if FLOP_CELL.match(cell) or (LATCH_CELL.match(cell) and not CLOCK_GATE_CELL.match(cell)) \
                or not cell.startswith("sky130_fd_sc_hd__"):
            return []
        inputs = [pin for pin in self.pins[name] if pin not in OUTPUT_PINS and pin not in POWER_PINS]
        if CLOCK_GATE_CELL.match(cell):
            return [pin for pin in inputs if pin == "CLK"]
        if MUX_CELL.match(cell):
            return [pin for pin in inputs if re.match(r"^A[0-3]$", pin)]
        return inputs

    def is_tie(self, net):
        driver = self.driver.get(net)
        return driver is not None and self.cells[driver[0]] == TIE_CELL

    def clock_nets(self, seeds):
        # Trace each seed back through single-input cells, clock gates and mux data inputs, then follow every net found
        # forward through each cell that passes a clock, so that a branch that ends on no register counts too
        found = set()
        queue = [net for net in seeds if net]
        while queue:
            net = queue.pop()
            if net in found or self.is_tie(net):
                continue
            found.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            inputs = self.clock_inputs(driver[0])
            if len(inputs) == 1 or MUX_CELL.match(self.cells[driver[0]]) or CLOCK_GATE_CELL.match(self.cells[driver[0]]):
                queue.extend(self.pins[driver[0]][pin] for pin in inputs)
        queue = list(found)
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                if pin not in self.clock_inputs(name):
                    continue
                for output, next_net in self.pins[name].items():
                    if output in OUTPUT_PINS and next_net not in found and not self.is_tie(next_net):
                        found.add(next_net)
                        queue.append(next_net)
        return found


def check_netlist(chains, ports, cells):
    port_names = {name: width for direction, name, width in ports}
    for needed in ("clk_scan", "test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in port_names:
            raise CheckError(f"the netlist has no port {needed}")
    if port_names["scan_in"] < len(chains) or port_names["scan_out"] < len(chains):
        raise CheckError(f"{len(chains)} chains for {port_names['scan_in']} scan_in bits")
    on_chain = {name for chain in chains for name, edge in chain["flops"]}
    for chain in chains:
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            raise CheckError(f"chain {chain['index']} names ports {chain['scan_in']} and {chain['scan_out']}")
        for name, edge in chain["flops"]:
            cell = cells.get(name)
            if cell is None:
                raise CheckError(f"chain {chain['index']}: {name} is not in the netlist")
            match = FLOP_CELL.match(cell)
            if not match or not match.group(1):
                raise CheckError(f"chain {chain['index']}: {name} is a {cell}, not a scan flop")
    spares = []
    for name, cell in cells.items():
        match = FLOP_CELL.match(cell)
        if match and name.startswith(SPARE_PREFIX):
            if name in on_chain:
                raise CheckError(f"the spare flop {name} is on a chain")
            spares.append(name)
        elif match and name not in on_chain:
            raise CheckError(f"{name} ({cell}) is on no chain")
    return spares


def check_spare_clocks(connections, spares):
    # A spare flop's clock pin must be on no net that reaches a register's, clock gate's or SRAM's clock pin
    seeds = []
    for name, cell in connections.cells.items():
        pins = connections.pins[name]
        if (FLOP_CELL.match(cell) and not name.startswith(SPARE_PREFIX)) or CLOCK_GATE_CELL.match(cell):
            seeds += [pins.get("CLK"), pins.get("CLK_N")]
        elif cell.startswith("sky130_sram_"):
            seeds += [net for pin, net in pins.items() if re.match(r"^clk\d*$", pin)]
    clock_nets = connections.clock_nets(seeds)
    faults = []
    for name in spares:
        pins = connections.pins[name]
        for pin in ("CLK", "CLK_N"):
            if pins.get(pin) in clock_nets:
                faults.append(f"{name}/{pin} is on the clock net {pins[pin]}")
    if faults:
        raise CheckError(f"{len(faults)} of {len(spares)} spare flops on a clock net, first {faults[0]}")


def make_streams(chains, longest):
    # Two alternating loads one shift apart put different values on both sides of every flop pair, in both orders
    streams = []
    for chain in chains:
        generator = random.Random(1000 + chain["index"])
        alternating = [cycle % 2 for cycle in range(longest + 1)]
        scrambled = [generator.getrandbits(1) for cycle in range(longest + UNLOAD_CYCLES)]
        streams.append(alternating + scrambled)
    return streams, [longest - 1, longest, 2 * longest]


def flop_reference(name):
    if SIMPLE_NAME.match(name):
        return f"dut.{name}.Q"
    return f"dut.\\{name} .Q"


def write_bench(path, stimulus_path, top, ports, chains, peeks, cycles):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_bench;"]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"    reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append(f"    {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("    initial begin")
    lines.append(f"        $readmemb(\"{stimulus_path}\", stimulus);")
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = 1 if name in ("test_mode", "scan_en") or re.match(r"^rst_\w*_n$", name) else 0
        lines.append(f"        {name} = {value};")
    lines.append(f"        #{SHIFT_PERIOD_NS};")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"            scan_in[{len(chains) - 1}:0] = stimulus[cycle];")
    lines.append(f"            #{RISE_NS} clk_scan = 1;")
    lines.append(f"            #{FALL_NS - RISE_NS} clk_scan = 0;")
    lines.append(f"            #{STROBE_NS - FALL_NS};")
    lines.append(f"            $display(\"OUT %0d %b\", cycle, scan_out[{len(chains) - 1}:0]);")
    for peek, end in enumerate(peeks):
        lines.append(f"            if (cycle == {end}) begin")
        for chain in chains:
            bits = ", ".join(flop_reference(name) for name, edge in chain["flops"])
            lines.append(f"                $display(\"PEEK {peek} {chain['index']} %b\", {{{bits}}});")
        lines.append("            end")
    lines.append(f"            #{SHIFT_PERIOD_NS - STROBE_NS};")
    lines.append("        end")
    lines.append("        $display(\"DONE\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def write_stimulus(path, streams, cycles):
    with open(path, "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(stream[cycle]) for stream in reversed(streams)) + "\n")


def write_sram_stub(model, path):
    # Keep the model's ports and drop its body, which Icarus can't elaborate; its outputs read 0
    header = []
    with open(model) as source:
        for line in source:
            if re.match(r"^\s*(reg|always)\b", line):
                break
            header.append(line)
    outputs = re.findall(r"^\s*output\s*(?:\[[^]]*\])?\s*(\w+)\s*;", "".join(header), re.MULTILINE)
    if not header or not outputs:
        raise CheckError(f"no ports found in {model}")
    with open(path, "w") as stub:
        stub.write("".join(header))
        stub.writelines(f"  assign {name} = '0;\n" for name in outputs)
        stub.write("endmodule\n")


def simulate(work, bench, netlist, sram_models, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    cell_models = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    model_files = [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
    for model in model_files + sram_models:
        if not os.path.isfile(model):
            raise CheckError(f"no model {model} (is PDK_ROOT set?)")
    program = os.path.abspath(os.path.join(work, "scan_shift.vvp"))
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", program,
                       bench, netlist] + sram_models + model_files
    print(f"scan: compiling {os.path.basename(netlist)} with Icarus", flush=True)
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {work}/compile.log:\n" + "\n".join(result.stderr.splitlines()[:10]))
    print("scan: shifting", flush=True)
    result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=timeout, cwd=work)
    with open(os.path.join(work, "simulate.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "DONE" not in result.stdout.split("\n"):
        raise CheckError(f"vvp failed (exit {result.returncode}), see {work}/simulate.log")
    return result.stdout


def measured_length(observed, stream, cycles):
    for length in range(1, cycles - UNLOAD_CYCLES):
        if all(observed[cycle] == str(stream[cycle - length + 1]) for cycle in range(length - 1, cycles)):
            return length
    return None


def compare(output, chains, streams, peeks, cycles):
    observed = [None] * cycles
    loads = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            observed[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "PEEK":
            loads[(int(fields[1]), int(fields[2]))] = fields[3]
    if None in observed:
        raise CheckError(f"the simulation printed {cycles - observed.count(None)} of {cycles} shift cycles")
    failures = 0
    width = len(chains)
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        stream = streams[index]
        bits = [value[width - 1 - index] for value in observed]
        wrong = [cycle for cycle in range(length - 1, cycles) if bits[cycle] != str(stream[cycle - length + 1])]

        # Compare every flop with the bit that its position must hold at the end of each load
        misplaced = []
        for peek, end in enumerate(peeks):
            loaded = loads.get((peek, index))
            if loaded is None or len(loaded) != length:
                raise CheckError(f"chain {index}: load {peek} was not read back")
            for position in range(1, length + 1):
                if loaded[position - 1] != str(stream[end - position + 1]):
                    misplaced.append((peek, position))

        # Check that the loads changed value across each change of edge, in both directions
        for position in range(1, length):
            if chain["flops"][position - 1][1] != chain["flops"][position][1]:
                pairs = {(stream[end - position + 1], stream[end - position]) for end in peeks}
                if not {(0, 1), (1, 0)} <= pairs:
                    raise CheckError(f"chain {index}: the loads do not separate positions {position} and {position + 1}")

        falling = sum(1 for name, edge in chain["flops"] if edge == "fall")
        if not wrong and not misplaced:
            print(f"scan: chain {index} {chain['tree']:<4} length {length} ({falling} falling) shifts in order")
            continue
        failures += 1
        if wrong:
            found = measured_length(bits, stream, cycles)
            print(f"scan: FAIL chain {index} {chain['tree']}: {len(wrong)} wrong bits at scan_out from cycle "
                  f"{wrong[0]}, measured length {found if found else 'none'} against {length}")
        for peek, position in misplaced[:5]:
            print(f"scan: FAIL chain {index}: load {peek}, position {position} "
                  f"({chain['flops'][position - 1][0]}) holds the wrong bit")
        if len(misplaced) > 5:
            print(f"scan: FAIL chain {index}: {len(misplaced)} misplaced bits in all")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("netlist", help="scan-stitched gate netlist (Verilog)")
    parser.add_argument("chains", help="chain definition written by flow/scan_stitch.tcl")
    parser.add_argument("--work", default="build/scan/shift", help="folder for the bench and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        check_rules(chains)
        print(f"scan: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops in {arguments.chains}")
        top, ports, cells, connections = read_netlist(arguments.netlist)
        spares = check_netlist(chains, ports, cells)
        print(f"scan: {top} has {len(cells)} cells, every flop on a chain")
        print(f"scan: left out {len(spares)} spare flops (instance names {SPARE_PREFIX}*)")
        check_spare_clocks(connections, spares)

        os.makedirs(arguments.work, exist_ok=True)
        macro_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros/verilog")
        sram_models = []
        for macro in sorted({cell for cell in cells.values() if cell.startswith("sky130_sram_")}):
            model = os.path.join(macro_dir, f"{macro}.v")
            if not os.path.isfile(model):
                raise CheckError(f"no model {model} (is PDK_ROOT set?)")
            sram_models.append(os.path.join(arguments.work, f"{macro}_stub.v"))
            write_sram_stub(model, sram_models[-1])

        longest = max(chain["length"] for chain in chains)
        streams, peeks = make_streams(chains, longest)
        cycles = len(streams[0])
        stimulus = os.path.abspath(os.path.join(arguments.work, "stimulus.txt"))
        bench = os.path.join(arguments.work, "scan_shift_bench.v")
        write_stimulus(stimulus, streams, cycles)
        write_bench(bench, stimulus, top, ports, chains, peeks, cycles)
        print(f"scan: {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, {len(peeks)} loads read back", flush=True)

        output = simulate(arguments.work, bench, arguments.netlist, sram_models, arguments.timeout)
        failures = compare(output, chains, streams, peeks, cycles)
    except CheckError as error:
        print(f"scan: FAIL {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"scan: FAIL {error.cmd[0]} ran past {error.timeout} s")
        return 1

    if failures:
        print(f"scan: FAIL {failures} of {len(chains)} chains")
        return 1
    print(f"scan: PASS {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
