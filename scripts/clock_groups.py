#!/usr/bin/env python3
"""Clock arrival by group of sinks, from the clocks check's sink tables.

Reads sinks.tsv of each session that scripts/timing_run.py clocks wrote
(build/timing/LEVEL/clocks/MODE_CORNER/sinks.tsv) and prints, for each clock
and each group of its sinks, the count and the earliest, mean and latest
arrival (midway between early and late, as the check reads them). A top
sink is grouped by its unit, with the tap stores' clock pins, the
lockup latches and the clock gates' own registers apart; a partition's
sinks form one group. Fails on a missing or empty table or an unparsed
row.
"""

import argparse
import csv
import os
import re
import sys


def group_of(group, pin):
    if group != "top":
        return group
    if pin.endswith("/A_CLK"):
        return "tap store clock pins"
    if pin.startswith("scan_lockup"):
        return "lockup latches"
    parts = re.split(r"[./]", pin)
    if parts[0] == "u_engine" and len(parts) > 2 and parts[1].startswith("u_"):
        return "u_engine." + parts[1]
    if parts[0] == "u_engine":
        return "u_engine, own registers"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the clocks check's folder of one level")
    parser.add_argument("--sessions", nargs="+", default=["func_slow", "func_typ", "func_fast"])
    options = parser.parse_args()
    for session in options.sessions:
        path = os.path.join(options.folder, session, "sinks.tsv")
        if not os.path.isfile(path):
            print(f"FAIL no table {path}")
            return 1
        groups = {}
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                try:
                    time = (float(row["early_ns"]) + float(row["late_ns"])) / 2
                    key = (row["clock"], group_of(row["group"], row["pin"]))
                except (KeyError, TypeError, ValueError):
                    print(f"FAIL unparsed row in {path}: {row}")
                    return 1
                groups.setdefault(key, []).append(time)
        if not groups:
            print(f"FAIL no sink in {path}")
            return 1
        print(f"{session}: arrival in ns, midway between early and late")
        print(f"  {'clock':8s} {'group':32s} {'sinks':>6s} {'earliest':>9s} {'mean':>7s} {'latest':>7s}")
        for (clock, name), times in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
            print(f"  {clock:8s} {name:32s} {len(times):6d} {min(times):9.3f} "
                  f"{sum(times) / len(times):7.3f} {max(times):7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
