#!/usr/bin/env python3
import argparse
import csv
import io
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from checks import common, design  # noqa: E402
from checks.chains import Tracer, tree_name  # noqa: E402
from checks.common import CannotRun  # noqa: E402


def pins(path):
    """Edge and position of every pin, from the pin order file."""
    if not path.exists():
        raise CannotRun(f"{common.show(path)} not found; make pins writes it")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    return {row["pin"]: row for row in csv.DictReader(lines)}


def main():
    parser = argparse.ArgumentParser(description="Every scan chain of the top's final netlist with its ports and length.")
    parser.add_argument("--out", default="doc/pins/slp_top_chains.csv")
    parser.add_argument("--pins", default="doc/pins/slp_top_pins.csv")
    parser.add_argument("--compare", action="store_true",
                        help="compare the table with the one in --out, and write nothing")
    args = parser.parse_args()
    try:
        files = [common.input_file("netlist", "slp_top"), common.input_file("netlist", "slp_part")]
        modules, library = design.load(*files)
        placed = pins(ROOT / args.pins)
        tracer = Tracer(modules, library)
        top = modules["slp_top"]
        rows = []
        for index, bit in enumerate(top.bits("scan_in")[::-1]):
            chain = tracer.trace("slp_top", index, bit)
            if chain.problem or not chain.end:
                raise CannotRun(f"chain {index}: {chain.problem or 'no end'}")
            trees = []
            for tree in chain.trees:
                if not trees or trees[-1] != tree_name(tree):
                    trees.append(tree_name(tree))
            top_flops = sum(1 for kind, name in chain.trail if kind == "flop" and not name.startswith("u_part"))
            start, end = placed[f"scan_in[{index}]"], placed[chain.end]
            rows.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": chain.end, "flops": chain.flops,
                         "top_flops": top_flops, "partition_flops": chain.flops - top_flops,
                         "lockup_latches": chain.latches, "partition": ",".join(chain.partitions),
                         "inverting": chain.parity, "trees": " > ".join(trees),
                         "scan_in_edge": start["edge"], "scan_in_x_um": start["x_um"],
                         "scan_out_edge": end["edge"], "scan_out_x_um": end["x_um"]})
    except CannotRun as reason:
        print(f"scan chains: {reason}", file=sys.stderr)
        return 2
    stream = io.StringIO()
    stream.write(f"# slp_top scan chains, written by scripts/scan_chains.py from {common.show(files[0])} and "
                 f"{common.show(files[1])}, with pin positions from {args.pins}\n")
    writer = csv.DictWriter(stream, list(rows[0]), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    out = ROOT / args.out
    lengths = [row["flops"] for row in rows]
    if args.compare:
        if not out.exists():
            print(f"scan chains: {common.show(out)} not found", file=sys.stderr)
            return 1
        kept = out.read_text().splitlines()
        built = stream.getvalue().splitlines()
        differ = [line for line in range(max(len(kept), len(built)))
                  if line >= len(kept) or line >= len(built) or kept[line] != built[line]]
        if differ:
            print(f"scan chains: {common.show(out)} differs from the final netlists in {len(differ)} lines; "
                  f"make pins writes it", file=sys.stderr)
            for line in differ[:4]:
                print(f"  line {line + 1}: kept   {kept[line] if line < len(kept) else '(none)'}", file=sys.stderr)
                print(f"  line {line + 1}: netlist {built[line] if line < len(built) else '(none)'}", file=sys.stderr)
            return 1
        print(f"{len(rows)} chains of {min(lengths)} to {max(lengths)} flops, as in {common.show(out)}")
        return 0
    out.write_text(stream.getvalue())
    print(f"{len(rows)} chains of {min(lengths)} to {max(lengths)} flops into {common.show(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
