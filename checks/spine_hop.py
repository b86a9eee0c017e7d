#!/usr/bin/env python3
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import common, design, liberty  # noqa: E402
from checks.common import CannotRun  # noqa: E402
from checks.netlist import Connectivity  # noqa: E402

LIMIT_CYCLES = 4
SPINE_IN = ("spine_x_in", "spine_e_in")
SPINE_OUT = ("spine_x_out", "spine_e_out")


class Depth:
    """Fewest register loads from each net to a set of target nets, walking back through the logic."""

    def __init__(self, connectivity, library):
        self.connectivity = connectivity
        self.library = library

    def stages(self, cell):
        """(input pins, weight) through which a cell's outputs depend on its inputs; None where the walk stops."""
        if self.library.is_module(cell):
            return None
        info = self.library.cells.get(cell)
        if info is None:
            return None
        storage = (info["storage"] or {}).get("kind")
        if storage == "ff":
            return ["D"], 1
        if storage in ("latch", "clock_gate", "statetable"):
            return None
        if cell in liberty.MACROS:
            return None
        return liberty.inputs(info), 0

    def from_targets(self, targets):
        distance = {net: weight for net, weight in targets.items()}
        queue = collections.deque(sorted(targets, key=targets.get))
        while queue:
            net = queue.popleft()
            for instance, place in self.connectivity.drivers.get(net, []):
                if instance == "port":
                    continue
                cell, places = self.connectivity.cells[instance]
                found = self.stages(cell)
                if found is None:
                    continue
                pins, weight = found
                for pin in pins:
                    source = places.get(pin)
                    if source is None or source.startswith("1'b"):
                        continue
                    reached = distance[net] + weight
                    if reached < distance.get(source, 1 << 30):
                        distance[source] = reached
                        if weight == 0:
                            queue.appendleft(source)
                        else:
                            queue.append(source)
        return distance


def partition(path, pattern, result):
    modules, library = design.load(path)
    if "slp_part" not in modules:
        raise CannotRun(f"no module slp_part in {common.show(path)}")
    module = modules["slp_part"]
    connectivity = Connectivity(module, library)

    # OUTPUT REGISTERS
    unregistered = []
    for port in SPINE_OUT:
        if port not in module.direction:
            raise CannotRun(f"slp_part has no port {port}")
        for bit in module.bits(port):
            net = connectivity.resolve(bit)
            while True:
                drivers = connectivity.drivers.get(net, [])
                if len(drivers) != 1 or drivers[0][0] == "port":
                    unregistered.append(bit)
                    break
                cell, places = connectivity.cells[drivers[0][0]]
                info = library.cells.get(cell)
                if info and (info["storage"] or {}).get("kind") == "ff":
                    break
                passing = liberty.through(info) if info else None
                if not passing:
                    unregistered.append(bit)
                    break
                net = places[passing[0]]
    result.say(f"slp_part: {sum(len(module.bits(port)) for port in SPINE_OUT) - len(unregistered)} spine output bits "
               f"driven by a register through buffers and inverters alone")
    result.require(not unregistered, f"slp_part: {len(unregistered)} spine outputs not driven by a register, "
                                     f"such as {', '.join(unregistered[:3])}")

    # INPUT TO OPERAND REGISTER
    targets = {}
    operands = 0
    for cell, name, pins in module.instances:
        info = library.cells.get(cell)
        if info and (info["storage"] or {}).get("kind") == "ff" and re.search(pattern, name):
            operands += 1
            net = connectivity.net_of(name, "D")
            if net is not None:
                targets[net] = 1
    if not operands:
        raise CannotRun(f"no register of slp_part matches the operand pattern {pattern!r}")
    distance = Depth(connectivity, library).from_targets(targets)
    depths = collections.Counter()
    for port in SPINE_IN:
        if port not in module.direction:
            raise CannotRun(f"slp_part has no port {port}")
        for bit in module.bits(port):
            depths[distance.get(connectivity.resolve(bit))] += 1
    unreached = depths.pop(None, 0)
    result.say(f"slp_part: {operands} operand registers; spine input bits by registers up to and including the "
               f"operand register: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items()))
               + (f", reaching none: {unreached}" if unreached else ""))
    if not depths:
        raise CannotRun("no spine input of slp_part reaches an operand register")
    return max(depths)


def top(paths, result):
    modules, library = design.load(*paths)
    if "slp_top" not in modules:
        raise CannotRun("no module slp_top in the netlists")
    module = modules["slp_top"]
    connectivity = Connectivity(module, library)
    targets = {}
    for cell, name, _ in module.instances:
        if cell != "slp_part":
            continue
        for port in SPINE_IN:
            for bit in modules["slp_part"].bits(port):
                net = connectivity.net_of(name, bit)
                if net is not None and not net.startswith("1'b"):
                    targets[net] = 0
    if not targets:
        raise CannotRun("no partition spine input is connected in slp_top")
    distance = Depth(connectivity, library).from_targets(targets)
    depths = collections.Counter()
    for cell, name, _ in module.instances:
        if cell != "slp_part":
            continue
        for port in SPINE_OUT:
            for bit in modules["slp_part"].bits(port):
                depths[distance.get(connectivity.net_of(name, bit))] += 1
    unreached = depths.pop(None, 0)
    result.say("slp_top: partition spine output bits by registers to the nearest partition input: "
               + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items()))
               + (f", reaching none: {unreached}" if unreached else ""))
    result.require(not unreached, f"slp_top: {unreached} partition spine output bits reach no partition input")
    if not depths:
        raise CannotRun("no partition spine output reaches a partition input in slp_top")
    return max(depths)


def body(args, result):
    part = pathlib.Path(args.part or common.input_file("netlist", "slp_part")).resolve()
    top_netlist = pathlib.Path(args.top or common.input_file("netlist", "slp_top")).resolve()
    inside = partition(part, args.operand, result)
    between = top([top_netlist, part], result)
    hop = between + inside
    result.say(f"hop from the sender's output register to the operand register: {between} in the top + {inside} "
               f"in the receiver = {hop} cycles (at most {LIMIT_CYCLES})")
    result.require(hop <= LIMIT_CYCLES, f"the spine hop takes {hop} cycles, over {LIMIT_CYCLES}")


if __name__ == "__main__":
    parser = common.arguments("Register stages of the spine hop, from the final netlists.")
    parser.add_argument("--part", help="the partition's netlist, in place of the final one")
    parser.add_argument("--top", help="the top's netlist, in place of the final one")
    parser.add_argument("--operand", default=r"operand_[iq](_reg)?(\[|$)", help="pattern of the operand registers' names")
    common.main("spine_hop", body, parser)
