#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("chan_cal", "batur_cal")
PARTITION = "chan_cal"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
SRAM_PREFIX = "RM_IHPSG13_"

# Resolve the constraints at the typical corner only. Their port budgets refer
# to the register nearest the mean arrival of its clock, and the delay to that
# register follows the corner that the integrator times, so the corner only
# chooses the register. The one chosen at the typical corner stays close to
# the mean at the slow and fast corners too.
SDC_CORNER = "typ"
SDC_PARASITICS = "typ_1p20V_25C.spef"
SDC_SCRIPT = os.path.join(REPOSITORY, "scripts", "write_handoff_sdc.tcl")
SDC_TIMEOUT = 1800

# GDS record types
GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06
GDS_ELEMENTS = (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D)
GDS_AREF = 0x0B
GDS_SNAME = 0x12
GDS_COLROW = 0x13

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class HandoffError(Exception):
    pass


def shown(path):
    path = os.path.abspath(path)
    if path.startswith(REPOSITORY + os.sep):
        return os.path.relpath(path, REPOSITORY)
    return path


def require(path, view):
    if not os.path.isfile(path):
        raise HandoffError(f"missing {view}: {shown(path)}")
    if os.path.getsize(path) == 0:
        raise HandoffError(f"empty {view}: {shown(path)}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name each view of a level and the build file that it is taken from
def sources(build, level):
    flow = os.path.join(build, "flow", level)
    views = [
        (f"{level}.gds", os.path.join(flow, "6_final.gds"), "GDS"),
        (f"{level}.lef", os.path.join(flow, f"{level}.lef"), "LEF abstract"),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", os.path.join(flow, f"{level}_{corner}.lib"), f"Liberty {corner}"))
    views.append((f"{level}.v", os.path.join(flow, "6_final.v"), "netlist without physical cells"))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.spef", os.path.join(flow, "views", f"{level}_{corner}.spef"),
                      f"SPEF {corner}"))
    for mode in MODES:
        views.append((f"{level}_{mode}_source.sdc", os.path.join(REPOSITORY, "constraints", f"{level}_{mode}.sdc"),
                      f"source SDC {mode}"))
    return views


# Name the sign-off's netlist and parasitics of a level
def signoff_views(build, level):
    signoff = os.path.join(build, "signoff", level)
    return [
        (os.path.join(signoff, "layout", "final.v"), f"{level} sign-off netlist"),
        (os.path.join(signoff, "parasitics", SDC_PARASITICS), f"{level} sign-off SPEF {SDC_CORNER}"),
    ]


# Refuse views cut from an older layout than the one beside them
def check_age(build, level):
    flow = os.path.join(build, "flow", level)
    database = os.path.join(flow, "6_final.odb")
    require(database, "final database")
    written = os.path.getmtime(database)
    derived = [os.path.join(flow, "6_final.gds"), os.path.join(flow, f"{level}.lef")]
    derived += [os.path.join(flow, f"{level}_{corner}.lib") for corner in CORNERS]
    derived += [os.path.join(flow, "views", f"{level}_{corner}.spef") for corner in CORNERS]
    derived += [path for path, _ in signoff_views(build, level)]
    stale = [shown(path) for path in derived if os.path.isfile(path) and os.path.getmtime(path) < written]
    if stale:
        raise HandoffError(f"older than {shown(database)}: {', '.join(stale)}")
    if level != PARTITION:
        partition = os.path.join(build, "flow", PARTITION, "6_final.gds")
        top = os.path.join(flow, "6_final.gds")
        if os.path.isfile(partition) and os.path.isfile(top) and os.path.getmtime(top) < os.path.getmtime(partition):
            raise HandoffError(f"{shown(top)} is older than {shown(partition)}, which it should hold")


# Read a GDS library: each structure's element count and the structures it
# places, with arrays counted by their size
def gds_structures(path):
    with open(path, "rb") as handle:
        data = handle.read()
    structures = {}
    current = None
    element = None
    last_reference = None
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise HandoffError(f"{shown(path)}: broken record at byte {position}")
        body = data[position + 4:position + length]
        if record == GDS_STRNAME:
            current = {"elements": 0, "places": {}}
            structures[body.rstrip(b"\0").decode("ascii", "replace")] = current
        elif record in GDS_ELEMENTS:
            if current is None:
                raise HandoffError(f"{shown(path)}: element outside a structure at byte {position}")
            current["elements"] += 1
            element = record
        elif record == GDS_SNAME:
            last_reference = body.rstrip(b"\0").decode("ascii", "replace")
            current["places"][last_reference] = current["places"].get(last_reference, 0) + 1
        elif record == GDS_COLROW and element == GDS_AREF:
            columns = int.from_bytes(body[0:2], "big")
            rows = int.from_bytes(body[2:4], "big")
            current["places"][last_reference] += columns * rows - 1
        elif record == GDS_ENDLIB:
            break
        position += length
    if not structures:
        raise HandoffError(f"{shown(path)}: no structure")
    return structures


# Count every structure under the top one
def gds_placements(structures, top):
    counts = {}
    stack = [(top, 1)]
    while stack:
        name, multiple = stack.pop()
        if name not in structures:
            raise HandoffError(f"structure {name} is placed but not defined")
        for child, count in structures[name]["places"].items():
            counts[child] = counts.get(child, 0) + multiple * count
            stack.append((child, multiple * count))
    return counts


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for master in INSTANCE.findall(text):
        if master != "module":
            counts[master] = counts.get(master, 0) + 1
    return counts


# Check that a level's GDS places every partition and SRAM of its netlists,
# each defined and not empty
def check_gds(level, gds, netlist, partition_netlist, partition_gds):
    structures = gds_structures(gds)
    referenced = {child for structure in structures.values() for child in structure["places"]}
    tops = sorted(set(structures) - referenced)
    if tops != [level]:
        raise HandoffError(f"{shown(gds)}: top structures {tops}, not [{level}]")
    placements = gds_placements(structures, level)
    masters = netlist_masters(netlist)
    expected = {name: count for name, count in masters.items() if name.startswith(SRAM_PREFIX) or name == PARTITION}
    if level != PARTITION:
        if PARTITION not in expected:
            raise HandoffError(f"{shown(netlist)} holds no {PARTITION}")
        for name, count in netlist_masters(partition_netlist).items():
            if name.startswith(SRAM_PREFIX):
                expected[name] = expected.get(name, 0) + expected[PARTITION] * count
    for name in sorted(expected):
        if placements.get(name, 0) != expected.get(name, 0):
            raise HandoffError(f"{shown(gds)} places {name} {placements.get(name, 0)} times,"
                               f" the netlists {expected.get(name, 0)} times")
        if structures[name]["elements"] == 0:
            raise HandoffError(f"{shown(gds)}: structure {name} is empty")
        print(f"{level} GDS: {name} placed {placements[name]} times, {structures[name]['elements']} elements")
    if level != PARTITION:
        inner = gds_structures(partition_gds)[PARTITION]
        if structures[PARTITION]["elements"] != inner["elements"]:
            raise HandoffError(f"{shown(gds)}: {PARTITION} has {structures[PARTITION]['elements']} elements,"
                               f" {shown(partition_gds)} has {inner['elements']}")
    srams = sum(placements[name] for name in expected if name.startswith(SRAM_PREFIX))
    print(f"{level} GDS: {srams} SRAMs")
    return srams


# Write the netlist with physical cells and power pins from the final
# database, and list the masters that have no logic function
def write_physical_netlist(database, output):
    script = "\n".join([
        f"read_db {{{database}}}",
        f"write_verilog -include_pwr_gnd {{{output}}}",
        "set used {}",
        "foreach inst [[ord::get_db_block] getInsts] { dict incr used [$inst getMaster] }",
        "dict for {master count} $used {",
        "  set signals 0",
        "  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }",
        "  set type [$master getType]",
        "  if { !$signals || [string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]",
        "       || [string match CORE_WELLTAP $type] || [string match ENDCAP* $type] } {",
        "    puts \"PHYSICAL [$master getName] $type $count\"",
        "  }",
        "}",
        "",
    ])
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], input=script,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise HandoffError(f"openroad could not write {shown(output)}")
    physical = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "PHYSICAL":
            physical[fields[1]] = int(fields[3])
    if not physical:
        raise HandoffError(f"{shown(database)} holds no physical-only cell")
    return physical


# The netlists must differ by exactly the physical-only cells
def check_netlists(level, with_cells, without_cells, physical):
    full = netlist_masters(with_cells)
    plain = netlist_masters(without_cells)
    for master, count in sorted(physical.items()):
        if full.get(master, 0) != count:
            raise HandoffError(f"{shown(with_cells)} holds {full.get(master, 0)} {master}, the database {count}")
        if master in plain:
            raise HandoffError(f"{shown(without_cells)} holds {plain[master]} {master}")
    logic = {master: count for master, count in full.items() if master not in physical}
    if logic != plain:
        differ = sorted(master for master in set(logic) | set(plain) if logic.get(master) != plain.get(master))
        raise HandoffError(f"the netlists of {level} differ in {', '.join(differ[:5])}")
    for master, count in sorted(physical.items()):
        print(f"{level} netlist: {count} {master} only in the netlist with physical cells")
    print(f"{level} netlist: {sum(plain.values())} cells in both netlists")


# Time the level from the sign-off's views with its constraints, and have
# OpenSTA write them back as plain SDC
def write_resolved_sdc(build, level, mode, work, folder):
    session = os.path.join(work, f"{level}_{mode}")
    if os.path.isdir(session):
        shutil.rmtree(session)
    os.makedirs(session)
    netlist, spef = [path for path, _ in signoff_views(build, level)]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "TIMING_LEVEL": level,
        "TIMING_MODE": mode,
        "TIMING_CORNER": SDC_CORNER,
        "TIMING_OUT": session,
        "TIMING_NETLISTS": netlist,
        "TIMING_SPEF": spef,
    })
    if level != PARTITION:
        partition_netlist, partition_spef = [path for path, _ in signoff_views(build, PARTITION)]
        environment["TIMING_NETLISTS"] = f"{partition_netlist} {netlist}"
        environment["TIMING_PARTITION_SPEF"] = partition_spef
    log_path = os.path.join(session, "session.log")
    print(f"{level}: resolved SDC {mode} at {SDC_CORNER}, log {shown(log_path)}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SDC_SCRIPT], cwd=session,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SDC_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {SDC_TIMEOUT} s"
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("Written:", "Warning", "FAIL", "Error")):
            print(f"   {line}")
    done = any(line.startswith(f"HANDOFF SDC DONE {level} {mode}") for line in lines)
    if status != 0 or not done:
        failures = [line for line in lines if line.startswith(("FAIL", "Error"))]
        reason = failures[-1] if failures else f"exit {status}"
        raise HandoffError(f"{level} {mode} SDC session failed ({reason}), log {shown(log_path)}")
    name = f"{level}_{mode}.sdc"
    shutil.copyfile(os.path.join(session, name), os.path.join(folder, name))
    print(f"{level}: resolved SDC {mode} written in {time.time() - start:.0f} s", flush=True)
    return name


def git_state():
    describe = subprocess.run(["git", "-C", REPOSITORY, "describe", "--always", "--tags"],
                              capture_output=True, text=True)
    status = subprocess.run(["git", "-C", REPOSITORY, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if describe.returncode != 0 or status.returncode != 0:
        raise HandoffError(f"git cannot describe {REPOSITORY}: {describe.stderr.strip() or status.stderr.strip()}")
    return describe.stdout.strip(), "dirty" if status.stdout.strip() else "clean"


def main():
    parser = argparse.ArgumentParser(description="Build the hand-off views of both levels and their manifest.")
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build"), help="build folder that holds flow/ and signoff/")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "handoff"), help="hand-off folder")
    parser.add_argument("--work", help="folder for the timing sessions that resolve the SDCs"
                        " (default BUILD/timing/handoff)")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)
    work = os.path.abspath(arguments.work or os.path.join(build, "timing", "handoff"))
    manifest_path = os.path.join(out, "MANIFEST.txt")
    entries = []

    try:
        commit, tree = git_state()
        print(f"Checkout {commit}, tree {tree}")
        if os.path.exists(manifest_path):
            os.remove(manifest_path)

        # Check every source before writing anything
        for level in LEVELS:
            for _, source, view in sources(build, level):
                require(source, f"{level} {view}")
            require(os.path.join(build, "flow", level, "6_final.odb"), f"{level} final database")
            for path, view in signoff_views(build, level):
                require(path, view)
            check_age(build, level)
        if shutil.which("sta") is None:
            raise HandoffError("sta is not on PATH")

        for level in LEVELS:
            flow = os.path.join(build, "flow", level)
            folder = os.path.join(out, level)
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            os.makedirs(folder)

            # Copy the views
            for name, source, view in sources(build, level):
                print(f"{level}: {view} from {shown(source)}", flush=True)
                shutil.copyfile(source, os.path.join(folder, name))
                entries.append((level, name, shown(source)))

            # Write the resolved constraints of each mode
            for mode in MODES:
                name = write_resolved_sdc(build, level, mode, work, folder)
                entries.append((level, name, shown(SDC_SCRIPT)))

            # Write the netlist with physical cells
            database = os.path.join(flow, "6_final.odb")
            physical_netlist = os.path.join(folder, f"{level}_physical.v")
            print(f"{level}: netlist with physical cells from {shown(database)}", flush=True)
            physical = write_physical_netlist(database, physical_netlist)
            entries.append((level, f"{level}_physical.v", shown(database)))
            check_netlists(level, physical_netlist, os.path.join(folder, f"{level}.v"), physical)

            # Check the GDS against the netlist
            check_gds(level, os.path.join(folder, f"{level}.gds"), os.path.join(folder, f"{level}.v"),
                      os.path.join(out, PARTITION, f"{PARTITION}.v"), os.path.join(out, PARTITION, f"{PARTITION}.gds"))

            # Write the capture masks
            masks = os.path.join(folder, f"{level}_capture_masks.txt")
            command = [sys.executable, os.path.join(REPOSITORY, "scripts", "capture_masks.py"), "--level", level,
                       "--netlist", os.path.join(flow, "6_final.v"), "--output", masks]
            if level != PARTITION:
                command += ["--partition", os.path.join(build, "flow", PARTITION, "6_final.v")]
            print(f"{level}: capture masks", flush=True)
            if subprocess.run(command).returncode != 0:
                raise HandoffError(f"no capture masks for {level}")
            entries.append((level, f"{level}_capture_masks.txt", "scripts/capture_masks.py"))

        # Check what was written
        for level, name, _ in entries:
            require(os.path.join(out, level, name), f"{level} hand-off file")
        written = {(level, name) for level in LEVELS for name in os.listdir(os.path.join(out, level))}
        extra = sorted(written - {(level, name) for level, name, _ in entries})
        if extra:
            raise HandoffError(f"unlisted files in the hand-off: {extra}")
    except HandoffError as error:
        print(f"FAIL handoff: {error}")
        return 1

    # Write the manifest
    rows = []
    for level, name, source in entries:
        path = os.path.join(out, level, name)
        rows.append((level, f"{level}/{name}", str(os.path.getsize(path)), sha256(path), source, commit, tree))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [
        "# Batur-CAL hand-off manifest",
        "# Files are relative to this folder and sources to the repository root.",
        f"# Written by scripts/handoff.py from the build folder {shown(build)}",
        f"# LEVEL_MODE.sdc was written by OpenSTA at the {SDC_CORNER} corner from the sign-off's final.v"
        f" and {SDC_PARASITICS} of the level.",
        "# LEVEL_MODE_source.sdc is the constraint file that the project's flows read.",
        "# Columns: level, file, size in bytes, sha256, source, commit, tree state",
    ]
    for row in rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    with open(manifest_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {shown(manifest_path)}: {len(rows)} files")
    print(f"HANDOFF PASS: {len(rows)} files of {len(LEVELS)} levels, commit {commit} ({tree})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
