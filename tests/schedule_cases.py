#!/usr/bin/env python3
# Cases and model dumps for the schedule testbench

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_case  # noqa: E402

# Longer runs of the workload channel that reach the slot solves, one with
# S = 0 and one with S = 12 for three slots
EXTRA = {
    "sweeps_zero": {
        "purpose": "a slot-0 solve with the ring's sweep count at 0, which runs one sweep (finding DR-20)",
        "blocks": 17,
        "sweeps": 0,
    },
    "sweeps_twelve": {
        "purpose": "slot solves of 12 sweeps in slots 0 to 2, each ending before its load point (finding DR-20)",
        "blocks": 37,
        "sweeps": 12,
    },
}


def add_cases():
    for name, change in EXTRA.items():
        params = dict(gen_case.CASES["workload"])
        params.update(change)
        gen_case.CASES[name] = params


def chip_lines(path):
    with open(path) as file:
        return [line for line in file if not line.startswith("//")]


def dump(model, case_folder, dump_folder):
    os.makedirs(dump_folder, exist_ok=True)
    subprocess.run([model, "-d", dump_folder, "-o", dump_folder, case_folder], check=True, capture_output=True)


def main():
    parser = argparse.ArgumentParser(description="Prepare the schedule testbench's cases")
    parser.add_argument("--model", required=True)
    parser.add_argument("--cases", required=True, help="the committed cases")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    add_cases()
    status = 0
    for name in args.names:
        if name in EXTRA:
            case_folder = os.path.join(args.out, "cases", name)
            gen_case.write_case(name, os.path.join(args.out, "cases"), args.model)
        else:
            case_folder = os.path.join(args.cases, name)
        dump_folder = os.path.join(args.out, "dumps", name)
        dump(args.model, case_folder, dump_folder)

        # The dump must come from the model that made the case's chips
        if chip_lines(os.path.join(case_folder, "chips.hex")) != chip_lines(os.path.join(dump_folder, "chips.hex")):
            print("schedule_cases: %s: chips.hex differs from the model as built, so the case is stale" % name)
            status = 1
        else:
            print("schedule_cases: %s ready, dump in %s" % (name, dump_folder))
    return status


if __name__ == "__main__":
    sys.exit(main())
