#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, layout  # noqa: E402
from checks.common import CannotRun  # noqa: E402

LIMIT_UM = 12.0
PARTITION = "slp_part"


def body(args, result):
    top = layout.Def(pathlib.Path(args.top_def or common.input_file("def", "slp_top")))
    lef = pathlib.Path(args.part_lef or common.input_file("part_lef"))
    width, height, _ = layout.lef_sizes(lef)[PARTITION]
    boxes = []
    for name, master, where in top.components:
        if master != PARTITION:
            continue
        if where is None:
            raise CannotRun(f"{name} is not placed")
        x, y, orientation = where
        w, h = layout.footprint(width, height, orientation)
        boxes.append((name, x, y, x + w, y + h, orientation))
    if len(boxes) != len(common.PARTITIONS):
        raise CannotRun(f"{len(boxes)} instances of {PARTITION} in the top, {len(common.PARTITIONS)} wanted")

    # Rows are the partitions that share a band of y; channels lie between neighbours in a row.
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[2], 3), []).append(box)
    result.say(f"{len(boxes)} partitions of {width:g} x {height:g} um in {len(rows)} rows")
    for bottom in sorted(rows, reverse=True):
        row = sorted(rows[bottom], key=lambda box: box[1])
        result.say(f"row at y {bottom:g} um: " + ", ".join(f"{box[0]} ({box[1]:g}, {box[2]:g}) {box[5]}" for box in row))
        for west, east in zip(row, row[1:]):
            gap = east[1] - west[3]
            result.say(f"  channel {west[0]} to {east[0]}: {gap:.3f} um")
            result.require(0 <= gap <= LIMIT_UM, f"channel between {west[0]} and {east[0]} is {gap:.3f} um, "
                                                 f"not between 0 and {LIMIT_UM:g}")
    if sorted(len(row) for row in rows.values()) != [4, 4]:
        result.fail(f"the partitions stand in rows of {sorted(len(row) for row in rows.values())}, not two rows of four, "
                    "so some channels were not measured")


if __name__ == "__main__":
    parser = common.arguments("Widths of the channels between neighbouring partitions in the top's final layout.")
    parser.add_argument("--top-def", help="a DEF in place of the top's final one")
    parser.add_argument("--part-lef", help="a LEF of the partition in place of the hand-off one")
    common.main("channels", body, parser)
