#!/usr/bin/env python3
"""Supply feed points"""
import argparse
import re


def strap_spans(def_path, net):
    """Return (x, y_low, y_high) in um of each TopMetal1 strap of a supply pin."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = text[text.index("\nPINS "):text.index("END PINS")]
    match = re.search(r"- %s \+ NET %s .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % (net, net), pins, re.S)
    if not match:
        raise SystemExit(f"feed_points: no pin for {net}")
    origin_x, origin_y = int(match.group(1)), int(match.group(2))
    spans = []
    for rect in re.finditer(r"LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(0)):
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        spans.append(((origin_x + (x1 + x2) / 2) / units, (origin_y + y1) / units, (origin_y + y2) / units))
    return sorted(spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=100.0)
    args = parser.parse_args()

    # Put a feed point wherever a strap of the top at the given pitch crosses a strap of the block
    for net in ("VDD", "VSS"):
        spans = strap_spans(args.def_path, net)
        points = []
        for x, low, high in spans:
            row = args.pitch
            while row <= high:
                if row >= low:
                    points.append(f'["TopMetal1", {x:.2f}, {row:.1f}]')
                row += args.pitch
        print(f"# feed_points: {net} has {len(spans)} straps and {len(points)} feed points")
        lines = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [\n  " + ",\n  ".join(lines) + ",\n]")


if __name__ == "__main__":
    main()
