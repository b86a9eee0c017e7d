#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases" / "checks"))

import run_cases  # noqa: E402

CHECKS = ["scan_shift", "scan_capture", "reset_unknowns", "mbist_march", "flat_timing", "slvt_share", "utilization",
          "channels", "spine_hop", "ir_combined", "spares"]
TIMEOUT_S = 4 * 3600


def run_check(name):
    start = time.monotonic()
    log = pathlib.Path(os.environ.get("CHECKS_WORK", ROOT / "build" / "checks")) / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        done = subprocess.run([sys.executable, str(ROOT / "checks" / f"{name}.py")], cwd=ROOT, capture_output=True,
                              text=True, timeout=TIMEOUT_S)
        output, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        output, code = f"CHECK {name} FAIL: cannot run: time-out after {TIMEOUT_S} s\n", 2
    log.write_text(output)
    last = next((line for line in reversed(output.splitlines()) if line.startswith("CHECK ")),
                f"CHECK {name} FAIL: cannot run: no verdict (exit {code})")
    good = code == 0 and last.endswith(" PASS")
    print(f"{'PASS' if good else 'FAIL'} {name} ({time.monotonic() - start:.0f} s): {last.removeprefix('CHECK ')}",
          flush=True)
    return good


def main():
    parser = argparse.ArgumentParser(description="The project's own checks on the final design, then on their cases.")
    parser.add_argument("--only", nargs="+", choices=CHECKS, help="some checks alone")
    parser.add_argument("--no-cases", action="store_true", help="leave out the checks' own cases")
    args = parser.parse_args()
    passed = failed = 0
    for name in args.only or CHECKS:
        good = run_check(name)
        passed += good
        failed += not good
    if not args.no_cases:
        case_passed, case_failed = run_cases.main()
        passed += case_passed
        failed += case_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
