#!/usr/bin/env python3
"""Compares the partition's placed pins with the released pin list, then two copies with pins moved, which must fail."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
PLACED = ROOT / "build" / "slp_part" / "pnr" / "3_2_scan.def"
WORK = ROOT / "build" / "checks" / "cases" / "pins"
MOVED = "seq_radius[2]"
SWAPPED = ("seq_radius[18]", "seq_radius[17]")


def placement(text, pin):
    """The placed or fixed point of one pin's statement."""
    match = re.search(r"^\s*-\s+" + re.escape(pin).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
                      + r"\s+\+\s+NET\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M | re.S)
    if not match:
        raise SystemExit(f"pin {pin} not found in {PLACED}")
    return match


def write_cases():
    text = PLACED.read_text()
    WORK.mkdir(parents=True, exist_ok=True)
    moved = placement(text, MOVED)
    shifted = text[:moved.start(1)] + str(int(moved[1]) + 216) + text[moved.end(1):]
    (WORK / "moved_pin.def").write_text(shifted)
    first, second = sorted((placement(text, SWAPPED[0]), placement(text, SWAPPED[1])), key=lambda match: match.start())
    swapped = (text[:first.start(1)] + second[1] + " " + second[2] + text[first.end(2):second.start(1)]
               + first[1] + " " + first[2] + text[second.end(2):])
    (WORK / "swapped_pins.def").write_text(swapped)


# (case, expected verdict, words that the failure must name)
RUNS = [
    (PLACED, "pass", "1199 pins, edges, order and shapes as in doc/pins/slp_part_pins.csv"),
    (WORK / "moved_pin.def", "fail", "x_um 1.881 -> 2.097"),
    (WORK / "swapped_pins.def", "fail", f"pin {SWAPPED[0]}: order 4 -> 5"),
]


def main():
    if not PLACED.exists():
        print(f"pin cases: {PLACED.relative_to(ROOT)} is missing, run make place-part first")
        return 2
    write_cases()
    missed = 0
    for case, expected, words in RUNS:
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pin_order.py"), "--level", "slp_part", "--def",
                                 str(case), "--compare", str(ROOT / "doc" / "pins")], capture_output=True, text=True)
        verdict = {0: "pass", 1: "fail"}.get(result.returncode, f"error {result.returncode}")
        good = verdict == expected and words in result.stdout
        print(f"{'ok  ' if good else 'MISS'} {case.name}: {verdict}, expected {expected}")
        if not good:
            print(result.stdout + result.stderr)
            missed += 1
    print(f"pin cases: {missed} of {len(RUNS)} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
