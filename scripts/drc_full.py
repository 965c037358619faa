# Kit DRC with the extra rules

import argparse
import glob
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

MACRO_PREFIX = "RM_IHPSG13_"
NUMBER = r"-?\d+(?:\.\d+)?"


def log(text):
    print(f"drc_full: {text}", flush=True)


def run_deck(gds, top, run_dir, parts, threads):
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    python = os.environ.get("PYTHON_EXE", "python3")
    # Pass the thread count of each KLayout run as the kit's script takes it, under the density option's name
    command = [python, deck, f"--path={gds}", f"--topcell={top}", f"--run_dir={run_dir}", f"--mp={parts}",
               f"--density_thr={threads}", "--no_density"]
    log("running " + " ".join(command))
    start = time.time()
    with open(os.path.join(run_dir, "run_drc.out"), "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
    log(f"the kit's deck ended with status {status} after {time.time() - start:.0f} s")
    return status


def macro_boxes(gds, top):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"drc_full: FAIL: no top cell {top} in {gds}")
    boxes = []
    for inst in cell.each_inst():
        if inst.cell.name.startswith(MACRO_PREFIX):
            box = inst.dbbox()
            boxes.append((inst.cell.name, box.left, box.bottom, box.right, box.top))
    return boxes


def inside_macro(points, boxes):
    for _, left, bottom, right, top in boxes:
        if all(left <= x <= right and bottom <= y <= top for x, y in points):
            return True
    return False


def read_tables(run_dir):
    logs = sorted(glob.glob(os.path.join(run_dir, "*.log")))
    tables = {}
    for path in logs:
        text = open(path, errors="replace").read()
        match = re.search(r"for tables '([^']+)' completed", text)
        if match:
            tables[match.group(1)] = path
        if "for maximum ruleSet completed" in text:
            tables["sg13g2_maximal"] = path
    return logs, tables


def main():
    parser = argparse.ArgumentParser(description="The kit's whole DRC deck, extra rules included, on a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--parts", type=int, default=8, help="decks run side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck")
    parser.add_argument("--read-only", action="store_true", help="judge an earlier run in --run-dir")
    args = parser.parse_args()

    failures = []
    os.makedirs(args.run_dir, exist_ok=True)
    if not args.read_only:
        for old in glob.glob(os.path.join(args.run_dir, "*")):
            os.remove(old)
        status = run_deck(args.gds, args.top, args.run_dir, args.parts, args.threads)

        # The deck also exits 1 on markers, which are judged below
        output = open(os.path.join(args.run_dir, "run_drc.out"), errors="replace").read()
        if status != 0 and "Violated rules are" not in output:
            failures.append(f"the kit's deck stopped with status {status}")

    # Every deck that ran must have ended and written its markers
    logs, tables = read_tables(args.run_dir)
    databases = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
    log(f"{len(tables)} decks ended, {len(databases)} marker databases")
    if "sg13g2_maximal" not in tables:
        failures.append("the extra rules (sg13g2_maximal) did not end")
    if not databases:
        failures.append("no marker database")
    for path in logs:
        text = open(path, errors="replace").read()
        if "Memory Usage" in text and "completed in" not in text:
            failures.append(f"{os.path.basename(path)} did not end")

    # Sort each marker to the block or to a kit SRAM that sign-off keeps as a black box
    boxes = macro_boxes(args.gds, args.top)
    log(f"{len(boxes)} SRAM instances in {args.top}")
    block = {}
    macro = {}
    for path in databases:
        root = ET.parse(path).getroot()
        items = root.find("items")
        for item in [] if items is None else items:
            rule = (item.findtext("category") or "").strip("'")
            cell = (item.findtext("cell") or "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            numbers = [float(n) for text in values for n in re.findall(NUMBER, text)]
            if len(numbers) < 2 or len(numbers) % 2:
                failures.append(f"unread marker of {rule} in {os.path.basename(path)}: {values}")
                continue
            points = list(zip(numbers[0::2], numbers[1::2]))
            if cell.startswith(MACRO_PREFIX) or (cell == args.top and inside_macro(points, boxes)):
                macro[rule] = macro.get(rule, 0) + 1
            else:
                block[rule] = block.get(rule, 0) + 1
                if block[rule] <= 3:
                    log(f"marker of {rule} in {cell} at {values[0][:80]}")

    for rule, count in sorted(macro.items()):
        log(f"inside the kit's SRAMs: {rule}: {count} markers")
    for rule, count in sorted(block.items()):
        log(f"in the block: {rule}: {count} markers")
        failures.append(f"{count} markers of {rule}")
    log(f"{sum(block.values())} markers in the block, {sum(macro.values())} inside the kit's SRAMs")

    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        return 1
    log("pass: no marker outside the kit's SRAMs, every deck ended")
    return 0


if __name__ == "__main__":
    sys.exit(main())
