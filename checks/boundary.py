#!/usr/bin/env python3
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, design, liberty  # noqa: E402
from checks.common import CannotRun  # noqa: E402
from checks.netlist import Connectivity  # noqa: E402

RESETS = ("rst_n", "cfg_rst_n")
BYPASS = "test_mode"
SYNCHRONIZER = re.compile(r"reset_sync\.stage[12]\b")
ASYNC_PINS = ("RESETN", "SETN")
LOCKUP = re.compile(r"^(DLL|DHL)x")


def forward(connectivity, library, start):
    """Loads reached from a net through buffers and inverters, and the nets passed."""
    nets, loads, queue = {start}, [], [start]
    while queue:
        net = queue.pop()
        for name, place in connectivity.loads.get(net, []):
            if name == "port":
                loads.append((name, place))
                continue
            cell, places = connectivity.cells[name]
            info = library.cells.get(cell)
            passing = liberty.through(info) if info else None
            if passing:
                following = places.get(passing[1])
                if following is not None and following not in nets:
                    nets.add(following)
                    queue.append(following)
                continue
            loads.append((name, place))
    return nets, loads


def backward(connectivity, library, net):
    """The driver of a net behind buffers and inverters."""
    for _ in range(1000):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, place = drivers[0]
        if name == "port":
            return name, place
        cell, places = connectivity.cells[name]
        info = library.cells.get(cell)
        passing = liberty.through(info) if info else None
        if not passing:
            return name, place
        net = places.get(passing[0])
    raise CannotRun(f"buffer loop behind {net}")


def resets(module, connectivity, library, result):
    """Each raw reset reaches the clears of its two synchronizer flops and the test-mode bypass alone."""
    if BYPASS not in module.direction:
        raise CannotRun(f"slp_top has no port {BYPASS}")
    bypass_nets, _ = forward(connectivity, library, connectivity.resolve(BYPASS))
    for port in RESETS:
        if port not in module.direction:
            raise CannotRun(f"slp_top has no port {port}")
        _, loads = forward(connectivity, library, connectivity.resolve(port))
        clears, bypasses, others = [], [], []
        for name, place in loads:
            if name != "port" and SYNCHRONIZER.search(name) and place in ASYNC_PINS:
                clears.append(name)
                continue
            if name != "port":
                cell, places = connectivity.cells[name]
                info = library.cells.get(cell)
                if info and not info["storage"] and any(places.get(pin) in bypass_nets for pin in liberty.inputs(info)):
                    bypasses.append(name)
                    continue
            others.append(f"{name}/{place}")
        result.say(f"{port}: clears of {len(set(clears))} synchronizer flops, {len(bypasses)} test-mode bypass gates, "
                   f"{len(others)} other loads")
        result.require(len(set(clears)) == 2, f"{port}: reaches the clears of {len(set(clears))} synchronizer flops, not 2")
        result.require(not others, f"{port}: reaches {len(others)} loads that are neither a synchronizer's clear nor "
                                   f"the test-mode bypass, such as {', '.join(others[:3])}")


def scan_inputs(module, connectivity, library, partition_module, result):
    """Each partition scan input comes from a lockup latch of a top chain or from a top scan input."""
    count, wrong = 0, []
    width = len(partition_module.bits("scan_in")) if "scan_in" in partition_module.direction else 0
    if not width:
        raise CannotRun("slp_part has no scan_in port")
    for cell, name, _ in module.instances:
        if cell != "slp_part":
            continue
        for index in range(width):
            count += 1
            net = connectivity.net_of(name, f"scan_in[{index}]")
            driver = backward(connectivity, library, net) if net is not None else None
            if driver is None:
                wrong.append(f"{name}/scan_in[{index}] has no single driver")
            elif driver[0] == "port":
                if not driver[1].startswith("scan_in["):
                    wrong.append(f"{name}/scan_in[{index}] comes from port {driver[1]}")
            elif not LOCKUP.match(connectivity.cells[driver[0]][0]) or driver[1] != "Q":
                wrong.append(f"{name}/scan_in[{index}] comes from {driver[0]}/{driver[1]} "
                             f"({connectivity.cells[driver[0]][0]})")
    if not count:
        raise CannotRun("no slp_part instance in slp_top")
    result.say(f"{count} partition scan inputs, {count - len(wrong)} from a lockup latch or a top scan input")
    result.require(not wrong, f"{len(wrong)} partition scan inputs come from elsewhere, such as {'; '.join(wrong[:3])}")


def body(args, result):
    top = pathlib.Path(args.top or common.input_file("netlist", "slp_top"))
    part = pathlib.Path(args.part or common.input_file("netlist", "slp_part"))
    modules, library = design.load(top, part)
    for name in ("slp_top", "slp_part"):
        if name not in modules:
            raise CannotRun(f"no module {name} in {common.show(top)} or {common.show(part)}")
    connectivity = Connectivity(modules["slp_top"], library)
    resets(modules["slp_top"], connectivity, library, result)
    scan_inputs(modules["slp_top"], connectivity, library, modules["slp_part"], result)


if __name__ == "__main__":
    parser = common.arguments("Raw resets reach only their synchronizers and the test-mode bypass, and the "
                              "partitions' scan inputs come only from the top's chains, in the final netlists.")
    parser.add_argument("--top", help="the top's netlist, in place of the final one")
    parser.add_argument("--part", help="the partition's netlist, in place of the final one")
    common.main("boundary", body, parser)
