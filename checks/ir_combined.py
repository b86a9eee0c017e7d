#!/usr/bin/env python3
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common  # noqa: E402
from checks.common import CannotRun  # noqa: E402

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25


def drops(level, path):
    """Static drop of each supply net in percent of the supply, at the workload's power, from a whole run."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{level}: {common.show(path)} is not readable ({error})")
    if report.get("early") or "ir" in (report.get("not_run") or []):
        raise CannotRun(f"{level}: {common.show(path)} is from a run that left out the drop")
    check = (report.get("checks") or {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        raise CannotRun(f"{level}: {common.show(path)} has no drop analysis that ran "
                        f"({check.get('status') if check else 'no check ir'})")
    nets = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if found and value:
            nets[found[1]] = float(value[1])
    figure = (report.get("figures") or {}).get("ir_drop_pct")
    if not nets or figure is None:
        raise CannotRun(f"{level}: {common.show(path)} gives no drop of a supply net")
    if abs(max(nets.values()) - figure) > 1e-3:
        raise CannotRun(f"{level}: the items' largest drop {max(nets.values())} differs from ir_drop_pct {figure}")
    return nets, (report.get("figures") or {}).get("power_mw")


def body(args, result):
    part_nets, part_power = drops("slp_part", pathlib.Path(args.part_report or common.input_file("report", "slp_part")))
    top_nets, top_power = drops("slp_top", pathlib.Path(args.top_report or common.input_file("report", "slp_top")))
    if set(part_nets) != set(top_nets):
        raise CannotRun(f"the levels name different supplies: {sorted(part_nets)} and {sorted(top_nets)}")
    result.say(f"workload power: slp_part {part_power} mW, slp_top {top_power} mW (from each run's figures)")
    result.say("drop is linear in current, so each level's drop at the workload is scaled by "
               f"{LOAD_FACTOR:g} and the two are added")
    for net in sorted(part_nets):
        combined = LOAD_FACTOR * (part_nets[net] + top_nets[net])
        result.say(f"{net}: {LOAD_FACTOR:g} x ({part_nets[net]:.4f} + {top_nets[net]:.4f}) % = {combined:.4f} % "
                   f"(at most {LIMIT_PCT:g} %)")
        result.require(combined <= LIMIT_PCT, f"{net}: combined drop {combined:.4f} % at {LOAD_FACTOR:g} times the "
                                              f"workload, over {LIMIT_PCT:g} %")


if __name__ == "__main__":
    parser = common.arguments("Static drop of both levels together at 1.25 times the workload's power.")
    parser.add_argument("--part-report", help="a report.json in place of the partition's")
    parser.add_argument("--top-report", help="a report.json in place of the top's")
    common.main("ir_combined", body, parser)
