import re

from checks import liberty
from checks.common import CannotRun, run, tool

CLOCKS = ("clk", "cfg_clk", "tck")
RESETS_LOW = ("rst_n", "cfg_rst_n", "trst_n")


def width(module, port):
    span = module.ranges.get(port)
    return 1 if span is None else abs(span[0] - span[1]) + 1


def declare(module):
    """Testbench signals named as the ports, and the design instance u_dut."""
    lines = []
    for port in module.ports:
        span = module.ranges.get(port)
        kind = "reg" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {'' if span is None else f'[{span[0]}:{span[1]}] '}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} u_dut (\n{connections}\n  );")
    return "\n".join(lines)


def inputs_at(module, values, skip=CLOCKS):
    """Assignments of every input but the clocks: values by name, the rest at 0."""
    lines = []
    for port in module.ports:
        if module.direction[port] != "input" or port in skip:
            continue
        lines.append(f"    {port} = {values.get(port, 0)};")
    return "\n".join(lines)


def simulate(top, files, folder, timeout, plusargs=()):
    """Four-state simulation; its log, and the exit code."""
    command = [tool("simulate.sh"), top, *map(str, files), *plusargs]
    code, log = run(command, folder / "sim.log", timeout, cwd=folder)
    return code, log


def model_files(corner="SS"):
    return [liberty.models(corner), *liberty.macro_model_files()]


def check_ports(module, wanted):
    missing = [port for port in wanted if port not in module.direction]
    if missing:
        raise CannotRun(f"{module.name} has no port {', '.join(missing)}")


def lines_tagged(log, tag):
    return [line.split()[1:] for line in log.splitlines() if re.match(rf"^{tag}\b", line)]
