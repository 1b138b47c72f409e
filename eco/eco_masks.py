# Masks that an ECO changes

import argparse
import sys
from collections import Counter

from def_nets import read_sections, split_entry, statement_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Compare each net's routing statements between the start and the final layout
    _, start_entries, _ = read_sections(args.start)
    _, final_entries, _ = read_sections(args.final)
    start = {name: split_entry(text) for name, text in start_entries}
    final = {name: split_entry(text) for name, text in final_entries}
    removed = Counter()
    added = Counter()
    changed = []
    for name in sorted(set(start) | set(final)):
        before = Counter(start[name][3]) if name in start else Counter()
        after = Counter(final[name][3]) if name in final else Counter()
        connections_changed = name not in start or name not in final or \
            sorted(start[name][1]) != sorted(final[name][1])
        if before == after and not connections_changed:
            continue
        changed.append(name)
        for statement, count in (before - after).items():
            for layer in statement_layers(statement):
                removed[layer] += count
        for statement, count in (after - before).items():
            for layer in statement_layers(statement):
                added[layer] += count
    masks = sorted(set(removed) | set(added), key=lambda layer: (layer.startswith("Top"), layer[-1], layer))
    with open(args.output, "w") as report:
        report.write("layer      statements removed  statements added\n")
        for layer in masks:
            report.write(f"{layer:<10} {removed[layer]:>18}  {added[layer]:>16}\n")
    print(f"eco masks: {len(changed)} nets changed; masks that change: {' '.join(masks) if masks else 'none'}")
    for layer in masks:
        print(f"eco masks: {layer}, {removed[layer]} routing statements removed, {added[layer]} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
