#!/usr/bin/env python3
"""Writes a speed grade's design JSON: the base grade's, with the core clock's period set."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the base grade's design JSON")
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's core period")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"{args.design}: {args.clock} is not the first and only clock of that name")
    if not 100 <= args.period_ps <= 10000:
        sys.exit(f"core period {args.period_ps} ps is out of range")
    period_ns = round(args.period_ps / 1000, 6)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {args.clock} at {period_ns} ns")


if __name__ == "__main__":
    main()
