# Register port nets by function

import argparse
import random
import re
import sys

sys.path.insert(0, "tests/scan")
from liberty_cells import Expression, children, read_groups  # noqa: E402

VECTORS = 4096
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_cells(path):
    """Give each combinational cell's outputs as Python expressions over its input pins."""
    cells = {}
    for cell in children(read_groups(path), "cell"):
        name = cell[1][0]
        functions = {}
        for pin in children(cell, "pin"):
            if pin[2].get("direction") == "output" and "function" in pin[2]:
                functions[pin[1][0]] = Expression(pin[2]["function"]).convert()
        sequential = children(cell, "ff") or children(cell, "latch") or children(cell, "statetable")
        cells[name] = None if sequential else functions
    return cells


def read_netlist(path):
    """Give the instances as (master, name, {pin: net}) and the assigns as {left: right}."""
    text = open(path).read()
    instances = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body + " ")}
        instances.append((master, name.strip(), pins))
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
    return instances, assigns


class Simulator:
    """Bit-parallel evaluation of the combinational nets, with every register output and port as a free input."""

    def __init__(self, cells, instances, assigns, biased):
        self.mask = (1 << VECTORS) - 1
        self.driver = {}
        self.values = {}
        self.biased = biased
        for master, name, pins in instances:
            functions = cells.get(master)
            for pin, net in pins.items():
                if functions and pin in functions:
                    self.driver[net] = (master, name, pins, functions[pin])
        self.assigns = assigns

    def free(self, net):
        """Give a net with no combinational driver random values, mostly zero for biased nets."""
        if any(re.search(pattern, net) for pattern in self.biased):
            value = 0
            for share in (0.5, 0.9):
                for _ in range(VECTORS // 2):
                    value = (value << 1) | (random.random() > share)
            return value
        return random.getrandbits(VECTORS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.assigns:
            result = self.value(self.assigns[net])
        elif net in self.driver:
            master, name, pins, function = self.driver[net]
            names = {pin: self.value(other) for pin, other in pins.items() if pin in function_pins(function)}
            result = evaluate(function, names) & self.mask
        else:
            result = self.free(net)
        self.values[net] = result
        return result


def function_pins(function):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))


def evaluate(function, values):
    expression = function.replace("~", " ~").replace("1'b1", "-1").replace("1'b0", "0")
    return eval(expression, {"__builtins__": {}}, values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    print(f"find nets: reading {args.liberty} and {args.netlist}", flush=True)
    cells = read_cells(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    print(f"find nets: {len(instances)} instances", flush=True)
    simulator = Simulator(cells, instances, assigns, [r"^cfg_wdata\["])
    mask = simulator.mask

    # Name the ports and register outputs that the reference functions read
    def port(name):
        return simulator.value(name)

    def register(pattern):
        found = [pins for master, name, pins in instances if re.fullmatch(pattern, name.lstrip("\\"))]
        if len(found) != 1:
            raise SystemExit(f"find nets: FAIL, {len(found)} registers match {pattern}")
        return found[0]

    address = [port(f"cfg_addr[{bit}]") for bit in range(4)]
    data = [port(f"cfg_wdata[{bit}]") for bit in range(32)]
    we = port("cfg_we")
    req = port("cfg_req")
    ack = simulator.value(register(r"u_config\.cfg_ack\$\S*")["Q"])
    wait = simulator.value(register(r"u_config\.write_wait\$\S*")["Q"])

    def address_is(number):
        result = mask
        for bit in range(4):
            result &= address[bit] if number >> bit & 1 else ~address[bit]
        return result & mask

    def zero(bits):
        result = mask
        for bit in bits:
            result &= ~data[bit]
        return result & mask

    def unsigned(bits):
        return [data[bit] for bit in bits]

    # Build the reference functions from the register port's RTL, bit-parallel
    request = req & ~ack & ~wait & mask
    length = sum(1 << bit for bit in range(11))
    values = [sum(((data[bit] >> vector) & 1) << bit for bit in range(11)) for vector in range(VECTORS)]
    length_ok = sum(1 << vector for vector, value in enumerate(values) if 256 <= value <= 1024)
    ranks = [sum(((data[bit] >> vector) & 1) << bit for bit in range(4)) for vector in range(VECTORS)]
    rank_ok = sum(1 << vector for vector, value in enumerate(ranks) if 1 <= value <= 8)
    in_range = (address_is(1) & length_ok) | (address_is(2) & rank_ok) | (~address_is(1) & ~address_is(2) & mask)
    references = {
        "value_in_range": in_range & mask,
        "address_threshold": address_is(3),
        "address_id": address_is(0),
        "read_id": request & ~we & address_is(0) & mask,
        "read_request": request & ~we & mask,
        "threshold_zero": zero(range(8)),
    }
    del length, unsigned

    # Compare every combinational net with the references and their complements
    nets = sorted(set(simulator.driver) | set(assigns))
    found = {name: [] for name in references}
    for net in nets:
        value = simulator.value(net)
        for name, reference in references.items():
            if value == reference:
                found[name].append((net, "true"))
            elif value == ~reference & mask:
                found[name].append((net, "complement"))

    # Find nets that are the NOR or OR of some of the threshold's data bits
    groups = []
    for net in nets:
        value = simulator.value(net)
        for polarity, test in (("zero", value), ("nonzero", ~value & mask)):
            if test == 0 or test == mask:
                continue
            bits = [bit for bit in range(32) if test & data[bit] == 0]
            if bits and zero(bits) == test and max(bits) < 11:
                groups.append((net, polarity, bits))

    # Give the data pins of the registers that the change reaches
    registers = {}
    for pattern in (r"u_config\.cfg_rdata\[0\]\$\S*", r"u_config\.cfg_rdata\[1\]\$\S*", r"u_config\.status\[4\]\$\S*",
                    r"u_config\.cfg_ack\$\S*", r"u_config\.write_wait\$\S*"):
        pins = register(pattern)
        registers[pattern.split("\\$")[0].replace("\\", "")] = pins["D"]

    with open(args.output, "w") as report:
        for name, matches in found.items():
            for net, polarity in matches:
                report.write(f"function {name} {polarity} {net}\n")
            print(f"find nets: {name}: {len(matches)} nets "
                  f"{' '.join(f'{net} ({polarity})' for net, polarity in matches[:6])}", flush=True)
        for net, polarity, bits in groups:
            report.write(f"data {polarity} {','.join(map(str, bits))} {net}\n")
        for name, net in registers.items():
            report.write(f"register {name} {net}\n")
            print(f"find nets: {name} data from {net}", flush=True)
    print(f"find nets: {len(groups)} nets that test some of cfg_wdata[10:0] for zero; all in {args.output}")


if __name__ == "__main__":
    main()
