#!/usr/bin/env python3
"""Worst setup endpoints by unit."""
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from unit_counts import unit_of  # noqa: E402


def main():
    endpoints_report, paths_report, output = sys.argv[1:4]
    worst = {}
    counts = collections.Counter()
    pattern = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)")
    with open(endpoints_report) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            pin, slack = match.group(1), float(match.group(4))
            unit = unit_of(pin)
            counts[unit] += 1
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, pin)

    # Take start, end and depth of each printed core path
    paths = []
    with open(paths_report) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        levels = len(re.findall(r"[\^v] \S+/\w+ \(sg13g2_(?!s?df)", block))
        paths.append((slack, unit_of(start), unit_of(end), start, end, levels))

    lines = [f"{'unit':24} {'worst slack':>12} {'under 1 ns':>10}  worst endpoint"]
    for unit, (slack, pin) in sorted(worst.items(), key=lambda item: item[1][0]):
        lines.append(f"{unit:24} {slack:12.3f} {counts[unit]:10d}  {pin}")
    lines.append("")
    lines.append(f"{'slack':>8} {'cells':>5}  {'from unit':22} {'to unit':22} path")
    seen = set()
    for slack, start_unit, end_unit, start, end, levels in paths:
        key = (start_unit, end_unit, re.sub(r"\[\d+\]", "[]", end))
        if key in seen:
            continue
        seen.add(key)
        lines.append(f"{slack:8.3f} {levels:5d}  {start_unit:22} {end_unit:22} {start} -> {end}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
