#!/usr/bin/env python3
"""Scan chain trace of a stitched netlist."""
import argparse
import re
import sys

FLOP_PREFIX = "sg13g2_sdf"
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)


def plain(name):
    """Drop the escapes that Verilog and Tcl put around a name."""
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Return the instances and the assign aliases of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
            continue
        match = re.match(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances.append((match.group(1), plain(match.group(2)), pins))
    return instances, aliases


def read_report(path):
    """Return the flop names of each chain from the stitch report."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\d+) (.*)$", line.strip())
            if not match:
                continue
            names = [plain(braced or bare) for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", match.group(3))]
            if len(names) != int(match.group(2)):
                sys.exit(f"scan_chains: chain {match.group(1)} lists {len(names)} names but counts {match.group(2)}")
            chains[int(match.group(1))] = names
    return chains


def trace(chain, loads, aliases, instances):
    """Follow one chain from its scan input to its scan output."""
    out_port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inverting = 0
    while len(flops) <= len(instances):
        # Walk through buffers, delay cells and inverters to the next scan data pin or the output port
        scan_pins = []
        reached_output = False
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == out_port:
                reached_output = True
                end_inverting = inverted
            for alias in aliases.get(current, []):
                frontier.append((alias, inverted))
            for index, pin in loads.get(current, []):
                cell, _, pins = instances[index]
                if cell.startswith(FLOP_PREFIX) and pin == "SCD":
                    scan_pins.append((index, inverted))
                elif pin == "A" and cell.startswith(BUFFERS + INVERTERS):
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        frontier.append((output, inverted ^ cell.startswith(INVERTERS)))
        if len(scan_pins) > 1:
            return flops, inverting, f"net {net} feeds {len(scan_pins)} scan inputs"
        if scan_pins:
            index, inverted = scan_pins[0]
            flops.append(instances[index][1])
            inverting ^= inverted
            net = instances[index][2].get("Q", "")
            continue
        if reached_output:
            return flops, inverting ^ end_inverting, ""
        return flops, inverting, f"chain stops at net {net} after {len(flops)} flops"
    return flops, inverting, "chain runs in a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="chain, reported length and traced length, one chain a line")
    args = parser.parse_args()

    # Read both sides
    print(f"scan_chains: reading {args.netlist}", flush=True)
    instances, aliases = read_netlist(args.netlist)
    loads = {}
    for index, (_, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    flop_count = sum(1 for cell, _, _ in instances if cell.startswith(FLOP_PREFIX))
    reported = read_report(args.report)
    print(f"scan_chains: {len(instances)} instances, {flop_count} scan flops, {len(reported)} chains reported",
          flush=True)

    # Trace every chain and compare it with the report
    failures = 0
    on_chains = set()
    rows = []
    for chain in sorted(reported):
        flops, inverting, problem = trace(chain, loads, aliases, instances)
        on_chains.update(flops)
        if not problem and flops != reported[chain]:
            position = next((i for i, (a, b) in enumerate(zip(flops, reported[chain])) if a != b),
                            min(len(flops), len(reported[chain])))
            problem = f"order differs from the report at position {position}"
        if not problem and inverting:
            problem = "the path to the scan output inverts"
        verdict = f"FAIL, {problem}" if problem else "ok"
        print(f"scan_chains: chain {chain}: reported {len(reported[chain])}, traced {len(flops)}, {verdict}", flush=True)
        failures += bool(problem)
        rows.append(f"{chain} {len(reported[chain])} {len(flops) if not problem else -1}")

    # Check that every scan flop sits on exactly one chain
    if len(on_chains) != flop_count or sum(len(names) for names in reported.values()) != flop_count:
        print(f"scan_chains: FAIL, {flop_count} scan flops but {len(on_chains)} on traced chains", flush=True)
        failures += 1
    else:
        print(f"scan_chains: every one of the {flop_count} scan flops is on exactly one chain", flush=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
