"""Compares the logic in front of each register of two synthesized netlists.

A register's cone is the logic between its D pin and the registers, macros and
ports that feed it. Two cones are the same if they hold the same cells joined in
the same way, whatever the cells and nets are called. The report counts, for each
unit (the leading instance path of the register's name), the registers whose cone
differs, and their cells on both sides.
"""

import argparse
import collections
import hashlib
import re
import sys

sys.setrecursionlimit(100000)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def bits(value):
    value = value.strip()
    return [bit.strip() for bit in value[1:-1].split(",")] if value.startswith("{") else [value]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.driver = {}
        self.cells = {}
        for match in INSTANCE.finditer(body):
            kind, name, pins = match.groups()
            if kind in KEYWORDS:
                continue
            name = name.lstrip("\\")
            inputs = []
            for pin, value in PIN.findall(pins):
                for index, net in enumerate(bits(value)):
                    if pin in OUTPUTS or pin.endswith("_out"):
                        self.driver[net] = (name, pin, index)
                    else:
                        inputs.append((pin, index, net))
            self.cells[name] = (kind, sorted(inputs))
        if not self.cells:
            sys.exit(f"{path}: no cells read")
        self.signatures = {}

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        source = self.driver.get(net)
        if source is None:
            value = "port " + net.lstrip("\\")
        else:
            name, pin, index = source
            kind, inputs = self.cells[name]
            if REGISTER.match(kind) or kind.startswith("fake") or kind.startswith("ICG"):
                value = f"{name}/{pin}[{index}]"
            else:
                parts = [kind, pin] + [f"{p}{i}:{self.signature(n)}" for p, i, n in inputs]
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.signatures[net] = value
        return value

    def cone_cells(self, net, seen):
        source = self.driver.get(net)
        if source is None:
            return
        name = source[0]
        kind, inputs = self.cells[name]
        if name in seen or REGISTER.match(kind) or kind.startswith("fake") or kind.startswith("ICG"):
            return
        seen.add(name)
        for _, _, input_net in inputs:
            self.cone_cells(input_net, seen)

    def registers(self):
        return {name: dict((pin, net) for pin, _, net in inputs)
                for name, (kind, inputs) in self.cells.items() if REGISTER.match(kind)}


def unit_of(name):
    levels = name.split(".")[:-1]
    kept = [index for index, level in enumerate(levels) if level.startswith("u_")]
    return ".".join(levels[:kept[-1] + 1]) if kept else "<top>"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    base, other = Netlist(args.base), Netlist(args.other)
    base_registers, other_registers = base.registers(), other.registers()
    common = sorted(set(base_registers) & set(other_registers))
    rows = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name in common:
        row = rows[unit_of(name)]
        row[0] += 1
        d_base, d_other = base_registers[name].get("D"), other_registers[name].get("D")
        if d_base is None or d_other is None:
            continue
        if base.signature(d_base) != other.signature(d_other):
            row[1] += 1
            cells_base, cells_other = set(), set()
            base.cone_cells(d_base, cells_base)
            other.cone_cells(d_other, cells_other)
            row[2] += len(cells_base)
            row[3] += len(cells_other)
    lines = [f"{args.base} against {args.other}",
             f"registers: {len(base_registers)} and {len(other_registers)}, {len(common)} in both",
             f"{'unit':40s} {'registers':>9s} {'differ':>7s} {'cells (base)':>13s} {'cells (other)':>14s}"]
    total = [0, 0]
    for unit in sorted(rows):
        count, differ, cells_base, cells_other = rows[unit]
        total[0] += count
        total[1] += differ
        lines.append(f"{unit:40s} {count:9d} {differ:7d} {cells_base:13d} {cells_other:14d}")
    lines.append(f"{'all':40s} {total[0]:9d} {total[1]:7d}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
