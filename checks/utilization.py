#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, layout  # noqa: E402
from checks.common import CannotRun  # noqa: E402

TARGET_PCT = 54.0
TOLERANCE_PCT = 1.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def body(args, result):
    path = pathlib.Path(args.floorplan or common.input_file("floorplan_def"))
    floorplan = layout.Def(path)
    sizes = layout.lef_sizes(*layout.KIT_LEFS, *layout.MACRO_LEFS)
    if not floorplan.rows:
        raise CannotRun(f"{common.show(path)} has no rows")
    site_width, site_height = layout.site_sizes(layout.KIT_LEFS[0])["asap7sc7p5t"]
    left = min(row[1] for row in floorplan.rows)
    bottom = min(row[2] for row in floorplan.rows)
    right = max(row[1] + row[3] * max(row[5], site_width) for row in floorplan.rows)
    top = max(row[2] + row[4] * max(row[6], site_height) for row in floorplan.rows)
    core = (right - left) * (top - bottom)

    cells = macros = physical = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0}
    unknown = sorted({master for _, master, _ in floorplan.components if master not in sizes})
    if unknown:
        raise CannotRun(f"masters without a LEF size: {', '.join(unknown[:5])}")
    for _, master, _ in floorplan.components:
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macros += width * height
            counts["macros"] += 1
        elif any(master.startswith(prefix) for prefix in PHYSICAL):
            physical += width * height
            counts["physical"] += 1
        else:
            cells += width * height
            counts["cells"] += 1
    if counts["cells"] == 0:
        raise CannotRun(f"{common.show(path)} holds no standard cell of the design")
    percent = 100.0 * (cells + macros) / core
    result.say(f"core {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2 (from the rows of {common.show(path)})")
    result.say(f"{counts['cells']} cells {cells:.1f} um2, {counts['macros']} macros {macros:.1f} um2, "
               f"left out {counts['physical']} taps {physical:.1f} um2")
    result.say(f"starting utilization ({cells:.1f} + {macros:.1f}) / {core:.1f} = {percent:.2f}% "
               f"(target {TARGET_PCT:g}% within {TOLERANCE_PCT:g} point)")
    result.require(abs(percent - TARGET_PCT) <= TOLERANCE_PCT,
                   f"starting utilization {percent:.2f}%, not {TARGET_PCT:g}% within {TOLERANCE_PCT:g} point")


if __name__ == "__main__":
    parser = common.arguments("Starting utilization of the partition, from its layout after the floorplan.")
    parser.add_argument("--floorplan", help="a DEF in place of the partition's floorplan")
    common.main("utilization", body, parser)
