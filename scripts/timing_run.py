#!/usr/bin/env python3
"""Flat timing and clock report sessions"""

import argparse
import concurrent.futures
import csv
import json
import math
import os
import shutil
import subprocess
import sys
import threading
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SCRIPT_OF = {"flat": "flat_timing.tcl", "clocks": "clock_report.tcl"}
PRINTING = threading.Lock()


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Run flat timing or the clock report, one session a corner and mode.")
    parser.add_argument("task", choices=sorted(SCRIPT_OF))
    parser.add_argument("--level", required=True, choices=["chan_cal", "batur_cal"])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--spef-dir", required=True, help="folder with CORNER.spef of the level, as sign-off writes them")
    parser.add_argument("--partition-netlist", help="final netlist of chan_cal (top only)")
    parser.add_argument("--partition-spef-dir", help="folder with CORNER.spef of chan_cal (top only)")
    parser.add_argument("--report", help="sign-off report.json of the level, whose slacks are compared (required at the top)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, at most 4")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    options = parser.parse_args()
    options.corners = options.corners.split(",")
    options.modes = options.modes.split(",")
    for corner in options.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    for mode in options.modes:
        if mode not in ("func", "shift"):
            fail(f"unknown mode {mode}")
    if not 1 <= options.jobs <= 4:
        fail("--jobs must be 1 to 4")
    if options.level == "batur_cal":
        if not options.partition_netlist or not options.partition_spef_dir:
            fail("batur_cal needs --partition-netlist and --partition-spef-dir")
        if options.task == "flat" and not options.report:
            fail("batur_cal flat timing needs --report, the sign-off report.json to compare with")
    return options


def check_inputs(options):
    if shutil.which("sta") is None:
        fail("sta is not on PATH")
    if not os.environ.get("PDK_ROOT"):
        fail("set PDK_ROOT")
    files = [options.netlist]
    files += [os.path.join(options.spef_dir, CORNERS[corner] + ".spef") for corner in options.corners]
    if options.level == "batur_cal":
        files.append(options.partition_netlist)
        files += [os.path.join(options.partition_spef_dir, CORNERS[corner] + ".spef") for corner in options.corners]
    if options.report:
        files.append(options.report)
    missing = [path for path in files if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL cannot read {path}")
    if missing:
        sys.exit(1)


def run_session(options, mode, corner):
    folder = os.path.join(os.path.abspath(options.out), options.task, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    netlists = [os.path.abspath(options.netlist)]
    if options.level == "batur_cal":
        netlists.insert(0, os.path.abspath(options.partition_netlist))
        environment["TIMING_PARTITION_SPEF"] = os.path.abspath(
            os.path.join(options.partition_spef_dir, CORNERS[corner] + ".spef"))
    environment.update({
        "TIMING_LEVEL": options.level,
        "TIMING_MODE": mode,
        "TIMING_CORNER": corner,
        "TIMING_OUT": folder,
        "TIMING_NETLISTS": " ".join(netlists),
        "TIMING_SPEF": os.path.abspath(os.path.join(options.spef_dir, CORNERS[corner] + ".spef")),
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, SCRIPT_OF[options.task])]
    log_path = os.path.join(folder, "session.log")
    with PRINTING:
        print(f"{options.task} {options.level} {mode} {corner}: started, log {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return mode, corner, folder, status, time.time() - start


def show_session(options, mode, corner, folder, status, seconds):
    with PRINTING, open(os.path.join(folder, "session.log")) as log:
        print(f"== {options.task} {options.level} {mode} {corner}: exit {status} after {seconds:.0f} s")
        for line in log:
            if not line.startswith("Reading "):
                print(f"   {line.rstrip()}")
        if status == "timeout":
            print(f"FAIL {mode} {corner}: session passed the {options.timeout} s time-out")
        sys.stdout.flush()


def read_table(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ValueError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ValueError(f"{where}: '{text}' is not finite")
    return value


def signoff_figures(options):
    if not options.report:
        return None
    try:
        with open(options.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {options.report}: {error}")
    return figures


def flat_summary(options, sessions):
    figures = signoff_figures(options)
    columns = ["level", "mode", "corner", "setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints",
               "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints"]
    if figures is not None:
        columns += ["signoff_setup_ns", "signoff_hold_ns", "setup_difference_ns", "hold_difference_ns"]
    rows = []
    errors = []
    for mode, corner, folder, status, _ in sessions:
        if status != 0:
            errors.append(f"{mode} {corner}: session ended with exit {status}")
            continue
        try:
            values = {row["name"]: row["value"] for row in read_table(os.path.join(folder, "figures.tsv"))}
            row = {"level": options.level, "mode": mode, "corner": corner}
            for key in columns[3:9]:
                row[key] = number(values.get(key), f"{mode} {corner} {key}")
            if figures is not None:
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                    row[f"signoff_{check}_ns"] = number(figures.get(key), f"{options.report} {key}")
                    row[f"{check}_difference_ns"] = row[f"{check}_wns_ns"] - row[f"signoff_{check}_ns"]
            rows.append(row)
        except ValueError as error:
            errors.append(str(error))

    table = os.path.join(options.out, "flat_timing.tsv")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.6f}" if isinstance(value, float) else value for key, value in row.items()})

    print(f"\nFlat timing of {options.level} in ns, differences flat less sign-off; table {table}")
    header = f"{'mode':6} {'corner':5} {'setup WNS':>10} {'TNS':>10} {'fail':>5} {'hold WNS':>10} {'TNS':>10} {'fail':>5}"
    if figures is not None:
        header += f" {'sign-off setup':>14} {'hold':>8} {'setup diff':>10} {'hold diff':>9}"
    print(header)
    for row in rows:
        line = (f"{row['mode']:6} {row['corner']:5} {row['setup_wns_ns']:10.3f} {row['setup_tns_ns']:10.3f} "
                f"{row['setup_failing_endpoints']:5.0f} {row['hold_wns_ns']:10.3f} {row['hold_tns_ns']:10.3f} "
                f"{row['hold_failing_endpoints']:5.0f}")
        if figures is not None:
            line += (f" {row['signoff_setup_ns']:14.3f} {row['signoff_hold_ns']:8.3f} "
                     f"{row['setup_difference_ns']:+10.3f} {row['hold_difference_ns']:+9.3f}")
        print(line)
    # Any negative setup or hold WNS in any mode and corner fails the check
    for row in rows:
        for check in ("setup", "hold"):
            if row[f"{check}_wns_ns"] < 0:
                errors.append(f"NEGATIVE SLACK {check} {row['mode']} {row['corner']}: "
                              f"WNS {row[f'{check}_wns_ns']:.3f} ns, TNS {row[f'{check}_tns_ns']:.3f} ns "
                              f"over {row[f'{check}_failing_endpoints']:.0f} endpoints")
    if not rows:
        errors.append("no session gave figures")
    for error in errors:
        print(f"FAIL {error}")
    return not errors


def clocks_summary(options, sessions):
    rows = []
    checks = []
    errors = []
    for mode, corner, folder, status, _ in sessions:
        try:
            for row in read_table(os.path.join(folder, "clocks.tsv")):
                for key in ("insertion_min_ns", "insertion_max_ns", "insertion_mean_ns", "skew_ns"):
                    number(row[key], f"{mode} {corner} {row['clock']} {key}")
                rows.append({"corner": corner, "mode": mode, **row})
            for row in read_table(os.path.join(folder, "checks.tsv")):
                number(row["figure_ns"], f"{mode} {corner} {row['check']}")
                if row["verdict"] not in ("PASS", "FAIL"):
                    raise ValueError(f"{mode} {corner} {row['check']}: verdict '{row['verdict']}'")
                checks.append({"corner": corner, "mode": mode, **row})
        except (ValueError, KeyError) as error:
            errors.append(str(error))
        if status != 0:
            errors.append(f"{mode} {corner}: session ended with exit {status}")

    table = os.path.join(options.out, "clock_report.tsv")
    with open(table, "w", newline="") as handle:
        columns = ["corner", "mode", "clock", "group", "sinks", "insertion_min_ns", "insertion_max_ns",
                   "insertion_mean_ns", "skew_ns"]
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    check_table = os.path.join(options.out, "clock_checks.tsv")
    with open(check_table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["corner", "mode", "check", "figure_ns", "limit_ns", "verdict"],
                                delimiter="\t")
        writer.writeheader()
        writer.writerows(checks)

    print(f"\nClock checks of {options.level}; tables {table} and {check_table}")
    for row in checks:
        print(f"{row['verdict']} {row['corner']:4} {row['mode']:5} {row['check']}: "
              f"{float(row['figure_ns']):.3f} ns, limit {row['limit_ns']}")
    for error in errors:
        print(f"FAIL {error}")
    return not errors and all(row["verdict"] == "PASS" for row in checks)


def main():
    options = arguments()
    check_inputs(options)
    os.makedirs(options.out, exist_ok=True)
    start = time.time()

    # Run one session a mode and corner, a few at a time
    plan = [(mode, corner) for mode in options.modes for corner in options.corners]
    sessions = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_session, options, mode, corner) for mode, corner in plan]
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            show_session(options, *session)
            sessions.append(session)
    sessions.sort(key=lambda session: plan.index(session[:2]))

    # Gather the sessions' tables

    if options.task == "flat":
        passed = flat_summary(options, sessions)
        verdict = "PASSED" if passed else "FAILED"
        print(f"FLAT TIMING {options.level} {verdict} in {time.time() - start:.0f} s")
    else:
        passed = clocks_summary(options, sessions)
        verdict = "PASSED" if passed else "FAILED"
        print(f"CLOCK REPORT {options.level} {verdict} in {time.time() - start:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
