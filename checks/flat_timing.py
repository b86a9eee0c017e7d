#!/usr/bin/env python3
import concurrent.futures
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, liberty  # noqa: E402
from checks.common import CannotRun  # noqa: E402

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "FF")
SCRIPT = common.ROOT / "checks" / "flat_timing.tcl"
FIGURES = {"setup_wns": r"^wns max (\S+)", "setup_worst": r"^worst slack max (\S+)", "setup_tns": r"^tns max (\S+)",
           "hold_worst": r"^worst slack min (\S+)", "hold_tns": r"^tns min (\S+)",
           "unannotated": r"^ANNOTATION unannotated=(\d+)"}


def session(mode, corner, files, args):
    folder = common.work_folder("timing", f"{mode}_{corner}")
    sdc = pathlib.Path(args.sdc.format(mode=mode))
    sdc = sdc if sdc.is_absolute() else common.ROOT / sdc
    if not sdc.exists():
        raise CannotRun(f"constraints of mode {mode} not found: {common.show(sdc)}")
    env = {"TIMING_LIBS": " ".join(liberty.library_files(corner)),
           "TIMING_NETLISTS": f"{files['part']} {files['top']}",
           "TIMING_SDC": str(sdc),
           "TIMING_TOP_SPEF": str(files[f"top_{corner}"]), "TIMING_PART_SPEF": str(files[f"part_{corner}"]),
           "TIMING_PARTITIONS": " ".join(args.partitions)}
    code, log = common.run([common.tool("timer.sh"), str(SCRIPT)], folder / "timing.log", timeout=1800,
                           cwd=common.ROOT, env=env)
    if code != 0 or "TIMING DONE" not in log:
        raise CannotRun(f"{mode} {corner}: the timer stopped (exit {code}); see {common.show(folder / 'timing.log')}")
    figures = {}
    for name, pattern in FIGURES.items():
        found = re.findall(pattern, log, re.M)
        if len(found) != 1:
            raise CannotRun(f"{mode} {corner}: no single '{name}' line in {common.show(folder / 'timing.log')}")
        figures[name] = float(found[0])
    figures["unannotated_names"] = re.findall(r"^UNANNOTATED (\S+)", log, re.M)
    return figures


def body(args, result):
    files = {"top": pathlib.Path(args.top or common.input_file("netlist", "slp_top")).resolve(),
             "part": pathlib.Path(args.part or common.input_file("netlist", "slp_part")).resolve()}
    for corner in args.corners:
        key = f"spef_{corner.lower()}"
        files[f"top_{corner}"] = pathlib.Path(args.top_spef.format(corner=corner) if args.top_spef
                                              else common.input_file(key, "slp_top")).resolve()
        files[f"part_{corner}"] = pathlib.Path(args.part_spef.format(corner=corner) if args.part_spef
                                               else common.input_file(key, "slp_part")).resolve()
    for name, path in files.items():
        if not path.exists():
            raise CannotRun(f"{name} not found: {common.show(path)}")

    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {job: pool.submit(session, *job, files, args) for job in jobs}
        figures = {job: future.result() for job, future in futures.items()}

    result.say(f"flat: slp_top with {len(args.partitions)} partitions, slack in ps")
    result.say(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10} {'unannotated':>12}")
    for (mode, corner), found in figures.items():
        result.say(f"{mode:<8} {corner:<6} {found['setup_worst']:>10.3f} {found['setup_tns']:>11.3f} "
                   f"{found['hold_worst']:>10.3f} {found['hold_tns']:>10.3f} {int(found['unannotated']):>12}")
        result.require(found["setup_worst"] >= 0 and found["setup_wns"] >= 0,
                       f"{mode} {corner}: setup slack {found['setup_worst']:.3f} ps, TNS {found['setup_tns']:.3f}")
        result.require(found["hold_worst"] >= 0, f"{mode} {corner}: hold slack {found['hold_worst']:.3f} ps, "
                                                 f"TNS {found['hold_tns']:.3f}")
        result.require(found["unannotated"] == 0, f"{mode} {corner}: {int(found['unannotated'])} loaded nets without "
                                                  f"parasitics, such as {', '.join(found['unannotated_names'][:3])}")


if __name__ == "__main__":
    parser = common.arguments("Flat timing of the top with the eight partitions' netlists and parasitics.")
    parser.add_argument("--top", help="the top's netlist, in place of the final one")
    parser.add_argument("--part", help="the partition's netlist, in place of the final one")
    parser.add_argument("--top-spef", help="the top's parasitics, with {corner}")
    parser.add_argument("--part-spef", help="the partition's parasitics, with {corner}")
    parser.add_argument("--sdc", default="constraints/slp_top_{mode}.sdc", help="constraints of each mode, with {mode}")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--partitions", nargs="+", default=common.PARTITIONS)
    common.main("flat_timing", body, parser)
