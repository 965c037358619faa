#!/usr/bin/env python3
"""Outline from the synthesized area."""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef, synthesized_area  # noqa: E402

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN = 10.08


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.3)
    args = parser.parse_args()

    cells, srams = synthesized_area(args.netlist, read_lef(args.lef))
    core_area = (cells + srams) / args.utilization
    width = math.sqrt(core_area * args.aspect)
    height = core_area / width

    # Round the core up to whole sites and rows, and the die to a margin of rows around it
    columns = math.ceil(width / SITE_WIDTH)
    rows = math.ceil(height / ROW_HEIGHT)
    core_width = columns * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    bottom = 3 * ROW_HEIGHT
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * bottom
    print(f"outline: cells as scan flops {cells:.0f} um2, SRAMs {srams:.0f} um2")
    print(f"outline: core {core_area:.0f} um2 at {100 * args.utilization:.0f}%, {width:.1f} x {height:.1f} um")
    print(f"outline: on the grid {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f}, "
          f"utilization {100 * (cells + srams) / (core_width * core_height):.1f}%")
    print(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"export CORE_AREA = {MARGIN:.2f} {bottom:.2f} {MARGIN + core_width:.2f} {bottom + core_height:.2f}")


if __name__ == "__main__":
    main()
