#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?dl|dlclkp|sdlclkp|dlx|dlr)")
MACRO = re.compile(r"sky130_sram_")
TIE = "sky130_fd_sc_hd__conb_1"
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def read_netlist(path):
    """Return ports {name: direction} and cells {name: (master, {pin: net})}"""
    ports = {}
    cells = {}
    widths = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(wire|input|output)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", line)
            if match and current is None:
                widths[net_name(match.group(4))] = (int(match.group(2)), int(match.group(3)))
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match and current is None:
                direction, _, high, low, name = match.groups()
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if current is None:
                match = CELL.match(line)
                if match and match.group(1).startswith(("sky130_fd_sc_hd__", "sky130_sram_")):
                    current = (net_name(match.group(2)), match.group(1), {})
                continue
            match = PIN.match(line)
            if match:
                pin, net = match.groups()
                net = net.strip() if net.strip().startswith("{") else net_name(net)
                if net.startswith("{") and net.endswith("}"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        current[2][f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net in widths:
                    high, low = widths[net]
                    for bit in range(min(high, low), max(high, low) + 1):
                        current[2][f"{pin}[{bit - min(high, low)}]"] = f"{net}[{bit}]"
                elif net:
                    current[2][pin] = net
                if any("'" in bit or " " in bit or not bit for bit in current[2].values()):
                    sys.exit(f"cone_diff: {path}: unsupported connection {net} on {current[0]}/{pin}")
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            sys.exit(f"cone_diff: {path}: unparsed line in {current[0]}: {line.strip()}")
    if current is not None:
        sys.exit(f"cone_diff: {path}: unterminated cell {current[0]}")
    return ports, cells


def read_functions(path):
    """Return {cell: {output pin: Python expression over input pins}} from a Liberty file"""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                text = text.replace("!", "~").replace("+", "|").replace("*", "&")
                functions.setdefault(cell, {})[pin] = text
    return functions


def is_output(master, pin):
    if MACRO.match(master):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


class Design:
    def __init__(self, path):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"cone_diff: {path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.hashes = {}
        self.values = {}
        self.aliases = {}
        self.scoped_names = set()

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master) or master == TIE)

    def leaf_key(self, net):
        """Name a cone input independently of net names, or None for a combinational net"""
        kind, name, pin = self.driver.get(net, (None, None, None))
        if kind is None:
            sys.exit(f"cone_diff: {self.path}: net {net} has no driver")
        if kind == "port":
            return f"port:{name}"
        master = self.cells[name][0]
        if master == TIE:
            return f"const:{pin}"
        if self.is_leaf_cell(name):
            if self.aliases and name not in self.aliases and name in self.scoped_names:
                return f"unpaired:{name}/{pin}"
            return f"cell:{self.aliases.get(name, name)}/{pin}"
        return None

    def net_hash(self, net):
        """Hash the cone behind a net, down to registers, macros, ports and ties"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf_key(top)
            if leaf is not None:
                self.hashes[top] = leaf
                stack.pop()
                continue
            _, name, out_pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items() if not is_output(master, pin))
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = master + "." + out_pin + "(" + ",".join(f"{pin}={self.hashes[pin_net]}" for pin, pin_net in inputs) + ")"
            self.hashes[top] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def endpoints(self):
        """Map every register, clock gate and macro input pin and every output port to its cone's hash"""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not (SEQUENTIAL.match(master) or MACRO.match(master)):
                continue
            for pin, net in pins.items():
                if not is_output(master, pin):
                    result[f"{name}/{pin}"] = self.net_hash(net)
        for name, direction in self.ports.items():
            if direction == "output":
                result[f"port:{name}"] = self.net_hash(name)
        return result

    def signature(self, net, functions, width, seed):
        """Simulate the cone behind a net on random leaf values, width vectors at once"""
        mask = (1 << width) - 1
        stack = [net]
        values = self.values
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            leaf = self.leaf_key(top)
            if leaf is not None:
                if leaf == "const:HI":
                    values[top] = mask
                elif leaf == "const:LO":
                    values[top] = 0
                else:
                    digest = hashlib.sha256(f"{seed}:{leaf}".encode()).digest()
                    values[top] = int.from_bytes(hashlib.shake_256(digest).digest(width // 8), "little")
                stack.pop()
                continue
            _, name, out_pin = self.driver[top]
            master, pins = self.cells[name]
            missing = [pin_net for pin, pin_net in pins.items() if not is_output(master, pin) and pin_net not in values]
            if missing:
                stack.extend(missing)
                continue
            expression = functions.get(master, {}).get(out_pin)
            if expression is None:
                sys.exit(f"cone_diff: no function for {master} pin {out_pin}")
            inputs = {pin: values[pin_net] for pin, pin_net in pins.items() if not is_output(master, pin)}
            values[top] = eval(expression, {}, {"v": inputs}) & mask
            stack.pop()
        return values[net]

    def register_hash(self, name):
        """Hash a register's cell and the cones of all its inputs"""
        master, pins = self.cells[name]
        text = master + "(" + ",".join(f"{pin}={self.net_hash(net)}" for pin, net in sorted(pins.items())
                                       if not is_output(master, pin)) + ")"
        return hashlib.sha1(text.encode()).hexdigest()

    def rename(self, aliases):
        """Give registers their old names"""
        self.cells = {aliases.get(name, name): value for name, value in self.cells.items()}
        for net, (kind, name, pin) in list(self.driver.items()):
            if kind == "cell" and name in aliases:
                self.driver[net] = (kind, aliases[name], pin)
        self.aliases = {}
        self.scoped_names = set()
        self.hashes = {}
        self.values = {}

    def cone(self, net):
        """Return the combinational cells behind a net, inputs first"""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if self.leaf_key(top) is not None:
                continue
            _, name, _ = self.driver[top]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((top, True))
            master, pins = self.cells[name]
            for pin, pin_net in sorted(pins.items()):
                if not is_output(master, pin):
                    stack.append((pin_net, False))
        return order


CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B"}


def like_register(design, old_registers, register, pin, scopes, by_prefix=False):
    """Name an existing register whose pin shares the added register's net, nearest in name first"""
    net = design.cells[register][1][pin]
    candidates = sorted(name for name, (_, pins) in design.cells.items()
                        if name in old_registers and name != register and pins.get(pin) == net)
    scoped = [name for name in candidates if any(name.startswith(scope) for scope in scopes)]
    if not candidates:
        sys.exit(f"cone_diff: no existing register shares {register}/{pin} ({net})")
    if by_prefix:
        # Take the register of the same unit, so that the new flop joins a clock leaf near its cone
        return max(candidates, key=lambda name: (len(os.path.commonprefix([name, register])), -candidates.index(name)))
    return (scoped or candidates)[0]


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--scope", action="append", required=True, help="instance or port prefix that the patch may change")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the copied gates and nets")
    parser.add_argument("--patch", required=True, help="Tcl patch file to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty file that gives the cells' functions")
    parser.add_argument("--vectors", type=int, default=65536, help="random vectors for the functional comparison")
    parser.add_argument("--name-added-outputs", action="store_true", help="refer to added registers' outputs by net name, so that the patch's order does not matter")
    parser.add_argument("--tie-dropped-resets", action="store_true", help="tie the reset pin of a kept register whose new cell has none, and stop on any other change of cell")
    parser.add_argument("--like-by-prefix", action="store_true", help="take an added register's clock and reset from the register nearest in name")
    args = parser.parse_args()

    print(f"cone_diff: reading {args.old}")
    old = Design(args.old)
    print(f"cone_diff: reading {args.new}")
    new = Design(args.new)
    # Pair renamed registers within the scope by their cell and input cones
    # Synthesis names a flop after one of the nets it drives, so a patch that moves a wire name along a
    # shift register renames its stages without changing them.
    def scoped(name):
        return any(name.startswith(scope) for scope in args.scope)

    old_scoped = sorted(name for name in old.cells if scoped(name) and old.is_leaf_cell(name) and not old.cells[name][0] == TIE)
    new_scoped = sorted(name for name in new.cells if scoped(name) and new.is_leaf_cell(name) and not new.cells[name][0] == TIE)
    old_hashes = {name: old.register_hash(name) for name in old_scoped}
    new.scoped_names = set(new_scoped)
    # Only pairs whose cones agree serve as names in the next round, so that a changed register never lends its
    # name to the stage behind it.
    pairs = {name: name for name in new_scoped if name in old.cells}
    for iteration in range(64):
        new.aliases = dict(pairs)
        new.hashes = {}
        new_hashes = {name: new.register_hash(name) for name in new_scoped}
        updated = {name: partner for name, partner in pairs.items() if new_hashes[name] == old_hashes[partner]}
        used = set(updated.values())
        by_hash = {}
        for name in old_scoped:
            if name not in used:
                by_hash.setdefault(old_hashes[name], []).append(name)
        for name in new_scoped:
            candidates = by_hash.get(new_hashes[name], [])
            if name not in updated and len(candidates) == 1:
                updated[name] = candidates.pop()
        if updated == pairs and iteration > 0:
            break
        pairs = updated
    else:
        sys.exit("cone_diff: register pairing did not settle")
    used = set(pairs.values())
    for name in new_scoped:
        if name not in pairs and name in old.cells and name not in used:
            pairs[name] = name
            used.add(name)
    renames = {name: partner for name, partner in pairs.items() if name != partner}
    for name, partner in sorted(renames.items()):
        print(f"cone_diff: register {name} of the patched netlist is {partner} of the release")
    if set(renames.values()) & (set(new.cells) - set(renames)):
        sys.exit("cone_diff: a renamed register takes the name of another register")
    new.rename(renames)

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    print(f"cone_diff: {len(old_ends)} endpoints before, {len(new_ends)} after")

    def in_scope(key):
        name = key[5:] if key.startswith("port:") else key
        return any(name.startswith(scope) for scope in args.scope)

    # Compare the cones that differ in structure by simulating both on the same random leaf values
    # A remapped but equal cone outside the patch is left as it is.
    functions = read_functions(args.liberty)
    restructured = sorted(key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key])

    def endpoint_net(design, key):
        if key.startswith("port:"):
            return key[5:]
        name, pin = key.split("/")
        return design.cells[name][1][pin]

    differing = set()
    for seed in (1, 2):
        old.values.clear()
        new.values.clear()
        for key in restructured:
            old_value = old.signature(endpoint_net(old, key), functions, args.vectors, seed)
            new_value = new.signature(endpoint_net(new, key), functions, args.vectors, seed)
            if old_value != new_value:
                differing.add(key)
    changed = [key for key in restructured if key in differing]
    print(f"cone_diff: {len(restructured)} endpoints differ in structure, {len(changed)} in function")
    added = sorted(key for key in new_ends if key not in old_ends)
    removed = sorted(key for key in old_ends if key not in new_ends)
    outside = [key for key in changed + added + removed if not in_scope(key)]

    old_registers = {key.split("/")[0] for key in old_ends if not key.startswith("port:")}
    new_registers = {key.split("/")[0] for key in new_ends if not key.startswith("port:")}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)

    # A kept register may lose its asynchronous reset and nothing else: tie the start cell's reset pin inactive
    dropped_resets = []
    if args.tie_dropped_resets:
        for name in sorted(old_registers & new_registers):
            old_master, new_master = old.cells[name][0], new.cells[name][0]
            if old_master == new_master or MACRO.match(old_master):
                continue
            match = re.match(r"sky130_fd_sc_hd__df([rs])tp_(\d+)$", old_master)
            if not match or new_master != f"sky130_fd_sc_hd__dfxtp_{match.group(2)}":
                sys.exit(f"cone_diff: {name} changes from {old_master} to {new_master}, which a patch can't make")
            dropped_resets.append((name, "RESET_B" if match.group(1) == "r" else "SET_B"))
        print(f"cone_diff: {len(dropped_resets)} kept registers lose their reset, tied inactive")

    # Copy the cones of the changed and added endpoints, sharing gates among them
    # An added register's clock and reset come from an existing register's nets, not from a copied cone
    targets = [key for key in changed + added
               if (not key.startswith("port:") or key in changed) and not (key in added and key.split("/")[-1] in CONTROL_PINS)]
    gate_order = []
    seen = set()
    for key in targets:
        if key.startswith("port:"):
            net = key[5:]
        else:
            name, pin = key.split("/")
            net = new.cells[name][1][pin]
        for gate in new.cone(net):
            if gate not in seen:
                seen.add(gate)
                gate_order.append(gate)

    # Name the copied nets and gates
    net_names = {}

    def reference(net):
        leaf = new.leaf_key(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = f"{args.prefix}net_{len(net_names)}"
            return f"net {net_names[net]}"
        kind, rest = leaf.split(":", 1)
        if kind == "port":
            return f"port {tcl_quote(rest)}"
        if kind == "const":
            return f"const {rest}"
        cell, pin = rest.rsplit("/", 1)
        if args.name_added_outputs and cell in added_registers:
            # Refer to an added register's output by its net, which add_register connects later
            return f"name {tcl_quote(new.cells[cell][1][pin])}"
        return f"pin {tcl_quote(cell)} {pin}"

    with open(args.patch, "w") as out:
        out.write(f"# Generated by eco/cone_diff.py from {args.old} and {args.new}; do not edit\n")
        for register in added_registers:
            master, pins = new.cells[register]
            connections = []
            for pin, net in sorted(pins.items()):
                if is_output(master, pin):
                    connections.append(f"{pin} {{name {tcl_quote(net)}}}")
                elif pin in CONTROL_PINS:
                    connections.append(f"{pin} {{like {tcl_quote(like_register(new, old_registers, register, pin, args.scope, args.like_by_prefix))}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"add_register {tcl_quote(register)} {master} {{{' '.join(connections)}}}\n")
        for index, gate in enumerate(gate_order):
            master, pins = new.cells[gate]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"add_gate {args.prefix}gate_{index} {master} {{{connections}}}\n")
        for key in targets:
            if key.startswith("port:"):
                out.write(f"reconnect_port {tcl_quote(key[5:])} {{{reference(key[5:])}}}\n")
            else:
                name, pin = key.split("/")
                if name in added_registers:
                    continue
                out.write(f"reconnect {tcl_quote(name)} {pin} {{{reference(new.cells[name][1][pin])}}}\n")
        for register, pin in dropped_resets:
            out.write(f"reconnect {tcl_quote(register)} {pin} {{const HI}}\n")
        for register in removed_registers:
            out.write(f"remove_register {tcl_quote(register)}\n")

    with open(args.report, "w") as report:
        report.write(f"old {args.old}\nnew {args.new}\n")
        report.write(f"endpoints that differ in structure only: {len(restructured) - len(changed)}\n")
        for label, keys in (("changed", changed), ("added", added), ("removed", removed)):
            report.write(f"{label} endpoints: {len(keys)}\n")
            for key in keys:
                report.write(f"  {key}\n")
        report.write(f"added registers: {' '.join(added_registers) or 'none'}\n")
        report.write(f"removed registers: {' '.join(removed_registers) or 'none'}\n")
        report.write(f"copied gates: {len(gate_order)}\n")
        report.write(f"endpoints outside the scope: {len(outside)}\n")
        for key in outside:
            report.write(f"  {key}\n")

    print(f"cone_diff: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed")
    print(f"cone_diff: {len(added_registers)} registers added, {len(removed_registers)} removed, {len(gate_order)} gates copied")
    if outside:
        print(f"cone_diff: {len(outside)} endpoints outside {' '.join(args.scope)} differ, first {outside[:5]}")
        return 1
    if not targets and not removed_registers:
        print("cone_diff: the netlists do not differ")
        return 1
    print(f"cone_diff: wrote {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
