#!/usr/bin/env python3
"""Failing setup endpoints of one dump of scripts/misses_by_unit.tcl, by unit
and cause, with the worst path of each class.

    misses_by_unit.py --period PS DUMP
"""

import argparse
import re
import sys
from collections import defaultdict

# Cause thresholds
WIRE_SHARE = 0.25
WIRE_NET_PS = 40.0
FANOUT = 16
FANOUT_SHARE = 0.15

CAUSES = {
    "clock-gate enable": "the path ends at a clock gate's enable pin",
    "port budget": "the path starts or ends at a port of the level",
    "SRAM access": "the path starts at an SRAM's output or ends at its input",
    "fanout": f"the net of the largest fanout on the path has {FANOUT} loads or more, "
              f"and its stage (driver and wire) takes {FANOUT_SHARE:.0%} of the data delay or more",
    "wire length": f"the wires take {WIRE_SHARE:.0%} of the data delay or more, "
                   f"or one wire {WIRE_NET_PS:.0f} ps or more",
    "logic depth": "none of the above",
}

TILE_UNITS = [
    (r"g_two_lanes\.g_lane\[\d+\]\.u_lane\.u_fma\.", "lane FMA"),
    (r"g_two_lanes\.g_lane\[\d+\]\.u_lane\.(g_eval\[\d+\]\.|feed_)", "lane evaluation"),
    (r"g_two_lanes\.g_lane\[\d+\]\.u_lane\.", "lane slice"),
    (r"u_ring\.u_adder\.", "ring adder"),
    (r"u_ring\.", "ring node"),
    (r"u_sched\.", "scheduler"),
    (r"u_seq\.", "tile sequencer"),
    (r"u_mem\.u_gbank\d\.", "G bank"),
    (r"u_mem\.u_hbank\d\.", "H bank"),
    (r"u_mem\.u_stage\d\.", "staging SRAM"),
    (r"u_mem\.u_[gh]_queue\.", "write queues"),
    (r"u_mem\.", "memory read registers"),
    (r"u_load\.", "load port"),
    (r"u_unload\.", "unload port"),
    (r"u_pivot\.", "pivot port"),
    (r"reset_n$", "tile reset"),
]
TILE_PORTS = [
    (r"ld_", "load port"), (r"ul_", "unload port"), (r"(pv|dg)_", "pivot port"),
    (r"cm_", "command port"), (r"st_", "status port"), (r"ri_", "ring in"),
    (r"ro_", "ring out"), (r"(scan_|test_mode)", "scan"), (r"rst_n$", "tile reset"),
]
TOP_UNITS = [
    (r"u_norm\.u_lane\.", "normalization FMA"),
    (r"u_norm\.u_root\.", "normalization root"),
    (r"u_norm\.", "normalization unit"),
    (r"u_pivot\.u_recip\.", "pivot reciprocal"),
    (r"u_pivot\.", "pivot unit"),
    (r"u_loader\.", "loader"),
    (r"u_unloader\.", "unloader"),
    (r"u_seq\.", "sequencer"),
    (r"u_ahb\.", "AHB registers"),
    (r"u_sync\.", "bus synchronizers"),
    (r"u_core_reset\.", "core reset"),
    (r"u_column\d\.", "spine column"),
    (r"u_(load|unload|credit)_stage\.", "spine stage"),
    (r"u_tile\d$", "tile macro"),
]
TOP_PORTS = [
    (r"ch_", "channel port"), (r"pc_", "precoder port"), (r"(h[a-z]+|irq)\b", "AHB port"),
    (r"(scan_|test_mode)", "scan"), (r"rst_n$", "core reset"),
]

# Units whose registers are named by pipeline stage, after this prefix
STAGED = {"lane FMA": r".*u_fma\.", "ring adder": r"u_ring\.u_adder\.", "normalization FMA": r"u_norm\.u_lane\."}
STAGES = [(r"[abc]_q\[", "operands"), (r"(g_add_product\.)?s(\d)_", r"s\2"), (r"result\[", "result")]

END_FIELDS = ["end", "end_master", "start", "start_master", "slack", "data", "cells",
              "wires", "longest", "longest_net", "fanout", "fanout_driver", "fanout_stage"]
HEADER_FIELDS = {"level": 2, "spef": 2, "clock": 2, "unannotated": 1, "setup": 3, "hold": 3,
                 "crossing": 5, "searched_again": 1}


def match(table, name):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


def place(pin, level):
    """Unit and register name of a dump's pin. In the flat dump a tile's pins
    carry the tile's instance name in front."""
    if "/" not in pin:
        return match(TILE_PORTS if level == "tile" else TOP_PORTS, pin), pin
    instance = pin.rsplit("/", 1)[0]
    tile = re.match(r"u_tile\d/", instance)
    if level == "flat" and tile:
        instance = instance[tile.end():]
    register = instance.split("$")[0]
    inside = level == "tile" or (level == "flat" and tile is not None)
    return match(TILE_UNITS if inside else TOP_UNITS, register), register


def stage(unit, register):
    rest = re.sub(STAGED[unit], "", register, count=1)
    for pattern, name in STAGES:
        found = re.match(pattern, rest)
        if found:
            return found.expand(name)
    return None


def classify(row, level):
    start_unit, start_register = place(row["start"], level)
    end_unit, end_register = place(row["end"], level)
    if row["end_master"].startswith("fakeram"):
        unit = end_unit
    elif row["start_master"].startswith("fakeram"):
        unit = start_unit
    elif start_unit is None or end_unit is None:
        unit = None
    elif start_unit != end_unit:
        unit = f"{start_unit} to {end_unit}"
    elif end_unit in STAGED:
        first, last = stage(end_unit, start_register), stage(end_unit, end_register)
        unit = f"{end_unit} {first} to {last}" if first and last else end_unit
    else:
        unit = end_unit

    data = row["data"]
    if row["end_master"].startswith("ICG"):
        cause = "clock-gate enable"
    elif "port" in (row["start_master"], row["end_master"]):
        cause = "port budget"
    elif row["start_master"].startswith("fakeram") or row["end_master"].startswith("fakeram"):
        cause = "SRAM access"
    elif row["fanout"] >= FANOUT and row["fanout_stage"] >= FANOUT_SHARE * data:
        cause = "fanout"
    elif row["wires"] >= WIRE_SHARE * data or row["longest"] >= WIRE_NET_PS:
        cause = "wire length"
    else:
        cause = "logic depth"
    return unit or "unclassed", cause


def parse(path):
    header = defaultdict(list)
    ends = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "end":
                    if len(fields) != len(END_FIELDS) + 1:
                        raise ValueError(f"{len(fields)} fields, not {len(END_FIELDS) + 1}")
                    row = dict(zip(END_FIELDS, fields[1:]))
                    for name in ("slack", "data", "wires", "longest", "fanout_stage"):
                        row[name] = float(row[name])
                    for name in ("cells", "fanout"):
                        row[name] = int(row[name])
                    ends.append(row)
                elif kind in HEADER_FIELDS:
                    if len(fields) != HEADER_FIELDS[kind] + 1:
                        raise ValueError(f"{len(fields)} fields, not {HEADER_FIELDS[kind] + 1}")
                    header[kind].append(fields[1:])
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                sys.exit(f"misses_by_unit: {path} line {number} can't be parsed ({error}): {line.rstrip()}")
    for kind in ("level", "clock", "setup", "hold", "searched_again"):
        if not header[kind]:
            sys.exit(f"misses_by_unit: {path} has no {kind} line")
    return header, ends


def main():
    parser = argparse.ArgumentParser(description="Failing setup endpoints by unit and cause")
    parser.add_argument("--period", type=float, required=True, help="core clock period the dump must show (ps)")
    parser.add_argument("dump")
    arguments = parser.parse_args()
    header, ends = parse(arguments.dump)

    level, corner = header["level"][0]
    clocks = {name: float(period) for name, period in header["clock"]}
    if clocks.get("clk") != arguments.period:
        sys.exit(f"misses_by_unit: clk has period {clocks.get('clk')} in {arguments.dump}, not {arguments.period:g}")
    setup_wns, setup_tns, searched = header["setup"][0]
    if int(searched) != len(ends):
        sys.exit(f"misses_by_unit: the search found {searched} endpoints and the dump holds {len(ends)}")

    failing = [row for row in ends if row["slack"] < 0]
    print(f"{level} at {corner}, clk {clocks['clk']:g} ps")
    for spef, scope in header["spef"]:
        print(f"  parasitics: {spef}" + ("" if scope == "-" else f" on {scope}"))
    print(f"  setup: {len(failing)} failing endpoints, worst {float(setup_wns):+.1f} ps, total {float(setup_tns):.0f} ps")
    wns, tns, count = header["hold"][0]
    print(f"  hold: {count} failing endpoints, worst {float(wns):+.1f} ps")
    for crossing, kind, slack, start, end in header["crossing"]:
        print(f"  {crossing} {kind}: {float(slack):+.1f} ps, {start} -> {end}")
    print(f"  unannotated drivers {header['unannotated'][0][0]}, endpoints searched again {header['searched_again'][0][0]}")

    classes = defaultdict(list)
    for row in failing:
        classes[classify(row, level)].append(row)
    rows = sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1]))
    width = max([len(unit) for unit, cause in classes] + [4])
    rule = f"{'=' * width}  {'=' * 17}  =========  ========"
    print()
    print(rule)
    print(f"{'unit':{width}}  {'cause':17}  endpoints  worst ps")
    print(rule)
    for (unit, cause), members in rows:
        print(f"{unit:{width}}  {cause:17}  {len(members):9}  {min(row['slack'] for row in members):8.1f}")
    print(rule)

    print()
    print("Worst path of each class")
    for (unit, cause), members in rows:
        worst = min(members, key=lambda row: row["slack"])
        print(f"  {unit}, {cause}: {worst['slack']:+.1f} ps, {worst['cells']} cells, "
              f"wires {worst['wires']:.1f} of {worst['data']:.1f} ps, largest fanout {worst['fanout']}")
        print(f"    {worst['start']} -> {worst['end']}")

    print()
    print("Causes")
    for cause, rule_text in CAUSES.items():
        members = [row for (unit, reason), group in classes.items() if reason == cause for row in group]
        print(f"  {cause}: {len(members)} ({rule_text})")

    unclassed = sum(len(group) for (unit, cause), group in classes.items() if unit == "unclassed")
    print(f"  unclassed units: {unclassed}")
    if unclassed:
        sys.exit(f"misses_by_unit: {unclassed} endpoints in no known unit")


if __name__ == "__main__":
    main()
