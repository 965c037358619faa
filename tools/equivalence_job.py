#!/usr/bin/env python3
"""Equivalence job writer."""
import re
import sys


def strip_port(text, port):
    """Turn an output port of the top into a plain wire."""
    header = re.search(r"module\s+maringa_ceq\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name != port]
    if len(kept) == len(names):
        sys.exit(f"equivalence_job: port {port} not found in the netlist header")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text)
    if count != 1:
        sys.exit(f"equivalence_job: no single output declaration of {port}")
    return text


def main():
    netlist, work = sys.argv[1:3]
    libraries = sys.argv[3:]
    with open(netlist) as handle:
        text = handle.read()
    with open(f"{work}/in/net.v", "w") as handle:
        handle.write(strip_port(text, "scan_out"))
    print("equivalence_job: netlist copy without scan_out written")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'maringa_ceq'",
        "verilog_design2_top: 'maringa_ceq'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk_core', 'clk_ring']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "threads: 4",
        "budget_wall_s: 1800",
        "report_json: 'report.json'",
    ]
    with open(f"{work}/job.yaml", "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(f"equivalence_job: job written to {work}/job.yaml")


if __name__ == "__main__":
    main()
