# Layers of nets in a routed DEF

import argparse
import sys

from def_nets import read_sections, split_entry, statement_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    # List each asked net's metal and cut layers, with its pin count
    _, entries, _ = read_sections(args.def_file)
    wanted = set(args.nets)
    found = {}
    for name, text in entries:
        if name not in wanted:
            continue
        _, connections, _, routing = split_entry(text)
        layers = set()
        for statement in routing:
            layers |= statement_layers(statement)
        found[name] = (len(connections), sorted(layers, key=lambda layer: (layer.startswith("Top"), layer[-1], layer)))
    missing = wanted - set(found)
    if missing:
        print(f"net layers: FAIL, not in {args.def_file}: {' '.join(sorted(missing))}")
        return 1
    with open(args.output, "w") as report:
        for name in args.nets:
            pins, layers = found[name]
            report.write(f"{name} {pins} {' '.join(layers)}\n")
            print(f"net layers: {name}, {pins} pins, {' '.join(layers) if layers else 'no wires'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
