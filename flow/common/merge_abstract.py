#!/usr/bin/env python3
"""Replace chosen layers' obstructions in a block abstract with those of another."""
import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="abstract whose obstructions are kept")
    parser.add_argument("--exact", required=True, help="abstract that gives the chosen layers")
    parser.add_argument("--layer", action="append", required=True, help="layer taken from --exact")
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

    section = []
    for layer, shapes in base_layers.items():
        if shapes:
            section.append(f"    LAYER {layer} ;\n")
            section.extend(shapes)
    with open(args.output, "w") as file:
        file.writelines(base[:start + 1] + section + base[end:])
    print(f"{args.output}: {sum(len(s) for s in base_layers.values())} obstruction shapes, "
          f"{', '.join(f'{layer} {len(base_layers[layer])}' for layer in args.layer)} taken as drawn")


if __name__ == "__main__":
    main()
