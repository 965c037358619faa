#!/usr/bin/env python3
"""Cell counts per unit."""
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")


def unit_of(name):
    """First level of the hierarchy, with each lane of the lane row apart."""
    lane = re.match(r"(u_lane_row[./]g_lane\[\d+\])", name)
    if lane:
        return lane.group(1)
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "top"


def main():
    netlist, report = sys.argv[1:3]
    cells = collections.Counter()
    flops = collections.Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            unit = unit_of(name)
            if master.startswith("RM_"):
                continue
            cells[unit] += 1
            if FLOP.match(master):
                flops[unit] += 1
    lines = [f"{'unit':28} {'cells':>8} {'flops':>8}"]
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:28} {count:8d} {flops[unit]:8d}")
    lines.append(f"{'total':28} {sum(cells.values()):8d} {sum(flops.values()):8d}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
