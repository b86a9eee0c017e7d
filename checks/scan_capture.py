#!/usr/bin/env python3
import collections
import fnmatch
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from checks import bench, common, design, liberty  # noqa: E402
from checks.chains import Tracer  # noqa: E402
from checks.common import CannotRun  # noqa: E402
from checks.netlist import Connectivity  # noqa: E402

CHAINS = 128
RANDOM_PATTERNS = 40
STRUCTURED = ("zeros", "ones", "alternating", "pairs")
STUCK = "slp_top:u_scaler.u_capture_gate.u_icg=0"
TIMEOUT_S = 540

# DIRECTED LOADS
# Register values by RTL name, set over a random background. The scaler's capture gate opens only with finish_q at 1 in
# slot cycle 2, which a random load gives once in 16 patterns and none of the 44 structured and random loads of this
# seed gives. The second load opens the gate of x in context 0, even elements, in every partition.
DIRECTED = {
    "capture": {"u_sequencer.finish_q": "1", "u_sequencer.cycle": "010"},
    "context": {"u_part*.u_control.start_q": "1", "u_part*.u_control.active": "1", "u_part*.u_control.run_q": "1",
                "u_part*.u_control.phase_q": "0", "u_part*.u_control.ctx_q": "0", "u_part*.u_control.iter_q": "001"},
}
FIXED = (*bench.CLOCKS, *bench.RESETS_LOW, "scan_en", "test_mode", "scan_in")


def free_inputs(module):
    """Inputs that a pattern sets for its capture, in port order: all but the clocks, resets and scan controls."""
    return [port for port in module.ports if module.direction[port] == "input" and port not in FIXED]


def verilog_name(path):
    """A hierarchical reference with each escaped part closed by a space."""
    return ".".join(f"{part} " if part.startswith("\\") else part for part in path.split("/"))


def testbench(module, loads, length, watched, reads):
    scan_width = bench.width(module, "scan_in")
    values = {port: 1 for port in bench.RESETS_LOW} | {"scan_en": 1, "test_mode": 1}
    inputs = free_inputs(module)
    input_width = sum(bench.width(module, port) for port in inputs)
    setting = f"{{{', '.join(inputs)}}}" if inputs else None
    enables = ", ".join(f"u_dut.{verilog_name(path)}.ENA" for path in watched)
    read_data = ", ".join(f"u_dut.{verilog_name(path)}" for path, _, _ in reads)
    return f"""`timescale 1ns/1ps
module capture_tb;
{bench.declare(module)}
  reg shift_clock;
  reg capture_pulse;
  reg [{scan_width - 1}:0] pattern [0:{loads * length - 1}];
  reg [{max(input_width, 1) - 1}:0] setting [0:{loads - 1}];
  integer load;
  integer cycle;

  always @* begin
{chr(10).join(f"    {port} = shift_clock{' | capture_pulse' if port == 'clk' else ''};" for port in bench.CLOCKS if port in module.direction)}
  end

  initial begin
    $readmemb("patterns.mem", pattern);
    $readmemb("inputs.mem", setting);
    shift_clock = 0;
    capture_pulse = 0;
{bench.inputs_at(module, values)}
    trst_n = 0;
    #20 trst_n = 1;
    for (load = 0; load < {loads}; load = load + 1) begin
      // SHIFT, unloading the last capture
      for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
        scan_in = pattern[load * {length} + cycle];
        #4 $display("SO %0d %0d %b", load, cycle, scan_out);
        #1 shift_clock = 1;
        #5 shift_clock = 0;
      end

      // CAPTURE, one pulse of the core clock
      if (load < {loads - 1}) begin
        #5 scan_en = 0;
{f"        {setting} = setting[load];" if setting else ""}
        #4;
{f'        $display("EN %0d %b", load, {{{enables}}});' if watched else ""}
{f'        $display("RD %0d %b", load, {{{read_data}}});' if reads else ""}
        #1 capture_pulse = 1;
        #5 capture_pulse = 0;
        #5 scan_en = 1;
{f"        {setting} = 0;" if setting else ""}
        #5;
      end
    end
    $display("CAPTURE DONE");
    $finish;
  end
endmodule
"""


def structured(kind, length):
    if kind == "zeros":
        return "0" * length
    if kind == "ones":
        return "1" * length
    if kind == "alternating":
        return "".join("01"[index % 2] for index in range(length))
    return "".join("0011"[index % 4] for index in range(length))


class Pattern:
    def __init__(self, name, streams, setting):
        self.name = name
        self.streams = streams        # scan_in bits of each chain, in shift order
        self.setting = setting        # free inputs during the capture, first port's MSB first


def make_patterns(width, length, count, directed, input_width, seed):
    """Structured, directed and random loads, each with its own input values for the capture."""
    generator = random.Random(seed)
    backgrounds = random.Random(f"{seed}-directed")
    settings = random.Random(f"{seed}-inputs")

    def bits(source, size):
        return "".join(source.choice("01") for _ in range(size))

    patterns = [Pattern(kind, [structured(kind, length)] * width, structured(kind, input_width))
                for kind in STRUCTURED]
    for name, places in directed.items():
        streams = [list(bits(backgrounds, length)) for _ in range(width)]
        for (chain, cycle), bit in places.items():
            streams[chain][cycle] = bit
        patterns.append(Pattern(name, ["".join(stream) for stream in streams], bits(settings, input_width)))
    for index in range(count):
        patterns.append(Pattern(f"random{index}", [bits(generator, length) for _ in range(width)],
                                bits(settings, input_width)))
    return patterns


def scan_words(patterns, width, length):
    """Scan-in words of every load and a last one of zeros for the unload: words[load][cycle], chain 0 last."""
    words = []
    for streams in [pattern.streams for pattern in patterns] + [["0" * length] * width]:
        words.append(["".join(streams[chain][cycle] for chain in reversed(range(width))) for cycle in range(length)])
    return words


def register_bits(chains):
    """Each scan flop by its RTL bit name: chain, position from scan_in and inversions before its D side."""
    found = {}
    for chain in chains:
        for position, (name, before) in enumerate(flops_of(chain)):
            found[rtl_path(name)] = (chain.index, position, before)
    return found


def directed_places(directed, placement, length):
    """Scan-in bits that put each directed load's registers at their values: {name: {(chain, cycle): bit}}."""
    registers = {re.sub(r"\[\d+\]$", "", name) for name in placement}
    loads = {}
    for name, values in directed.items():
        places = {}
        for register, value in values.items():
            matched = sorted(found for found in registers if fnmatch.fnmatchcase(found, register))
            if not matched:
                raise CannotRun(f"directed load {name}: no scan flop holds {register}")
            for found in matched:
                targets = [(found, value)] if len(value) == 1 and found in placement else \
                          [(f"{found}[{index}]", bit) for index, bit in enumerate(reversed(value))]
                for bit_name, bit in targets:
                    if bit_name not in placement:
                        raise CannotRun(f"directed load {name}: no scan flop holds {bit_name}")
                    chain, position, before = placement[bit_name]
                    places[(chain, length - 1 - position)] = str(int(bit) ^ before)
        loads[name] = places
    return loads


def gate_instances(modules, top, module, instance):
    """Paths of a clock gate below the top, one for each instance of its module."""
    name = instance if re.fullmatch(r"\w+", instance) else "\\" + instance
    if module == top.name:
        return [name]
    return [f"{child}/{name}" for cell, child, _ in top.instances if cell == module]


def gated_flops(modules, library, module, instance):
    """Flops that a clock gate's output reaches through buffers and inverters."""
    connectivity = Connectivity(modules[module], library)
    name = instance if re.fullmatch(r"\w+", instance) else "\\" + instance
    if name not in connectivity.cells:
        raise CannotRun(f"no clock gate {instance} in module {module}")
    queue, seen, flops = [connectivity.net_of(name, "GCLK")], set(), []
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, place in connectivity.loads.get(net, []):
            if load == "port":
                continue
            info = library.cells.get(connectivity.cells[load][0]) or {}
            if (info.get("storage") or {}).get("kind") == "ff" and place == "CLK":
                flops.append(load)
            elif info and not info.get("storage") and liberty.through(info):
                queue.append(connectivity.net_of(load, liberty.through(info)[1]))
    return flops


def macro_reads(modules, library, top):
    """Read data outputs of every macro: (netlist path, RTL path, width)."""
    found = []
    for cell, name, _ in top.instances:
        inner = modules[cell].instances if cell in modules else [(cell, "", {})]
        for macro, child, _ in inner:
            if macro not in liberty.MACROS:
                continue
            for pin, info in library.cells[macro]["pins"].items():
                if info["direction"] != "output":
                    continue
                width = abs(info["span"][0] - info["span"][1]) + 1 if info.get("span") else 1
                path = f"{name}/{child}/{pin}" if child else f"{name}/{pin}"
                found.append((path, rtl_path(path), width))
    return found


def parse_stuck(stuck):
    match = re.fullmatch(r"(\w+):(\S+)=([01])", stuck)
    if not match:
        raise CannotRun(f"stuck enable {stuck!r} is not MODULE:INSTANCE=VALUE")
    return match.groups()


def stuck_copy(files, stuck, folder):
    """Copies of the netlists with one clock gate's functional enable tied: MODULE:INSTANCE=VALUE."""
    module, instance, value = parse_stuck(stuck)
    copies, found = [], 0
    for number, path in enumerate(files):
        text = path.read_text(errors="replace")
        block = re.search(rf"^module\s+{re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
        if block:
            name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
            statement = re.compile(rf"(\n\s*\w+\s+{name}\s*\()(.*?)(\);)", re.S)
            hits = list(statement.finditer(block[0]))
            if len(hits) == 1:
                pins, count = re.subn(r"\.ENA\s*\([^()]*\)", f".ENA(1'b{value})", hits[0][2])
                if count == 1:
                    found += 1
                    inner = block[0][:hits[0].start(2)] + pins + block[0][hits[0].end(2):]
                    text = text[:block.start()] + inner + text[block.end():]
        copy = folder / f"{number}_{path.name}"
        copy.write_text(text)
        copies.append(copy)
    if found != 1:
        raise CannotRun(f"clock gate {instance} with one ENA pin not found in module {module}")
    return copies, f"{module}/{instance} enable stuck at {value}"


def simulate(name, top, files, patterns, length, folder, watched, reads):
    """Unloads after each capture, and the watched enables and the macros' read data just before it."""
    folder.mkdir(parents=True, exist_ok=True)
    width = bench.width(top, "scan_in")
    words = scan_words(patterns, width, length)
    (folder / "patterns.mem").write_text("\n".join(word for load in words for word in load) + "\n")
    (folder / "inputs.mem").write_text("\n".join(pattern.setting or "0" for pattern in patterns) + "\n0\n")
    (folder / "capture_tb.sv").write_text(testbench(top, len(words), length, watched, reads))
    code, log = bench.simulate("capture_tb", [folder / "capture_tb.sv", *bench.model_files(), *files], folder,
                               timeout=TIMEOUT_S)
    rows = bench.lines_tagged(log, "SO")
    enables = bench.lines_tagged(log, "EN")
    read_data = bench.lines_tagged(log, "RD")
    if (code != 0 or "CAPTURE DONE" not in log or len(rows) != len(words) * length
            or len(enables) != (len(patterns) if watched else 0) or len(read_data) != (len(patterns) if reads else 0)):
        raise CannotRun(f"{name}: the capture simulation did not finish (exit {code}, {len(rows)} of "
                        f"{len(words) * length} cycles); see {common.show(folder / 'sim.log')}")
    unloads = [[None] * length for _ in words]
    for load, cycle, word in rows:
        unloads[int(load)][int(cycle)] = word
    return unloads[1:], [word for _, word in enables], [word for _, word in read_data]


def responses(unloads, chains, length):
    """Captured bits of every pattern and chain, scan_out side first; unload j of chain c shows its flop
    length(c) - j, counted from scan_in."""
    found = []
    for unload in unloads:
        found.append({chain.index: "".join(unload[cycle][len(unload[cycle]) - 1 - chain.output]
                                           for cycle in range(chain.flops)) for chain in chains})
    return found


def unchanged(words, chains, length, pattern):
    """What each chain would unload had the capture changed nothing."""
    load = words[pattern]
    return {chain.index: "".join(str(int(load[length - chain.flops + cycle][len(load[0]) - 1 - chain.index])
                                     ^ chain.parity) for cycle in range(chain.flops)) for chain in chains}


def flop_at(chain, cycle):
    flops = [name for kind, name in chain.trail if kind == "flop"]
    return flops[chain.flops - 1 - cycle]


def compare(expected, observed, chains):
    """Bits that differ where the reference is known, and the reference's unknown bits."""
    wrong, masked = [], 0
    for pattern, (want, seen) in enumerate(zip(expected, observed)):
        for chain in chains:
            for cycle, (bit, got) in enumerate(zip(want[chain.index], seen[chain.index])):
                if bit not in "01":
                    masked += 1
                elif got != bit:
                    wrong.append((pattern, chain, cycle, got))
    return wrong, masked


def rtl_path(name):
    """Hierarchical name of a flop's register in the RTL: the netlist's escaped names without the synthesis suffix."""
    return ".".join(re.sub(r"\$_\w+_$", "", part.lstrip("\\")) for part in name.split("/"))


def flops_of(chain):
    """Each flop of a chain from scan_in on, with the inversions from scan_in to its D side."""
    return [(name, (parity - 1) % 2) for (kind, name), parity in zip(chain.trail, chain.parities) if kind == "flop"]


def rtl_testbench(module, paths, patterns, reads):
    """Deposits every flop's load into the RTL, pulses the core clock once and reads the flops back. A netlist bit
    name keeps the declared index of a vector but one flat index for all dimensions of a packed array, so each
    register is written and read whole, bit by bit of its flat value, and cast back to its own type, which may be an
    enumeration."""
    bits = len(paths)
    values = {port: 1 for port in bench.RESETS_LOW} | {"scan_en": 0, "test_mode": 1}
    registers = {}
    for index, path in enumerate(paths):
        match = re.fullmatch(r"(.*)\[(\d+)\]", path)
        register, bit = (match[1], int(match[2])) if match else (path, None)
        registers.setdefault(register, []).append((bit, index))
    deposit, sample = [], []
    for register, members in registers.items():
        if members[0][0] is None:
            deposit.append(f"      u_dut.{register} = state[{members[0][1]}];")
            sample.append(f"      state[{members[0][1]}] = u_dut.{register};")
            continue
        place = (f"      base = $dimensions(u_dut.{register}) > 1 ? 0 : $right(u_dut.{register});\n"
                 f"      rising = $dimensions(u_dut.{register}) == 1 && $left(u_dut.{register}) < $right(u_dut.{register});")
        deposit += [f"      flat = u_dut.{register};", place]
        deposit += [f"      flat[rising ? base - {bit} : {bit} - base] = state[{index}];" for bit, index in members]
        deposit.append(f"      u_dut.{register} = type(u_dut.{register})'(flat);")
        sample += [f"      flat = u_dut.{register};", place]
        sample += [f"      state[{index}] = flat[rising ? base - {bit} : {bit} - base];" for bit, index in members]
    width = max([bit for members in registers.values() for bit, _ in members if bit is not None] + [0]) + 1
    inputs = free_inputs(module)
    input_width = sum(bench.width(module, port) for port in inputs)
    read_width = sum(size for _, _, size in reads)
    setting, top_bit = [], read_width - 1
    if inputs:
        setting.append(f"      {{{', '.join(inputs)}}} = settings[pattern];")
    if reads:
        setting.append("      read_word = read_words[pattern];")
    for _, path, size in reads:
        setting.append(f"      u_dut.{path} = read_word[{top_bit}:{top_bit - size + 1}];")
        top_bit -= size
    return f"""`timescale 1ns/1ps
module capture_rtl_tb;
{bench.declare(module)}
  reg [{bits - 1}:0] loads [0:{patterns - 1}];
  reg [{max(input_width, 1) - 1}:0] settings [0:{patterns - 1}];
  reg [{max(read_width, 1) - 1}:0] read_words [0:{patterns - 1}];
  reg [{max(read_width, 1) - 1}:0] read_word;
  reg [{bits - 1}:0] state;
  reg [{width - 1}:0] flat;
  integer base;
  reg rising;
  integer pattern;

  // The RTL's own assertions check functional sequences, which random states break.
  initial begin
    $assertoff;
    $readmemb("loads.mem", loads);
    $readmemb("inputs.mem", settings);
    $readmemb("reads.mem", read_words);
{chr(10).join(f"    {port} = 0;" for port in bench.CLOCKS if port in module.direction)}
{bench.inputs_at(module, values)}
    trst_n = 0;
    #20 trst_n = 1;
    repeat (4) begin
{chr(10).join(f"      #5 {port} = 1;" for port in bench.CLOCKS if port in module.direction)}
{chr(10).join(f"      #5 {port} = 0;" for port in bench.CLOCKS if port in module.direction)}
    end
    for (pattern = 0; pattern < {patterns}; pattern = pattern + 1) begin
      state = loads[pattern];
{chr(10).join(deposit)}
{chr(10).join(setting)}
      #5 clk = 1;
      #5 clk = 0;
      #5;
{chr(10).join(sample)}
      $display("RTL %0d %b", pattern, state);
    end
    $display("RTL DONE");
    $finish;
  end
endmodule
"""


def rtl_prediction(top, chains, patterns, length, rtl_root, folder, reads, read_data):
    """What the RTL captures from each load with its input values and the netlist's macro read data, as the chains
    would unload it; None where the RTL gives X."""
    config = rtl_root / "design.json"
    if not config.exists():
        raise CannotRun(f"no design.json under {rtl_root}")
    sources = [rtl_root / name for name in json.loads(config.read_text())["files"]]
    sources += sorted((rtl_root / "models").glob("*.v"))
    missing = [str(source) for source in sources if not source.exists()]
    if missing:
        raise CannotRun(f"RTL file missing: {missing[0]}")
    order = [(chain, position, name, before) for chain in chains
             for position, (name, before) in enumerate(flops_of(chain))]
    words = scan_words(patterns, bench.width(top, "scan_in"), length)
    lines = []
    for load in words[:-1]:
        bits = []
        for chain, position, _, before in order:
            entered = load[length - 1 - position][len(load[0]) - 1 - chain.index]
            bits.append(str(int(entered) ^ before))
        lines.append("".join(reversed(bits)))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "loads.mem").write_text("\n".join(lines) + "\n")
    (folder / "inputs.mem").write_text("\n".join(pattern.setting or "0" for pattern in patterns) + "\n")
    (folder / "reads.mem").write_text("\n".join(read_data or ["0"] * len(patterns)) + "\n")
    paths = [rtl_path(name) for _, _, name, _ in order]
    (folder / "capture_rtl_tb.sv").write_text(rtl_testbench(top, paths, len(patterns), reads))
    code, log = bench.simulate("capture_rtl_tb", [folder / "capture_rtl_tb.sv", *sources], folder, timeout=TIMEOUT_S)
    rows = bench.lines_tagged(log, "RTL")
    if code != 0 or "RTL DONE" not in log or len(rows) != len(patterns) + 1:
        raise CannotRun(f"the RTL capture did not finish (exit {code}); see {common.show(folder / 'sim.log')}")
    predicted = []
    for pattern in range(len(patterns)):
        state = rows[pattern][1][::-1]
        unload = {chain.index: [None] * chain.flops for chain in chains}
        for index, (chain, position, _, before) in enumerate(order):
            bit = state[index]
            if bit in "01":
                after = (chain.parity - before) % 2
                unload[chain.index][chain.flops - 1 - position] = str(int(bit) ^ after)
        predicted.append(unload)
    return predicted


def body(args, result):
    reference = [pathlib.Path(args.top or common.input_file("netlist", "slp_top")).resolve(),
                 pathlib.Path(args.part or common.input_file("netlist", "slp_part")).resolve()]
    under_test = [pathlib.Path(args.dut_top).resolve() if args.dut_top else reference[0],
                  pathlib.Path(args.dut_part).resolve() if args.dut_part else reference[1]]
    modules, library = design.load(*reference)
    if "slp_top" not in modules:
        raise CannotRun("no module slp_top in the netlists")
    top = modules["slp_top"]
    bench.check_ports(top, ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "trst_n"))
    width = bench.width(top, "scan_in")
    if width != args.chains:
        raise CannotRun(f"slp_top has {width} scan inputs, {args.chains} chains wanted")

    tracer = Tracer(modules, library)
    chains = []
    for index, bit in enumerate(top.bits("scan_in")[::-1]):
        chain = tracer.trace("slp_top", index, bit)
        if chain.problem or not chain.end:
            raise CannotRun(f"chain {index} can't be traced: {chain.problem or 'no end'}; the scan check tells more")
        chain.output = int(chain.end.split("[")[1].rstrip("]")) if "[" in chain.end else 0
        chains.append(chain)
    length = max(chain.flops for chain in chains)

    # PATTERNS
    directed = {} if args.no_directed else directed_places(DIRECTED, register_bits(chains), length)
    inputs = free_inputs(top)
    input_width = sum(bench.width(top, port) for port in inputs)
    patterns = make_patterns(width, length, args.random, directed, input_width, "slp_top-capture")
    names = [pattern.name for pattern in patterns]
    words = scan_words(patterns, width, length)
    captured_bits = sum(chain.flops for chain in chains) * len(names)
    result.say(f"{width} chains of {min(chain.flops for chain in chains)} to {length} flops, {len(names)} patterns "
               f"({', '.join(STRUCTURED)}, {len(directed)} directed and {args.random} random), {length} shift cycles "
               f"a load")
    for name, places in directed.items():
        result.say(f"  directed {name}: {len(places)} scan flops set ({', '.join(DIRECTED[name])})")
    result.say(f"  {input_width} input bits set by each pattern during its capture ({', '.join(inputs) or 'none'})")

    # CLOCK GATE UNDER TEST
    module, instance, _ = parse_stuck(args.stuck)
    if module not in modules:
        raise CannotRun(f"no module {module} in the netlists")
    gated = gated_flops(modules, library, module, instance)
    watched = gate_instances(modules, top, module, instance)
    if not gated or not watched:
        raise CannotRun(f"clock gate {module}/{instance} clocks no flop or has no instance under the top")
    registers = sorted({re.sub(r"\[\d+\]$", "", rtl_path(flop)) for flop in gated})
    result.say(f"{module}/{instance} clocks {len(gated)} flops ({', '.join(registers[:4])}"
               f"{', ...' if len(registers) > 4 else ''}), {len(watched)} instance(s) under the top")

    # FAULT-FREE REFERENCE
    folder = common.work_folder("capture")
    reads = macro_reads(modules, library, top)
    if args.rtl_root and not reads:
        raise CannotRun(f"no macro ({', '.join(liberty.MACROS)}) in the netlists to take the RTL's read data from")
    unloads, enables, read_data = simulate("reference", top, reference, patterns, length, folder / "reference",
                                           watched, reads)
    expected = responses(unloads, chains, length)
    unknown = sum(bits.count("x") + bits.count("z") for response in expected for bits in response.values())
    result.say(f"reference: {captured_bits} captured bits, {unknown} unknown ({100 * unknown / captured_bits:.2f}%), "
               "masked in every comparison")
    result.require(unknown < captured_bits, "reference: every captured bit is unknown")
    for pattern, name in enumerate(names):
        before = unchanged(words, chains, length, pattern)
        changed = sum(1 for chain in chains for got, was in zip(expected[pattern][chain.index], before[chain.index])
                      if got in "01" and got != was)
        result.say(f"  pattern {name:<12} capture changed {changed} of {sum(c.flops for c in chains)} flops")
        result.require(changed > 0, f"pattern {name}: the capture changed no flop")
    enabled = [names[pattern] for pattern, bits in enumerate(enables) if "1" in bits]
    result.say(f"{module}/{instance}: enable 1 in {len(enabled)} of {len(names)} patterns "
               f"({', '.join(enabled[:6])}{', ...' if len(enabled) > 6 else ''})")
    with open(folder / "expected.txt", "w") as stream:
        for pattern, name in enumerate(names):
            for chain in chains:
                stream.write(f"{name} {chain.index} {expected[pattern][chain.index]}\n")

    # RTL PREDICTION
    if args.rtl_root:
        predicted = rtl_prediction(top, chains, patterns, length, pathlib.Path(args.rtl_root).resolve(),
                                   folder / "rtl", reads, read_data)
        compared = masked = 0
        wrong = []
        for pattern, name in enumerate(names):
            for chain in chains:
                for cycle, want in enumerate(predicted[pattern][chain.index]):
                    got = expected[pattern][chain.index][cycle]
                    if want is None:
                        masked += 1
                    elif got not in "01":
                        masked += 1
                    else:
                        compared += 1
                        if got != want:
                            wrong.append((pattern, chain, cycle, got))
        result.say(f"RTL: read data of {len(reads)} macros set as the netlist had it before each capture")
        result.say(f"RTL: {compared} captured bits compared, {masked} unknown in the RTL or the netlist and left out")
        for pattern, chain, cycle, got in wrong[:5]:
            result.say(f"  pattern {names[pattern]}, chain {chain.index}, {flop_at(chain, cycle)}: netlist {got}, "
                       f"RTL {1 - int(got)}")
        result.require(compared > 0, "RTL: no captured bit is known in both")
        result.require(not wrong, f"the netlist captures {len(wrong)} bits otherwise than the RTL predicts, first "
                                  f"{flop_at(wrong[0][1], wrong[0][2])} in pattern {names[wrong[0][0]]}" if wrong else "")

    # NETLIST UNDER TEST
    if under_test != reference:
        unloads, _, _ = simulate("under test", top, under_test, patterns, length, folder / "under_test", watched, reads)
        wrong, _ = compare(expected, responses(unloads, chains, length), chains)
        for pattern, chain, cycle, got in wrong[:5]:
            result.say(f"  under test: pattern {names[pattern]}, chain {chain.index}, {flop_at(chain, cycle)} "
                       f"captured {got}")
        result.require(not wrong, f"captured response differs from the reference in {len(wrong)} bits, first "
                                  f"pattern {names[wrong[0][0]]} chain {wrong[0][1].index}" if wrong else "")
        if not wrong:
            result.say(f"under test: {' '.join(map(common.show, under_test))} captures as the reference")

    # STUCK CLOCK GATE
    stuck_folder = folder / "stuck"
    stuck_folder.mkdir(parents=True, exist_ok=True)
    copies, fault = stuck_copy(reference, args.stuck, stuck_folder)
    unloads, _, _ = simulate("stuck", top, copies, patterns, length, stuck_folder, watched, reads)
    wrong, _ = compare(expected, responses(unloads, chains, length), chains)
    flops = sorted({flop_at(chain, cycle) for _, chain, cycle, _ in wrong})
    seen = collections.Counter(names[pattern] for pattern, *_ in wrong)
    result.say(f"{fault}: {len(wrong)} captured bits differ, in {len(flops)} flops and {len(seen)} of {len(names)} "
               f"patterns ({', '.join(f'{name} {count}' for name, count in list(seen.items())[:6])}"
               f"{', ...' if len(seen) > 6 else ''})")
    for flop in flops[:5]:
        result.say(f"  {flop}")
    result.require(bool(wrong), f"{fault}: the captured response is unchanged, so the check can't see that fault "
                                f"(its enable is 1 in {len(enabled)} patterns)")


if __name__ == "__main__":
    parser = common.arguments("Scan capture on the top's final netlist against a fault-free reference run.")
    parser.add_argument("--top", help="the top's reference netlist, in place of the final one")
    parser.add_argument("--part", help="the partition's reference netlist, in place of the final one")
    parser.add_argument("--dut-top", help="a top netlist under test, compared with the reference")
    parser.add_argument("--dut-part", help="a partition netlist under test, compared with the reference")
    parser.add_argument("--stuck", default=STUCK, help="clock gate whose enable is tied, MODULE:INSTANCE=VALUE")
    parser.add_argument("--rtl-root", default=str(common.ROOT), help="folder with design.json, the RTL and models/ "
                                                                      "that predict the capture")
    parser.add_argument("--no-rtl", dest="rtl_root", action="store_const", const=None,
                        help="no RTL prediction, for netlists that have no RTL")
    parser.add_argument("--no-directed", action="store_true",
                        help="no directed loads, for netlists without the design's registers")
    parser.add_argument("--random", type=int, default=RANDOM_PATTERNS, help="random patterns")
    parser.add_argument("--chains", type=int, default=CHAINS, help="chains wanted")
    common.main("scan_capture", body, parser)
