#!/usr/bin/env python3
"""The top's clock tree, hold buffers and worst scaler path, for one or more routed builds.

Each build is a build folder (build/route/slp_top, build/handoff) of the layout flow.
The top is timed with the partitions as their timing views and the top's parasitics
from the route stage's views, one corner a session: SS in func for the tree and the
scaler's setup, FF in func for the tree, and FF and SS with the layout flow's own
constraints (scan_en and test_mode free) for the paths that the hold repair saw.

Hold buffers are the instances that the repair names hold<N>. Each is listed under
the start and end of the worst hold path through it at FF, by register group;
an end on a scan input counts as scan shift ('SI').

  scripts/top_tree.py --build 1.0=DIR --build 1.1=DIR [--out FILE] [--picture PNG]
      [--max-hold N]

--max-hold makes the run fail when the last build has more hold buffers than N.
"""
import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from checks import common, liberty  # noqa: E402
from checks.common import CannotRun  # noqa: E402

SCRIPT = ROOT / "scripts" / "top_tree.tcl"
SESSIONS = (("SS", "func"), ("FF", "func"), ("FF", "flow"), ("SS", "flow"))
PATHS = {"func": "scaler u_scaler.partial*/D product u_scaler.product*/D config u_config.gains*/D",
         "flow": "config u_config.gains*/D"}


def register_group(instance):
    """The group of a top-level register or cell, by its name."""
    if instance.startswith("u_part"):
        return "partition"
    if ".u_spine." in instance:
        return "spine"
    for name in ("gain_held", "x_held"):
        if instance.startswith(f"u_scaler.{name}"):
            return f"scaler {name}"
    if instance.startswith("u_out_fifo.g_vector"):
        return "out_fifo data"
    match = re.match(r"(u_[a-z_]+)\.", instance)
    if match:
        return match.group(1)[2:]
    return "lockup" if instance.startswith("lockup") else "other"


def point_group(name, end=False):
    """Group of a path's start or end: a port, or the register group of its cell, with SI for scan shift."""
    if name == "-":
        return "untimed"
    instance, _, pin = name.replace("\\", "").rpartition("/")
    if not instance:
        return "port"
    group = register_group(instance)
    return f"{group} SI" if end and pin == "SI" else group


def session(build, corner, mode, folder, timeout):
    handoff = build / "handoff"
    route = build / "route" / "slp_top"
    files = {"lib": handoff / f"slp_part_{corner}.lib", "db": route / "final.odb",
             "spef": route / "views" / f"slp_top_{corner}.spef"}
    for key, path in files.items():
        if not path.exists():
            raise CannotRun(f"{key} missing: {path}")
    env = {"TREE_LIBS": " ".join(liberty.library_files(corner) + [str(files["lib"])]),
           "TREE_DB": str(files["db"]), "TREE_MODE": mode, "TREE_SDC": str(ROOT / "constraints" / "slp_top.sdc"),
           "TREE_SPEF": str(files["spef"]), "TREE_PATHS": PATHS[mode]}
    log = folder / f"{build.name}_{corner}_{mode}.log"
    code, text = common.run([common.tool("timer.sh"), str(SCRIPT)], log, timeout=timeout, cwd=ROOT, env=env)
    if code != 0 or "TREE DONE" not in text:
        raise CannotRun(f"{build}: {corner} {mode} stopped (exit {code}); see {log}")
    return text, files["lib"]


def clock_tree_arcs(lib_path):
    """The partition model's min and max clock-tree-path tables of its clock pin, rise edge: (index, values)."""
    text = pathlib.Path(lib_path).read_text()
    templates = {name: [float(v) for v in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text)}
    pin = text.index('pin("clk")')
    arcs = {}
    for kind in ("min", "max"):
        match = re.compile(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\("([^"]*)"\)').search(text, pin)
        if not match:
            raise CannotRun(f"{lib_path}: no {kind}_clock_tree_path on the clock pin")
        arcs[kind] = (templates[match.group(1)], [float(v) for v in match.group(2).split(",")])
    return arcs


def interpolate(table, x):
    index, values = table
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            share = (x - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


def parse(text):
    data = {"buffers": [], "gates": [], "sinks": [], "nets": [], "holds": {}, "paths": {}, "points": collections.defaultdict(list),
            "partitions": [], "spares": []}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "AREA":
            data["area"] = float(fields[1])
        elif kind == "PARTITION":
            data["partitions"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]),
                                       float(fields[6])))
            data.setdefault("partition_boxes", []).append(tuple(float(v) for v in fields[7:11]))
        elif kind == "DIE":
            data["die"] = tuple(float(v) for v in fields[1:5])
        elif kind in ("BUFFER", "GATE"):
            data["buffers" if kind == "BUFFER" else "gates"].append(
                (fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5]), int(fields[6])))
        elif kind == "SINK":
            data["sinks"].append((fields[1], fields[3], int(fields[4]), float(fields[7]), float(fields[8])))
        elif kind == "NET":
            data["nets"].append((fields[1], int(fields[2]), float(fields[4])))
        elif kind == "HOLD":
            slack = None if fields[-1] == "-" else float(fields[-1])
            data["holds"][fields[1]] = (float(fields[3]), float(fields[4]), fields[-3], fields[-2], slack)
        elif kind == "SPARE":
            data["spares"].append((float(fields[2]), float(fields[3])))
        elif kind == "PATH" and fields[3] != "none":
            data["paths"][(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5], fields[6], fields[7])
        elif kind == "POINT":
            place = None if fields[6] == "-" else (float(fields[6]), float(fields[7]))
            data["points"][(fields[1], fields[2])].append((fields[3], fields[4], float(fields[5]), place))
    return data


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def tree_rows(name, data):
    levels = collections.Counter(b[2] for b in data["buffers"])
    wire = sum(n[2] for n in data["nets"])
    depth = max([b[2] for b in data["buffers"]] + [g[2] for g in data["gates"]] + [0])
    return (f"{name:<6} {len(data['buffers']):>7} {len(data['gates']):>5} {depth:>6} {wire:>9.0f}   "
            + " ".join(f"{level}:{levels[level]}" for level in sorted(levels)))


def latency_rows(name, corner, data, arcs):
    rows = []
    groups = collections.defaultdict(list)
    for sink, kind, level, early, late in data["sinks"]:
        if kind == "register":
            groups[register_group(sink.replace("\\", ""))].append(((early + late) / 2, early, late))
    pins = [(p[0], (p[3] + p[4]) / 2, p[5]) for p in data["partitions"]]
    inside = [((interpolate(arcs["min"], slew) + interpolate(arcs["max"], slew)) / 2) for _, _, slew in pins]
    rows.append(f"{name:<6} {corner:<3} {'partition clock pins':<24} {len(pins):>6} "
                f"{min(p[1] for p in pins):>8.1f} {mean([p[1] for p in pins]):>8.1f} {max(p[1] for p in pins):>8.1f}")
    flops = [p[1] + x for p, x in zip(pins, inside)]
    rows.append(f"{name:<6} {corner:<3} {'partition pins + view':<24} {len(pins):>6} "
                f"{min(flops):>8.1f} {mean(flops):>8.1f} {max(flops):>8.1f}")
    for group in sorted(groups, key=lambda g: (-len(groups[g]), g)):
        values = [v[0] for v in groups[group]]
        if len(values) < 8:
            continue
        rows.append(f"{name:<6} {corner:<3} {group:<24} {len(values):>6} {min(values):>8.1f} {mean(values):>8.1f} "
                    f"{max(values):>8.1f}")
    return rows


def partition_rows(name, corner, data, arcs):
    rows = []
    for inst, x, y, early, late, slew in sorted(data["partitions"]):
        low, high = interpolate(arcs["min"], slew), interpolate(arcs["max"], slew)
        rows.append(f"{name:<6} {corner:<3} {inst:<8} {x:>8.1f} {y:>7.1f} {(early + late) / 2:>8.1f} {slew:>6.1f} "
                    f"{low:>7.1f} {high:>7.1f}")
    return rows


def hold_table(builds):
    counts = {}
    for name, sessions in builds.items():
        table = collections.Counter()
        for hold, (x, y, start, end, slack) in sessions[("FF", "flow")]["holds"].items():
            table[(point_group(start), point_group(end, True))] += 1
        counts[name] = table
    keys = sorted({k for table in counts.values() for k in table}, key=lambda k: (-max(t[k] for t in counts.values()), k))
    names = list(builds)
    rows = [f"{'start':<16} {'end':<20} " + " ".join(f"{n:>7}" for n in names)]
    shown = 0
    rest = collections.Counter()
    for key in keys:
        if shown < 24 and max(counts[n][key] for n in names) >= 10:
            rows.append(f"{key[0]:<16} {key[1]:<20} " + " ".join(f"{counts[n][key]:>7}" for n in names))
            shown += 1
        else:
            for n in names:
                rest[n] += counts[n][key]
    rows.append(f"{'all others':<16} {'':<20} " + " ".join(f"{rest[n]:>7}" for n in names))
    rows.append(f"{'total':<16} {'':<20} " + " ".join(f"{sum(counts[n].values()):>7}" for n in names))
    return rows


def slack_rows(builds):
    """Hold buffers by the least hold slack through them at SS and FF in the layout flow's constraints."""
    bins = [0, 10, 20, 30, 40, 60]
    rows = [f"{'build':<6} " + " ".join(f"{'>=' + str(b) if i == len(bins) - 1 else f'{b}-{bins[i + 1]}':>7}"
                                         for i, b in enumerate(bins)) + f" {'<0':>7} {'untimed':>7}"]
    for name, sessions in builds.items():
        ff, ss = sessions[("FF", "flow")]["holds"], sessions[("SS", "flow")]["holds"]
        counts = collections.Counter()
        for hold, item in ff.items():
            slacks = [s for s in (item[4], ss.get(hold, (0, 0, 0, 0, None))[4]) if s is not None]
            if not slacks:
                counts["untimed"] += 1
                continue
            least = min(slacks)
            if least < 0:
                counts["<0"] += 1
                continue
            counts[max(b for b in bins if b <= least)] += 1
        rows.append(f"{name:<6} " + " ".join(f"{counts[b]:>7}" for b in bins) + f" {counts['<0']:>7} {counts['untimed']:>7}")
    return rows


def path_rows(name, data, group, delay):
    key = (group, delay)
    if key not in data["paths"]:
        return [f"{name:<6} {group} {delay}: no path"]
    slack, start, end, launch, capture = data["paths"][key]
    points = data["points"][key]
    cells = collections.Counter(p[1] for p in points[1:-1:2])
    wire = sum(math.dist(a[3], b[3]) for a, b in zip(points, points[1:]) if a[3] and b[3])
    data_delay = points[-1][2] - points[0][2] if points else float("nan")
    buffers = sum(n for cell, n in cells.items() if cell.startswith("BUF"))
    slvt = sum(n for cell, n in cells.items() if cell.endswith("_SL"))
    near = []
    for place in (points[0][3], points[-1][3]):
        if place and data["spares"]:
            near.append(min(abs(place[0] - s[0]) + abs(place[1] - s[1]) for s in data["spares"]))
    rows = [f"{name:<6} {group} {delay}: slack {slack:+.1f} ps, {start} -> {end}",
            f"{'':<6} launch clock {launch} ps, capture clock {capture} ps, data {data_delay:.1f} ps through "
            f"{sum(cells.values())} cells ({buffers} buffers, {slvt} SLVT), {wire:.1f} um between cell centres",
            f"{'':<6} start at {points[0][3]}, end at {points[-1][3]}; nearest spare cluster "
            + ", ".join(f"{d:.1f} um" for d in near),
            f"{'':<6} cells: " + ", ".join(f"{c.replace('_ASAP7_75t', '')} {n}" for c, n in sorted(cells.items(), key=lambda x: (-x[1], x[0])))]
    return rows


def picture(name, data, out):
    """The top with its clock tree cells, clock gates, hold buffers and spare clusters marked, drawn with KLayout."""
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        raise CannotRun(f"the klayout module is missing ({error}); run with $PYTHON_EXE")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("slp_top")
    layers = {key: layout.layer(index, 0) for index, key in enumerate(("die", "partition", "hold", "clock", "gate", "spare"))}
    top.shapes(layers["die"]).insert(db.DBox(*data["die"]))
    for box in data["partition_boxes"]:
        top.shapes(layers["partition"]).insert(db.DBox(*box))
    for x, y, *_ in data["holds"].values():
        top.shapes(layers["hold"]).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    for buffer in data["buffers"]:
        top.shapes(layers["clock"]).insert(db.DBox(buffer[3] - 1.2, buffer[4] - 1.2, buffer[3] + 1.2, buffer[4] + 1.2))
    for gate in data["gates"]:
        top.shapes(layers["gate"]).insert(db.DBox(gate[3] - 1.2, gate[4] - 1.2, gate[3] + 1.2, gate[4] + 1.2))
    for x, y in data["spares"]:
        top.shapes(layers["spare"]).insert(db.DBox(x - 1.5, y - 0.3, x + 1.5, y + 0.3))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": (0x000000, 0), "partition": (0x9999aa, 1), "hold": (0xd62728, 1), "clock": (0x1f4fd6, 1),
               "gate": (0x2ca02c, 1), "spare": (0xe0a000, 1)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        view.delete_layer(iterator)
    for key, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0@1"
        colour, filled = colours[key]
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0 if filled else 1
        props.width = 1
        props.name = key
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    xl, yl, xh, yh = data["die"]
    view.zoom_box(db.DBox(xl - 2, yl - 2, xh + 2, yh + 2))
    view.save_image(str(out), 1600, 800)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", action="append", required=True, help="NAME=FOLDER, a build folder of the flow")
    parser.add_argument("--out", help="the report file; the standard output if not given")
    parser.add_argument("--picture", help="a PNG of the last build's top with tree cells and hold buffers marked")
    parser.add_argument("--max-hold", type=int, help="fail if the last build has more hold buffers than this")
    parser.add_argument("--note", action="append", default=[], help="a line for the report's header, such as what a build is")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    folder = common.work_folder("top_tree")
    builds = {}
    libs = {}
    try:
        for item in args.build:
            name, _, path = item.partition("=")
            build = pathlib.Path(path).resolve()
            builds[name] = {}
            for corner, mode in SESSIONS:
                text, lib = session(build, corner, mode, folder, args.timeout)
                builds[name][(corner, mode)] = parse(text)
                libs[(name, corner)] = clock_tree_arcs(lib)
    except CannotRun as error:
        print(f"top_tree: cannot run: {error}", file=sys.stderr)
        return 2
    names = list(builds)
    lines = ["# The top's clock tree of clk, its hold buffers and its worst scaler paths, written by",
             "# scripts/top_tree.py from the routed tops of these builds, with the partitions as their",
             "# timing views and the route stage's parasitics of each corner:",
             *[f"#   {item}" for item in args.build],
             *[f"# {note}" for note in args.note],
             "", "## Clock tree of clk (SS, func): buffers and inverters, clock gates, levels and wire",
             f"{'build':<6} {'buffers':>7} {'gates':>5} {'levels':>6} {'wire um':>9}   buffers by level"]
    lines += [tree_rows(n, builds[n][("SS", "func")]) for n in names]
    lines += ["", "## Partition clock pins: place, arrival midway early and late, slew, and the view's",
              "## min and max clock-tree-path insertion at that slew (ps)",
              f"{'build':<6} {'':<3} {'pin':<8} {'x um':>8} {'y um':>7} {'arrival':>8} {'slew':>6} {'min':>7} {'max':>7}"]
    for corner in ("SS", "FF"):
        for n in names:
            lines += partition_rows(n, corner, builds[n][(corner, "func")], libs[(n, corner)])
    lines += ["", "## Clock arrival by register group, midway early and late (ps); partition pins + view adds",
              "## the mean of the view's min and max insertion",
              f"{'build':<6} {'':<3} {'group':<24} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}"]
    for corner in ("SS", "FF"):
        for n in names:
            lines += latency_rows(n, corner, builds[n][(corner, "func")], libs[(n, corner)])
    lines += ["", "## Hold buffers by start and end of the worst hold path through each (FF, layout flow's constraints)"]
    lines += hold_table(builds)
    lines += ["", "## Hold buffers by the least hold slack through them at SS and FF (ps, layout flow's constraints)"]
    lines += slack_rows(builds)
    lines += ["", "## Cell area (um2, without fill, decap and taps)"]
    lines += [f"{n:<6} {builds[n][('SS', 'func')]['area']:.1f}" for n in names]
    lines += ["", "## Worst setup paths into the scaler (SS, func) and worst hold into config (FF, func)"]
    for group, corner, delay in (("scaler", "SS", "max"), ("product", "SS", "max"), ("config", "FF", "min")):
        for n in names:
            lines += path_rows(n, builds[n][(corner, "func")], group, delay)
    report = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(report)
    else:
        sys.stdout.write(report)
    if args.picture:
        try:
            picture(names[-1], builds[names[-1]][("SS", "func")], args.picture)
        except CannotRun as error:
            print(f"top_tree: cannot draw: {error}", file=sys.stderr)
            return 2
    last = len(builds[names[-1]][("FF", "flow")]["holds"])
    if args.max_hold is not None and last > args.max_hold:
        print(f"top_tree: FAIL: {names[-1]} has {last} hold buffers, more than {args.max_hold}")
        return 1
    if args.max_hold is not None:
        print(f"top_tree: pass: {names[-1]} has {last} hold buffers, at most {args.max_hold}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
