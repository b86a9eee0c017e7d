#!/usr/bin/env python3
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, layout  # noqa: E402
from checks.common import CannotRun  # noqa: E402

REACH_UM = 20.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SUFFIX = "_ASAP7_75t_L"
_SPARE = re.compile(r"^spare_(c\d+)_(.+)$")


def settings(level):
    """The cluster's cells and ties as the level's spare settings give them."""
    path = common.ROOT / "flow" / "settings" / f"{level.removeprefix('slp_')}_spares.tcl"
    if not path.exists():
        raise CannotRun(f"{common.show(path)} is missing")
    text = path.read_text()
    cells = re.search(r"^set spare_cells \{([^}]*)\}", text, re.M)
    low = re.search(r"^set spare_tie_low (\S+)", text, re.M)
    high = re.search(r"^set spare_tie_high (\S+)", text, re.M)
    if not (cells and low and high):
        raise CannotRun(f"{common.show(path)}: no spare_cells, spare_tie_low or spare_tie_high")
    return [cell + SUFFIX for cell in cells[1].split()], low[1] + SUFFIX, high[1] + SUFFIX


def nets(path):
    """Each net's (instance, pin) connections from the DEF's NETS section."""
    text = layout._text(path)
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{common.show(path)} has no NETS section")
    table = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section[2], re.M | re.S):
        head = body.split("+")[0]
        table[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                         for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(table) != int(section[1]):
        raise CannotRun(f"{common.show(path)}: {len(table)} nets read of {section[1]} declared")
    return table


def pin_directions(paths):
    """Signal pins of every macro by direction."""
    pins = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", layout._text(path), re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\S+)\s*;", pin_body)
                use = re.search(r"\bUSE\s+(\S+)\s*;", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins.setdefault(name, {})[pin] = direction[1] if direction else "INPUT"
    return pins


def distance(point, box):
    x, y = point
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def check_level(level, def_path, result, limit, report_path):
    cells, tie_low, tie_high = settings(level)
    design = layout.Def(def_path)
    lefs = [*layout.KIT_LEFS, *layout.MACRO_LEFS] + ([common.input_file("part_lef")] if level == "slp_top" else [])
    sizes = layout.lef_sizes(*lefs)
    directions = pin_directions(layout.KIT_LEFS)
    connections = nets(def_path)
    status = dict(re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(PLACED|FIXED|COVER)\b", layout._text(def_path), re.M))

    # CLUSTERS
    clusters, logic, spare_area, cell_area = {}, [], 0.0, 0.0
    for name, master, where in design.components:
        if master not in sizes:
            raise CannotRun(f"{master} has no LEF size")
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK") or any(master.startswith(prefix) for prefix in PHYSICAL):
            continue
        if where is None:
            raise CannotRun(f"{name} is not placed")
        width, height = layout.footprint(width, height, where[2])
        box = (where[0], where[1], where[0] + width, where[1] + height)
        cell_area += width * height
        spare = _SPARE.match(name)
        if spare:
            spare_area += width * height
            clusters.setdefault(spare[1], []).append((name, master, box))
            result.require(status.get(name) == "FIXED", f"{level}: {name} is not FIXED")
        else:
            logic.append((name, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
    if not clusters:
        raise CannotRun(f"{common.show(def_path)} holds no spare_* instance")
    if not logic:
        raise CannotRun(f"{common.show(def_path)} holds no logic cell")

    # MIX AND TIES
    wanted = sorted(cells + [tie_low, tie_high])
    driver_of = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            driver_of[(inst, pin)] = net
    full = {}
    for tag, members in sorted(clusters.items()):
        masters = sorted(master for _, master, _ in members)
        if result.require(masters == wanted, f"{level}: cluster {tag} holds {len(masters)} cells, not the mix of "
                                             f"{len(wanted)}" + (f" (missing {sorted(set(wanted) - set(masters))})"
                                                                 if set(wanted) - set(masters) else "")):
            full[tag] = (min(box[0] for _, _, box in members), min(box[1] for _, _, box in members),
                         max(box[2] for _, _, box in members), max(box[3] for _, _, box in members))
        tie_net = f"spare_{tag}_lo"
        loads = connections.get(tie_net, [])
        result.require((f"spare_{tag}_tielo", "L") in loads, f"{level}: {tie_net} is not driven by spare_{tag}_tielo")
        for name, master, _ in members:
            for pin, direction in directions.get(master, {}).items():
                net = driver_of.get((name, pin))
                if direction == "INPUT":
                    result.require(net == tie_net, f"{level}: {name}/{pin} is on {net or 'no net'}, not {tie_net}")
                elif name != f"spare_{tag}_tielo":
                    result.require(net is None, f"{level}: output {name}/{pin} drives {net}")
        outside = [inst for inst, _ in loads if inst != "PIN" and not inst.startswith(f"spare_{tag}_")]
        result.require(not outside, f"{level}: {tie_net} reaches {outside[:3]} outside its cluster")

    # REACH
    if not full:
        raise CannotRun(f"{level}: no cluster holds the whole mix")
    boxes = list(full.values())
    reach = sorted(((min(distance(point, box) for box in boxes), name) for name, point in logic), reverse=True)
    worst, worst_cell = reach[0]
    result.require(worst <= limit, f"{level}: {worst_cell} lies {worst:.2f} um from the nearest full cluster "
                                   f"(limit {limit:.1f} um)")
    centres = {tag: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for tag, box in full.items()}
    spacing = [min(abs(x - u) + abs(y - v) for other, (u, v) in centres.items() if other != tag)
               for tag, (x, y) in centres.items()] if len(centres) > 1 else [0.0]

    # REPORT
    counts = {}
    for members in clusters.values():
        for _, master, _ in members:
            counts[master] = counts.get(master, 0) + 1
    spares = sum(count for master, count in counts.items() if master not in (tie_low, tie_high))
    lines = [f"# {level} spare cells, written by checks/spares.py from {common.show(def_path)}",
             f"clusters            {len(clusters)} ({len(full)} with the whole mix)",
             f"cluster spacing     nearest cluster centre to centre {min(spacing):.2f} to {max(spacing):.2f} um, "
             f"median {statistics.median(spacing):.2f} um",
             f"spare cells         {spares} and {len(clusters) * 2} ties",
             f"spare area          {spare_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area without taps "
             f"and fill ({100 * spare_area / cell_area:.2f}%)",
             f"logic cells         {len(logic)}",
             f"largest reach       {worst:.2f} um ({worst_cell}), limit {limit:.1f} um",
             f"reach percentiles   50% {reach[len(reach) // 2][0]:.2f} um, 99% {reach[len(reach) // 100][0]:.2f} um",
             "", "type                         count"]
    lines += [f"{master.removesuffix(SUFFIX):<28} {count}" for master, count in sorted(counts.items())]
    text = "\n".join(lines) + "\n"
    if report_path:
        pathlib.Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(report_path).write_text(text)
    for line in lines[1:8]:
        result.say(f"{level}: {line}")


def body(args, result):
    levels = args.level or list(common.LEVELS)
    if args.def_file and len(levels) != 1:
        raise CannotRun("--def goes with one --level")
    for level in levels:
        path = pathlib.Path(args.def_file) if args.def_file else common.input_file("def", level)
        if not path.exists():
            raise CannotRun(f"{path} not found")
        report = args.report or common.work_folder("spares") / f"{level}.rpt"
        check_level(level, path, result, args.limit, report)


if __name__ == "__main__":
    parser = common.arguments("Spare cells of each level: the mix in every cluster, tied inputs, open outputs, "
                              "fixed places, and the reach from every logic cell to a whole cluster.")
    parser.add_argument("--level", nargs="+", choices=common.LEVELS)
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the final one (one level only)")
    parser.add_argument("--report", help="where the report goes (one level only)")
    parser.add_argument("--limit", type=float, default=REACH_UM, help="largest reach in um")
    common.main("spares", body, parser)
