#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one level: REFERENCE CANDIDATE."""
import re
import sys


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL {path}: {name} has no SIZE")
    outline = (size.groups(), origin.groups() if origin else ("0", "0"))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    sys.exit(f"FAIL {path}: {name} pin {pin}: can't read '{line.strip()}'")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                sys.exit(f"FAIL {path}: {name} pin {pin}: {words[0]} is not compared")
        if not shapes:
            sys.exit(f"FAIL {path}: {name} pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    declared = len(re.findall(r"^\s*PIN \S+$", body, re.M))
    if not pins or len(pins) != declared:
        sys.exit(f"FAIL {path}: {name} has {declared} pins, of which {len(pins)} were read")
    return name, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE CANDIDATE")
    reference, candidate = sys.argv[1:]
    ref_name, ref_outline, ref_pins = read_lef(reference)
    name, outline, pins = read_lef(candidate)
    faults = []
    if name != ref_name:
        faults.append(f"macro {name}, not {ref_name}")
    if outline != ref_outline:
        faults.append(f"{name} outline {outline}, not {ref_outline}")
    for pin in sorted(set(ref_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"{name} pin {pin} is missing")
        elif pin not in ref_pins:
            faults.append(f"{name} pin {pin} is new")
        elif pins[pin] != ref_pins[pin]:
            faults.append(f"{name} pin {pin}: {pins[pin]}, not {ref_pins[pin]}")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"compare_lef {name}: {verdict} ({len(ref_pins)} pins and the outline of {reference} against {candidate})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
