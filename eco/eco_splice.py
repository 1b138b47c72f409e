# Splice the ECO's routes into the edited layout

import argparse
import sys

from def_nets import join_entry, read_sections, split_entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    plan = {}
    for line in open(args.plan):
        words = line.split()
        plan[words[0]] = words[1]
    before, entries, after = read_sections(args.edited)
    _, routed_entries, _ = read_sections(args.routed)
    routed = {name: split_entry(text) for name, text in routed_entries}

    # Take the new routes of nets routed whole, and add each branch to the wires that its net keeps
    done = set()
    pieces = []
    for name, text in entries:
        kind = plan.get(name)
        if kind is None:
            pieces.append(text)
            continue
        _, connections, properties, routing = split_entry(text)
        source = name
        if source not in routed or (not routed[source][3] and len(connections) > 1):
            print(f"eco splice: FAIL, no route for {source} in {args.routed}")
            return 1
        added = routed[source][3]
        routing = added if kind in ("new", "reroute") else routing + added
        pieces.append(join_entry(name, connections, properties, routing))
        done.add(name)
        print(f"eco splice: {name} ({kind}), {len(added)} routing statements from the router")
    missing = set(plan) - done
    if missing:
        print(f"eco splice: FAIL, planned nets not in {args.edited}: {' '.join(sorted(missing))}")
        return 1
    with open(args.output, "w") as output:
        output.write(before)
        output.write(f"NETS {len(entries)} ;\n")
        output.writelines(pieces)
        output.write("END NETS\n")
        output.write(after)
    print(f"eco splice: {len(done)} nets changed, {len(entries) - len(done)} kept as routed, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
