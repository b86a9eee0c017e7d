import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--lyt", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF paths of the technology file count from the DEF's folder, and a missing
    # LEF only warns, so they are replaced by the absolute paths given here.
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    return options


def macros(lefs):
    names = set()
    for path in lefs:
        with open(path) as lef:
            names.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    args = arguments()
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.lyt, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # The DEF reader draws each LEF macro as its abstract. Every such cell is emptied
    # here and filled from the cells' GDS. Via cells are no macros and stay as the DEF
    # made them.
    blocks = dict(entry.split("=", 1) for entry in args.block)
    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, (library, cell.cell_index()))
    empty = re.compile(args.empty) if args.empty else None
    masters = sorted({layout.cell(index).name for index in top.each_child_cell()} & macros(args.lef))
    missing = []
    for name in masters:
        cell = layout.cell(name)
        if name in blocks:
            cell.clear()
            block = db.Layout()
            block.read(blocks[name])
            if block.cell(name) is None:
                sys.exit(f"{blocks[name]} has no cell {name}")
            # copy_tree brings the block's own cells under new names where the top
            # holds the same ones, so the block stays exactly as it was streamed.
            cell.copy_tree(block.cell(name))
        elif name in libraries:
            library, index = libraries[name]
            cell.clear()
            cell.copy_tree(library.cell(index))
        elif empty and empty.fullmatch(name):
            cell.clear()
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Only the design's tree is written, with its top cell at the root.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Without dates in the headers, equal layouts give equal files, so a check that
    # finds a block's run by the digest of its GDS finds it after a rebuild too.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"wrote {args.output}: {len(masters)} masters, {len(blocks)} blocks")


if __name__ == "__main__":
    main()
