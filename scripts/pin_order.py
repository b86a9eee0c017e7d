#!/usr/bin/env python3
import argparse
import os
import csv
import io
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("slp_part", "slp_top")

_PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
_PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unreadable(Exception):
    pass


def default_def(level):
    inputs = ROOT / os.environ.get("CHECKS_INPUTS", "checks/inputs.toml")
    table = tomllib.loads(inputs.read_text())
    return ROOT / table["def"].format(level=level)


def statements(text):
    """The PINS section as one statement per pin, and the die's outline and units."""
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable("no UNITS, DIEAREA or PINS section")
    body = [part.strip() for part in section[2].split(";") if part.strip()]
    if len(body) != int(section[1]):
        raise Unreadable(f"PINS announces {section[1]} pins and holds {len(body)}")
    return int(units[1]), tuple(map(int, die.groups())), body


def transform(orientation, box):
    """A shape's rectangle turned by the pin's orientation."""
    x1, y1, x2, y2 = box
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orientation not in turns:
        raise Unreadable(f"orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def edge_of(box, die):
    """The die edge that a pin shape touches, or None for a shape inside the die."""
    left, bottom, right, top = die
    touching = [name for name, hit in (("W", box[0] <= left), ("E", box[2] >= right),
                                       ("S", box[1] <= bottom), ("N", box[3] >= top)) if hit]
    return touching[0] if len(touching) == 1 else None


def pins(path):
    text = pathlib.Path(path).read_text(errors="replace")
    units, die, body = statements(text)
    rows = []
    for statement in body:
        head = _PIN.match(statement.splitlines()[0])
        if not head:
            raise Unreadable(f"unparsed pin: {statement.splitlines()[0][:80]}")
        name, net = head[1], head[2]
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        placed = _PLACED.search(statement)
        layers = _LAYER.findall(statement)
        if not placed or not layers:
            raise Unreadable(f"pin {name} has no placement or no shape")
        origin = int(placed[2]), int(placed[3])
        shapes = []
        for layer, *box in layers:
            x1, y1, x2, y2 = transform(placed[4], tuple(map(int, box)))
            shapes.append((layer, (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)))
        edges = {edge_of(box, die) for _, box in shapes}
        layer, box = shapes[0]
        rows.append({"pin": name, "net": net, "direction": (direction[1] if direction else "").lower(),
                     "use": (use[1] if use else "SIGNAL").lower(),
                     "edge": edges.pop() if len(edges) == 1 and None not in edges else "inside",
                     "layer": "/".join(sorted({shape[0] for shape in shapes})),
                     "x_um": (box[0] + box[2]) / 2 / units, "y_um": (box[1] + box[3]) / 2 / units,
                     "width_um": (box[2] - box[0]) / units, "height_um": (box[3] - box[1]) / units,
                     "shapes": len(shapes)})
    return die, units, rows


def ordered(rows):
    """Pins numbered along each edge: south and north from west to east, west and east from south to north."""
    for edge in ("S", "N", "W", "E"):
        along = "x_um" if edge in ("S", "N") else "y_um"
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for index, row in enumerate(on_edge, 1):
            row["order"] = index
    rank = {"S": 0, "E": 1, "N": 2, "W": 3, "inside": 4}
    return sorted(rows, key=lambda row: (rank[row["edge"]], row.get("order", 0), row["pin"]))


def write(level, source, out):
    die, units, rows = pins(source)
    rows = ordered(rows)
    shown = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
    stream = io.StringIO()
    stream.write(f"# {level} pins, written by scripts/pin_order.py from {shown}\n")
    stream.write(f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um; edges S, E, N, W; order runs west to east "
                 "on S and N and south to north on W and E\n")
    fields = ["edge", "order", "pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um", "shapes"]
    writer = csv.DictWriter(stream, fields, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    for row in rows:
        writer.writerow({**row, "order": row.get("order", ""),
                         **{key: f"{row[key]:.3f}" for key in ("x_um", "y_um", "width_um", "height_um")}})
    pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out).write_text(stream.getvalue())
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in ("S", "E", "N", "W", "inside")}
    print(f"{level}: {len(rows)} pins ({', '.join(f'{edge} {count}' for edge, count in counts.items() if count)}) "
          f"into {out}")


# COMPARISON
# Edge, order, name, direction, layer and shape of every pin against a pin list
# that was written earlier, so that a release keeps the pins of the one before.
COMPARED = ["edge", "order", "pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um", "shapes"]


def compare(level, source, reference):
    die, units, rows = pins(source)
    rows = ordered(rows)
    lines = pathlib.Path(reference).read_text().splitlines()
    header = next((line for line in lines if line.startswith("# die ")), None)
    expected = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if header is None or not expected or list(expected[0]) != COMPARED:
        raise Unreadable(f"{reference} has no die line, no pins or other columns")
    differences = []
    shown_die = f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um"
    if not header.startswith(shown_die):
        differences.append(f"die {shown_die[6:]} against {header[6:].split(';')[0]}")
    found = [{**row, "order": str(row.get("order", "")),
              **{key: f"{row[key]:.3f}" for key in ("x_um", "y_um", "width_um", "height_um")},
              "shapes": str(row["shapes"])} for row in rows]
    by_name = {row["pin"]: row for row in found}
    for row in expected:
        now = by_name.pop(row["pin"], None)
        if now is None:
            differences.append(f"pin {row['pin']} is gone")
            continue
        changed = [key for key in COMPARED if now[key] != row[key]]
        if changed:
            differences.append(f"pin {row['pin']}: " + ", ".join(f"{key} {row[key]} -> {now[key]}" for key in changed))
    differences += [f"pin {name} is new" for name in sorted(by_name)]
    shown = pathlib.Path(reference)
    shown = shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else shown
    if differences:
        print(f"{level}: {len(differences)} difference(s) against {shown}")
        for line in differences[:20]:
            print(f"  {line}")
        return 1
    print(f"{level}: {len(expected)} pins, edges, order and shapes as in {shown}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Each pin's edge, layer, position and order from a level's final DEF.")
    parser.add_argument("--level", choices=LEVELS, nargs="+", default=list(LEVELS))
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the final one (one level only)")
    parser.add_argument("--out", default="doc/pins", help="folder of the LEVEL_pins.csv files")
    parser.add_argument("--compare", metavar="FOLDER",
                        help="compare with the LEVEL_pins.csv files in FOLDER instead of writing them")
    args = parser.parse_args()
    if args.def_file and len(args.level) != 1:
        parser.error("--def goes with one --level")
    status = 0
    for level in args.level:
        source = pathlib.Path(args.def_file).resolve() if args.def_file else default_def(level)
        if not source.exists():
            print(f"{level}: final DEF not found: {source}", file=sys.stderr)
            return 2
        try:
            if args.compare:
                reference = pathlib.Path(args.compare) / f"{level}_pins.csv"
                if not reference.exists():
                    print(f"{level}: no pin list {reference}", file=sys.stderr)
                    return 2
                status = max(status, compare(level, source, reference))
            else:
                write(level, source, ROOT / args.out / f"{level}_pins.csv")
        except Unreadable as reason:
            print(f"{level}: {source}: {reason}", file=sys.stderr)
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
