#!/usr/bin/env python3
# Floor ECO edits from the patched netlist

import argparse
import random
import re
import sys

from netlist import Netlist, liberty_functions, liberty_outputs

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CLOCK_PINS = {"CLK"}


def is_register(cell):
    return "_df" in cell or "_sdf" in cell or "_dll" in cell or "_dlh" in cell


def is_gate(cell):
    return "lgcp" in cell


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_")


def tcl_name(name):
    """A net or cell name as the database keeps it, brackets escaped, in braces."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


class Signature:
    """Identity of every net by its values over random leaf values, shared between netlists.

    Leaves are register outputs by name, ports, SRAM outputs and constants. A net whose values are nearly
    constant over the patterns says little, so it keeps a structural identity instead."""

    def __init__(self, functions, width=4096):
        self.functions = {key: compile(text, key[0], "eval") for key, text in functions.items()}
        self.width = width
        self.mask = (1 << width) - 1
        self.leaves = {}
        self.table = {}
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(repr(key)).getrandbits(self.width)
        return self.leaves[key]

    def identify(self, netlist):
        values = {}
        ids = {}
        for net in list(netlist.drivers) + list(netlist.loads):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                inputs = self.inputs(netlist, top)
                pending = [n for n in inputs.values() if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                values[top], ids[top] = self.evaluate(netlist, top, {p: values[n] for p, n in inputs.items()},
                                                      {p: ids[n] for p, n in inputs.items()})
                stack.pop()
        self.values[id(netlist)] = values
        return ids

    def inputs(self, netlist, net):
        driver = netlist.drivers.get(net)
        if net.startswith("<const") or driver is None or driver[0] == "<port>":
            return {}
        inst = driver[0]
        cell = netlist.cells[inst]
        if cell == SRAM or is_register(cell) or cell.startswith("sg13g2_tie"):
            return {}
        return {p: nets[0] for p, nets in netlist.pins[inst].items()
                if p not in netlist.outputs.get(cell, ()) and nets[0] is not None}

    def evaluate(self, netlist, net, values, ids):
        driver = netlist.drivers.get(net)
        if net.startswith("<const"):
            value = self.mask if net[6] == "1" else 0
            return value, ("const", net[6])
        if driver is None:
            key = ("undriven", net)
            return self.leaf(key), key
        inst, pin, bit = driver
        if inst == "<port>":
            key = ("port", net)
            return self.leaf(key), key
        cell = netlist.cells[inst]
        if cell.startswith("sg13g2_tie"):
            one = "tiehi" in cell
            return (self.mask if one else 0), ("const", "1" if one else "0")
        if cell == SRAM or is_register(cell):
            key = ("state", inst, pin, bit)
            return self.leaf(key), key
        if is_gate(cell):
            key = ("gate", ids["CLK"], ids["GATE"], ids.get("SCE"))
            return self.leaf(key), key
        function = self.functions.get((cell, pin))
        if function is None:
            raise ValueError(f"cell {cell} has no function for pin {pin}")
        value = eval(function, {}, values) & self.mask
        ones = bin(value).count("1")
        if 64 <= ones <= self.width - 64:
            return value, ("values", value)
        return value, (cell, pin, tuple(sorted(ids.items())))


class Patch:
    """Copy the changed registers' fan-in cones, reusing the nets that the routed database already has."""

    def __init__(self, before, after, routed, functions):
        self.before = before
        self.after = after
        self.routed = routed
        signature = Signature(functions)
        self.signature = signature
        self.before_ids = signature.identify(before)
        self.after_ids = signature.identify(after)
        self.old_nets = {}
        for net, ident in self.before_ids.items():
            if net in routed.drivers or net in routed.loads:
                self.old_nets.setdefault(ident, []).append(net)
        self.refs = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.reused = set()

    def ref(self, net):
        """A reference to the net in the database, copying its driver where it has no equal there."""
        if net in self.refs:
            return self.refs[net]
        if net.startswith("<const"):
            ref = ("const", net[6])
        else:
            ident = self.after_ids[net]
            candidates = self.old_nets.get(ident, [])
            inst, pin, bit = self.after.drivers.get(net, (None, None, None))
            cell = self.after.cells.get(inst)
            if cell and (cell.startswith("sg13g2_tie")):
                ref = ("const", "1" if "tiehi" in cell else "0")
            elif inst == "<port>":
                ref = ("port", net)
            elif candidates:
                old = net if net in candidates else candidates[0]
                ref = ("old", old)
                self.reused.add(old)
            elif cell and (is_register(cell) or cell == SRAM):
                if inst in self.before.cells:
                    raise ValueError(f"register output {inst}/{pin} has no net in the database")
                ref = ("new", net)
            elif inst is None:
                raise ValueError(f"net {net} has no driver")
            else:
                ref = ("new", "eco_" + net)
                self.refs[net] = ref
                self.copy(inst, ref[1])
        self.refs[net] = ref
        return ref

    def copy(self, inst, output_net):
        cell = self.after.cells[inst]
        name = "eco_" + inst
        self.cells.append((cell, name))
        self.nets.append(output_net)
        for pin, nets in sorted(self.after.pins[inst].items()):
            net = nets[0]
            if net is None:
                continue
            if pin in self.after.outputs.get(cell, ()):
                self.connections.append(("connect", name, pin, ("new", output_net)))
            else:
                kind = "clock" if is_gate(cell) and pin == "CLK" else "connect"
                self.connections.append((kind, name, pin, self.ref(net)))

    def register(self, inst, new):
        cell = self.after.cells[inst]
        pins = self.after.pins[inst]
        if new:
            self.cells.append((SCAN_TWIN[cell], inst))
            for pin, nets in sorted(pins.items()):
                if pin in self.after.outputs.get(cell, ()):
                    self.nets.append(nets[0])
                    self.refs[nets[0]] = ("new", nets[0])
                    self.connections.append(("connect", inst, pin, ("new", nets[0])))
        for pin, nets in sorted(pins.items()):
            if pin in self.after.outputs.get(cell, ()) or nets[0] is None:
                continue
            if not new:
                old = self.before.pins[inst][pin][0]
                if self.after_ids[nets[0]] == self.before_ids[old]:
                    continue
            kind = "clock" if pin in CLOCK_PINS else "connect"
            self.connections.append((kind, inst, pin, self.ref(nets[0])))


class FloorFlag:
    """The flag bit as release 2.0's flag gated by the floor compare.

    The patched netlist folds the floor into the flag's own compare, a ripple over 31 bits that misses setup
    at sign-off. The flag register keeps release 2.0's data cone, and its data pin takes that cone ANDed with
    (score > FLOOR or the limit step, which loads the register with the limit's top bit): a parallel-prefix
    compare of the score, formed from the complement register as the RTL forms it, with the floor."""

    FLAG = "u_score.score_data[31]$_DFFE_PP0P_"

    def __init__(self, patch):
        self.patch = patch
        self.values = {}
        self.count = 0

    def register(self, prefix, bit=None):
        name = prefix + ("" if bit is None else f"[{bit}]")
        found = [i for i in self.patch.before.cells if i.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit(f"eco patch: FAIL, {name} names {len(found)} registers")
        inst = found[0]
        key = ("state", inst, "Q", 0)
        return ("pin", inst + " Q"), self.patch.signature.leaf(key)

    def floor(self, bit):
        net = f"u_score.flag_floor[{bit}]"
        inst = [i for i in self.patch.after.cells if i.startswith(net + "$")][0]
        return ("new", net), self.patch.signature.leaf(("state", inst, "Q", 0))

    def cell(self, master, inputs, output, function):
        name = f"eco_flag_{self.count}"
        net = f"eco_flag_net_{self.count}"
        self.count += 1
        self.patch.cells.append((master, name))
        self.patch.nets.append(net)
        for pin, (ref, _) in inputs.items():
            self.patch.connections.append(("connect", name, pin, ref))
        self.patch.connections.append(("connect", name, output, ("new", net)))
        mask = self.patch.signature.mask
        value = function({pin: value for pin, (_, value) in inputs.items()}) & mask
        return ("new", net), value

    def build(self):
        before = self.patch.before
        after = self.patch.after
        mask = self.patch.signature.mask
        nor2b = lambda a, b: self.cell("sg13g2_nor2b_1", {"A": a, "B_N": b}, "Y", lambda v: ~v["A"] & v["B_N"])
        and2 = lambda a, b: self.cell("sg13g2_and2_1", {"A": a, "B": b}, "X", lambda v: v["A"] & v["B"])
        or2 = lambda a, b: self.cell("sg13g2_or2_1", {"A": a, "B": b}, "X", lambda v: v["A"] | v["B"])

        # Score bits from the complement register: score = residual[46:17], residual[16] and any of residual[15:0]
        live = self.register("u_score.complement", 48)
        score = [None] * 31
        for bit in range(1, 31):
            score[bit] = nor2b(self.register("u_score.complement", bit + 16), live)
        low = [self.cell("sg13g2_nand4_1", {p: self.register("u_score.complement", 4 * group + k) for k, p in enumerate("ABCD")},
                         "Y", lambda v: ~(v["A"] & v["B"] & v["C"] & v["D"])) for group in range(4)]
        any_low = self.cell("sg13g2_or4_1", dict(zip("ABCD", low)), "X", lambda v: v["A"] | v["B"] | v["C"] | v["D"])
        score[0] = and2(nor2b(self.register("u_score.complement", 16), live), any_low)

        # Parallel-prefix compare, score above floor
        items = []
        for bit in range(31):
            floor = self.floor(bit)
            greater = nor2b(floor, score[bit])
            equal = self.cell("sg13g2_xnor2_1", {"A": score[bit], "B": floor}, "Y", lambda v: ~(v["A"] ^ v["B"]))
            items.append((greater, equal))
        while len(items) > 1:
            merged = []
            for index in range(0, len(items) - 1, 2):
                (greater_low, equal_low), (greater_high, equal_high) = items[index], items[index + 1]
                greater = self.cell("sg13g2_a21o_1", {"A1": equal_high, "A2": greater_low, "B1": greater_high}, "X",
                                    lambda v: (v["A1"] & v["A2"]) | v["B1"])
                equal = and2(equal_high, equal_low) if len(items) > 2 else None
                merged.append((greater, equal))
            if len(items) % 2:
                merged.append(items[-1])
            items = merged
        above = items[0][0]

        # The limit step, setup 10, loads the flag register with the limit's top bit, which the floor leaves alone
        setup = [self.register("u_score.setup", bit) for bit in range(4)]
        high = and2(setup[3], setup[1])
        low_zero = self.cell("sg13g2_nor2_1", {"A": setup[2], "B": setup[0]}, "Y", lambda v: ~(v["A"] | v["B"]))
        limit = and2(high, low_zero)
        keep = or2(above, limit)

        # Gate release 2.0's data into the flag register
        old_data = before.pins[self.FLAG]["D"][0]
        old_value = self.patch.signature.values[id(before)][old_data]
        data = self.cell("sg13g2_and2_1", {"A": (("pin", self.FLAG + " D"), old_value), "B": keep}, "X",
                         lambda v: v["A"] & v["B"])
        self.patch.connections.append(("connect", self.FLAG, "D", data[0]))

        # Check the result against the patched netlist's flag over the random leaf values
        new_value = self.patch.signature.values[id(after)][after.pins[self.FLAG]["D"][0]]
        if data[1] != new_value:
            raise SystemExit("eco patch: FAIL, the gated flag differs from the patched netlist's flag")
        ones = bin(new_value).count("1")
        print(f"eco patch: the gated flag equals the patched netlist's over {self.patch.signature.width} random states "
              f"({ones} of them flagged), {self.count} cells")


def tcl_ref(ref):
    kind, name = ref
    if kind == "pin":
        inst, pin = name.rsplit(" ", 1)
        return "{pin " + tcl_name(inst) + " " + pin + "}"
    return "{" + kind + " " + (tcl_name(name) if kind in ("new", "old") else "{" + name + "}") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="release 2.0's synthesized netlist")
    parser.add_argument("--after", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="release 2.0's routed netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--changed", required=True, help="registers whose function the patch changes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    outputs[SRAM] = {"A_DOUT"}
    print("eco patch: reading the netlists", flush=True)
    before = Netlist(args.before, outputs)
    after = Netlist(args.after, outputs)
    routed = Netlist(args.routed, outputs)
    patch = Patch(before, after, routed, liberty_functions(args.liberty))

    # Registers that the patch adds or changes
    patterns = [line.split("#")[0].strip() for line in open(args.changed)]
    patterns = [p for p in patterns if p]
    added = [i for i, c in after.cells.items() if is_register(c) and i not in before.cells]
    removed = [i for i, c in before.cells.items() if is_register(c) and i not in after.cells]
    changed = [i for i, c in after.cells.items() if is_register(c) and i in before.cells
               and any(re.search(p, i) for p in patterns)]
    for pattern in patterns:
        if not any(re.search(pattern, i) for i in changed):
            raise SystemExit(f"eco patch: FAIL, {pattern} names no register of both netlists")
    if removed:
        raise SystemExit(f"eco patch: FAIL, the patch removes registers: {removed[:5]}")
    print(f"eco patch: {len(added)} registers added, {len(changed)} changed")

    for inst in sorted(added):
        patch.register(inst, True)
    for inst in sorted(changed):
        patch.register(inst, False)
    FloorFlag(patch).build()

    # Write the edits
    with open(args.output, "w") as handle:
        handle.write("# Generated by eco/eco_patch.py from the netlists of release 2.0 and of the patched RTL; do not edit.\n")
        for net in patch.nets:
            handle.write(f"eco_net {tcl_name(net)}\n")
        for cell, name in patch.cells:
            handle.write(f"eco_cell {cell} {tcl_name(name)}\n")
        for kind, inst, pin, ref in patch.connections:
            handle.write(f"eco_{kind} {tcl_name(inst)} {pin} {tcl_ref(ref)}\n")
    kinds = {}
    for cell, name in patch.cells:
        group = "flops" if cell.startswith("sg13g2_sdf") else "clock gates" if is_gate(cell) else "logic"
        kinds[group] = kinds.get(group, 0) + 1
    print(f"eco patch: {len(patch.cells)} cells to add (" + ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
          + f"), {len(patch.reused)} database nets reused, {len(patch.connections)} connections")
    print(f"eco patch: wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
