#!/usr/bin/env python3
"""Runs the floorplan check on its cases: the good one must pass, each bad one must fail for its reason."""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = pathlib.Path(__file__).resolve().parent
LEF = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
LEFS = [LEF / "asap7_tech_1x_201209.lef", LEF / "fakeram7_256x32.lef", LEF / "fakeregfile_64x64.lef"]
CHECKS = "macros,pins"

# (case, expected verdict, words that the failure must name)
RUNS = [
    ("upright.def", "pass", ""),
    ("rotated_macro.def", "fail", "FAIL macros: u_chan1.u_macro turned by 90 degrees (W)"),
    ("pin_on_north_edge.def", "fail", "FAIL pins: pin scan_in[0] is not on the spine (south) edge"),
]


def main():
    missed = 0
    for case, expected, words in RUNS:
        command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "part",
                   "--settings", str(ROOT / "flow" / "settings"), "--def", str(CASES / case), "--only", CHECKS]
        for lef in LEFS:
            command += ["--lef", str(lef)]
        result = subprocess.run(command, capture_output=True, text=True)
        verdict = {0: "pass", 1: "fail"}.get(result.returncode, f"error {result.returncode}")
        good = verdict == expected and words in result.stdout
        print(f"{'ok  ' if good else 'MISS'} {case}: {verdict}, expected {expected}")
        if not good:
            print(result.stdout + result.stderr)
            missed += 1
    print(f"floorplan cases: {missed} of {len(RUNS)} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
