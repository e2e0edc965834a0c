#!/usr/bin/env python3
"""Writes the changed cones of a resynthesized netlist as a Tcl patch for
the routed database of the released one, or, with --cut, both netlists with
registers and macros cut out, for an equivalence check that names the
endpoints whose cones differ (tools/eco_changed.sh).

    eco_cones.py --old OLD.v --new NEW.v --top TOP --cut FOLDER [--exclude FILE]
    eco_cones.py --old OLD.v --new NEW.v --top TOP --differing FILE --tcl CONES.tcl --report CONES.rpt

A cone runs from a register input, a macro input or an output port back to
register and macro outputs and input ports. Registers keep their names in
both netlists, and gate names don't matter.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CONSTANTS = ("1'b0", "1'b1")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
KIT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.read(path, top)
        self.link()

    def read(self, path, top):
        inside = False
        current = None
        with open(path) as source:
            text = source.read()
        for statement in re.split(r";\s*\n", text):
            statement = statement.strip()
            if statement.startswith("/*"):
                statement = statement.split("*/", 1)[1].strip()
            if statement.startswith("module "):
                inside = statement.split()[1].split("(")[0] == top
                continue
            if not inside or not statement or statement == "endmodule":
                if statement.startswith("endmodule"):
                    inside = False
                continue
            words = statement.split(None, 1)
            kind = words[0]
            if kind in ("input", "output"):
                rest = words[1]
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = match.group(3) if match else rest
                for name in names.split(","):
                    name = name.strip()
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if kind == "wire":
                continue
            if kind == "assign":
                fail(f"assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed statement: {statement[:120]}")
            master, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", body):
                bits = split_bits(net)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.cells[name] = (master, pins)

    def kit(self, master):
        return bool(KIT.search(master))

    def link(self):
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1") or net == "":
                    continue
                if self.kit(master) and pin in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # Macro pins drive the nets that nothing else drives
        for name, (master, pins) in self.cells.items():
            if self.kit(master):
                continue
            for pin, net in pins.items():
                if net not in self.driver and net not in self.inputs:
                    self.driver[net] = ("cell", name, pin)
                    self.loads[net] = [load for load in self.loads.get(net, []) if load != (name, pin)]

    def boundary(self, name):
        master = self.cells[name][0]
        return not self.kit(master) or bool(REGISTER.match(master))

    def endpoints(self):
        """Register and macro input pins, and output ports"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.driver.get(net) == ("cell", name, pin):
                    continue
                if self.kit(master) and pin in OUTPUT_PINS:
                    continue
                found[(name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found


def cone_cells(netlist, nets):
    """Gates of the cones behind the given nets, in no order"""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[1]
        if netlist.boundary(name):
            continue
        cells.add(name)
        master, pins = netlist.cells[name]
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(value)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def verilog_name(text):
    return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text) else "\\" + text + " "


def cut_ports(netlist):
    leaves = {}
    for net, driver in netlist.driver.items():
        if driver[0] == "cell" and netlist.boundary(driver[1]):
            leaves[net] = f"leaf:{driver[1]}:{driver[2]}"
    return leaves, set(netlist.endpoints())


def write_cut(netlist, top, path, inputs_from, outputs_of):
    """The netlist with its registers and macros cut out: each leaf becomes an
    input and each endpoint an output, both named after the register pin, so
    that an equivalence check compares every cone by name."""
    leaves, _ = cut_ports(netlist)
    ends = {key: net for key, net in netlist.endpoints().items() if key in outputs_of}
    inputs = sorted(netlist.inputs)
    outputs = [f"end:{name}:{pin}" for name, pin in sorted(ends)]
    # Leaves that only the other netlist has stand as unread inputs
    leaf_inputs = sorted(set(leaves.values()) | set(inputs_from))
    lines = [f"module {top}_cut ("]
    ports = [verilog_name(name) for name in inputs + leaf_inputs + outputs]
    lines.append("  " + ",\n  ".join(ports))
    lines.append(");")
    for name in inputs + leaf_inputs:
        lines.append(f"  input {verilog_name(name)};")
    for name in outputs:
        lines.append(f"  output {verilog_name(name)};")

    def wire(net):
        if net in CONSTANTS:
            return net
        if net in leaves:
            return verilog_name(leaves[net])
        if net in netlist.inputs:
            return verilog_name(net)
        return verilog_name("net:" + net)

    declared = set()
    for name, (master, pins) in sorted(netlist.cells.items()):
        if netlist.boundary(name):
            continue
        for net in pins.values():
            if net not in CONSTANTS and net not in leaves and net not in netlist.inputs and net not in declared:
                declared.add(net)
                lines.append(f"  wire {wire(net)};")
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(name)} ({connections});")
    for (name, pin), net in sorted(ends.items()):
        output = f"end:{name}:{pin}"
        lines.append(f"  assign {verilog_name(output)} = {wire(net)};")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--cut", help="only write both netlists with registers and macros cut out into this folder")
    parser.add_argument("--exclude", help="with --cut: endpoints (INSTANCE PIN a line) left out of the cut netlists")
    parser.add_argument("--differing", help="endpoints that the equivalence check of the cut netlists found to differ")
    parser.add_argument("--prefix", default="eco11")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    if args.cut:
        old_leaves, old_ends = cut_ports(old)
        new_leaves, new_ends = cut_ports(new)
        leaves = set(old_leaves.values()) | set(new_leaves.values())
        common = old_ends & new_ends
        if args.exclude:
            with open(args.exclude) as source:
                left_out = {tuple(line.split()) for line in source if line.strip()}
            common -= left_out
        write_cut(old, args.top, f"{args.cut}/old_cut.v", leaves, common)
        write_cut(new, args.top, f"{args.cut}/new_cut.v", leaves, common)
        print(f"eco_cones: cut netlists written to {args.cut}")
        return
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    removed = sorted(set(old_ends) - set(new_ends))
    changed = set(key for key in new_ends if key not in old_ends)
    with open(args.differing) as source:
        for line in source:
            if line.strip():
                key = tuple(line.split())
                if key not in new_ends:
                    fail(f"differing endpoint {key} is not in the new netlist")
                changed.add(key)
    changed = sorted(changed)
    if removed:
        fail(f"{len(removed)} endpoints of the old netlist are gone, first {removed[0]}")
    if not changed:
        fail("no cone differs")

    old_registers = {name for name in old.cells if old.boundary(name)}
    added = sorted({key[0] for key in changed if key[0] != "port" and key[0] not in old_registers})
    for key in changed:
        if key[0] == "port":
            fail(f"the cone of output port {key[1]} changed; only register inputs are patched")
        master = new.cells[key[0]][0]
        if not REGISTER.match(master) or not master.startswith("DFF"):
            fail(f"the cone of {key[0]}/{key[1]} ({master}) changed; only flip-flop inputs are patched")

    # A new register hangs on the clock net of the old register of the same
    # clock whose name shares the longest start with its own
    siblings = {}
    for name in added:
        master, pins = new.cells[name]
        clock = pins.get("CLK")
        best = None
        best_length = -1
        for other in sorted(old_registers):
            other_master, other_pins = old.cells[other]
            if not other_master.startswith("DFF") or other_pins.get("CLK") != clock:
                continue
            length = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                length += 1
            if length > best_length:
                best, best_length = other, length
        if best is None:
            fail(f"no register of the old netlist shares the clock of {name}")
        siblings[name] = best

    # Cones to build, and the nets inside them
    ends = [key for key in changed if key[1] not in ("CLK",)]
    for key in changed:
        if key[1] == "CLK":
            if key[0] not in added:
                fail(f"the clock of {key[0]} changed")
    cells = cone_cells(new, [new_ends[key] for key in ends])
    order = sorted(cells)
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(order)}
    net_names = {}

    def net_key(net):
        if net in ("1'b0", "1'b1"):
            fail(f"a constant {net} feeds the cone; tie cells are expected")
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} is undriven in the new netlist")
        if driver[0] == "port":
            return f"port {tcl_word(driver[1])}"
        _, name, pin = driver
        if name in cells:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"
        if name in added:
            return f"register {tcl_word(name)} {pin}"
        if name not in old.cells:
            fail(f"leaf {name} is not in the old netlist")
        return f"register {tcl_word(name)} {pin}"

    lines = [f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}; do not edit"]
    lines.append("set eco_new_registers {")
    for name in added:
        master, pins = new.cells[name]
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(siblings[name])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in order:
        master, pins = new.cells[name]
        lines.append(f"  {{{cell_names[name]} {master} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("set eco_connections {")
    for name in order:
        master, pins = new.cells[name]
        for pin in sorted(pins):
            lines.append(f"  {{{cell_names[name]} {pin} {net_key(pins[pin])}}}")
    for key in ends:
        lines.append(f"  {{{tcl_word(key[0])} {key[1]} {net_key(new_ends[key])}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in ends:
        lines.append(f"  {{{tcl_word(key[0])} {key[1]}}}")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    report = [
        f"old netlist: {args.old}, {len(old.cells)} cells, {len(old_ends)} endpoints",
        f"new netlist: {args.new}, {len(new.cells)} cells, {len(new_ends)} endpoints",
        f"changed endpoints: {len(changed)}",
    ]
    for key in changed:
        state = "new" if key[0] in added else "changed"
        report.append(f"  {state}: {key[0]}/{key[1]}")
    for name in added:
        report.append(f"new register: {name} ({new.cells[name][0]}), clocked beside {siblings[name]}")
    report.append(f"cone cells to build: {len(order)}")
    for name in order:
        report.append(f"  {cell_names[name]}: {new.cells[name][0]} ({name})")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:3 + len(changed)]))
    print(f"eco_cones: {len(changed)} endpoints, {len(added)} new registers, {len(order)} cells")


if __name__ == "__main__":
    main()
