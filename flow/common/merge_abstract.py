#!/usr/bin/env python3
"""Replace chosen layers' obstructions in a block abstract with those of another, write
each signal pin's own wiring on its track as part of the pin, and add the block's cuts
along its edges from its GDS."""
import argparse
import re
import sys


def obstructions(lines):
    """Return the OBS section's span and its shapes by layer."""
    start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words:
            if layer is None:
                raise ValueError(f"shape before any layer: {line.strip()}")
            layers[layer].append(line)
    return start, end, layers


def rect(line):
    return tuple(float(value) for value in line.split()[1:5])


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def fold_pins(head, layers):
    """Move the obstructions that continue a signal pin along its own track into the pin.

    The block's router reaches each edge pin along the pin's track, and the abstract would
    show that wire as an obstruction of no net on top of the pin. A top wire that ends on
    the pin then has the obstruction's corners beside its end (M5's end-of-line keep-out).
    Shapes that touch the pin, or a shape already taken, and lie within half a width of
    its track are the pin's own net, since no other net's metal can touch it."""
    pins = re.finditer(r"(?ms)^  PIN (\S+)\n(.*?)^  END \1\n", head)
    folded = 0
    pieces, last = [], 0
    for pin in pins:
        body = pin.group(2)
        if "USE SIGNAL" not in body:
            continue
        added = []
        for layer, shape in re.findall(r"LAYER (\S+) ;\s+(RECT [-\d. ]+;)", body):
            box = rect(shape)
            half = (box[2] - box[0]) / 2
            lane = (box[0] - half, box[2] + half)
            chain = [box]
            free = [line for line in layers.get(layer, [])
                    if rect(line)[0] >= lane[0] - 1e-6 and rect(line)[2] <= lane[1] + 1e-6]
            grown = True
            while grown:
                grown = False
                for line in list(free):
                    if any(touches(rect(line), other) for other in chain):
                        chain.append(rect(line))
                        free.remove(line)
                        layers[layer].remove(line)
                        added.append(f"      LAYER {layer} ;\n        RECT {' '.join(line.split()[1:5])} ;\n")
                        grown = True
        if added:
            folded += len(added)
            end = pin.start(2) + body.rindex("    END\n")
            pieces.append(head[last:end] + "".join(added))
            last = end
    return "".join(pieces) + head[last:], folded


def close_slivers(layers, drawn, limit=0.05):
    """Stretch small obstructions across gaps under limit to a large one of their layer.

    The interior of the abstract is closed by large shapes from 1 um inside the edges
    (the first of them can be as thin as 0.1 um where the closing is cut in strips),
    and a wire that ends a few nanometres short of that line leaves an end-of-line
    spacing to a shape that is not in the layout. A gap narrower than a wire and its
    two spacings carries nothing, so closing it costs the top no track."""
    stretched = 0
    for layer, lines in layers.items():
        if layer in drawn:
            continue
        boxes = [rect(line) for line in lines]
        large = [box for box in boxes if min(box[2] - box[0], box[3] - box[1]) >= 0.2
                 or (min(box[2] - box[0], box[3] - box[1]) >= 0.1 and max(box[2] - box[0], box[3] - box[1]) >= 1.0)]
        for index, box in enumerate(boxes):
            if box in large:
                continue
            grown = list(box)
            for other in large:
                if box[0] < other[2] and other[0] < box[2]:
                    if 0 < other[1] - box[3] < limit:
                        grown[3] = other[1]
                    if 0 < box[1] - other[3] < limit:
                        grown[1] = other[3]
                if box[1] < other[3] and other[1] < box[3]:
                    if 0 < other[0] - box[2] < limit:
                        grown[2] = other[0]
                    if 0 < box[0] - other[2] < limit:
                        grown[0] = other[2]
            if tuple(grown) != box:
                lines[index] = "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*grown)
                stretched += 1
    return stretched


def edge_cuts(gds, layers, band, size):
    """Every cut of the given layers (NAME=GDS_LAYER) that lies within band of the block's
    outline, as obstruction lines by layer.

    The top lands its vias on the pins, and the router keeps cut spacing only from cuts
    that it sees. The edge abstract draws no cut layer, so a top via could stand 33 nm
    from the block's own via on a pin track (V4.S.1-2-3)."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    outline = kdb.DBox(0, 0, *size)
    if (outline.enlarged(0.5, 0.5) & top.dbbox()) != top.dbbox():
        sys.exit(f"{gds} reaches beyond the abstract's outline {size}: another origin")
    inner = outline.enlarged(-band, -band)
    ring = kdb.Region(outline.to_itype(layout.dbu)) - kdb.Region(inner.to_itype(layout.dbu))
    found = {}
    for entry in layers:
        name, number = entry.split("=")
        index = layout.find_layer(int(number), 0)
        if index is None:
            sys.exit(f"cut layer {name} (GDS {number}) is not in {gds}")
        cuts = kdb.Region(top.begin_shapes_rec(index))
        if cuts.is_empty():
            sys.exit(f"cut layer {name} (GDS {number}) has no shape in {gds}")
        found[name] = []
        for box in sorted((cut.bbox() for cut in cuts.interacting(ring).each()),
                          key=lambda box: (box.left, box.bottom)):
            box = box.to_dtype(layout.dbu)
            found[name].append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(
                box.left, box.bottom, box.right, box.top))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="abstract whose obstructions are kept")
    parser.add_argument("--exact", required=True, help="abstract that gives the chosen layers")
    parser.add_argument("--layer", action="append", required=True, help="layer taken from --exact")
    parser.add_argument("--gds", help="the block's GDS, for its cuts along the edges")
    parser.add_argument("--cut", action="append", default=[], help="cut layer taken from --gds, NAME=GDS_LAYER")
    parser.add_argument("--band", type=float, default=1.2, help="width of the edge band for --cut, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        base = file.read().splitlines(keepends=True)
    with open(args.exact) as file:
        exact = file.read().splitlines(keepends=True)
    start, end, base_layers = obstructions(base)
    _, _, exact_layers = obstructions(exact)

    # PIN SHAPES
    # Both abstracts come from one database, so everything outside OBS must agree.
    if base[:start] != exact[:next(i for i, line in enumerate(exact) if line.strip() == "OBS")]:
        sys.exit("the two abstracts differ outside their obstructions")

    for layer in args.layer:
        if layer not in base_layers and layer not in exact_layers:
            sys.exit(f"layer {layer} has no obstruction in either abstract")
        base_layers[layer] = exact_layers.get(layer, [])

    header, folded = fold_pins("".join(base[:start]), base_layers)
    stretched = close_slivers(base_layers, args.layer)

    # CUTS ALONG THE EDGES
    if args.cut and not args.gds:
        sys.exit("--cut needs --gds")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", "".join(base[:start]), re.M)
    if args.cut and not size:
        sys.exit("no SIZE in the base abstract")
    cuts = edge_cuts(args.gds, args.cut, args.band, tuple(map(float, size.groups()))) if args.cut else {}
    for layer, shapes in cuts.items():
        base_layers.setdefault(layer, []).extend(shapes)

    section = []
    for layer, shapes in base_layers.items():
        if shapes:
            section.append(f"    LAYER {layer} ;\n")
            section.extend(shapes)
    with open(args.output, "w") as file:
        file.writelines([header] + base[start:start + 1] + section + base[end:])
    print(f"{args.output}: {sum(len(s) for s in base_layers.values())} obstruction shapes, "
          f"{', '.join(f'{layer} {len(base_layers[layer])}' for layer in args.layer)} taken as drawn, "
          f"{folded} written into the pins they continue, {stretched} stretched over slivers, "
          f"cuts within {args.band} um of the edges: "
          f"{', '.join(f'{layer} {len(shapes)}' for layer, shapes in cuts.items()) or 'none'}")


if __name__ == "__main__":
    main()
