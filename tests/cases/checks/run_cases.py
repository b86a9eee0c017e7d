#!/usr/bin/env python3
"""Runs every check on its own cases: each good case must pass, and each bad input must fail for its reason."""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases" / "checks"
WORK = ROOT / "build" / "checks" / "cases"
SCAN = "tests/cases/checks/scan"
MBIST_FILES = ["tests/cases/checks/mbist/march_fixture.sv", "rtl/slp_tap.sv", "rtl/slp_sync.sv", "rtl/slp_ram_queue.sv",
               "rtl/slp_ram_chan.sv"]
TIMING = ["checks/flat_timing.py", "--top", f"{SCAN}/top.v", "--part", f"{SCAN}/part.v", "--top-spef",
          "build/checks/cases/timing/top.spef", "--modes", "func", "--partitions", "u_part0", "u_part1"]
LAYOUT = "build/checks/cases/layout"
CONTEXT_GATE = "slp_part:u_context.g_ctx[0].g_parity[0].u_gate_x.u_icg=0"

# (name, command, expected verdict, words that the failure must name)
RUNS = [
    ("scan_shift two levels", ["checks/scan_shift.py", "--level", "slp_top", "--top", f"{SCAN}/top.v", "--part", f"{SCAN}/part.v",
                               "--chains", "4"], "pass", ""),
    ("scan_shift clock gate without test enable", ["checks/scan_shift.py", "--level", "slp_part", "--part",
                                                   f"{SCAN}/part_gate_without_test_enable.v", "--chains", "2"], "fail", "chain 0: "),
    ("scan_shift top chain into a partition without a lockup latch",
     ["checks/scan_shift.py", "--level", "slp_top", "--top", f"{SCAN}/top_without_lockup.v", "--part", f"{SCAN}/part.v",
      "--chains", "4"], "fail", "no lockup latch from top1 (tck)"),
    ("scan_shift broken chain", ["checks/scan_shift.py", "--level", "slp_part", "--part", f"{SCAN}/part_broken_chain.v",
                                 "--chains", "2"], "fail", "scan_out[0] is reached by no chain"),
    ("scan_capture stuck gate caught", ["checks/scan_capture.py", "--top", f"{SCAN}/top.v", "--part", f"{SCAN}/part.v",
                                         "--chains", "4", "--stuck", "slp_part:clock_gate=0", "--no-rtl", "--no-directed"],
     "pass", ""),
    ("scan_capture netlist with a stuck gate enable", ["checks/scan_capture.py", "--top", f"{SCAN}/top.v", "--part",
                                                       f"{SCAN}/part.v", "--dut-part",
                                                       "tests/cases/checks/capture/part_gate_enable_stuck.v", "--chains",
                                                       "4", "--stuck", "slp_part:clock_gate=0", "--no-rtl",
                                                       "--no-directed"],
     "fail", "captured response differs from the reference in 13 bits"),
    ("scan_capture partition clock gate stuck, final netlists", ["checks/scan_capture.py", "--stuck", CONTEXT_GATE,
                                                                 "--no-rtl"], "pass", ""),
    ("reset_unknowns", ["checks/reset_unknowns.py", "--top", "tests/cases/checks/reset/top.v", "--part", f"{SCAN}/part.v"],
     "pass", ""),
    ("reset_unknowns tlast without reset", ["checks/reset_unknowns.py", "--top",
                                            "tests/cases/checks/reset/top_tlast_without_reset.v", "--part", f"{SCAN}/part.v"],
     "fail", "m_axis_tlast unknown"),
    ("mbist_march stand-in BIST", ["checks/mbist_march.py", "--top", "tests/cases/checks/mbist/top.v", "--part", *MBIST_FILES],
     "pass", ""),
    ("mbist_march stuck bit in the clean run", ["checks/mbist_march.py", "--top", "tests/cases/checks/mbist/top.v", "--part",
                                                *MBIST_FILES, "--fault-in-clean-run"], "fail", "fail bits [1, 12]"),
    ("mbist_march one fail bit lost", ["checks/mbist_march.py", "--top", "tests/cases/checks/mbist/top_fail_bit_lost.v",
                                       "--part", *MBIST_FILES], "fail", "stuck bit in every macro: fail bits [7] not set"),
    ("flat_timing", [*TIMING, "--part-spef", "build/checks/cases/timing/part.spef", "--sdc",
                     "tests/cases/checks/timing/slp_top_{mode}.sdc"], "pass", ""),
    ("flat_timing tight clock", [*TIMING, "--part-spef", "build/checks/cases/timing/part.spef", "--sdc",
                                 "tests/cases/checks/timing/tight/slp_top_{mode}.sdc"], "fail", "setup slack -"),
    ("flat_timing net without parasitics", [*TIMING, "--part-spef", "build/checks/cases/timing/part_short.spef", "--sdc",
                                            "tests/cases/checks/timing/slp_top_{mode}.sdc"], "fail", "without parasitics"),
    ("slvt_share", ["checks/slvt_share.py", "--part", f"{SCAN}/part.v", "--top", f"{SCAN}/top.v"], "pass", ""),
    ("slvt_share mostly SLVT", ["checks/slvt_share.py", "--part", "tests/cases/checks/slvt/part_mostly_slvt.v", "--top",
                                f"{SCAN}/top.v"], "fail", "SLVT is"),
    ("utilization", ["checks/utilization.py", "--floorplan", f"{LAYOUT}/floorplan_54.def"], "pass", ""),
    ("utilization at 60%", ["checks/utilization.py", "--floorplan", f"{LAYOUT}/floorplan_60.def"], "fail", "60.00%"),
    ("channels", ["checks/channels.py", "--top-def", f"{LAYOUT}/top_10um.def", "--part-lef", f"{LAYOUT}/slp_part.lef"],
     "pass", ""),
    ("channels of 15 um", ["checks/channels.py", "--top-def", f"{LAYOUT}/top_15um.def", "--part-lef", f"{LAYOUT}/slp_part.lef"],
     "fail", "is 15.000 um"),
    ("spine_hop", ["checks/spine_hop.py", "--part", "tests/cases/checks/hop/part.v", "--top", "tests/cases/checks/hop/top.v"],
     "pass", ""),
    ("spine_hop three spine stages", ["checks/spine_hop.py", "--part", "tests/cases/checks/hop/part.v", "--top",
                                      "tests/cases/checks/hop/top_three_spine_stages.v"], "fail", "takes 5 cycles"),
    ("spares", ["checks/spares.py"], "pass", ""),
    ("spares cluster without its flop", ["checks/spares.py", "--level", "slp_part", "--def",
                                         "build/checks/cases/spares/part_without_flop.def"],
     "fail", "cluster c12 holds 15 cells, not the mix of 16 (missing ['SDFHx1_ASAP7_75t_L'])"),
    ("spares reach over a 10 um limit", ["checks/spares.py", "--level", "slp_part", "--limit", "10"], "fail",
     "from the nearest full cluster (limit 10.0 um)"),
    ("ir_combined", ["checks/ir_combined.py", "--part-report", "tests/cases/checks/ir/part_report.json", "--top-report",
                     "tests/cases/checks/ir/top_report.json"], "pass", ""),
    ("ir_combined partition over its share", ["checks/ir_combined.py", "--part-report",
                                              "tests/cases/checks/ir/part_report_over.json", "--top-report",
                                              "tests/cases/checks/ir/top_report.json"], "fail", "VDD: combined drop 3.0625"),
]


def prepare():
    """Parasitics and layouts of the cases, written from the committed netlists by the committed generators."""
    spef = CASES / "timing" / "make_spef.py"
    steps = [[spef, "slp_top", WORK / "timing" / "top.spef", f"{SCAN}/top.v", f"{SCAN}/part.v"],
             [spef, "slp_part", WORK / "timing" / "part.spef", f"{SCAN}/part.v"],
             [spef, "slp_part", WORK / "timing" / "part_short.spef", f"{SCAN}/part.v", "--leave-out", "q1"],
             [CASES / "layout" / "make_cases.py", WORK / "layout"],
             [CASES / "spares" / "make_cases.py", WORK / "spares" / "part_without_flop.def"]]
    (WORK / "timing").mkdir(parents=True, exist_ok=True)
    for step in steps:
        subprocess.run([sys.executable, *map(str, step)], cwd=ROOT, check=True)


def verdict(command, expected, words, timeout=1800):
    try:
        done = subprocess.run([sys.executable, *command], cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                              env=os.environ | {"CHECKS_WORK": str(WORK / "runs")})
    except subprocess.TimeoutExpired:
        return False, "time-out"
    last = next((line for line in reversed(done.stdout.splitlines()) if line.startswith("CHECK ")), "no verdict line")
    if expected == "pass":
        return done.returncode == 0 and last.endswith(" PASS"), last
    return done.returncode == 1 and words in last, last


def main():
    prepare()
    passed = failed = 0
    for name, command, expected, words in RUNS:
        good, last = verdict(command, expected, words)
        print(f"{'PASS' if good else 'FAIL'} case {name} (expects {expected}): {last}", flush=True)
        passed += good
        failed += not good
    return passed, failed


if __name__ == "__main__":
    passed, failed = main()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
