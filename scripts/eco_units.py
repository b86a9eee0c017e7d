"""Compares two synthesized netlists unit by unit.

Each cell belongs to the unit whose instance path leads its name (the netlists are
flat, with the paths of the kept units). Nets inside a unit carry its path, and the
unnamed nets between units are compared by the pins they join, so that the check
sees the same netlist whatever numbers the writer gave them. Every unit but the
changed ones must come out the same, and each changed one must differ.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STATEMENT = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def unit_of(name):
    levels = name.lstrip("\\").split(".")[:-1]
    kept = [index for index, level in enumerate(levels) if level.startswith("u_")]
    return ".".join(levels[:kept[-1] + 1]) if kept else "<top>"


def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [bit.strip() for bit in value[1:-1].split(",")]
    return [value]


def read(path, changed):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in KEYWORDS:
            continue
        cells.append((kind, name, [(pin, index, net) for pin, value in PIN.findall(pins)
                                   for index, net in enumerate(bits(value))]))
    statements = len(STATEMENT.findall(body))
    if not cells or statements != len(cells):
        sys.exit(f"{path}: {len(cells)} cells read of {statements} cell statements")

    # Unnamed nets are known by the pins they join outside the changed units.
    joins = collections.defaultdict(list)
    for kind, name, pins in cells:
        if not within(unit_of(name), changed):
            for pin, index, net in pins:
                joins[net].append((name, pin, index))
    units = collections.defaultdict(list)
    for kind, name, pins in cells:
        signature = []
        for pin, index, net in pins:
            named = net.startswith("\\") or not net.startswith("_")
            signature.append((pin, index, net if named else str(sorted(joins.get(net, [])))))
        units[unit_of(name)].append((kind, name, tuple(sorted(signature))))
    return units


def within(unit, changed):
    return any(unit == name or unit.startswith(name + ".") for name in changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the release's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--changed", nargs="+", required=True, help="instance paths of the patched units")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = read(args.base, args.changed)
    eco = read(args.eco, args.changed)
    lines = [f"{'unit':48s} {'base':>7s} {'eco':>7s}  result"]
    faults = []
    for unit in sorted(set(base) | set(eco)):
        same = sorted(base.get(unit, [])) == sorted(eco.get(unit, []))
        patched = within(unit, args.changed)
        lines.append(f"{unit:48s} {len(base.get(unit, [])):7d} {len(eco.get(unit, [])):7d}  "
                     f"{'same' if same else 'differs'}{' (patched)' if patched else ''}")
        if not same and not patched:
            faults.append(f"{unit} differs but is not patched")
    for name in args.changed:
        touched = [unit for unit in set(base) | set(eco) if within(unit, [name])]
        if not touched:
            faults.append(f"{name} is no unit of the netlists")
        elif all(sorted(base.get(unit, [])) == sorted(eco.get(unit, [])) for unit in touched):
            faults.append(f"{name} is patched but comes out the same")
    lines += faults or ["every unit but the patched ones is the release's"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-max(1, len(faults)):]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
