#!/usr/bin/env python3
"""Antenna check of a final GDS, macros and partitions included.

check_antennas reads only the views: the partition's abstract has no
antenna data, and an SRAM's view gives its own wire only as a pin figure.
This check runs the kit's KLayout antenna deck on the whole GDS, with the
metal and gates inside the macros, in a stricter form: a diode or driver
protects a gate only on the metal layers from the one that joins them
upward. The kit's deck counts any diffusion of the finished net, joined by
whatever layer, as protection, and then applies its limit for protected
gates (a cumulative ratio of 20,000), so it passes a gate that a long wire
reaches on a layer below the one that joins its driver.

The strict deck is written at run time from the kit's deck, by three edits:
- the diode flag is always 0, so every net is held to the limit without a
  diode (Ant.b, a cumulative ratio of 200; Ant.d, 20 for vias);
- each layer's ratio is evaluated with the diffusion (drivers and diodes)
  connected as far as that layer;
- a layer's ratio counts 0 where more than 0.16 um2 of diffusion (the kit's
  minimum diode, Ant.g) is joined at that layer.
Any marker of any rule fails the check, and so do an edit that matches
nothing, a deck that exits with an error or runs past --timeout, and a
report that lacks a rule's category.

Usage: antenna_check.py --gds GDS --top CELL --work DIR [--threads N]
                        [--timeout S] [--list N]
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
DECKS = KIT + "/libs.tech/klayout/tech/drc/rule_decks"
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
              + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])


class CheckError(Exception):
    pass


def strict_deck(path):
    """Write the strict deck; fail if an edit no longer matches the kit's."""
    with open(DECKS + "/antenna.drc") as handle:
        text = handle.read()
    edits = [
        # every gate is judged as one without a diode
        ("area(d) > 0.16 ? 1 : 0", "0", 1),
        # each layer's ratio sees the diffusion joined up to that layer
        ("{ var =>", '{ "d" => diode, var =>', 1),
        # and counts 0 where such diffusion is joined
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    ]
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise CheckError(f"the kit's deck holds '{old}' {found} times, not {count}")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}script_dir = '{DECKS}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        raise CheckError(f"the kit's deck sets script_dir {replaced} times, not once")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_report(path):
    """Items of the report, by category: a list of (values) for each."""
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} unreadable: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name] = []
    items = root.find("items")
    if items is None:
        raise CheckError(f"report {path} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise CheckError(f"report item in unknown category '{name}'")
        values = [value.text or "" for value in item.iter("value")]
        categories[name].append(values)
    return categories


# The report value that holds each rule's cumulative ratio
RATIO_NAMES = dict(
    [(f"Ant.{rule}_Metal1", "m1_ratio") for rule in "be"]
    + [(f"Ant.{rule}_{layer}", "sum_m1_" + short) for rule in "be"
       for layer, short in zip(METALS[1:], ("m2", "m3", "m4", "m5", "tm1", "tm2"))]
    + [(f"Ant.{rule}_Via1", "sum_v1") for rule in "df"]
    + [(f"Ant.{rule}_{layer}", "sum_v1_" + short) for rule in "df"
       for layer, short in zip(VIAS[1:], ("v2", "v3", "v4", "tv1", "tv2"))])


def marker(name, values):
    """(ratio, text) of a marker: its rule's ratio and the gate's place."""
    ratio = None
    place = ""
    wanted = RATIO_NAMES.get(name)
    for text in values:
        if wanted and text.startswith(f"[#{wanted}] float:"):
            ratio = float(text.split(":", 1)[1])
        elif text.startswith("polygon:") and not place:
            points = [point.split(",") for point in text.split("(", 1)[1].rstrip(")").split(";")]
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            place = f"gate at ({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f}) um"
    shown = f"ratio {ratio:.1f}" if ratio is not None else "ratio not in report"
    return (ratio if ratio is not None else float("inf"), f"{shown}, {place or 'no shape in report'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--list", type=int, default=20, help="markers listed for each rule")
    args = parser.parse_args()
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS {args.gds}")
        # The deck takes a relative report path from the GDS's folder
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        deck = os.path.join(work, "strict_antenna.drc")
        report = os.path.join(work, "antenna.lyrdb")
        log = os.path.join(work, "antenna.log")
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        strict_deck(deck)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                   "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
        print("running: " + " ".join(command), flush=True)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck ran past {args.timeout} s")
        with open(os.path.join(work, "klayout.out"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"the deck exited with {result.returncode}: {result.stderr.strip()[-400:]}")
        categories = read_report(report)
        missing = [name for name in CATEGORIES if name not in categories]
        if missing:
            raise CheckError("the report lacks the rules " + ", ".join(missing))
        failed = 0
        for name in CATEGORIES:
            markers = categories[name]
            print(f"{name}: {len(markers)} markers")
            for _, text in sorted((marker(name, values) for values in markers), reverse=True)[:args.list]:
                print(f"  {text}")
            failed += len(markers)
        if failed:
            print(f"FAIL ANTENNA: {failed} markers in {args.gds}")
            return 1
        print(f"PASS ANTENNA: 0 markers of {len(CATEGORIES)} rules in {args.gds} ({args.top})")
        return 0
    except CheckError as error:
        print(f"FAIL ANTENNA: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
