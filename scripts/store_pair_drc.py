#!/usr/bin/env python3
"""Kit DRC of the two tap stores as the top places them.

The sign-off's drc takes the kit's SRAMs as black boxes and does not count
markers between the shapes of two of them, so this check puts the two tap
stores alone into a GDS, at the places and orientations of the top's final
DEF, and runs the kit's KLayout deck on it (main rules, front and back end,
without density and the off-grid rules, which the sign-off runs on the
whole layout). Any marker fails it, and so does a deck that leaves no
readable report or exits with an error. --gap moves the second store to that distance from the
first, for the run on a bad input.

Usage: store_pair_drc.py DEF WORK_DIR [--gap UM] [--jobs N]
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
SRAM_GDS = KIT + "/libs.ref/sg13g2_sram/gds/" + MASTER + ".gds"
SRAM_LEF = KIT + "/libs.ref/sg13g2_sram/lef/" + MASTER + ".lef"
DECK = KIT + "/libs.tech/klayout/tech/drc/run_drc.py"


def fail(text):
    print(f"FAIL STORE PAIR DRC: {text}")
    sys.exit(1)


def store_places(def_path):
    """Lower-left corner (um) and orientation of each tap store."""
    units = None
    places = []
    pattern = re.compile(r"-\s+(\S+)\s+" + MASTER + r"\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.search(line)
            if match:
                places.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"no UNITS line in {def_path}")
    return [(name, x / units, y / units, orientation) for name, x, y, orientation in places]


def macro_size():
    with open(SRAM_LEF) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        fail(f"no SIZE in {SRAM_LEF}")
    return float(match.group(1)), float(match.group(2))


def placement(x, y, orientation, width, height):
    """DEF orientation of a LEF box at (x, y) as a KLayout transformation."""
    table = {
        "N": (0, False, x, y),
        "FS": (0, True, x, y + height),
        "S": (180, False, x + width, y + height),
        "FN": (180, True, x + width, y),
    }
    if orientation not in table:
        fail(f"orientation {orientation} is not handled")
    angle, mirror, dx, dy = table[orientation]
    return db.DCplxTrans(1, angle, mirror, dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("work")
    parser.add_argument("--gap", type=float)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    places = sorted(store_places(args.def_path), key=lambda place: place[1])
    if len(places) != 2:
        fail(f"found {len(places)} tap stores in {args.def_path}, not 2")
    width, height = macro_size()
    if args.gap is not None:
        name, x, y, orientation = places[1]
        places[1] = (name, places[0][1] + width + args.gap, y, orientation)
    gap = places[1][1] - places[0][1] - width
    os.makedirs(args.work, exist_ok=True)

    layout = db.Layout()
    layout.read(SRAM_GDS)
    cell = layout.cell(MASTER)
    if cell is None:
        fail(f"no cell {MASTER} in {SRAM_GDS}")
    top = layout.create_cell("store_pair")
    for name, x, y, orientation in places:
        top.insert(db.DCellInstArray(cell.cell_index(), placement(x, y, orientation, width, height)))
        print(f"  {name}: {orientation} at ({x:.3f}, {y:.3f}) um")
    print(f"  gap between the stores: {gap:.3f} um")
    gds = os.path.join(args.work, "store_pair.gds")
    layout.write(gds)

    run_dir = os.path.join(args.work, "deck")
    command = [sys.executable, DECK, f"--path={gds}", "--topcell=store_pair", f"--run_dir={run_dir}",
               "--disable_extra_rules", "--no_density", "--no_offgrid", f"--mp={args.jobs}", "--run_mode=flat"]
    with open(os.path.join(args.work, "deck.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = os.path.join(run_dir, "store_pair_store_pair_full.lyrdb")
    if not os.path.exists(report):
        fail(f"the kit deck wrote no {report}")
    text = open(report).read()
    if "<report-database>" not in text:
        fail(f"{report} is not a marker database")
    counts = {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        match = re.search(r"<category>'?([^<']+)'?</category>", item)
        if not match:
            fail(f"a marker without a rule in {report}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if counts:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        fail(f"{sum(counts.values())} markers at a gap of {gap:.3f} um: {listed}")
    # The deck exits 1 when it finds markers; with none it must exit 0.
    if result.returncode != 0:
        fail(f"the kit deck exited with {result.returncode} and wrote no marker; see {args.work}/deck.log")
    print(f"PASS STORE PAIR DRC: 0 markers at a gap of {gap:.3f} um")


if __name__ == "__main__":
    main()
