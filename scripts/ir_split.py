#!/usr/bin/env python3
# IR drop split between the levels

import csv
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
CORNERS = {1.08: "slow", 1.2: "typical", 1.32: "fast"}
USAGE = "usage: ir_split.py partition RUN | ir_split.py top RUN PARTITION_RUN"


class Unreadable(Exception):
    pass


# Read a number from a line of a static IR log
def log_value(path, text, label):
    match = re.search(r"^" + label + r"\s*:\s*(\S+)\s+V\s*$", text, re.MULTILINE)
    if not match:
        raise Unreadable(f"{path} has no '{label}' line")
    try:
        return float(match.group(1))
    except ValueError:
        raise Unreadable(f"{path}: '{label}' is not a number: {match.group(1)}")


# Find the worst node of one rail
def worst_node(path, nominal):
    print(f"Reading {path}", flush=True)
    worst = None
    count = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            wanted = {"Instance", "X location", "Y location", "Voltage"}
            if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
                raise Unreadable(f"{path} lacks the columns {', '.join(sorted(wanted))}")
            for row in reader:
                try:
                    drop = abs(float(row["Voltage"]) - nominal)
                    place = (float(row["X location"]), float(row["Y location"]))
                except (TypeError, ValueError):
                    raise Unreadable(f"{path} line {reader.line_num} is not a node: {row}")
                if not math.isfinite(drop):
                    raise Unreadable(f"{path} line {reader.line_num} has voltage {row['Voltage']}")
                count += 1
                # Prefer a cell to a filler at the same voltage.
                if worst is None or drop > worst[0] or (
                    drop == worst[0] and worst[1].startswith("FILLER") and not row["Instance"].startswith("FILLER")
                ):
                    worst = (drop, row["Instance"], place)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except (UnicodeDecodeError, csv.Error) as error:
        raise Unreadable(f"{path} is not a voltage file: {error}")
    if worst is None:
        raise Unreadable(f"{path} holds no nodes")
    print(f"  {count} nodes", flush=True)
    return worst


# Read a sign-off run's IR results
def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    print(f"Reading {report_path}", flush=True)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {report_path}: {error.strerror}")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Unreadable(f"{report_path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise Unreadable(f"{report_path} is not a sign-off report")
    name = report.get("name")
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise Unreadable(f"{report_path} has no figures or checks")
    if not isinstance(name, str):
        raise Unreadable(f"{report_path} names no design")
    if "ir" in report.get("not_run", []) or "ir" not in checks:
        raise Unreadable(f"{report_path}: the run left out its IR check")
    for figure in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Unreadable(f"{report_path} has no figure {figure}")

    # Take the supply from the power rail's log
    logs = {}
    for rail in RAILS:
        log_path = os.path.join(folder, "ir", f"{rail}.log")
        print(f"Reading {log_path}", flush=True)
        try:
            with open(log_path) as handle:
                logs[rail] = (log_path, handle.read())
        except OSError as error:
            raise Unreadable(f"cannot read {log_path}: {error.strerror}")
        except UnicodeDecodeError as error:
            raise Unreadable(f"{log_path} is not a log: {error}")
        if "SCRIPT FINISHED" not in logs[rail][1]:
            raise Unreadable(f"{log_path} does not end its analysis")
    supply = log_value(*logs["VDD"], "Supply voltage")
    if supply <= 0.0:
        raise Unreadable(f"{logs['VDD'][0]} gives a supply of {supply} V")

    # Measure each rail against the supply
    rails = {}
    for rail in RAILS:
        log_path, text = logs[rail]
        nominal = log_value(log_path, text, "Supply voltage")
        logged = log_value(log_path, text, "Worstcase IR drop")
        drop, instance, place = worst_node(os.path.join(folder, "ir", f"{rail}.voltage.csv"), nominal)

        # The log rounds to three digits, so a larger gap means the file and
        # the log come from different runs.
        if abs(drop - logged) > 0.006 * max(logged, 1e-6):
            raise Unreadable(f"{rail}: the voltage file gives {drop * 1e3:.3f} mV, its log {logged * 1e3:.3f} mV")
        rails[rail] = {"mv": drop * 1e3, "pct": 100.0 * drop / supply, "instance": instance, "place": place}

    # Compare with the run's own figures
    worst_mv = max(rail["mv"] for rail in rails.values())
    worst_pct = max(rail["pct"] for rail in rails.values())
    if abs(worst_mv - figures["ir_drop_mv"]) > 0.006 or abs(worst_pct - figures["ir_drop_pct"]) > 0.0006:
        raise Unreadable(
            f"{report_path} gives {figures['ir_drop_mv']} mV and {figures['ir_drop_pct']:.4f}%, "
            f"the voltage files {worst_mv:.3f} mV and {worst_pct:.4f}%"
        )
    corner = CORNERS.get(round(supply, 2))
    named = f"the {corner} corner's" if corner else "no corner of the kit"
    print(f"{name}: sign-off supply {supply:.2f} V ({named}), report.json {figures['ir_drop_mv']} mV, "
          f"{figures['ir_drop_pct']:.4f}%", flush=True)
    return {"name": name, "supply": supply, "rails": rails}


# Judge one drop against its limit
def judge(rows, level, rail, mv, pct, limit, where):
    result = "pass" if pct <= limit else "FAIL"
    rows.append((level, rail, f"{mv:.2f} mV", f"{pct:.3f}%", f"{limit:g}%", result, where))
    if result == "FAIL":
        print(f"FAIL {level} {rail} drop is {pct:.3f}%, over {limit:g}%", flush=True)
    return result == "pass"


# Read a limit, in percent of the supply
def limit_setting(variable, default):
    text = os.environ.get(variable, default)
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{variable} is not a number: {text}")


def main(arguments):
    if len(arguments) < 2 or (arguments[0], len(arguments)) not in (("partition", 2), ("top", 3)):
        print(f"FAIL {USAGE}")
        return 1
    level = arguments[0]
    try:
        partition_limit = limit_setting("IR_PARTITION_PCT", "2.0")
        top_limit = limit_setting("IR_TOP_PCT", "1.0")
        rail_limit = limit_setting("IR_RAIL_PCT", "3.0")
        run = read_run(arguments[1])
        partition = read_run(arguments[2]) if level == "top" else None
    except Unreadable as error:
        print(f"FAIL {error}")
        print("IR SPLIT FAILED")
        return 1

    # Judge the levels and their sum
    rows = []
    passed = True
    limit = top_limit if level == "top" else partition_limit
    for rail in RAILS:
        figures = run["rails"][rail]
        where = f"{figures['instance']} ({figures['place'][0]:.2f}, {figures['place'][1]:.2f})"
        passed &= judge(rows, run["name"], rail, figures["mv"], figures["pct"], limit, where)
    if partition:
        if partition["name"] == run["name"]:
            print(f"FAIL both runs are of {run['name']}")
            passed = False
        if abs(partition["supply"] - run["supply"]) > 1e-6:
            print(f"FAIL the runs used {run['supply']} V and {partition['supply']} V, so their drops do not add")
            passed = False
        for rail in RAILS:
            figures = partition["rails"][rail]
            where = f"{figures['instance']} ({figures['place'][0]:.2f}, {figures['place'][1]:.2f})"
            passed &= judge(rows, partition["name"], rail, figures["mv"], figures["pct"], partition_limit, where)
        # Add the worst drops of the two levels, which bounds the drop at
        # any cell inside a partition.
        for rail in RAILS:
            mv = run["rails"][rail]["mv"] + partition["rails"][rail]["mv"]
            pct = run["rails"][rail]["pct"] + partition["rails"][rail]["pct"]
            passed &= judge(rows, "sum", rail, mv, pct, rail_limit, f"{run['name']} and {partition['name']}")

    # Print the table
    print()
    print(f"{'level':<10} {'rail':<5} {'drop':>9} {'percent':>8} {'limit':>6}  {'result':<7}worst node")
    for level_name, rail, mv, pct, limit_text, result, where in rows:
        print(f"{level_name:<10} {rail:<5} {mv:>9} {pct:>8} {limit_text:>6}  {result:<7}{where}")
    print()
    print("IR SPLIT PASSED" if passed else "IR SPLIT FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
