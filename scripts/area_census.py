#!/usr/bin/env python3
"""Area census of a synthesized netlist."""
import argparse
import collections
import os
import re
import sys

from latch_arrays import GATE_CELL, word_gate
from unit_counts import unit_of

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_\w*gcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
XOR = re.compile(r"^sg13g2_x(n?or)2_")
SELECT = re.compile(r"^sg13g2_(a22oi|a221oi|mux2|mux4)_")
TREE = re.compile(r"^sg13g2_(nand|and|nor|or)[234]b?_")
SRAM = re.compile(r"^RM_IHPSG13_")

CLASSES = [
    ("latch", "latches of latch arrays", "an array bit cell opened by its own word gate, through buffers at most"),
    ("enable", "flops written with an enable", "name holds $_DFFE_"),
    ("gated", "flops behind an RTL clock gate", "CLK traced back through buffers and inverters to a slgcp or lgcp GCLK"),
    ("plain", "other flops and latches", "every other sequential cell"),
    ("hold", "enable feedback", "reads a DFFE flop's Q, directly or through an inverter, and reaches its D within two levels"),
    ("gates", "clock gates", "slgcp and lgcp cells"),
    ("buffers", "buffers and inverters", "buf, inv and dlygate cells in no class above"),
    ("select", "selection", "a22oi, a221oi, mux2, mux4, and and/nand/or/nor trees whose inputs all come from selection"),
    ("arith", "arithmetic", "xor2 and xnor2, and cells that drive one or read one directly"),
    ("other", "other logic", "the rest"),
]
FLOP_CLASSES = ("enable", "gated", "plain")
STORAGE_CLASSES = FLOP_CLASSES + ("latch",)

# Tokens of a pin expression
TOKEN = re.compile(r"\s*(\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[{},])")


class CensusError(Exception):
    pass


def progress(message):
    print(f"area_census: {message}", file=sys.stderr, flush=True)


def read_liberty(paths):
    """Area and output pins of every cell."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError(f"missing Liberty file {path}")
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\s*\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"area": None, "outputs": set()}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[cell]["area"] is None:
                    cells[cell]["area"] = float(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin and match.group(1) == "output":
                    cells[cell]["outputs"].add(pin)
        progress(f"read {path} ({len(cells)} cells so far)")
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        raise CensusError(f"no area for {', '.join(missing[:5])}")
    return cells


def net_list(expression, where):
    """Nets of a pin expression, in order; constants as None."""
    nets = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise CensusError(f"{where}: cannot read pin expression at '{expression[position:position + 40]}'")
        token = match.group(1)
        position = match.end()
        if token in "{},":
            continue
        if "'" in token:
            nets.append(None)
            continue
        nets.append(re.sub(r"\s+", "", token.lstrip("\\")))
    return nets


def read_netlist(path):
    """Instances of a flat netlist, each with its cell and pin-to-net map."""
    if not os.path.isfile(path):
        raise CensusError(f"missing netlist {path}")
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b.*;$")
    assign = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
    instances = {}
    aliases = {}
    modules = 0
    in_header = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if in_header:
                in_header = not text.endswith(");")
                continue
            if current is not None:
                match = pin_line.match(line)
                if match:
                    current["pins"][match.group(1)] = net_list(match.group(2), where)
                    continue
                if text == ");":
                    current = None
                    continue
                raise CensusError(f"{where}: unparsed line in instance: {text[:80]}")
            if not text or text.startswith("//") or (text.startswith("/*") and text.endswith("*/")):
                continue
            if text.startswith("module "):
                modules += 1
                if modules > 1:
                    raise CensusError(f"{where}: a second module, so the netlist is not flat")
                in_header = not text.endswith(");")
                continue
            if text == "endmodule" or declaration.match(line):
                continue
            match = assign.match(line)
            if match:
                left = net_list(match.group(1), where)
                right = net_list(match.group(2), where)
                if len(left) != len(right):
                    raise CensusError(f"{where}: assign of unequal widths")
                for target, source in zip(left, right):
                    aliases[target] = source
                continue
            match = header.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in instances:
                    raise CensusError(f"{where}: instance {name} appears twice")
                current = {"cell": match.group(1), "pins": {}}
                instances[name] = current
                continue
            raise CensusError(f"{where}: unparsed line: {text[:80]}")
    if current is not None:
        raise CensusError(f"{path}: ends inside an instance")
    if modules != 1:
        raise CensusError(f"{path}: no module")
    return instances, aliases


def resolve(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


def connect(instances, library, aliases):
    """Driver and loads of every net."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, instance in instances.items():
        outputs = library[instance["cell"]]["outputs"]
        instance["in"] = {}
        instance["out"] = {}
        for pin, nets in instance["pins"].items():
            nets = [resolve(net, aliases) for net in nets if net is not None]
            if pin in outputs:
                instance["out"][pin] = nets
                for net in nets:
                    drivers[net] = name
            else:
                instance["in"][pin] = nets
                for net in nets:
                    loads[net].append((name, pin))
    return drivers, loads


def single(instance, side, pin):
    nets = instance[side].get(pin, [])
    return nets[0] if nets else None


def classify(instances, drivers, loads):
    """Class of each standard cell, decided in the order of CLASSES."""
    kind = {}
    logic = {name for name, instance in instances.items() if not SRAM.match(instance["cell"])}

    # Latches of latch arrays
    for name in logic:
        gate = word_gate(name, instances[name]["cell"])
        net = single(instances[name], "in", "GATE")
        for _ in range(8):
            source = drivers.get(net) if gate else None
            if source is None:
                break
            if instances[source]["cell"] == GATE_CELL and source == gate:
                kind[name] = "latch"
                break
            if not BUFFER.match(instances[source]["cell"]) or INVERTER.match(instances[source]["cell"]):
                break
            net = single(instances[source], "in", "A")

    # Other flops and latches
    gated_enable = set()
    for name in logic - kind.keys():
        cell = instances[name]["cell"]
        if not (FLOP.match(cell) or LATCH.match(cell)):
            continue
        if "$_DFFE_" in name:
            kind[name] = "enable"
        else:
            kind[name] = "plain"
        net = single(instances[name], "in", "CLK") or single(instances[name], "in", "GATE")
        for _ in range(32):
            source = drivers.get(net)
            if source is None:
                break
            source_cell = instances[source]["cell"]
            if CLOCK_GATE.match(source_cell):
                if kind[name] == "plain":
                    kind[name] = "gated"
                else:
                    gated_enable.add(name)
                break
            if not BUFFER.match(source_cell):
                break
            net = single(instances[source], "in", "A")

    # Clock gates
    for name in logic:
        if CLOCK_GATE.match(instances[name]["cell"]):
            kind[name] = "gates"

    # Enable feedback
    owner = {}
    for flop in [name for name, value in kind.items() if value == "enable"]:
        q_nets = instances[flop]["out"].get("Q", []) + instances[flop]["out"].get("Q_N", [])
        d_net = single(instances[flop], "in", "D")
        if d_net is None:
            continue
        readers = []
        for reader, _ in [load for net in q_nets for load in loads.get(net, [])]:
            if reader in kind:
                continue
            readers.append((reader, None))
            if INVERTER.match(instances[reader]["cell"]):
                for net in instances[reader]["out"].get("Y", []):
                    readers.extend((second, reader) for second, _ in loads.get(net, []) if second not in kind)
        found = set()
        for reader, inverter in readers:
            path = set()
            reader_nets = [net for nets in instances[reader]["out"].values() for net in nets]
            if d_net in reader_nets:
                path.add(reader)
            for net in reader_nets:
                for second, _ in loads.get(net, []):
                    if second in kind or second == flop:
                        continue
                    second_nets = [n for nets in instances[second]["out"].values() for n in nets]
                    if d_net in second_nets:
                        path.update((reader, second))
            if path and inverter:
                path.add(inverter)
            found.update(path)
        for name in found:
            owner.setdefault(name, flop)
    for name in owner:
        kind[name] = "hold"

    # Buffers and inverters
    for name in logic - kind.keys():
        if BUFFER.match(instances[name]["cell"]):
            kind[name] = "buffers"

    # Selection cells, then the trees that combine them
    for name in logic - kind.keys():
        if SELECT.match(instances[name]["cell"]):
            kind[name] = "select"
    candidates = [name for name in logic - kind.keys() if TREE.match(instances[name]["cell"])]
    changed = True
    while changed:
        changed = False
        for name in candidates:
            if name in kind:
                continue
            sources = []
            for nets in instances[name]["in"].values():
                for net in nets:
                    source = drivers.get(net)
                    while source is not None and kind.get(source) == "buffers":
                        source = drivers.get(single(instances[source], "in", "A"))
                    sources.append(source)
            if sources and all(source is not None and kind.get(source) == "select" for source in sources):
                kind[name] = "select"
                changed = True

    # Arithmetic around the xor cells
    xors = [name for name in logic - kind.keys() if XOR.match(instances[name]["cell"])]
    for name in xors:
        kind[name] = "arith"
    for name in xors:
        for nets in instances[name]["in"].values():
            for net in nets:
                source = drivers.get(net)
                if source in logic and source not in kind:
                    kind[source] = "arith"
        for nets in instances[name]["out"].values():
            for net in nets:
                for reader, _ in loads.get(net, []):
                    if reader in logic and reader not in kind:
                        kind[reader] = "arith"

    # Everything else
    for name in logic - kind.keys():
        kind[name] = "other"
    return kind, owner, gated_enable


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def read_core(config):
    if not os.path.isfile(config):
        raise CensusError(f"missing flow configuration {config}")
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+CORE_AREA\s*\??=\s*(.*)", line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
                return (x1 - x0) * (y1 - y0)
    raise CensusError(f"no CORE_AREA in {config}")


def word_operators(path):
    """Word-level multipliers, adders and multiplexers of a synthesis stage file."""
    with open(path) as handle:
        text = handle.read()
    cell = re.compile(r"\\\$(\w+)\s+#\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\)\s+\S+\s*\(")
    products = collections.Counter()
    sums = collections.Counter()
    muxes = collections.Counter()
    for match in cell.finditer(text):
        operator = match.group(1)
        parameters = {key: int(value) for key, value in re.findall(r"\.(\w+)\(\d+'d(\d+)\)", match.group(2))}
        if operator == "mul":
            signed = "signed" if parameters.get("A_SIGNED") and parameters.get("B_SIGNED") else "unsigned"
            widths = sorted((parameters["A_WIDTH"], parameters["B_WIDTH"]), reverse=True)
            products[(signed, widths[0], widths[1], parameters["Y_WIDTH"])] += 1
        elif operator in ("add", "sub"):
            sums[(operator, parameters["Y_WIDTH"])] += 1
        elif operator == "mux":
            muxes[("mux", parameters["WIDTH"])] += 1
        elif operator == "pmux":
            muxes[("pmux", parameters["WIDTH"] * parameters["S_WIDTH"])] += 1
    return products, sums, muxes


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit and class")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="typical-corner Liberty of the cells, and of the SRAMs for their area")
    parser.add_argument("--config", required=True, help="flow configuration with CORE_AREA")
    parser.add_argument("--words", help="word-level stage file of synthesis")
    parser.add_argument("--target", type=float, default=56.0, help="starting utilization to reach, in %%")
    parser.add_argument("--report", help="file to write the tables to")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    core_area = read_core(args.config)
    progress(f"reading {args.netlist}")
    instances, aliases = read_netlist(args.netlist)
    progress(f"read {len(instances)} instances")
    unknown = sorted({instance["cell"] for instance in instances.values() if instance["cell"] not in library})
    if unknown:
        raise CensusError(f"cells missing from the Liberty: {', '.join(unknown[:10])}")
    missing_twins = sorted({instance["cell"] for instance in instances.values()
                            if FLOP.match(instance["cell"]) and instance["cell"] not in SCAN_TWINS
                            and not instance["cell"].startswith("sg13g2_sdf")})
    if missing_twins:
        raise CensusError(f"flops without a scan twin: {', '.join(missing_twins)}")
    for twin in SCAN_TWINS.values():
        if twin not in library:
            raise CensusError(f"scan twin {twin} missing from the Liberty")

    progress("tracing nets and classifying cells")
    drivers, loads = connect(instances, library, aliases)
    kind, owner, gated_enable = classify(instances, drivers, loads)

    # Sum the areas
    area = collections.defaultdict(float)
    scan = collections.defaultdict(float)
    count = collections.Counter()
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()
    unit_latches = collections.Counter()
    kinds = collections.defaultdict(lambda: [0, 0.0])
    class_kinds = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: {"bits": 0, "scan": 0.0, "hold": 0.0, "classes": collections.Counter()})
    sram_area = collections.defaultdict(float)
    sram_count = collections.Counter()
    for name, instance in instances.items():
        cell = instance["cell"]
        if SRAM.match(cell):
            sram_area[cell] += library[cell]["area"]
            sram_count[cell] += 1
            continue
        value = kind[name]
        cell_area = library[cell]["area"]
        scan_area = library[SCAN_TWINS[cell]]["area"] if cell in SCAN_TWINS else cell_area
        unit = unit_of(name)
        area[value] += cell_area
        scan[value] += scan_area
        count[value] += 1
        by_unit[unit][value] += scan_area
        unit_cells[unit] += 1
        kinds[cell][0] += 1
        kinds[cell][1] += cell_area
        class_kinds[value][cell.replace("sg13g2_", "")] += 1
        if value in FLOP_CLASSES:
            unit_flops[unit] += 1
        elif value == "latch":
            unit_latches[unit] += 1
        if value in STORAGE_CLASSES:
            group = groups[register_group(name)]
            group["bits"] += 1
            group["scan"] += scan_area
            group["classes"]["enable+gated" if name in gated_enable else value] += 1
        elif value == "hold":
            groups[register_group(owner[name])]["hold"] += cell_area
    total = sum(area.values())
    total_scan = sum(scan.values())
    total_sram = sum(sram_area.values())
    utilization = 100.0 * (total_scan + total_sram) / core_area
    target_cells = args.target / 100.0 * core_area - total_sram
    lines = []

    # Area by class
    lines.append(f"Standard-cell area of {args.netlist}")
    lines.append("by the typical-corner Liberty, SRAMs apart; flops also as their scan twins, latches as themselves")
    lines.append("")
    lines.append(f"{'class':34} {'cells':>7} {'area um2':>11} {'as scan um2':>12} {'share':>7}")
    for key, title, _ in CLASSES:
        lines.append(f"{title:34} {count[key]:7d} {area[key]:11.0f} {scan[key]:12.0f} {100.0 * scan[key] / total_scan:6.1f}%")
    lines.append(f"{'total':34} {sum(count.values()):7d} {total:11.0f} {total_scan:12.0f} {100.0:6.1f}%")
    lines.append(f"{len(gated_enable)} of the enable flops are also behind an RTL clock gate, and count as enable flops")
    lines.append("")

    # How each class is decided
    lines.append("Classes are estimates from the flat netlist, decided in this order:")
    for key, title, rule in CLASSES:
        lines.append(f"  {key:8} {title}: {rule}")
    lines.append("")

    # SRAMs and utilization
    for cell in sorted(sram_area):
        lines.append(f"SRAM {cell}: {sram_count[cell]} x {library[cell]['area']:.1f} = {sram_area[cell]:.0f} um2")
    lines.append(f"core area {core_area:.0f} um2; cells as scan flops {total_scan:.0f} um2 plus SRAMs {total_sram:.0f} um2")
    lines.append(f"starting utilization {utilization:.1f}%")
    lines.append(f"cell area for {args.target:.0f}%: {target_cells:.0f} um2 as scan flops, "
                 f"so {total_scan - target_cells:.0f} um2 ({100.0 * (total_scan - target_cells) / total_scan:.1f}%) to remove")
    lines.append("")

    # Area by unit and class
    headers = [key for key, _, _ in CLASSES]
    lines.append("Area by unit and class in um2, flops as scan flops")
    lines.append(f"{'unit':22} {'cells':>6} {'flops':>6} {'latches':>7} " + " ".join(f"{key:>8}" for key in headers)
                 + f" {'total':>9}")
    for unit in sorted(unit_cells, key=lambda item: -sum(by_unit[item].values())):
        row = by_unit[unit]
        lines.append(f"{unit:22} {unit_cells[unit]:6d} {unit_flops[unit]:6d} {unit_latches[unit]:7d} "
                     + " ".join(f"{row[key]:8.0f}" for key in headers) + f" {sum(row.values()):9.0f}")
    lines.append(f"{'total':22} {sum(unit_cells.values()):6d} {sum(unit_flops.values()):6d} {sum(unit_latches.values()):7d} "
                 + " ".join(f"{scan[key]:8.0f}" for key in headers) + f" {total_scan:9.0f}")
    lines.append("")

    # Largest register groups
    lines.append("Largest register groups (indices folded), scan area and the enable feedback charged to them")
    lines.append(f"{'register':64} {'bits':>5} {'scan um2':>9} {'hold um2':>9}  classes")
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["scan"] + item[1]["hold"]))
    for group_name, group in ranked[:30]:
        classes = " ".join(f"{key} {value}" for key, value in sorted(group["classes"].items()))
        lines.append(f"{group_name[:64]:64} {group['bits']:5d} {group['scan']:9.0f} {group['hold']:9.0f}  {classes}")
    lines.append("")

    # Largest cell kinds
    lines.append("Largest cell kinds")
    lines.append(f"{'cell':24} {'count':>7} {'area um2':>10}")
    for cell, (number, cell_area) in sorted(kinds.items(), key=lambda item: -item[1][1])[:15]:
        lines.append(f"{cell:24} {number:7d} {cell_area:10.0f}")

    # Commonest cells of each logic class
    lines.append("")
    lines.append("Commonest cells of each logic class")
    for key, _, _ in CLASSES:
        if key in STORAGE_CLASSES or not class_kinds[key]:
            continue
        common = ", ".join(f"{cell} {number}" for cell, number in class_kinds[key].most_common(6))
        lines.append(f"  {key:8} {common}")

    # Word-level operators
    if args.words:
        if os.path.isfile(args.words):
            progress(f"reading {args.words}")
            products, sums, muxes = word_operators(args.words)
            lines.append("")
            lines.append(f"Word-level operators in {args.words}")
            lines.append("Their names are hashed in that stage, so they are not given by unit.")
            lines.append(f"{'operator':34} {'count':>6} {'bits':>8}")
            for (signed, wide, narrow, width), number in sorted(products.items(), key=lambda item: -item[1] * item[0][1] * item[0][2]):
                lines.append(f"{f'$mul {signed} {wide}x{narrow} to {width}':34} {number:6d} {number * wide * narrow:8d}  partial-product bits")
            for operator in ("add", "sub"):
                selected = {width: number for (name, width), number in sums.items() if name == operator}
                lines.append(f"{'$' + operator:34} {sum(selected.values()):6d} {sum(w * n for w, n in selected.items()):8d}  result bits")
            for operator in ("mux", "pmux"):
                selected = {width: number for (name, width), number in muxes.items() if name == operator}
                lines.append(f"{'$' + operator:34} {sum(selected.values()):6d} {sum(w * n for w, n in selected.items()):8d}  data bits")
        else:
            progress(f"no word-level stage file {args.words}, its table is left out")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
        progress(f"report written to {args.report}")


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"area_census: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
