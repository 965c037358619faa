#!/usr/bin/env python3
"""Hand-off view check"""
import argparse
import re
import sys
from pathlib import Path

DESIGN = "maringa_ceq"
FROZEN_DIE_UM = (1959.36, 1515.78)
CORNERS = ("slow", "fast")
MODE_PERIODS = {"func": {"clk_core": 7.233, "clk_ring": 33.333}, "shift": {"clk_core": 40.0, "clk_ring": 40.0}}
MODE_CASES = {"func": "0", "shift": "1"}
EDGES = [
    (re.compile(r"^smp_"), "west"),
    (re.compile(r"^chip_"), "east"),
    (re.compile(r"^(clk_|rst_|ring_|scan_|test_mode$)"), "south"),
]
BLOCKED_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
FREE_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
GDS_FREE = {133: "TopVia2", 134: "TopMetal2"}
GDS_FILL_DATATYPE = 22
GDS_FILLED = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

# Arcs that every corner's model must hold, by port pattern
REQUIRED_ARCS = [
    (re.compile(r"^(smp_.*|chip_ready)$"), "clk_core", ["setup_rising", "hold_rising"]),
    (re.compile(r"^ring_(in|shift|capture|update)$"), "clk_ring", ["setup_rising", "hold_rising"]),
    (re.compile(r"^chip_(valid|data.*)$"), "clk_core", ["rising_edge"]),
    (re.compile(r"^ring_out$"), "clk_ring", ["rising_edge"]),
]
CLOCK_TREE_ARCS = ["min_clock_tree_path", "max_clock_tree_path"]


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, what):
        print(f"check_views: {'pass' if condition else 'FAIL'}: {what}")
        if not condition:
            self.failures.append(what)
        return condition


def read_text(report, path, what):
    if not path.is_file() or path.stat().st_size == 0:
        report.check(False, f"{what} {path} exists")
        return None
    return path.read_text(errors="replace")


def edge_of(rect, die):
    """The die edge that a pin shape touches, or None."""
    x1, y1, x2, y2 = rect
    width, height = die
    touching = []
    if abs(x1) < 1e-6:
        touching.append("west")
    if abs(x2 - width) < 1e-6:
        touching.append("east")
    if abs(y1) < 1e-6:
        touching.append("south")
    if abs(y2 - height) < 1e-6:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def wanted_edge(name):
    for pattern, edge in EDGES:
        if pattern.match(name):
            return edge
    return None


# LEF abstract

def read_lef(text):
    """Size, pins and obstructions of the one macro, refusing any line it does not know."""
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": {}}
    stack = []
    layer = None
    pin = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        context = stack[-1] if stack else None
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
            continue
        if words == ["UNITS"] and context is None:
            stack.append("UNITS")
        elif words[:2] == ["DATABASE", "MICRONS"] and context == "UNITS":
            continue
        elif words == ["END", "UNITS"] and context == "UNITS":
            stack.pop()
        elif words[0] == "MACRO" and context is None:
            macro["name"] = words[1]
            stack.append("MACRO")
        elif words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and context == "MACRO":
            continue
        elif words[0] == "CLASS" and context == "MACRO":
            macro["class"] = words[1]
        elif words[0] == "SIZE" and context == "MACRO" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and context == "MACRO":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            stack.append("PIN")
        elif words[0] == "DIRECTION" and context == "PIN":
            pin["direction"] = words[1]
        elif words[0] == "USE" and context == "PIN":
            pin["use"] = words[1]
        elif (words[0].startswith("ANTENNA") or words[0] == "SHAPE") and context == "PIN":
            continue
        elif words == ["PORT"] and context == "PIN":
            stack.append("PORT")
            layer = None
        elif words == ["OBS"] and context == "MACRO":
            stack.append("OBS")
            layer = None
        elif words[0] == "LAYER" and context in ("PORT", "OBS"):
            layer = words[1]
        elif words[0] == "RECT" and context in ("PORT", "OBS") and layer and len(words) == 5:
            rect = tuple(float(value) for value in words[1:])
            if context == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif words == ["END"] and context in ("PORT", "OBS"):
            stack.pop()
        elif words[0] == "END" and len(words) == 2 and context == "PIN":
            stack.pop()
        elif words[0] == "END" and len(words) == 2 and context == "MACRO" and words[1] == macro["name"]:
            stack.pop()
        elif words == ["END", "LIBRARY"] and context is None:
            continue
        else:
            raise ParseError(f"LEF line {number} not understood: {raw.strip()}")
    if stack:
        raise ParseError(f"LEF ends inside {stack[-1]}")
    return macro


# Routed DEF

def read_def_pins(text):
    """Die, and the absolute shapes and direction of every pin."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not units or not die or start < 0 or end < 0:
        raise ParseError("DEF has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    if x1 != 0 or y1 != 0:
        raise ParseError("DEF die does not start at the origin")
    pins = {}
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)$", entry)
        if not head or not place:
            raise ParseError(f"DEF pin not understood: {entry[:120]}")
        if place.group(3) != "N":
            raise ParseError(f"DEF pin {head.group(1)} has orientation {place.group(3)}, only N is read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, a, b, c, d in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, ((origin_x + int(a)) / scale, (origin_y + int(b)) / scale,
                                   (origin_x + int(c)) / scale, (origin_y + int(d)) / scale)))
        if not shapes:
            raise ParseError(f"DEF pin {head.group(1)} has no shape")
        pins[head.group(1)] = {"direction": head.group(2), "use": head.group(3), "shapes": shapes}
    return (x2, y2), pins


def same_rect(a, b):
    return all(abs(p - q) < 0.0015 for p, q in zip(a, b))


def check_lef(report, lef_path, def_path):
    """Returns the routed DEF's signal pins."""
    lef_text = read_text(report, lef_path, "abstract")
    def_text = read_text(report, def_path, "routed DEF")
    if lef_text is None or def_text is None:
        return []
    print(f"check_views: reading {lef_path} and {def_path}")
    try:
        macro = read_lef(lef_text)
        die, def_pins = read_def_pins(def_text)
    except ParseError as error:
        report.check(False, str(error))
        return []

    report.check(macro["name"] == DESIGN and macro["class"] == "BLOCK", f"abstract holds macro {macro['name']} of class {macro['class']}")
    report.check(macro["size"] is not None and same_rect(macro["size"], die) and same_rect(die, FROZEN_DIE_UM),
                 f"abstract size {macro['size']} equals the routed die {die} and the frozen die {FROZEN_DIE_UM}")

    # Signal pins against the routed DEF and the specification's edges
    signals = sorted(name for name, pin in def_pins.items() if pin["use"] == "SIGNAL")
    lef_signals = sorted(name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL")
    report.check(signals == lef_signals, f"abstract has the routed DEF's {len(signals)} signal pins "
                 f"({len(set(signals) - set(lef_signals))} missing, {len(set(lef_signals) - set(signals))} extra)")
    moved, wrong_edge, edges = [], [], {}
    for name in signals:
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        routed = def_pins[name]
        if pin["direction"] != routed["direction"] or len(pin["shapes"]) != 1 or len(routed["shapes"]) != 1 \
                or pin["shapes"][0][0] != routed["shapes"][0][0] or not same_rect(pin["shapes"][0][1], routed["shapes"][0][1]):
            moved.append(name)
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die)
            edges.setdefault((edge, layer), []).append(name)
            if edge is None or edge != wanted_edge(name):
                wrong_edge.append(f"{name} on {edge}")
    report.check(not moved, f"every abstract pin has the routed DEF's direction, layer and shape ({len(moved)} differ: {moved[:4]})")
    report.check(not wrong_edge, f"every signal pin lies on the specification's edge ({len(wrong_edge)} do not: {wrong_edge[:4]})")
    for (edge, layer), names in sorted(edges.items(), key=lambda item: str(item[0])):
        print(f"check_views: {len(names)} pins on the {edge} edge on {layer}")

    # Supply pins as the TopMetal1 straps of the routed DEF
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        routed = def_pins.get(net)
        if not report.check(pin is not None and routed is not None, f"{net} is a pin of the abstract and of the routed DEF"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        lef_rects = sorted(rect for _, rect in pin["shapes"])
        def_rects = sorted(rect for layer, rect in routed["shapes"] if layer == SUPPLY_LAYER)
        report.check(pin["use"] == use and layers == {SUPPLY_LAYER},
                     f"{net} is a {use.lower()} pin on {SUPPLY_LAYER} only ({sorted(layers)})")
        report.check(len(lef_rects) == len(def_rects) and all(same_rect(a, b) for a, b in zip(lef_rects, def_rects)),
                     f"{net} has the routed DEF's {len(def_rects)} straps ({len(lef_rects)} in the abstract)")

    # Obstructions over the whole die up to TopMetal1, and nothing on TopMetal2
    whole = (0.0, 0.0, die[0], die[1])
    open_layers = [layer for layer in BLOCKED_LAYERS if not any(same_rect(rect, whole) for rect in macro["obs"].get(layer, []))]
    report.check(not open_layers, f"obstructions cover the die on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} ({open_layers} open)")
    used = set(macro["obs"]) | {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    report.check(not used & set(FREE_LAYERS), f"nothing of the abstract lies on {', '.join(FREE_LAYERS)} ({sorted(used & set(FREE_LAYERS))})")
    return signals


# Liberty model

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokenize_liberty(text):
    tokens = []
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip() == "":
                break
            line = text.count("\n", 0, at) + 1
            raise ParseError(f"Liberty line {line} not understood: {text[at:at + 60]!r}")
        at = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        tokens.append(string[1:-1] if string else punctuation or word)
    return tokens


def parse_liberty(tokens):
    """Groups as (name, arguments, attributes, children), attributes as name: list of value lists."""
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise ParseError(f"Liberty: expected {token!r} near token {position} ({tokens[position:position + 5]})")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position])
            position += 1
        position += 1
        return values

    def group_body(name, args):
        nonlocal position
        attributes, children = {}, []
        expect("{")
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                attributes.setdefault(key, []).append([tokens[position]])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    children.append(group_body(key, values))
                else:
                    attributes.setdefault(key, []).append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ParseError(f"Liberty: {key!r} is followed by {tokens[position]!r}")
        position += 1
        return (name, args, attributes, children)

    name = tokens[position]
    position += 1
    library = group_body(name, arguments())
    if position != len(tokens):
        raise ParseError(f"Liberty: {len(tokens) - position} tokens after the library")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]


class Table:
    def __init__(self, template, values):
        self.variables = [template[f"variable_{k}"] for k in (1, 2) if f"variable_{k}" in template]
        self.indices = [template[f"index_{k}"] for k in (1, 2) if f"index_{k}" in template]
        rows = [numbers([row]) for row in values]
        self.values = rows if len(self.variables) == 2 else [numbers(values)]
        if len(self.variables) == 1:
            self.indices = [[0.0]] + self.indices
            self.variables = ["none"] + self.variables
        if self.variables and (len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values)):
            raise ParseError("Liberty table does not match its template")

    def at(self, point):
        if not self.variables:
            return self.values[0][0]

        def bracket(axis, value):
            index = self.indices[axis]
            if len(index) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(index) - 2, sum(1 for item in index if item <= value) - 1))
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        r0, r1, fr = bracket(0, point.get(self.variables[0], 0.0))
        c0, c1, fc = bracket(1, point.get(self.variables[1], 0.0))
        top = self.values[r0][c0] + (self.values[r0][c1] - self.values[r0][c0]) * fc
        bottom = self.values[r1][c0] + (self.values[r1][c1] - self.values[r1][c0]) * fc
        return top + (bottom - top) * fr


def read_model(text):
    library = parse_liberty(tokenize_liberty(text))
    templates = {}
    cell = None
    for name, args, attributes, children in library[3]:
        if name == "lu_table_template":
            templates[args[0]] = {key: (value[0][0] if key.startswith("variable") else numbers(value[0]))
                                  for key, value in attributes.items()}
        elif name == "cell":
            cell = (args[0], attributes, children)
    if cell is None:
        raise ParseError("Liberty has no cell")
    groups = []
    for group in cell[2]:
        if group[0] == "bus":
            groups += [member for member in group[3] if member[0] == "pin"]
        elif group[0] == "pin":
            groups.append(group)
    pins = {}
    for name, args, attributes, children in groups:
        arcs = []
        for child, _, timing, tables in children:
            if child != "timing":
                continue
            arc = {"related": timing.get("related_pin", [[None]])[0][0], "type": timing["timing_type"][0][0],
                   "early": "sdf_cond" in timing, "tables": {}}
            for table, targs, tattributes, _ in tables:
                template = {} if targs[0] == "scalar" else templates.get(targs[0])
                if template is None:
                    raise ParseError(f"Liberty template {targs[0]} is not defined")
                arc["tables"][table] = Table(template, tattributes["values"][0])
            arcs.append(arc)
        pins[args[0]] = {"direction": attributes.get("direction", [[None]])[0][0],
                         "capacitance": float(attributes.get("capacitance", [["0"]])[0][0]), "arcs": arcs}
    return library[1][0], cell[0], pins


def find_arc(pins, port, clock, kind, early=False):
    for arc in pins.get(port, {}).get("arcs", []):
        if arc["related"] == clock and arc["type"] == kind and arc["early"] == early:
            return arc
    return None


# Timing report of the same corner

PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([v^])\s+)?(.+?)\s*$")
DESCRIPTION = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|input external delay"
                         r"|output external delay|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                         r"|\S+ \(\w+\))$")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(?:([v^])\s+)?(.+?)\s*$")


def read_paths(text):
    """Each path's ends, type, clocks and timing lines, refusing any line it does not know."""
    paths = []
    path = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.rstrip()
        if not line.strip() or re.fullmatch(r"-+", line.strip()) or line.split() == ["Delay", "Time", "Description"]:
            continue
        start = re.match(r"^Startpoint: (\S+) \((.*)\)$", line)
        if start:
            path = {"start": start.group(1), "start_kind": start.group(2), "lines": []}
            paths.append(path)
            continue
        if path is None:
            raise ParseError(f"report line {number} comes before any path: {line}")
        end = re.match(r"^Endpoint: (\S+) \((.*)\)$", line)
        if end:
            path["end"], path["end_kind"] = end.groups()
            continue
        header = re.match(r"^Path (Group|Type): (\S+)$", line)
        if header:
            path[header.group(1).lower()] = header.group(2)
            continue
        full = PATH_LINE.match(line)
        if full and DESCRIPTION.match(full.group(4)):
            path["lines"].append((float(full.group(1)), float(full.group(2)), full.group(3), full.group(4)))
            continue
        time = TIME_LINE.match(line)
        if time and (time.group(3) in ("data arrival time", "data required time")
                     or (time.group(2) and DESCRIPTION.match(time.group(3)))
                     or re.fullmatch(r"slack \((MET|VIOLATED)\)", time.group(3))):
            path["lines"].append((None, float(time.group(1)), time.group(2), time.group(3)))
            continue
        raise ParseError(f"report line {number} not understood: {line.strip()}")
    for path in paths:
        figures = path_figures(path)
        if figures is None:
            raise ParseError(f"report path from {path['start']} to {path.get('end')} lacks a section")
        path.update(figures)
    return paths


def path_figures(path):
    lines = path["lines"]
    arrivals = [k for k, line in enumerate(lines) if line[3] == "data arrival time"]
    requireds = [k for k, line in enumerate(lines) if line[3] == "data required time"]
    if not arrivals or not requireds or "type" not in path or "end" not in path:
        return None
    launch, capture = lines[:arrivals[0]], lines[arrivals[0] + 1:requireds[0]]
    figures = {"arrival": lines[arrivals[0]][1], "required": lines[requireds[0]][1]}
    clock = re.match(r"clock (\S+) \(rise edge\)", capture[0][3]) if capture else None
    if not clock:
        return None
    figures["clock"], figures["edge"] = clock.group(1), capture[0][1]
    uncertainty = [line[0] for line in capture if line[3] == "clock uncertainty"]
    if len(uncertainty) != 1:
        return None
    figures["uncertainty"] = uncertainty[0]
    for delay, time, mark, description in launch:
        if description == "input external delay":
            figures["port_arrival"] = time
        if description == f"{path['start']} (in)":
            figures["port_edge"] = mark
        if description == f"{path['end']} (out)":
            figures["port_edge"] = mark
    return figures


# Arcs of the model against the report

def check_arcs(report, views, corner, tolerance, derates, load, signals):
    lib_path = views / f"{DESIGN}_{corner}.lib"
    report_path = views / f"{DESIGN}_{corner}_ports.rpt"
    lib_text = read_text(report, lib_path, f"{corner} timing model")
    report_text = read_text(report, report_path, f"{corner} port report")
    if lib_text is None or report_text is None:
        return None
    print(f"check_views: reading {lib_path.name} and {report_path.name}")
    try:
        library, cell, pins = read_model(lib_text)
        paths = read_paths(report_text)
    except ParseError as error:
        report.check(False, f"{corner}: {error}")
        return None
    report.check(library == f"{DESIGN}_{corner}" and cell == DESIGN, f"{corner} model is library {library}, cell {cell}")

    # Every port keeps the arcs that its interface needs
    missing = []
    for name, pin in pins.items():
        for pattern, clock, kinds in REQUIRED_ARCS:
            if pattern.match(name):
                missing += [f"{name} {kind}" for kind in kinds if find_arc(pins, name, clock, kind) is None]
                if "rising_edge" in kinds and find_arc(pins, name, clock, "rising_edge", early=True) is None:
                    missing.append(f"{name} early rising_edge")
    for clock in ("clk_core", "clk_ring"):
        kinds = {arc["type"] for arc in pins.get(clock, {}).get("arcs", [])}
        missing += [f"{clock} {kind}" for kind in CLOCK_TREE_ARCS if kind not in kinds]
    ports = sorted(name for name in pins if name not in ("VDD", "VSS"))
    report.check(ports == signals and not missing,
                 f"{corner} model has the routed DEF's {len(signals)} signal ports ({len(ports)}) and every interface arc "
                 f"({len(missing)} missing: {missing[:4]})")

    # Hold the chosen arcs to the report within the tolerance
    chosen = {"setup at smp_": ("max", lambda p: p["start"].startswith("smp_")),
              "hold at smp_": ("min", lambda p: p["start"].startswith("smp_")),
              "setup at chip_ready": ("max", lambda p: p["start"] == "chip_ready"),
              "hold at chip_ready": ("min", lambda p: p["start"] == "chip_ready"),
              "late clock to chip_data": ("max", lambda p: p["end"].startswith("chip_data")),
              "early clock to chip_data": ("min", lambda p: p["end"].startswith("chip_data"))}
    for label, (side, match) in chosen.items():
        found = [path for path in paths if path["type"] == side and match(path)]
        if not report.check(len(found) == 1, f"{corner} report has one {side} path for the {label} arc ({len(found)})"):
            continue
        path = found[0]
        if "port_edge" not in path:
            report.check(False, f"{corner} report path of the {label} arc shows no edge at its port")
            continue
        edge = "rise" if path["port_edge"] == "^" else "fall"
        if label.startswith(("setup", "hold")):
            kind = "setup_rising" if side == "max" else "hold_rising"
            arc = find_arc(pins, path["start"], path["clock"], kind)
            table = arc and arc["tables"].get(f"{edge}_constraint")
            if "port_arrival" not in path:
                report.check(False, f"{corner} report path from {path['start']} has no input external delay")
                continue
            # Take the uncertainty out, which the model leaves to the top, and keep the derates, which its setup and hold include
            inside = path["arrival"] - path["port_arrival"]
            window = path["required"] - path["uncertainty"] - path["edge"]
            expected = inside - window if side == "max" else window - inside
            port, point = path["start"], {}
        else:
            arc = find_arc(pins, path["end"], path["clock"], "rising_edge", early=side == "min")
            table = arc and arc["tables"].get(f"cell_{edge}")

            # Take the derate out, because the model's clock-to-output arcs carry none and the top applies its own
            expected = path["arrival"] / derates["late" if side == "max" else "early"]
            port = path["end"]
            point = {"total_output_net_capacitance": load + pins[port]["capacitance"]}
        if not report.check(table is not None, f"{corner} model has the {label} arc of {port} ({edge})"):
            continue
        modelled = table.at(point)
        report.check(abs(modelled - expected) <= tolerance,
                     f"{corner} {label} {port} ({edge}): model {modelled:.4f} ns, report {expected:.4f} ns, "
                     f"off by {abs(modelled - expected) * 1000:.1f} ps (tolerance {tolerance * 1000:.0f} ps)")

    # Print the clock insertion that the top sees
    for clock in ("clk_core", "clk_ring"):
        tree = {arc["type"]: arc["tables"].get("cell_rise") for arc in pins.get(clock, {}).get("arcs", [])}
        if all(tree.get(kind) for kind in CLOCK_TREE_ARCS):
            print(f"check_views: {corner} {clock} insertion {tree['min_clock_tree_path'].at({}):.3f} to "
                  f"{tree['max_clock_tree_path'].at({}):.3f} ns")
    return pins


def check_corners(report, slow, fast):
    """The fast model must carry its own delays, never the slow ones."""
    if slow is None or fast is None:
        report.check(False, "both corners' models were read")
        return
    slower = []
    for name, pin in fast.items():
        for arc in pin["arcs"]:
            if arc["type"] != "rising_edge":
                continue
            twin = find_arc(slow, name, arc["related"], "rising_edge", arc["early"])
            if twin is None or twin["tables"]["cell_rise"].at({}) <= arc["tables"]["cell_rise"].at({}):
                slower.append(name)
    report.check(not slower, f"every fast clock-to-output lies below the slow one ({len(slower)} do not: {slower[:4]})")


# Constraints the models were written from

def read_view_constraints(report, path):
    text = read_text(report, path, "constraints of the timing models")
    if text is None:
        return None, None
    derates = {}
    for side, factor, kind in re.findall(r"^set_timing_derate -(early|late) (\S+) -(cell_delay|net_delay)\s*$", text, re.M):
        derates.setdefault(side, set()).add(float(factor))
    load = re.findall(r"^set_load (\S+) \[get_ports chip_\*\]\s*$", text, re.M)
    driving = re.search(r"^set_driving_cell", text, re.M)
    uniform = all(len(derates.get(side, ())) == 1 for side in ("early", "late"))
    report.check(uniform and len(load) == 1 and not driving,
                 f"model constraints have one early and one late derate for cells and nets, one load on chip_*, no driving cell")
    if not uniform or len(load) != 1:
        return None, None
    return {side: derates[side].pop() for side in ("early", "late")}, float(load[0])


# GDS, parasitics, netlist and mode constraints

def check_gds(report, path, die):
    if not path.is_file():
        report.check(False, f"GDS {path} exists")
        return
    import klayout.db as db
    print(f"check_views: reading {path.name}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if not report.check(len(tops) == 1 and tops[0].name == DESIGN, f"GDS has the one top cell {DESIGN} ({[c.name for c in tops]})"):
        return
    box = tops[0].dbbox()
    report.check(same_rect((box.left, box.bottom, box.right, box.top), (0.0, 0.0) + tuple(die)), f"GDS spans the die ({box})")

    # Find a cell placed twice in one place, as a merge of libraries that share leaf cells leaves it
    doubled = []
    for cell in layout.each_cell():
        seen = set()
        for instance in cell.each_inst():
            key = (instance.cell_index, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
            if key in seen:
                doubled.append(f"{layout.cell(instance.cell_index).name} in {cell.name}")
                break
            seen.add(key)
    report.check(not doubled, f"GDS places no cell twice in one place ({len(doubled)} cells do: {doubled[:3]})")
    free, fill = [], {name: 0 for name in GDS_FILLED.values()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = tops[0].begin_shapes_rec(index)
        if info.layer in GDS_FREE and not shapes.at_end():
            free.append(f"{GDS_FREE[info.layer]} ({info.layer}/{info.datatype})")
        if info.layer in GDS_FILLED and info.datatype == GDS_FILL_DATATYPE:
            while not shapes.at_end():
                fill[GDS_FILLED[info.layer]] += 1
                shapes.next()
    report.check(not free, f"GDS has nothing on {', '.join(GDS_FREE.values())} ({free})")
    report.check(all(fill.values()), f"GDS has metal fill on every layer up to TopMetal1 ({fill})")


def holds_nets(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                return True
    return False


def check_parasitics(report, views):
    scales = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.spef"
        if not path.is_file():
            report.check(False, f"parasitics {path} exist")
            continue
        with open(path, errors="replace") as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
        unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
        report.check(design and design.group(1) == DESIGN and unit and holds_nets(path),
                     f"{corner} parasitics name {DESIGN}, give a capacitance unit and hold nets")
        if unit:
            scales[corner] = float(unit.group(1))
    if len(scales) == 2:
        report.check(scales["slow"] > scales["fast"], f"slow parasitics carry more capacitance than fast ({scales})")


def check_netlist(report, path, def_text):
    text = read_text(report, path, "netlist")
    if text is None:
        return
    module = re.search(r"^module %s\s*\(" % DESIGN, text, re.M)
    scan_ports = re.search(r"^\s*input \[8:0\] scan_in;", text, re.M) and re.search(r"^\s*output \[8:0\] scan_out;", text, re.M)
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", text, re.M))
    routed = len(re.findall(r"^\s*- \S+ sg13g2_sdf\w+ ", def_text or "", re.M))
    fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", text, re.M))
    report.check(bool(module and scan_ports) and flops == routed and flops > 0 and not fill,
                 f"netlist is module {DESIGN} with scan ports, {flops} scan flops ({routed} routed) and no fill ({fill})")


def check_modes(report, views):
    for mode, periods in MODE_PERIODS.items():
        text = read_text(report, views / f"{DESIGN}_{mode}.sdc", f"{mode} constraints")
        if text is None:
            continue
        clocks = dict((name, float(period)) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+) ", text, re.M))
        cases = dict((port, value) for value, port in re.findall(r"^set_case_analysis (\d) \[get_ports \{(\S+)\}\]", text, re.M))
        report.check(clocks == periods and cases == {"scan_en": MODE_CASES[mode], "test_mode": MODE_CASES[mode]}
                     and not re.search(r"^source ", text, re.M),
                     f"{mode} constraints set clocks {clocks}, hold scan_en and test_mode at {MODE_CASES[mode]} and stand alone")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tolerance", type=float, required=True, help="ns between a model arc and the report")
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the one in --views")
    parser.add_argument("--lib-dir", type=Path, help="folder of models and reports in place of --views")
    args = parser.parse_args()
    report = Report()
    views = args.views
    models = args.lib_dir or views

    signals = check_lef(report, args.lef or views / f"{DESIGN}.lef", args.def_file)

    derates, load = read_view_constraints(report, views / "func_views.sdc")
    found = {}
    for corner in CORNERS:
        if derates is None:
            report.check(False, f"{corner} arcs compared")
            continue
        found[corner] = check_arcs(report, models, corner, args.tolerance, derates, load, signals)
    check_corners(report, found.get("slow"), found.get("fast"))

    check_gds(report, views / f"{DESIGN}.gds", FROZEN_DIE_UM)
    check_parasitics(report, views)
    def_text = args.def_file.read_text(errors="replace") if args.def_file.is_file() else None
    check_netlist(report, views / f"{DESIGN}.v", def_text)
    check_modes(report, views)

    if report.failures:
        print(f"check_views: {len(report.failures)} checks fail")
        sys.exit(1)
    print("check_views: all checks pass")


if __name__ == "__main__":
    main()
