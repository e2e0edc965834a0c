#!/usr/bin/env python3
"""Read a hand-off package back.

    python3 scripts/check_release.py PACKAGE

For each level folder named in the manifest, the LEF abstract's pins and the
pins of the Liberty view of every corner must equal the final netlist's
ports, bit for bit and with the same direction (the supply pins of the LEF
and the Liberty pg_pins must be VDD and VSS). Every file that the manifest
lists must exist with its sha256, and the package must hold no file that the
manifest leaves out. Any miss, an unreadable file or an empty view fails;
the last line is 'check_release: PASS' or 'check_release: FAIL'.
"""
import hashlib
import os
import re
import sys

MANIFEST = "MANIFEST.sha256"
SUPPLIES = {"VDD": "inout", "VSS": "inout"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_ports(path, module):
    """Ports of MODULE in a written netlist: {bit name: direction}."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if found:
                direction, high, low, names = found.groups()
                for name in (n.strip() for n in names.split(",")):
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"\s*(wire|[A-Za-z_])", line):
                break
    return ports


def lef_pins(path, macro):
    """Pins of MACRO in a LEF: {name: direction}, and the supply pins apart."""
    pins, supplies = {}, {}
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        if not re.search(r"^\s*PORT\s*$", block, re.M) or not re.search(r"RECT", block):
            raise ValueError(f"{path}: pin {name} has no shape")
        kind = supplies if use and use.group(1) in ("POWER", "GROUND") else pins
        kind[name] = direction.group(1).lower()
    return pins, supplies


def liberty_pins(path, cell):
    """Pins of CELL in a Liberty view: {name: direction}, and its pg_pins."""
    pins, supplies = {}, set()
    text = open(path).read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        raise ValueError(f"{path}: no cell {cell}")
    body = text[start.end():]
    for name in re.findall(r'^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)', body, re.M):
        supplies.add(name)
    for found in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body, re.M):
        direction = re.search(r"direction\s*:\s*(\w+)", body[found.end():found.end() + 400])
        if not direction:
            raise ValueError(f"{path}: pin {found.group(1)} has no direction")
        pins[found.group(1)] = direction.group(1)
    return pins, supplies


def compare(what, got, want, errors):
    for name in sorted(set(want) - set(got)):
        errors.append(f"{what}: port {name} of the netlist is missing")
    for name in sorted(set(got) - set(want)):
        errors.append(f"{what}: pin {name} is not a port of the netlist")
    for name in sorted(set(got) & set(want)):
        if got[name] != want[name]:
            errors.append(f"{what}: pin {name} is {got[name]}, the netlist's port is {want[name]}")


def check_level(package, level, design, errors):
    folder = os.path.join(package, level)
    netlist = os.path.join(folder, f"{design}.v")
    ports = netlist_ports(netlist, design)
    if not ports:
        errors.append(f"{level}: {design}.v declares no ports of {design}")
        return
    pins, supplies = lef_pins(os.path.join(folder, f"{design}.lef"), design)
    compare(f"{level}/{design}.lef", pins, ports, errors)
    if supplies != SUPPLIES:
        errors.append(f"{level}/{design}.lef: supply pins {sorted(supplies)}, not VDD and VSS")
    for corner in ("SS", "TT", "FF"):
        name = f"{design}_{corner}.lib"
        pins, supplies = liberty_pins(os.path.join(folder, name), design)
        compare(f"{level}/{name}", pins, ports, errors)
        if supplies != set(SUPPLIES):
            errors.append(f"{level}/{name}: pg_pins {sorted(supplies)}, not VDD and VSS")
    print(f"{level}: {len(ports)} port bits of {design} read in the netlist, LEF and three Liberty views")


def main(package):
    errors = []
    manifest = os.path.join(package, MANIFEST)
    if not os.path.isfile(manifest):
        print(f"check_release: no {MANIFEST} in {package}")
        print("check_release: FAIL")
        return 1
    listed = {}
    levels = []
    with open(manifest) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                found = re.match(r"# level (\S+) (\S+)$", line)
                if found:
                    levels.append(found.groups())
                continue
            found = re.match(r"([0-9a-f]{64})  (\S+)$", line)
            if not found:
                errors.append(f"{MANIFEST}: line {number} unparsed: {line}")
                continue
            listed[found.group(2)] = found.group(1)
    if not listed:
        errors.append(f"{MANIFEST}: lists no file")
    if not levels:
        errors.append(f"{MANIFEST}: names no level")
    present = set()
    for root, _, files in os.walk(package):
        for name in files:
            path = os.path.relpath(os.path.join(root, name), package)
            if path != MANIFEST:
                present.add(path)
    for path in sorted(set(listed) - present):
        errors.append(f"{path}: listed in the manifest but missing")
    for path in sorted(present - set(listed)):
        errors.append(f"{path}: in the package but not in the manifest")
    for path in sorted(set(listed) & present):
        full = os.path.join(package, path)
        if os.path.getsize(full) == 0:
            errors.append(f"{path}: empty")
        elif sha256(full) != listed[path]:
            errors.append(f"{path}: sha256 differs from the manifest's")
    print(f"manifest: {len(listed)} files listed, {len(present)} in the package")
    for level, design in levels:
        try:
            check_level(package, level, design, errors)
        except (OSError, ValueError) as error:
            errors.append(f"{level}: {error}")
    for error in errors:
        print(f"FAIL {error}")
    print("check_release: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_release.py PACKAGE")
    sys.exit(main(sys.argv[1]))
