# SRAM clock lead from the Liberty tables

import argparse
import re
import sys

SRAM_INPUTS = ["A_ADDR", "A_DIN", "A_BM", "A_WEN", "A_REN", "A_MEN"]


class LeadError(Exception):
    pass


# Read a Liberty file into nested groups
# Some attributes lack their semicolon (the SRAM's "when"), so a value ends at the line's end too.
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*(\{|;)|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*)[ \t]*;?)', re.S)


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LeadError("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LeadError("unparsed Liberty text in %s at offset %d" % (path, position))
            break
        position = match.end()
        kind, name, opener, closer, key, value = match.groups()
        if kind and opener == "{":
            group = {"kind": kind, "name": name.strip().strip('"'), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"].setdefault(kind, []).append(name)
        elif closer:
            stack.pop()
        else:
            stack[-1]["attributes"][key] = value.strip().strip('"')
    if len(stack) != 1:
        raise LeadError("unbalanced groups in %s" % path)
    return root


def children(group, kind):
    return [child for child in group["children"] if child["kind"] == kind]


def find_cell(library, name):
    for top in children(library, "library"):
        for cell in children(top, "cell"):
            if cell["name"] == name:
                return top, cell
    raise LeadError("no cell %s" % name)


def pin_groups(cell, name):
    found = [group for group in children(cell, "pin") + children(cell, "bus") if group["name"] == name]
    for bus in children(cell, "bus"):
        if bus["name"] == name:
            found += children(bus, "pin")
    if not found:
        raise LeadError("no pin %s on %s" % (name, cell["name"]))
    return found


def numbers(text):
    return [float(item) for item in text.replace('"', " ").replace(",", " ").split()]


# Interpolate a table at the given index values
def lookup(library, table, first, second=None):
    template = None
    for item in children(library, "lu_table_template"):
        if item["name"] == table["name"]:
            template = item
    indices = []
    for key in ("index_1", "index_2"):
        values = table["attributes"].get(key) or (template["attributes"].get(key) if template else None)
        if values:
            indices.append(numbers(values[0]))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["attributes"]["values"][0])]
    if not rows:
        raise LeadError("a table without values")

    def span(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = max(0, min(len(axis) - 2, sum(1 for item in axis if item <= value) - 1))
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    if len(indices) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, part = span(indices[0], first)
        return flat[low] + part * (flat[high] - flat[low])
    low, high, part = span(indices[0], first)
    column_low, column_high, column_part = span(indices[1], second)

    def row_value(row):
        return row[column_low] + column_part * (row[column_high] - row[column_low])

    return row_value(rows[low]) + part * (row_value(rows[high]) - row_value(rows[low]))


def arcs(pin, timing_type, related):
    found = []
    for timing in children(pin, "timing"):
        attributes = timing["attributes"]
        if attributes.get("timing_type", "combinational") == timing_type and attributes.get("related_pin") == related:
            found.append(timing)
    return found


# Largest setup or hold requirement of the SRAM inputs at the given slews
def sram_constraint(library, cell, timing_type, clock_slew, data_slew):
    worst = None
    for name in SRAM_INPUTS:
        for pin in pin_groups(cell, name):
            for timing in arcs(pin, timing_type, "A_CLK"):
                for table in children(timing, "rise_constraint") + children(timing, "fall_constraint"):
                    value = lookup(library, table, clock_slew, data_slew)
                    if worst is None or value > worst[0]:
                        worst = (value, name)
    if worst is None:
        raise LeadError("no %s arcs on the SRAM inputs" % timing_type)
    return worst


def clock_to_output(library, cell, output, clock_pin, slew, load, pick):
    values = []
    for pin in pin_groups(cell, output):
        for timing in arcs(pin, "rising_edge", clock_pin):
            for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                values.append(lookup(library, table, slew, load))
    if not values:
        raise LeadError("no clock-to-output arc %s to %s" % (clock_pin, output))
    return pick(values)


def register_setup(library, cell, clock_slew, data_slew):
    values = []
    for pin in pin_groups(cell, "D"):
        for timing in arcs(pin, "setup_rising", "CLK"):
            for table in children(timing, "rise_constraint") + children(timing, "fall_constraint"):
                values.append(lookup(library, table, data_slew, clock_slew))
    if not values:
        raise LeadError("no setup arc on the register's D")
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-slow", required=True)
    parser.add_argument("--sram-fast", required=True)
    parser.add_argument("--cells-slow", required=True)
    parser.add_argument("--cells-fast", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--register", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, default=0.2)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--clock-slew", type=float, default=0.15)
    parser.add_argument("--data-slew", type=float, default=0.15)
    parser.add_argument("--load", type=float, default=0.01)
    parser.add_argument("--wire", type=float, default=0.1)
    parser.add_argument("--output", help="Tcl file that sets the bounds for the clock tree stage")
    arguments = parser.parse_args()
    late = 1.0 + arguments.derate
    early = 1.0 - arguments.derate

    # Read each corner
    corners = {}
    for corner in ("slow", "fast"):
        sram_library = read_liberty(getattr(arguments, "sram_" + corner))
        cell_library = read_liberty(getattr(arguments, "cells_" + corner))
        sram_top, sram = find_cell(sram_library, arguments.sram)
        cell_top, register = find_cell(cell_library, arguments.register)
        hold, hold_pin = sram_constraint(sram_top, sram, "hold_rising", arguments.clock_slew, arguments.data_slew)
        setup, setup_pin = sram_constraint(sram_top, sram, "setup_rising", arguments.clock_slew, arguments.data_slew)
        corners[corner] = {
            "hold": hold, "hold_pin": hold_pin, "setup": setup, "setup_pin": setup_pin,
            "read": clock_to_output(sram_top, sram, "A_DOUT", "A_CLK", arguments.clock_slew, arguments.load, max),
            "q_early": clock_to_output(cell_top, register, "Q", "CLK", arguments.clock_slew, arguments.load, min),
            "q_late": clock_to_output(cell_top, register, "Q", "CLK", arguments.clock_slew, arguments.load, max),
            "register_setup": register_setup(cell_top, register, arguments.clock_slew, arguments.data_slew),
        }
        print("sram lead: %s corner: input hold %.3f ns (%s), input setup %.3f ns (%s), read %.3f ns, "
              "register clock to Q %.3f to %.3f ns, register setup %.3f ns"
              % (corner, hold, hold_pin, setup, setup_pin, corners[corner]["read"],
                 corners[corner]["q_early"], corners[corner]["q_late"], corners[corner]["register_setup"]), flush=True)

    # Bounds on the lead of the SRAM clock over the lane's registers
    period = arguments.period
    hold_bound = max(figures["hold"] + arguments.hold_uncertainty - early * figures["q_early"]
                     for figures in corners.values())
    slow = corners["slow"]
    read_bound = late * (slow["read"] + arguments.wire) + slow["register_setup"] + arguments.setup_uncertainty - period
    setup_bound = period - arguments.setup_uncertainty - slow["setup"] - late * (slow["q_late"] + arguments.wire)
    lower = max(hold_bound, read_bound)
    print("sram lead: at least %.3f ns for input hold without buffers, %.3f ns for the read path" % (hold_bound, read_bound))
    print("sram lead: at most %.3f ns for input setup from a register at the pins" % setup_bound)
    if lower > setup_bound:
        print("sram lead: FAIL, no lead meets all three at %.3f ns" % period)
        return 1
    balance = (hold_bound + setup_bound) / 2.0
    print("sram lead: window %.3f to %.3f ns at %.3f ns; input hold and input setup balance at %.3f ns"
          % (lower, setup_bound, period, balance))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("# Written by flow/sram_lead.py from the SRAM's and the cells' Liberty; do not edit\n")
            handle.write("set sram_lead_period %.3f\n" % period)
            handle.write("set sram_lead_least %.3f\n" % lower)
            handle.write("set sram_lead_most %.3f\n" % setup_bound)
        print("sram lead: bounds in %s" % arguments.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LeadError as error:
        print("sram lead: FAIL, %s" % error)
        sys.exit(1)
