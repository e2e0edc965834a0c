#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from the sign-off
command's timing reports (OUT/timing/MODE/CORNER/setup.rpt and hold.rpt),
as short excerpts for a run record.

    worst_paths.py OUT [OUT ...]
"""

import re
import sys
from pathlib import Path


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"worst_paths: no slack in a path of {report}")
        rows = re.findall(r"^\s.*\s[\^v] (\S+)/(\w+) \((\S+)\)$", block, re.M)
        # Cells of the data path: from the start register's output to the
        # end register's input, clock network left out
        names = [instance for instance, pin, master in rows]
        start_cell = start.split("/")[0]
        end_cell = end.split("/")[0]
        if start_cell in names and end_cell in names:
            first = len(names) - 1 - names[::-1].index(start_cell)
            levels = len(set(names[first + 1:names.index(end_cell, first)]))
        else:
            levels = len(set(names) - {start_cell, end_cell})
        yield float(slack.group(1)), start, end, group, levels


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for folder in sys.argv[1:]:
        timing = Path(folder) / "timing"
        found = sorted(timing.glob("*/*/setup.rpt"))
        if not found:
            sys.exit(f"worst_paths: no timing reports under {timing}")
        print(f"{folder}")
        for mode in ("func", "shift"):
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"worst_paths: no {report}")
                worst = min(paths(report), key=lambda path: path[0])
                slack, start, end, group, levels = worst
                print(f"  {mode} {check} {corner}: slack {slack * 1000:+.1f} ps, {levels} cells, group {group}")
                print(f"    from {start}")
                print(f"    to   {end}")


if __name__ == "__main__":
    main()
