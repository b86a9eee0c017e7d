import gzip
import json
import os
import re

from checks.common import CannotRun, PLATFORM, ROOT, cache_folder, run

NLDM = f"{PLATFORM}/lib/NLDM"
GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
          ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram7_256x32", "fakeregfile_64x64")

_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
_SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def library_files(corner):
    """The kit's Liberty of every flavour at one corner (SS, TT or FF), then the macros'."""
    files = [f"{NLDM}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{end}"
             for vt in FLAVOURS.values() for group, end in GROUPS]
    files += [f"{NLDM}/{name}.lib" for name in MACROS]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise CannotRun(f"Liberty missing: {missing[0]}")
    return files


def _lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        yield from stream


def read(path):
    """Cells of one Liberty file: pins with direction and function, and the storage group."""
    cells, types, stack, cell, pin, kind_type = {}, {}, [], None, None, None
    for line in _lines(path):
        opened = _GROUP.match(line)
        if opened:
            kind, name = opened[1], opened[2].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name.strip(), {"pins": {}, "storage": None, "area": 0.0})
            elif kind == "type" and len(stack) == 2:
                kind_type = types.setdefault(name.strip(), {})
            elif cell is not None and kind in ("pin", "pg_pin", "bus") and len(stack) == 3:
                pin = cell["pins"].setdefault(name.strip(), {"direction": None, "function": None, "supply": kind == "pg_pin"})
            elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                if (cell["storage"] or {}).get("kind") != "clock_gate":
                    cell["storage"] = {"kind": kind}
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        if "}" in line and "{" not in line:
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "pg_pin", "bus"):
                        pin = None
                    elif kind == "type":
                        kind_type = None
            continue
        simple = _SIMPLE.match(line)
        if not simple:
            continue
        key, value = simple.groups()
        depth = len(stack)
        if kind_type is not None and key in ("bit_from", "bit_to"):
            kind_type[key] = int(value)
            continue
        if cell is None:
            continue
        if depth == 2 and key == "area":
            cell["area"] = float(value)
        elif depth == 2 and key == "clock_gating_integrated_cell":
            cell["storage"] = {"kind": "clock_gate", "style": value}
        elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
            pin["function" if key == "state_function" else key] = value.strip()
        elif depth == 3 and pin is not None and key == "bus_type":
            span = types.get(value.strip(), {})
            pin["span"] = [span.get("bit_from"), span.get("bit_to")]
        elif depth == 3 and pin is not None and key.startswith("clock_gate_") and key.endswith("_pin"):
            pin["role"] = key[len("clock_gate_"):-len("_pin")]
        elif depth == 3 and cell["storage"] is not None and key in ("clocked_on", "next_state", "enable", "data_in"):
            cell["storage"][key] = value.strip()
    return cells


def cells(corner="SS"):
    """All cells of the corner's libraries, cached under the work folder."""
    files = library_files(corner)
    stamp = [[name, os.path.getmtime(name)] for name in files]
    cache = cache_folder() / f"cells_{corner}.json"
    if cache.exists():
        saved = json.loads(cache.read_text())
        if saved["stamp"] == stamp:
            return saved["cells"]
    found = {}
    for name in files:
        found.update(read(name))
    if not found:
        raise CannotRun("no cell read from the kit's Liberty")
    cache.write_text(json.dumps({"stamp": stamp, "cells": found}))
    return found


def flavour(cell_name):
    """Threshold flavour of a kit cell (L, R, SL), or None for macros and own cells."""
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell_name)
    return match[1] if match else None


def outputs(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]


def inputs(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "input" and not pin["supply"]]


def through(cell):
    """For a buffer or an inverter: (input pin, output pin, inverts). None for any other cell."""
    ins, outs = inputs(cell), outputs(cell)
    if cell["storage"] or len(ins) != 1 or len(outs) != 1:
        return None
    function = (cell["pins"][outs[0]]["function"] or "").replace(" ", "").strip("()")
    if function == ins[0]:
        return ins[0], outs[0], False
    if function in (f"!{ins[0]}", f"{ins[0]}'", f"!({ins[0]})"):
        return ins[0], outs[0], True
    return None


def models(corner="SS"):
    """Verilog models of the kit's cells made from Liberty, with own models of the clock gates."""
    folder = cache_folder() / "models"
    folder.mkdir(exist_ok=True)
    target = folder / f"cells_{corner}.v"
    files = [name for name in library_files(corner) if "fake" not in name]
    if target.exists() and target.stat().st_mtime > max(os.path.getmtime(name) for name in files):
        return target
    plain = []
    for name in files:
        copy = folder / os.path.basename(name).replace(".gz", "")
        if not copy.exists():
            copy.write_text("".join(_lines(name)))
        plain.append(str(copy))
    script = "; ".join(f"read_liberty -ignore_miss_func {name}" for name in plain)
    script += f"; write_verilog -noattr {folder}/liberty_{corner}.v"
    run(["yosys", "-q", "-p", script], folder / f"models_{corner}.log", timeout=600)
    gates = [name for name, cell in cells(corner).items() if (cell["storage"] or {}).get("kind") == "clock_gate"]
    text = (folder / f"liberty_{corner}.v").read_text()
    # Liberty gives the clock gates only a state table, which the reader leaves empty.
    for name in gates:
        text = re.sub(rf"module {name}\(.*?endmodule\n", "", text, flags=re.S)
        text += clock_gate_model(name)
    # Taps, fillers and decaps have no Liberty cell, and a netlist written from a layout may still hold them.
    from checks import layout
    for name in sorted(set(layout.lef_sizes(*layout.KIT_LEFS)) - set(cells(corner))):
        text += f"\nmodule {name};\nendmodule\n"
    target.write_text(text)
    return target


def clock_gate_model(name):
    return f"""
module {name}(CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg open_latch;
  always @*
    if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""


def macro_model_files():
    files = [ROOT / "models" / f"{name}.v" for name in MACROS]
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        raise CannotRun(f"macro model missing: {missing[0]}")
    return files
