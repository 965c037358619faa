#!/usr/bin/env python3
"""Floorplan and scan check."""
import argparse
import re
import sys

from latch_arrays import GATE_CELL, plain_name, word_gate

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
NORTH_ROW = ["u_cbuf_a0_b0", "u_cbuf_a1_b0", "u_dec_ram"]
SOUTH_ROW = ["u_cbuf_a0_b1", "u_cbuf_a1_b1", "u_est_ram"]
SRAM_MASTERS = {
    "u_cbuf_a0_b0": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_cbuf_a1_b0": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_dec_ram": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_cbuf_a0_b1": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_cbuf_a1_b1": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_est_ram": "RM_IHPSG13_1P_256x48_c2_bm_bist",
}
# The outline was fixed at the RTL freeze (4541bea) for 56% starting utilization, and the die and core stay
# as frozen. A starting utilization off that figure fails unless signoff/pending lists it as utilization.
FROZEN_DIE = (0.0, 0.0, 1959.36, 1515.78)
FROZEN_CORE = (10.08, 11.34, 1949.28, 1504.44)
TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RANGE = (1.25, 1.35)
MIN_GAP_UM = 60.0
CHANNEL_UM = 120.0
CORE_CHAINS = 8
SOUTH_PORTS = re.compile(r"^(clk_|rst_|ring_|scan_|test_mode)")
GAP_PORTS = re.compile(r"^(clk_core|clk_ring|ring_)")
SUPPLY_NETS = {"VDD", "VSS"}
FIRST_STAGE = re.compile(r"(^|[./])meta($|[$\\\[])")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, what):
        print(f"check_floorplan: {'pass' if condition else 'FAIL'}: {what}")
        if not condition:
            self.failures.append(what)

    def check_listed(self, condition, what, row):
        """A miss that a pending row lists is reported and not failed; a listed item that is met fails."""
        if row is None:
            self.check(condition, what)
        elif condition:
            self.check(False, f"{what}, but signoff/pending still lists it ({row})")
        else:
            print(f"check_floorplan: LISTED MISS: {what} ({row})")


def pending_row(path, key):
    """The pending list's row for a project key, or None."""
    if not path:
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == key:
                return line.strip()
    return None


def read_lef(paths):
    """Macro sizes, classes and pin directions."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return macros


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a placed DEF."""
    design = {"units": 1000, "components": {}, "pins": {}, "blockages": [], "nets": {},
              "rows": [], "special_layers": set(), "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(tuple(int(match.group(i)) for i in (1, 2, 4, 5, 6, 7)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x or 0), "y": int(y or 0), "orient": orient or "N"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if box:
            design["blockages"].append(tuple(int(value) for value in box.groups()))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return design


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def synthesized_area(netlist, lef):
    """Cell area of the synthesized netlist, flops counted as their scan twins, SRAMs apart."""
    cells = srams = 0.0
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master = SCAN_TWINS.get(match.group(1), match.group(1))
            width, height = lef[master]["size"]
            if master.startswith("RM_"):
                srams += width * height
            else:
                cells += width * height
    return cells, srams


def box_of(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", help="pending list whose project rows may list a miss")
    args = parser.parse_args()
    report = Report()

    print(f"check_floorplan: reading {args.def_file}")
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_make_settings(args.config)
    units = design["units"]
    components = design["components"]

    # Outline and starting utilization
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * (r[5] or 1) for r in rows))
    die_config = [float(value) for value in settings["DIE_AREA"].split()]
    core_config = [float(value) for value in settings["CORE_AREA"].split()]
    report.check(tuple(die_config) == FROZEN_DIE and tuple(core_config) == FROZEN_CORE,
                 f"die {die_config} and core {core_config} are the frozen outline {FROZEN_DIE}, {FROZEN_CORE}")
    core_width = core_config[2] - core_config[0]
    core_height = core_config[3] - core_config[1]
    aspect = core_width / core_height
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.3f} within {ASPECT_RANGE}")
    cell_area, sram_area = synthesized_area(args.netlist, lef)
    utilization = 100.0 * (cell_area + sram_area) / (core_width * core_height)
    report.check_listed(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.1f}% ({cell_area:.0f} um2 cells as scan flops, "
                 f"{sram_area:.0f} um2 SRAMs) within {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}%",
                 pending_row(args.pending, "utilization"))
    placed_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in components.values())
    print(f"check_floorplan: placed utilization {100.0 * placed_area / (core_width * core_height):.1f}% "
          f"with {len(components)} instances")

    # SRAM rows, order, orientation and gaps
    srams = {}
    for unit, master in SRAM_MASTERS.items():
        found = [name for name, c in components.items()
                 if c["master"] == master and re.search(r"(^|[./])" + unit + r"([./]|$)", name)]
        report.check(len(found) == 1, f"one {master} named {unit} ({len(found)} found)")
        if len(found) == 1:
            srams[unit] = box_of(components[found[0]], lef, units) + (components[found[0]]["orient"],)
    if len(srams) == len(SRAM_MASTERS):
        middle_y = (core[1] + core[3]) / 2
        gaps = {}
        for row, orient, names in (("north", "N", NORTH_ROW), ("south", "FS", SOUTH_ROW)):
            boxes = [srams[name] for name in names]
            report.check(all(box[4] == orient for box in boxes), f"{row} row turned {orient} (pins facing the core)")
            if row == "north":
                report.check(all(box[1] > middle_y and core[3] - box[3] < 4 * units for box in boxes),
                             "north row on the north core edge")
            else:
                report.check(all(box[3] < middle_y and box[1] - core[1] < 4 * units for box in boxes),
                             "south row on the south core edge")
            report.check(boxes[0][0] < boxes[1][0] < boxes[2][0], f"{row} row ordered {', '.join(names)} from the west")
            gaps[row] = [(boxes[i][2], boxes[i + 1][0], boxes[i][1], boxes[i][3]) for i in range(2)]
            for gap in gaps[row]:
                width = (gap[1] - gap[0]) / units
                report.check(width >= MIN_GAP_UM, f"{row} row gap of {width:.1f} um, at least {MIN_GAP_UM}")
                strip = min(gap[1] - gap[0], CHANNEL_UM * units) / 2
                covered = all(any(b[0] <= low and b[2] >= high and b[1] <= gap[2] and b[3] >= gap[3]
                                  for b in design["blockages"])
                              for low, high in ((gap[0], gap[0] + strip), (gap[1] - strip, gap[1])))
                report.check(covered, f"{row} row gap at x {gap[0] / units:.1f} um blocked beside both SRAMs")
        widest = max(gaps["south"], key=lambda gap: gap[1] - gap[0])
        centre = (widest[0] + widest[1]) / 2
        report.check(core[0] + (core[2] - core[0]) / 4 <= centre <= core[2] - (core[2] - core[0]) / 4,
                     f"widest south gap centred at {centre / units:.1f} um, in the middle half of the core")

        # Keep-outs: no cell on an SRAM, none in a channel but repair buffers
        logic = {name: c for name, c in components.items() if lef[c["master"]]["class"] != "BLOCK"}
        on_sram = [name for name, c in logic.items()
                   if any(overlaps(box_of(c, lef, units), sram[:4]) for sram in srams.values())]
        report.check(not on_sram, f"no cell overlaps an SRAM ({len(on_sram)} do: {on_sram[:3]})")
        in_channel = [name for name, c in logic.items()
                      if any(inside(centre_of(box_of(c, lef, units)), b) for b in design["blockages"])]
        report.check(not in_channel, f"no cell centred in a channel blockage ({len(in_channel)} are: {in_channel[:3]})")

        # Pin sides
        die = design["die"]
        wrong = []
        edge = 2 * units
        signal_pins = {name: pin for name, pin in design["pins"].items() if pin["net"] not in SUPPLY_NETS}
        for name, pin in signal_pins.items():
            if pin["xy"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["xy"]
            if name.startswith("smp_"):
                side_ok = x - die[0] <= edge
            elif name.startswith("chip_"):
                side_ok = die[2] - x <= edge
            elif SOUTH_PORTS.match(name):
                side_ok = y - die[1] <= edge
                if GAP_PORTS.match(name):
                    side_ok = side_ok and widest[0] <= x <= widest[1]
            else:
                side_ok = False
            if not side_ok:
                wrong.append(f"{name} at ({x / units:.1f}, {y / units:.1f})")
        report.check(len(signal_pins) > 0 and not wrong,
                     f"{len(signal_pins)} pins on their sides, clocks and ring in the widest south gap ({wrong[:4]})")

    # Routing layers
    report.check(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "TopMetal1",
                 f"flow routes Metal2 to TopMetal1 ({settings.get('MIN_ROUTING_LAYER')}, {settings.get('MAX_ROUTING_LAYER')})")
    with open(args.routing) as handle:
        routing_text = handle.read()
    commands = [line for line in routing_text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    report.check(not any("TopMetal2" in line for line in commands)
                 and any("set_routing_layers" in line and "-signal Metal2-TopMetal1" in line for line in commands),
                 "routing layer script stops at TopMetal1")
    top_pins = [name for name, pin in design["pins"].items() if pin["layer"] == "TopMetal2"]
    used = design["special_layers"] | design["wire_layers"]
    report.check(not top_pins and "TopMetal2" not in used, f"nothing on TopMetal2 (supply and signal layers: {sorted(used)})")

    # Scan chains
    check_chains(report, design, lef)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} checks fail")
        sys.exit(1)
    print("check_floorplan: all checks pass")


def check_chains(report, design, lef):
    components = design["components"]
    pin_net = {}
    net_pins = {}
    port_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_nets.setdefault(pin, net)
            else:
                pin_net[(owner, pin)] = net
            net_pins.setdefault(net, []).append((owner, pin))

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return lef[components[owner]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for owner, pin in net_pins.get(net, []):
            if owner != "PIN" and direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(30):
            if net is None:
                return None
            ports = [pin for owner, pin in net_pins.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            upstream = source[0]
            net = pin_net.get((upstream, "CLK"), pin_net.get((upstream, "A")))
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}

    def reach(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions."""
        found = {}
        frontier = [(net, 0)]
        for _ in range(12):
            following = []
            for current, flips in frontier:
                for owner, pin in net_pins.get(current, []):
                    if owner == "PIN" and pin.startswith("scan_out"):
                        found["PIN"] = flips
                    elif owner in scan_flops and pin == "SCD":
                        found[owner] = flips
                    elif owner != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv)_", components[owner]["master"]):
                        out_net = pin_net.get((owner, "X"), pin_net.get((owner, "Y")))
                        following.append((out_net, flips + components[owner]["master"].startswith("sg13g2_inv")))
            frontier = following
        return found
    print(f"check_floorplan: tracing chains through {len(scan_flops)} scan flops")
    plain = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    report.check(not plain, f"every flop is a scan flop ({len(plain)} are not: {plain[:3]})")

    # Latches only in latch arrays, each opened by its own word gate
    def opened_by(latch, gate):
        net = pin_net.get((latch, "GATE"))
        for _ in range(8):
            source = driver(net) if net else None
            if source is None:
                return False
            master = components[source[0]]["master"]
            if not master.startswith("sg13g2_buf_"):
                return master == GATE_CELL and plain_name(source[0]) == gate
            net = pin_net.get((source[0], "A"))
        return False

    latches = [name for name, c in components.items() if re.match(r"sg13g2_dl[hl]", c["master"])]
    stray = [name for name in latches
             if not opened_by(name, word_gate(name, components[name]["master"]) or "")]
    report.check(not stray, f"every latch lies in a latch array, opened by its word gate "
                            f"({len(latches) - len(stray)} do, {len(stray)} do not: {stray[:3]})")

    seen = {}
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        start = port_nets.get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        net, flops, inverted, ended = start, [], 0, False
        for _ in range(len(scan_flops) + 1):
            targets = reach(net)
            if not targets:
                break
            if len(targets) > 1:
                print(f"check_floorplan: chain {chain} forks after {len(flops)} flops: {sorted(targets)[:3]}")
                break
            (owner, flips), = targets.items()
            inverted += flips
            if owner == "PIN":
                ended = True
                break
            flops.append(owner)
            net = pin_net.get((owner, "Q"))
        domains = {clock_root(flop) for flop in flops}
        wanted = "clk_ring" if chain == CORE_CHAINS else "clk_core"
        report.check(ended and flops, f"chain {chain} runs from scan_in[{chain}] through {len(flops)} flops to {end_port}")
        report.check(domains == {wanted}, f"chain {chain} stays on {wanted} ({sorted(d or 'none' for d in domains)})")
        report.check(inverted % 2 == 0, f"chain {chain} keeps its polarity")
        if flops:
            report.check(not FIRST_STAGE.search(flops[-1]), f"chain {chain} ends on {flops[-1]}, no synchronizer first stage")
        for flop in flops:
            seen[flop] = seen.get(flop, 0) + 1
        if chain < CORE_CHAINS:
            lengths.append(len(flops))

    missing = scan_flops - set(seen)
    doubled = [name for name, count in seen.items() if count > 1]
    report.check(not missing and not doubled,
                 f"every scan flop on exactly one chain ({len(missing)} missing, {len(doubled)} repeated)")
    if lengths:
        spread = max(lengths) - min(lengths)
        report.check(spread <= max(4, 0.02 * max(lengths)), f"core chains balanced, {min(lengths)} to {max(lengths)} flops")

    enables = [name for name in scan_flops if pin_net.get((name, "SCE")) is None]
    report.check(not enables, f"every scan enable pin is wired ({len(enables)} open)")


if __name__ == "__main__":
    main()
