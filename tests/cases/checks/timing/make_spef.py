#!/usr/bin/env python3
"""Writes lumped parasitics for every net of one module of a netlist, for the timing cases."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[4]))

from checks import design  # noqa: E402
from checks.netlist import Connectivity  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("module")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("netlists", type=pathlib.Path, nargs="+")
parser.add_argument("--leave-out", action="append", default=[], help="a net written without parasitics")
args = parser.parse_args()

modules, library = design.load(*args.netlists)
connectivity = Connectivity(modules[args.module], library)
lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{args.module}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "make_spef.py"',
         '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
         "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]


def node(end):
    instance, place = end
    return place if instance == "port" else f"{instance}:{place}"


for net in sorted(set(connectivity.drivers) | set(connectivity.loads)):
    if net.startswith("1'b") or net in args.leave_out:
        continue
    drivers, loads = connectivity.drivers.get(net, []), connectivity.loads.get(net, [])
    if not drivers or not loads:
        continue
    lines.append(f"*D_NET {net} 1.0")
    lines.append("*CONN")
    for end in drivers:
        lines.append(f"*{'P' if end[0] == 'port' else 'I'} {node(end)} {'I' if end[0] == 'port' else 'O'}")
    for end in loads:
        lines.append(f"*{'P' if end[0] == 'port' else 'I'} {node(end)} {'O' if end[0] == 'port' else 'I'}")
    lines.append("*CAP")
    lines.append(f"1 {node(drivers[0])} 1.0")
    lines.append("*RES")
    for index, end in enumerate(loads, 1):
        lines.append(f"{index} {node(drivers[0])} {node(end)} 0.01")
    lines.append("*END")
    lines.append("")
args.output.write_text("\n".join(lines) + "\n")
