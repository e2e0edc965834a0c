#!/usr/bin/env python3
"""Proves that an asynchronous assertion of the bus reset reaches no register
of the top but the one that takes it into hclk.

    check_reset_assertion.py --rtl RTL_DIR --icg-model ICG.sv --out FOLDER [--reset hresetn]

The top's RTL is elaborated with the tiles as black boxes, every flip-flop is
cut into a free present state and an exposed next state, and two copies are
compared whose only difference is the reset port (0 in one, 1 in the other).
The registers that sample the port, and any that sample those in turn, take
the reset. In a cycle in which all of them hold 1, which is every cycle in
which hresetn can fall, no other register's next state and no output may
depend on the port. The proof fails, with the differing next states named,
when any of them does.
"""

import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"check_reset_assertion: FAIL ({message})")
    sys.exit(1)


def rtl_files(root):
    files = []
    for folder in ("common", "fp", "tile", "top", "macros"):
        path = os.path.join(root, folder)
        if not os.path.isdir(path):
            fail(f"no folder {path}")
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".sv"))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if not name.endswith("_pkg.sv")]


def yosys(script, log):
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=out, stderr=subprocess.STDOUT).returncode
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--icg-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="rzfp_top")
    parser.add_argument("--reset", default="hresetn")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # The top with its flip-flops cut, reduced to the reset's fan-out
    cut_json = os.path.join(out, "cut.json")
    sources = " ".join([os.path.abspath(args.icg_model)] + [os.path.abspath(name) for name in rtl_files(args.rtl)])
    script = os.path.join(out, "cut.ys")
    with open(script, "w") as text:
        text.write(f"read_slang --keep-hierarchy --top {args.top} {sources}\n")
        text.write(f"hierarchy -top {args.top}\n")
        text.write("blackbox rzfp_tile*\n")
        text.write(f"hierarchy -top {args.top}\n")
        text.write("proc\nflatten\n")
        text.write("delete t:rzfp_tile*\n")
        text.write("opt_clean\nmemory -nomap\ndffunmap\nopt_expr\nopt_clean\n")
        text.write("expose -evert-dff t:$dff\n")
        text.write("opt_clean\n")
        text.write(f"tee -o {out}/fanout.txt select -list w:{args.reset} %co* o:* %i\n")
        text.write(f"write_json {cut_json}\n")
    if yosys(script, os.path.join(out, "cut.log")) != 0:
        fail(f"elaboration, see {out}/cut.log")

    with open(cut_json) as source:
        design = json.load(source)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top} in the cut netlist")
    ports = module["ports"]
    if args.reset not in ports or ports[args.reset]["direction"] != "input":
        fail(f"no input port {args.reset}")
    reset_bits = ports[args.reset]["bits"]

    reached = set()
    with open(os.path.join(out, "fanout.txt")) as listing:
        for line in listing:
            line = line.strip()
            if line.startswith(f"{args.top}/"):
                reached.add(line.split("/", 1)[1])
    if not reached:
        fail("no output in the reset's fan-out, so the cut is wrong")

    # Registers whose next state is the reset port, then registers whose next
    # state is the present state of one of those
    def next_state(name):
        return ports[name]["bits"] if ports[name]["direction"] == "output" else None

    chain = []
    sources_of_chain = [reset_bits]
    while True:
        found = [name[:-2] for name in sorted(ports)
                 if name.endswith(".d") and name[:-2] not in chain
                 and any(next_state(name) == bits for bits in sources_of_chain)]
        if not found:
            break
        for register in found:
            if f"{register}.q" not in ports:
                fail(f"register {register} has no cut present state")
            chain.append(register)
            sources_of_chain.append(ports[f"{register}.q"]["bits"])
    print(f"check_reset_assertion: registers that take the reset: {', '.join(chain) if chain else 'none'}")

    compared = sorted(name for name in reached if ports.get(name, {}).get("direction") == "output"
                      and not (name.endswith(".d") and name[:-2] in chain))
    if not compared:
        print("check_reset_assertion: no register or output but those is reached by it")
        print("check_reset_assertion: PASS")
        return

    # A flip-flop whose output wire has several names is cut once for each
    # name. The cuts of one flip-flop share its next state, and take one
    # present state here.
    owner = {}
    for name in sorted(ports):
        if name.endswith(".q") and f"{name[:-2]}.d" in ports:
            key = json.dumps([ports[f"{name[:-2]}.d"]["bits"], ports.get(f"{name[:-2]}.c", {}).get("bits")])
            owner[name] = owner.setdefault(key, name)

    # Two copies, the reset at 0 and at 1, the sampling registers at 1 in both
    inputs = [name for name in sorted(ports) if ports[name]["direction"] == "input" and name != args.reset]
    chain_inputs = {name for name in owner if name[:-2] in chain}

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "

    lines = ["module reset_harness ("]
    lines.append(",\n".join(f"  input [{len(ports[name]['bits']) - 1}:0] {escaped('in_' + name)}"
                            for name in inputs if name not in chain_inputs and owner.get(name, name) == name) + ",")
    lines.append("  output ok\n);")
    for copy in ("low", "high"):
        for name in compared:
            lines.append(f"  wire [{len(ports[name]['bits']) - 1}:0] {escaped(copy + '_' + name)};")
    for copy, level in (("low", "1'b0"), ("high", "1'b1")):
        connections = [f"    .{escaped(args.reset)}({level})"]
        for name in inputs:
            width = len(ports[name]["bits"])
            if name in chain_inputs:
                connections.append(f"    .{escaped(name)}({{{width}{{1'b1}}}})")
            else:
                connections.append(f"    .{escaped(name)}({escaped('in_' + owner.get(name, name))})")
        for name in compared:
            connections.append(f"    .{escaped(name)}({escaped(copy + '_' + name)})")
        lines.append(f"  {args.top} {copy} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  assign ok = " + " && ".join(
        f"({escaped('low_' + name)} == {escaped('high_' + name)})" for name in compared) + ";")
    lines.append("endmodule")
    harness = os.path.join(out, "harness.v")
    with open(harness, "w") as text:
        text.write("\n".join(lines) + "\n")

    script = os.path.join(out, "prove.ys")
    with open(script, "w") as text:
        text.write(f"read_json {cut_json}\n")
        text.write(f"read_verilog {harness}\n")
        text.write("hierarchy -top reset_harness\nflatten\nopt -fast\n")
        show = " ".join(f"-show {escaped('low_' + name).strip()} -show {escaped('high_' + name).strip()}"
                        for name in compared)
        text.write(f"tee -o {out}/prove.txt sat -prove ok 1 {show}\n")
    status = yosys(script, os.path.join(out, "prove.log"))
    report = open(os.path.join(out, "prove.txt")).read() if os.path.exists(os.path.join(out, "prove.txt")) else ""
    print(f"check_reset_assertion: {len(compared)} next states and outputs compared")
    if "SAT proof finished - no model found: SUCCESS!" in report:
        print("check_reset_assertion: PASS")
        return
    if "SAT proof finished - model found: FAIL!" not in report:
        fail(f"the prover gave no answer (yosys exit {status}), see {out}/prove.log")

    # Name the next states that differ in the counterexample
    values = {}
    for line in report.splitlines():
        match = re.match(r"\s*\\?(low|high)_(\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$", line)
        if match:
            values[(match.group(1), match.group(2))] = match.group(3)
    differing = [name for name in compared
                 if ("low", name) in values and values[("low", name)] != values.get(("high", name))]
    for name in differing:
        print(f"differs: {name}: {values[('high', name)]} with {args.reset} high, "
              f"{values[('low', name)]} with it low")
    fail(f"{args.reset} falling changes {len(differing) or 'some'} next states of other registers")


if __name__ == "__main__":
    main()
