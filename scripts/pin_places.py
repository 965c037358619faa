#!/usr/bin/env python3
"""Pin places from a routed DEF."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+\S+\s+\+\s+USE\s+SIGNAL")
LAYER = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"^\s*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Signal pins with layer, size and centre in um."""
    units = None
    pins = {}
    name = layer = size = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    name, layer, size = match.group(1), None, None
                    continue
                match = LAYER.match(line)
                if match and name:
                    x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    layer, size = match.group(1), (x1 - x0, y1 - y0)
                    continue
                match = PLACED.match(line)
                if match and name:
                    if layer is None or match.group(4) != "N":
                        sys.exit(f"pin_places: pin {name} has no layer or is turned ({match.group(4)})")
                    pins[name] = (layer, size, int(match.group(2)), int(match.group(3)))
                    name = None
    if units is None or not pins:
        sys.exit(f"pin_places: no units or no signal pins in {path}")
    return units, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="run and commit that the DEF comes from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    print(f"pin_places: reading {args.def_file}")
    units, pins = read_pins(args.def_file)
    lines = [
        "# Pin places",
        "",
        f"# Written by scripts/pin_places.py from the routed DEF of {args.source}; regenerate, do not edit",
    ]
    for name in sorted(pins):
        layer, (width, height), x, y = pins[name]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / units:.3f} {y / units:.3f}}} "
                     f"-pin_size {{{width / units:.3f} {height / units:.3f}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_places: {len(pins)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
