#!/usr/bin/env python3
# Die outline check of GDS and LEF shapes

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from decimal import Decimal, InvalidOperation

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
LAYER_PROPERTIES = KIT + "/libs.tech/klayout/tech/sg13g2.lyp"
SIZE_TOLERANCE = Decimal("0.001")
EDGES = ("west", "south", "east", "north")
NO_SEMICOLON = ("PIN", "END", "MACRO")
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA")


class CheckError(Exception):
    pass


def um(value):
    return f"{value:.3f}"


# Read the die from the DIEAREA of a DEF, in um
def die_from_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    units = None
    statement = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if statement is not None:
                statement.extend(words)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["DIEAREA"]:
                statement = words
            elif words[:1] in (["COMPONENTS"], ["NETS"], ["PINS"]):
                break
            if statement is not None and ";" in statement:
                break
    if statement is None or ";" not in statement:
        raise CheckError(f"no DIEAREA in {path}")
    if units is None:
        raise CheckError(f"no UNITS DISTANCE MICRONS in {path}")
    numbers = [Decimal(word) for word in statement if re.fullmatch(r"-?\d+", word)]
    # Take only a rectangle. A polygon die would need a polygon test, and a
    # box around it would let shapes in its notches pass.
    if len(numbers) != 4:
        raise CheckError(f"DIEAREA of {path} is not a rectangle: {' '.join(statement)}")
    return tuple(number / units for number in numbers)


# Name GDS layers by the kit's layer properties
def layer_names():
    names = {}
    if not os.path.isfile(LAYER_PROPERTIES):
        return names
    for entry in ElementTree.parse(LAYER_PROPERTIES).iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source.split("@")[0]):
            names.setdefault(source.split("@")[0], name)
    return names


def reach_past(box, die):
    """Distance past each die edge in the order of EDGES, zero when inside."""
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = die
    return (
        max(die_left - left, 0),
        max(die_bottom - bottom, 0),
        max(right - die_right, 0),
        max(top - die_top, 0),
    )


def describe_reach(reach):
    return ", ".join(f"{um(distance)} um {edge}" for edge, distance in zip(EDGES, reach) if distance > 0)


def check_gds(path, level, die, shift):
    findings = 0
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError(f"no klayout module in {sys.executable}")

    print(f"reading GDS {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"GDS {path} is not readable: {error}")
    if not layout.has_cell(level):
        tops = " ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"no cell {level} in {path} (top cells: {tops or 'none'})")
    cell = layout.cell(level)

    # Move the top cell for the run on a bad input
    if shift:
        print(f"moving every shape of {level} by {shift} um in x")
        cell.transform(db.DTrans(float(shift), 0.0))

    if cell.bbox().empty():
        raise CheckError(f"cell {level} in {path} is empty")
    dbu = Decimal(str(layout.dbu))
    die_dbu = tuple(int((value / dbu).to_integral_value()) for value in die)
    names = layer_names()
    whole = cell.dbbox()
    print(f"GDS {level} bounding box ({um(whole.left)}, {um(whole.bottom)}) - ({um(whole.right)}, {um(whole.top)}) um")

    # Compare every layer's box over the whole hierarchy with the die
    layers = 0
    numbered = [(layout.get_info(index), index) for index in layout.layer_indexes()]
    for info, index in sorted(numbered, key=lambda entry: (entry[0].layer, entry[0].datatype)):
        box = cell.bbox_per_layer(index)
        if box.empty():
            continue
        layers += 1
        source = f"{info.layer}/{info.datatype}"
        reach = reach_past((box.left, box.bottom, box.right, box.top), die_dbu)
        if any(reach):
            findings += 1
            reach_um = tuple(distance * dbu for distance in reach)
            print(f"GDS layer {names.get(source, source)} ({source}) past the die by {describe_reach(reach_um)}")
    print(f"GDS {layers} layers checked, {findings} past the die")
    return layers, findings


def lef_statements(path):
    """Statements of a LEF as (line number, words), comments removed."""
    statements = []
    words = []
    start = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#", 1)[0]):
                if start is None:
                    start = number
                words.append(word)
                if word == ";" or words == ["PORT"] or words == ["OBS"]:
                    statements.append((start, words))
                    words = []
                    start = None
            # PIN, END and MACRO lines carry no semicolon
            if words and words[0] in NO_SEMICOLON:
                statements.append((start, words))
                words = []
                start = None
    if words:
        statements.append((start, words))
    return statements


def numbers_of(words):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        return None


# Read one RECT, POLYGON or PATH statement into a box, or None if unreadable
def shape_box(words, width):
    body = [word for word in words[1:] if word != ";"]
    if body[:1] == ["MASK"]:
        body = body[2:]
    values = numbers_of(body)
    if values is None or len(values) % 2 or not values:
        return None
    xs = values[0::2]
    ys = values[1::2]
    if words[0] == "RECT" and len(values) == 4:
        return (min(xs), min(ys), max(xs), max(ys))
    if words[0] == "POLYGON" and len(values) >= 6:
        return (min(xs), min(ys), max(xs), max(ys))
    if words[0] == "PATH" and width is not None:
        half = width / 2
        return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
    return None


def check_lef(path, level, die):
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    print(f"reading LEF {path}", flush=True)
    statements = lef_statements(path)
    begin = next((i for i, (_, words) in enumerate(statements) if words == ["MACRO", level]), None)
    if begin is None:
        raise CheckError(f"no MACRO {level} in {path}")
    end = next((i for i in range(begin + 1, len(statements)) if statements[i][1] == ["END", level]), None)
    if end is None:
        raise CheckError(f"MACRO {level} in {path} has no END {level}")

    size = None
    origin = (Decimal(0), Decimal(0))
    shapes = []
    unread = 0
    owner = None
    in_geometry = False
    layer = None
    width = None
    for number, words in statements[begin + 1:end]:
        keyword = words[0]
        # Count a shape caught in another statement (a LAYER line without
        # its semicolon) as unread, so that it is not lost silently
        if keyword not in ("PIN", "END") + GEOMETRY and any(word in GEOMETRY for word in words[1:]):
            print(f"LEF line {number}: unread statement: {' '.join(words)}")
            unread += 1
        elif keyword == "SIZE":
            values = numbers_of([words[1], words[3]]) if len(words) >= 4 and words[2] == "BY" else None
            if values is None:
                print(f"LEF line {number}: unread SIZE: {' '.join(words)}")
                unread += 1
            else:
                size = tuple(values)
        elif keyword == "ORIGIN":
            values = numbers_of(words[1:3])
            if values is None or len(values) != 2:
                print(f"LEF line {number}: unread ORIGIN: {' '.join(words)}")
                unread += 1
            else:
                origin = tuple(values)
        elif keyword == "PIN" and not in_geometry:
            owner = f"pin {words[1]}"
        elif keyword == "PORT":
            in_geometry = True
            layer = None
            width = None
        elif keyword == "OBS":
            owner = "OBS"
            in_geometry = True
            layer = None
            width = None
        elif keyword == "END" and in_geometry:
            in_geometry = False
            if owner == "OBS":
                owner = None
        elif keyword == "END":
            owner = None
        elif keyword in GEOMETRY and not in_geometry:
            print(f"LEF line {number}: geometry outside PORT and OBS: {' '.join(words)}")
            unread += 1
        elif in_geometry and keyword == "LAYER":
            layer = words[1]
            width = None
        elif in_geometry and keyword == "WIDTH":
            values = numbers_of(words[1:2])
            width = values[0] if values else None
        elif in_geometry and keyword == "CLASS":
            continue
        elif in_geometry:
            # Fail on anything else (VIA, ITERATE, a short RECT), because its
            # extent is not known here
            box = shape_box(words, width) if keyword in ("RECT", "POLYGON", "PATH") and layer else None
            if box is None:
                print(f"LEF line {number}: unread geometry in {owner}: {' '.join(words)}")
                unread += 1
            else:
                shapes.append((number, owner, layer, keyword, box))

    findings = unread
    if size is None:
        print(f"LEF {level} has no SIZE")
        findings += 1
        size = (Decimal(0), Decimal(0))
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"LEF {level} SIZE {size[0]} BY {size[1]}, ORIGIN {origin[0]} {origin[1]}, {len(shapes)} shapes")
    if any(abs(mine - wanted) > SIZE_TOLERANCE for mine, wanted in zip(size, die_size)):
        print(f"LEF SIZE {size[0]} BY {size[1]} differs from the die {die_size[0]} BY {die_size[1]}")
        findings += 1
    if not shapes:
        print(f"LEF {level} has no pin or obstruction shape")
        findings += 1

    # Compare every shape, moved by ORIGIN, with the macro's box
    outline = (Decimal(0), Decimal(0), size[0], size[1])
    outside = 0
    for number, owner, layer, keyword, box in shapes:
        moved = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
        reach = reach_past(moved, outline)
        if any(reach):
            outside += 1
            print(f"LEF line {number}: {owner} {layer} {keyword} past the outline by {describe_reach(reach)}")
    findings += outside
    print(f"LEF {len(shapes)} shapes checked, {outside} outside, {unread} unread")
    return len(shapes), findings


def main():
    parser = argparse.ArgumentParser(description="Fail when a GDS or LEF shape lies outside the die.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--die", nargs=4, metavar=("LLX", "LLY", "URX", "URY"))
    parser.add_argument("--shift", default="0", help="move the GDS top cell by this many um in x (bad input)")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        if not arguments.gds and not arguments.lef:
            raise CheckError("give --gds, --lef or both")
        if arguments.die:
            die = tuple(Decimal(value) for value in arguments.die)
        elif arguments.def_path:
            die = die_from_def(arguments.def_path)
        else:
            raise CheckError("give --def or --die")
        if die[2] <= die[0] or die[3] <= die[1]:
            raise CheckError(f"die ({die[0]}, {die[1]}) - ({die[2]}, {die[3]}) is empty")
        shift = Decimal(arguments.shift)
        print(f"die of {level} ({die[0]}, {die[1]}) - ({die[2]}, {die[3]}) um")

        counts = []
        failed = 0
        if arguments.gds:
            layers, findings = check_gds(arguments.gds, level, die, shift)
            counts.append(f"{findings} of {layers} GDS layers past the die")
            failed += findings
        if arguments.lef:
            shapes, findings = check_lef(arguments.lef, level, die)
            counts.append(f"{findings} LEF findings in {shapes} shapes")
            failed += findings
    except (CheckError, InvalidOperation) as error:
        print(f"FAIL outline {level}: {error}")
        return 1

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} outline {level}: {', '.join(counts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
