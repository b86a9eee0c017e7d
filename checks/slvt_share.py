#!/usr/bin/env python3
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, liberty, netlist  # noqa: E402
from checks.common import CannotRun  # noqa: E402

LIMIT_PCT = 32.0


def share(name, path, result):
    modules = netlist.read(path)
    if name not in modules:
        raise CannotRun(f"no module {name} in {common.show(path)}")
    logic = liberty.cells()
    counts = collections.Counter()
    physical = 0
    for cell, _, _ in modules[name].instances:
        flavour = liberty.flavour(cell)
        if flavour is None:
            continue
        if cell not in logic:
            physical += 1
            continue
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{name}: no cell of the kit in {common.show(path)}")
    percent = 100.0 * counts["SL"] / total
    result.say(f"{name}: {total} cells ({physical} taps and fillers left out), " + ", ".join(f"{flavour}VT {counts[flavour]}" for flavour in ("L", "R", "SL", "SRAM")
                                                       if counts[flavour]) + f"; SLVT {percent:.2f}% (at most {LIMIT_PCT:g}%)")
    result.require(percent <= LIMIT_PCT, f"{name}: SLVT is {percent:.2f}% of the cells, over {LIMIT_PCT:g}%")


def body(args, result):
    share("slp_part", pathlib.Path(args.part or common.input_file("netlist", "slp_part")), result)
    share("slp_top", pathlib.Path(args.top or common.input_file("netlist", "slp_top")), result)


if __name__ == "__main__":
    parser = common.arguments("Share of SLVT cells in each level's final netlist.")
    parser.add_argument("--part", help="the partition's netlist, in place of the final one")
    parser.add_argument("--top", help="the top's netlist, in place of the final one")
    common.main("slvt_share", body, parser)
