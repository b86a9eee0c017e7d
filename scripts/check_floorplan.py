#!/usr/bin/env python3
"""Checks a placed level and the flow's settings against the floorplan and scan targets."""
import argparse
import pathlib
import re
import sys

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
CHAIN_LIMIT = 300
CHAIN_SPREAD = 2
CHANNEL_LIMIT = 12.0
CHAINS = {"part": 16, "top": 128}
TOP_LAYER = {"part": "M6", "top": "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
PART_PIN_LAYERS = {"M3", "M5"}
ALLOWED_ORIENTS = {"N", "S", "FN", "FS"}  # R0, R180, MY, MX
UPRIGHT = {"N", "FN"}
RESERVED_SHARE = 1.0 / 3.0
CHECKS = ["settings", "utilization", "macros", "halos", "pins", "reserved_m6", "layers", "channels", "chains"]


class Failure(Exception):
    pass


class Skip(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"] and not macros[name]["class"]:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return macros


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special": [], "routed": [], "rows": []}
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, rows, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * max(step_x, 1)) / units, y / units))
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        design["components"][words[1]] = {"master": words[2], "place": location}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pin = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL"}
        if layer and place:
            x, y = float(place.group(2)) / units, float(place.group(3)) / units
            box = [float(v) / units for v in layer.groups()[1:]]
            pin["box"] = (x + box[0], y + box[1], x + box[2], y + box[3])
        design["pins"][words[1]] = pin
    for entry in statements(text, "BLOCKAGES"):
        match = re.search(r"LAYER (\S+) .*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if match:
            design["blockages"].append((match.group(1), *(float(v) / units for v in match.groups()[1:])))
    for entry in statements(text, "SPECIALNETS"):
        net = entry.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) [^()]*\( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)", entry):
            layer, width = match.group(1), float(match.group(2)) / units
            coords = [match.group(3), match.group(4), match.group(5), match.group(6)]
            x0, y0 = float(coords[0]) / units, float(coords[1]) / units
            x1 = x0 if coords[2] == "*" else float(coords[2]) / units
            y1 = y0 if coords[3] == "*" else float(coords[3]) / units
            design["special"].append((net, layer, min(x0, x1), min(y0, y1) - width / 2, max(x0, x1), max(y0, y1) + width / 2))
    for entry in statements(text, "NETS"):
        words = entry.split()
        terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][words[1]] = terms
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) \( (\S+) (\S+)", entry):
            design["routed"].append((words[1], match.group(1), float(match.group(3)) / units if match.group(3) != "*" else None))
    return design


def read_settings(folder, level):
    values = {}
    for path in sorted(pathlib.Path(folder).glob(f"{level}_*.tcl")):
        for line in path.read_text().splitlines():
            match = re.match(r"set (\w+) (.+?)\s*(;#.*)?$", line)
            if not match:
                continue
            value = match.group(2)
            expression = re.fullmatch(r"\[expr \{([0-9.+\-*/ ()]+)\}\]", value)
            if expression:
                value = eval(expression.group(1), {"__builtins__": {}})
            values[match.group(1)] = value
    return values


# HELPERS
def box_of(component, lef):
    x, y, orient = component["place"]
    width, height = lef[component["master"]]["size"]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def blocks(design, lef):
    return {name: c for name, c in design["components"].items()
            if lef.get(c["master"], {}).get("class") == "BLOCK" and c["place"]}


# CHECKS
def check_settings(level, settings, design, lef, options):
    if level == "part":
        if not (settings.get("core_rows", "").isdigit() and settings.get("core_sites", "").isdigit()):
            raise Failure("the outline's rows and sites are not set")
        if set(settings["pin_layers"].strip("{}").split()) != PART_PIN_LAYERS:
            raise Failure(f"pin layers {settings['pin_layers']}, not M3 and M5")
        if abs(float(settings["reserved_share"]) - RESERVED_SHARE) > 1e-6:
            raise Failure(f"reserved M6 share {settings['reserved_share']}")
    else:
        if float(settings["channel_limit"]) > CHANNEL_LIMIT:
            raise Failure(f"channel limit {settings['channel_limit']} um over {CHANNEL_LIMIT}")
    if settings["max_layer"] != TOP_LAYER[level]:
        raise Failure(f"top routing layer {settings['max_layer']}, not {TOP_LAYER[level]}")
    if int(settings["chain_count"]) != CHAINS[level] or int(settings["chain_limit"]) > CHAIN_LIMIT:
        raise Failure(f"{settings['chain_count']} chains of at most {settings['chain_limit']}")
    return "settings hold the targets"


def check_utilization(level, settings, design, lef, options):
    if level == "top":
        raise Skip("not judged at the top, whose area is the partitions' and the spine's")
    start = options.start
    used = 0.0
    for component in start["components"].values():
        master = lef[component["master"]]
        if master["class"] in {"CORE WELLTAP", "ENDCAP", "CORE SPACER"} or component["master"].startswith("TAPCELL"):
            continue
        used += master["size"][0] * master["size"][1]
    margin = float(settings["core_margin"])
    die = start["die"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    utilization = used / core
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        raise Failure(f"starting utilization {utilization:.1%}, target {UTILIZATION:.0%}")
    return f"starting utilization {utilization:.1%} of a {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um die"


def check_macros(level, settings, design, lef, options):
    found = blocks(design, lef)
    if not found:
        raise Failure("no macro or block placed")
    for name, component in found.items():
        orient = component["place"][2]
        if orient not in ALLOWED_ORIENTS:
            raise Failure(f"{name} turned by 90 degrees ({orient})")
        if level == "part" and orient not in UPRIGHT:
            raise Failure(f"{name} not upright ({orient})")
        box = box_of(component, lef)
        die = design["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            raise Failure(f"{name} leaves the die")
        for other, placed in found.items():
            if other < name and overlaps(box, box_of(placed, lef)):
                raise Failure(f"{name} overlaps {other}")
    if level == "top":
        middle = (design["die"][1] + design["die"][3]) / 2
        for name, component in found.items():
            north = box_of(component, lef)[1] > middle
            if component["place"][2] != ("N" if north else "FS"):
                raise Failure(f"{name} in the {'north' if north else 'south'} row is {component['place'][2]}")
    return f"{len(found)} placed in {sorted({c['place'][2] for c in found.values()})}"


def check_halos(level, settings, design, lef, options):
    halo = float(settings["macro_halo"]) - 0.01
    for name, component in blocks(design, lef).items():
        box = box_of(component, lef)
        keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in design["rows"]:
            if overlaps(keep, (row[0], row[1], row[2], row[3] + 0.27)):
                raise Failure(f"a row runs within {halo + 0.01} um of {name}")
    return f"no row within {halo + 0.01:.1f} um of a macro"


def check_pins(level, settings, design, lef, options):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
    for name, pin in signal.items():
        if "box" not in pin:
            raise Failure(f"pin {name} is not placed")
        if level == "part":
            if pin["box"][1] > die[1] + 1e-6:
                raise Failure(f"pin {name} is not on the spine (south) edge")
            if pin["layer"] not in PART_PIN_LAYERS:
                raise Failure(f"pin {name} is on {pin['layer']}")
    if level == "top":
        width = die[2] - die[0]
        for name, pin in signal.items():
            centre = (pin["box"][0] + pin["box"][2]) / 2
            if name.startswith("s_axis") and centre > die[0] + width / 4:
                raise Failure(f"{name} is not at the west end")
            if name.startswith("m_axis") and centre < die[2] - width / 4:
                raise Failure(f"{name} is not at the east end")
            if re.match(r"(cfg_|tck|tms|tdi|tdo|trst_n)", name) and pin["box"][1] > die[1] + 1e-6:
                raise Failure(f"{name} is not on the south edge")
    return f"{len(signal)} signal pins where the plan puts them"


def check_reserved_m6(level, settings, design, lef, options):
    if level == "top":
        raise Skip("not judged at the top, which routes the spine there")
    die = design["die"]
    band = (die[0], die[1], die[2], die[1] + (die[3] - die[1]) * RESERVED_SHARE - 0.01)
    covered = [b for b in design["blockages"] if b[0] == "M6" and b[1] <= band[0] + 1e-6 and b[2] <= band[1] + 1e-6
               and b[3] >= band[2] - 1e-6 and b[4] >= band[3] - 0.1]
    if not covered:
        raise Failure("no M6 routing blockage over the pin-edge third")
    for net, layer, *box in design["special"]:
        if layer == "M6" and overlaps(box, band):
            raise Failure(f"{net} has an M6 strap in the reserved band")
    for net, layer, y in design["routed"]:
        if layer == "M6" and y is not None and y < band[3]:
            raise Failure(f"net {net} is wired on M6 in the reserved band")
    return f"M6 blocked and free up to {band[3]:.2f} um"


def check_layers(level, settings, design, lef, options):
    highest = int(TOP_LAYER[level][1:])
    for name, pin in design["pins"].items():
        if pin["use"] not in {"POWER", "GROUND"} and pin["layer"] and int(pin["layer"][1:]) > highest:
            raise Failure(f"pin {name} on {pin['layer']}, above {TOP_LAYER[level]}")
    for net, layer, y in design["routed"]:
        if layer.startswith("M") and int(layer[1:]) > highest:
            raise Failure(f"net {net} wired on {layer}")
    for net, layer, *box in design["special"]:
        if layer in SUPPLY_ONLY_LAYERS and net not in {"VDD", "VSS"}:
            raise Failure(f"{net} on {layer}, which carries power only")
        if level == "part" and layer.startswith("M") and int(layer[1:]) > highest:
            raise Failure(f"{net} strap on {layer} in the partition")
    return f"signals up to {TOP_LAYER[level]}"


def check_channels(level, settings, design, lef, options):
    if level == "part":
        raise Skip("not judged in the partition, which has no channels")
    found = blocks(design, lef)
    boxes = sorted((box_of(c, lef), name) for name, c in found.items() if c["master"] == settings["part_master"])
    widest = 0.0
    for box, name in boxes:
        right = [other for other, _ in boxes if other[0] >= box[2] - 1e-6 and overlaps(
            (box[0], box[1], other[2], box[3]), other)]
        if right:
            gap = min(other[0] for other in right) - box[2]
            widest = max(widest, gap)
            if gap > CHANNEL_LIMIT + 1e-6:
                raise Failure(f"channel of {gap:.2f} um east of {name}")
    return f"widest channel {widest:.2f} um"


# CHAINS
OUTPUTS = {"QN", "Q", "Y", "GCLK"}


def net_index(design):
    pins = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pins[(instance, pin)] = net
    return pins


def driver(design, net):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            port = design["pins"].get(pin)
            if port is not None:
                return ("PIN", pin)
        elif pin in OUTPUTS:
            return (instance, pin)
    return None


def clock_root(design, pins, instance):
    net = pins.get((instance, "CLK"))
    for _ in range(32):
        source = driver(design, net)
        if source is None:
            return net
        if source[0] == "PIN":
            return source[1]
        master = design["components"][source[0]]["master"]
        if master.startswith("ICG"):
            net = pins.get((source[0], "CLK"))
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = pins.get((source[0], "A"))
        else:
            return net
    return net


def first_stage(design, pins, instance, roots):
    net = pins.get((instance, "D"))
    for _ in range(8):
        source = driver(design, net)
        if source is None or source[0] == "PIN":
            return False
        master = design["components"][source[0]]["master"]
        if re.match(r"(SDF|DFF)", master):
            return root_of(design, pins, source[0], roots) != root_of(design, pins, instance, roots)
        if not re.match(r"(BUF|HB|INV)", master):
            return False
        net = pins.get((source[0], "A"))
    return False


def root_of(design, pins, instance, roots):
    if instance not in roots:
        roots[instance] = clock_root(design, pins, instance)
    return roots[instance]


def is_chain_pin(design, instance, pin):
    if instance == "PIN":
        return pin.startswith("scan_out")
    master = design["components"][instance]["master"]
    return pin == "SI" or (pin == "D" and re.match(r"D[LH]Lx", master)) or pin.startswith("scan_in[")


# Repair may put buffers on a chain; they are looked through where no scan input
# sits on the net itself.
def next_elements(design, pins, net, depth=4):
    direct = [(i, p) for i, p in design["nets"].get(net, []) if is_chain_pin(design, i, p)]
    if direct or depth == 0:
        return direct
    found = []
    for instance, pin in design["nets"].get(net, []):
        if instance != "PIN" and pin == "A" and re.match(r"(BUF|HB)", design["components"][instance]["master"]):
            found += next_elements(design, pins, pins.get((instance, "Y")), depth - 1)
    return found


def trace_chains(design, count, part_lengths=None):
    pins = net_index(design)
    roots = {}
    lengths = []
    for chain in range(count):
        net = pins.get(("PIN", f"scan_in[{chain}]"))
        elements = []
        for _ in range(2000):
            if net is None:
                raise Failure(f"chain {chain} is broken after {len(elements)} elements")
            following = next_elements(design, pins, net)
            if len(following) != 1:
                raise Failure(f"chain {chain} reaches {len(following)} next elements on net {net}")
            instance, pin = following[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends at {pin}")
                break
            if pin.startswith("scan_in["):
                index = int(pin[8:-1])
                elements.append(("part", instance, index))
                net = pins.get((instance, f"scan_out[{index}]"))
            elif pin == "SI":
                elements.append(("flop", instance))
                net = pins.get((instance, "QN"))
            else:
                elements.append(("latch", instance))
                net = pins.get((instance, "Q"))
        else:
            raise Failure(f"chain {chain} does not end")

        # Lockups: between trees and before a partition. A chain ends on a flop
        # or a buffer, because a latch before the scan output launches on the
        # falling edge and leaves nothing of the port's budget.
        flops = [e for e in elements if e[0] == "flop"]
        for before, after in zip(elements, elements[1:]):
            if before[0] == "flop" and after[0] == "flop" and \
                    root_of(design, pins, before[1], roots) != root_of(design, pins, after[1], roots):
                raise Failure(f"chain {chain} crosses from {before[1]} to {after[1]} without a lockup latch")
            if before[0] == "flop" and after[0] == "part":
                raise Failure(f"chain {chain} enters {after[1]} without a lockup latch")
        if elements and elements[-1][0] == "latch":
            raise Failure(f"chain {chain} ends on the lockup latch {elements[-1][1]} before its scan output")
        if flops:
            last = flops[-1][1]
            if first_stage(design, pins, last, roots):
                raise Failure(f"chain {chain} ends on the synchronizer first stage {last}")
        length = len(flops) + sum(part_lengths[e[2]] for e in elements if e[0] == "part")
        lengths.append(length)
    return lengths


def check_chains(level, settings, design, lef, options):
    part_lengths = None
    if level == "top":
        part_lengths = trace_chains(options.part, CHAINS["part"])
    lengths = trace_chains(design, CHAINS[level], part_lengths)
    if max(lengths) > CHAIN_LIMIT:
        raise Failure(f"a chain of {max(lengths)} flops, over {CHAIN_LIMIT}")
    if max(lengths) - min(lengths) > CHAIN_SPREAD:
        raise Failure(f"chains from {min(lengths)} to {max(lengths)} flops, more than {CHAIN_SPREAD} apart")
    return f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--def", dest="def_file", required=True, help="placed and stitched DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--part-def", help="the partition's stitched DEF, for its chains (top only)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(CHECKS))
    options = parser.parse_args()
    chosen = options.only.split(",") if options.only else CHECKS
    unknown = set(chosen) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {sorted(unknown)}")
    if "utilization" in chosen and options.level == "part" and not options.floorplan:
        parser.error("--floorplan is needed for the utilization check")
    if "chains" in chosen and options.level == "top" and not options.part_def:
        parser.error("--part-def is needed for the top's chains")

    lef = read_lef(options.lef)
    design = read_def(options.def_file)
    options.start = read_def(options.floorplan) if options.floorplan else None
    options.part = read_def(options.part_def) if options.part_def else None
    settings = read_settings(options.settings, options.level)
    missing = {c["master"] for c in design["components"].values()} - set(lef)
    if missing:
        print(f"ERROR no LEF for {sorted(missing)[:5]}")
        return 2

    failed = 0
    for name in chosen:
        try:
            result = globals()[f"check_{name}"](options.level, settings, design, lef, options)
            print(f"PASS {name}: {result}")
        except Skip as skip:
            print(f"SKIP {name}: {skip}")
        except Failure as failure:
            print(f"FAIL {name}: {failure}")
            failed += 1
        except (KeyError, ValueError, TypeError, AttributeError) as error:
            print(f"ERROR {name}: could not be judged ({type(error).__name__}: {error})")
            failed += 1
    print(f"{options.level}: {failed} of {len(chosen)} checks fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
