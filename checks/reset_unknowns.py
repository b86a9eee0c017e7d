#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import bench, common, netlist  # noqa: E402
from checks.common import CannotRun  # noqa: E402

CONTROLS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "cfg_ack", "tdo")
PERIODS_PS = {"clk": 940, "cfg_clk": 8000, "tck": 20000}
RESET_NS = 400
WATCH_FROM_NS = 200
RUN_AFTER_NS = 2000
STEP_PS = 470


def testbench(module):
    clocks = [port for port in PERIODS_PS if port in module.direction]
    values = {port: 0 for port in bench.RESETS_LOW} | {"tms": 1}
    release = "\n".join(f"    {port} = 1;" for port in bench.RESETS_LOW if port in module.direction)
    watched = [port for port in CONTROLS if port in module.direction]
    report = " ".join(f"{port}=%b" for port in watched)
    return f"""`timescale 1ps/1ps
module reset_tb;
{bench.declare(module)}
  integer step;

{chr(10).join(f"  initial begin {port} = 0; forever #{PERIODS_PS[port] // 2} {port} = ~{port}; end" for port in clocks)}

  initial begin
{bench.inputs_at(module, values)}
    #{RESET_NS * 1000};
{release}
  end

  // Sample every half core cycle from the middle of the reset to the end.
  initial begin
    #{WATCH_FROM_NS * 1000};
    for (step = 0; step < {(RESET_NS - WATCH_FROM_NS + RUN_AFTER_NS) * 1000 // STEP_PS}; step = step + 1) begin
      #{STEP_PS};
      if ($isunknown({{{", ".join(watched)}}}))
        $display("UNKNOWN %0t {report}", $time, {", ".join(watched)});
    end
    $display("LAST %0t {report}", $time, {", ".join(watched)});
    $display("RESET DONE");
    $finish;
  end
endmodule
"""


def body(args, result):
    files = [pathlib.Path(args.top or common.input_file("netlist", "slp_top")).resolve(),
             pathlib.Path(args.part or common.input_file("netlist", "slp_part")).resolve()]
    modules = netlist.read(*files)
    if "slp_top" not in modules:
        raise CannotRun("no module slp_top in the netlists")
    top = modules["slp_top"]
    missing = [port for port in CONTROLS if port not in top.direction]
    if missing:
        raise CannotRun(f"slp_top has no output {', '.join(missing)}")
    folder = common.work_folder("reset", "slp_top")
    (folder / "reset_tb.sv").write_text(testbench(top))
    code, log = bench.simulate("reset_tb", [folder / "reset_tb.sv", *bench.model_files(), *files], folder, timeout=3600)
    if code != 0 or "RESET DONE" not in log:
        raise CannotRun(f"the simulation did not finish (exit {code}); see {common.show(folder / 'sim.log')}")
    unknown = bench.lines_tagged(log, "UNKNOWN")
    last = bench.lines_tagged(log, "LAST")[0]
    result.say(f"resets held {RESET_NS} ns from an unknown start, outputs sampled from {WATCH_FROM_NS} ns "
               f"to {RESET_NS + RUN_AFTER_NS} ns every {STEP_PS} ps")
    result.say(f"at the end: {' '.join(last[1:])}")
    for port in CONTROLS:
        times = [int(row[0]) for row in unknown if f"{port}=" in " ".join(row) and
                 any(item.startswith(f"{port}=") and any(bit in item.split("=")[1] for bit in "xz") for item in row[1:])]
        if times:
            result.fail(f"{port} unknown at {len(times)} samples, first at {times[0] / 1000:g} ns, last at {times[-1] / 1000:g} ns")
        else:
            result.say(f"{port}: known at every sample")


if __name__ == "__main__":
    parser = common.arguments("Four-state simulation of the final netlist from an unknown start through the resets.")
    parser.add_argument("--part", help="the partition's netlist, in place of the final one")
    parser.add_argument("--top", help="the top's netlist, in place of the final one")
    common.main("reset_unknowns", body, parser)
