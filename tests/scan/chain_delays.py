# Scan chain delays

import re
import sys

from liberty_cells import children, read_groups

INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)')


def fail(message):
    sys.stderr.write(f'scan chains: FAIL, {message}\n')
    sys.exit(1)


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip('\\')
        pins = {pin: net.lstrip('\\') for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
    return instances


def output_pins(library):
    """Map each cell to its output pins and their functions."""
    outputs = {}
    for cell in children(library, 'cell'):
        for pin in children(cell, 'pin'):
            if pin[2].get('direction', '').strip('"') == 'output':
                outputs.setdefault(cell[1][0], {})[pin[1][0]] = pin[2].get('function', '').strip('"').replace(' ', '')
    return outputs


def clock_root(net, drivers, outputs):
    """Follow a clock net back through buffers and inverters to the gate or port that starts it."""
    inverted = False
    while net in drivers:
        cell, pins, pin = drivers[net]
        function = outputs[cell][pin]
        follow = re.fullmatch(r'(!?)\(?(\w+)\)?', function)
        if not follow or follow.group(2) not in pins:
            break
        inverted ^= bool(follow.group(1))
        net = pins[follow.group(2)]
    return net, inverted


def storage_kind(library, cell):
    """Return ('ff', clock pin) or ('latch', gate pin, transparent level) of a storage cell."""
    groups = {group[1][0]: group for group in children(library, 'cell')}
    if cell not in groups:
        fail(f'{cell} is not in the library')
    for group in children(groups[cell], 'ff'):
        return ('ff', group[2]['clocked_on'].strip('"'))
    for group in children(groups[cell], 'latch'):
        enable = group[2]['enable'].strip('"').replace(' ', '')
        match = re.fullmatch(r"(!?)(\w+)('?)", enable)
        if not match:
            fail(f'{cell} has the enable {enable}, which is not a single pin')
        low = bool(match.group(1)) != bool(match.group(3))
        return ('latch', match.group(2), 'low' if low else 'high')
    fail(f'{cell} is neither a flop nor a latch')


def main():
    chains_path, netlist_path, liberty_path = sys.argv[1:4]
    library = read_groups(liberty_path)
    instances = read_instances(netlist_path)
    outputs = output_pins(library)
    drivers = {}
    for cell, pins in instances.values():
        for pin in outputs.get(cell, {}):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins, pin)
    kinds = {}
    arguments = []

    # Read the chains in shift order
    with open(chains_path) as handle:
        chains = [line.split() for line in handle if line.startswith('chain ')]
    if not chains:
        fail(f'{chains_path} lists no chain')

    # Count the cycles of each chain, a flop one and a lockup latch none
    for fields in chains:
        chain = int(fields[1])
        names = [name.replace('\\', '') for name in fields[4:]]
        flops = 0
        latches = []
        previous = None
        for name in names:
            if name not in instances:
                fail(f'chain {chain}: {name} is not in the netlist')
            cell, pins = instances[name]
            kind = kinds.setdefault(cell, storage_kind(library, cell))
            if kind[0] == 'ff':
                flops += 1
                previous = (name, cell, pins, kind)
                continue

            # A latch adds no cycle only if it is open while its launching flop's clock is low
            if previous is None:
                fail(f'chain {chain}: latch {name} has no flop before it')
            launch_name, launch_cell, launch_pins, launch_kind = previous
            if kind[2] != 'low':
                fail(f'chain {chain}: latch {name} ({cell}) is open while its gate is high')
            gate = clock_root(pins.get(kind[1]), drivers, outputs)
            launch = clock_root(launch_pins.get(launch_kind[1]), drivers, outputs)
            if gate != launch:
                fail(f'chain {chain}: latch {name} is gated from {gate}, '
                     f'but {launch_name} is clocked from {launch}')
            if pins.get('D') != launch_pins.get('Q'):
                fail(f'chain {chain}: latch {name} does not take {launch_name}')
            latches.append(f'{name} ({cell}, open while {kind[1]} is low, gated from {gate[0]})')

        note = f', lockup {", ".join(latches)} adds no cycle' if latches else ''
        print(f'scan chains: chain {chain}, {flops} flops, delay {flops} cycles{note}')
        arguments.append(f'+chain_delay_{chain}={flops}')

    # Write the delays as arguments for the bench
    print(f'scan chains: {len(chains)} chains', file=sys.stderr)
    with open(sys.argv[4], 'w') as handle:
        handle.write(' '.join(arguments) + '\n')


if __name__ == '__main__':
    main()
