# Synthesis breakdown by unit and lane register group

import argparse
import collections
import re
import sys

# Figures as the synthesis table counts them
KIT_CELL = re.compile(r"^sg13g2_")
MACRO_CELL = re.compile(r"^RM_")
BUFFER_OR_TIE = re.compile(r"^sg13g2_(buf|tie)")
FLIP_FLOP = re.compile(r"^sg13g2_s?dfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

TOP = "top"
BETWEEN = "between"
APART = "apart"
SHARED = "shared"
OTHER = "other"


class BreakdownError(Exception):
    pass


def progress(text):
    print("breakdown: " + text, flush=True)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BreakdownError("missing %s %s (%s)" % (what, path, error.strerror))


# Liberty: area, pin directions and the kind of each cell
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path, "Liberty"), flags=re.S)
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_ITEM.finditer(text):
        group, name, attribute, value = match.groups()
        if match.group(0) == "}":
            if not stack:
                raise BreakdownError("%s: unbalanced braces" % path)
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            continue
        if group:
            name = name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = {"area": None, "pins": {}, "kind": "logic"}
                cells[name] = cell
            elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell["kind"] = "register"
            elif cell is not None and group == "memory":
                cell["kind"] = "macro"
            continue
        if cell is None:
            continue
        value = value.strip().strip('"')
        if attribute == "area" and stack[-1][0] == "cell":
            cell["area"] = float(value)
        elif attribute == "clock_gating_integrated_cell":
            cell["kind"] = "gate"
        elif attribute == "direction" and stack[-1][0] in ("pin", "bus") and "[" not in stack[-1][1]:
            cell["pins"][stack[-1][1]] = value
    if stack:
        raise BreakdownError("%s: unbalanced braces" % path)
    if not cells:
        raise BreakdownError("%s: no cell found" % path)
    return cells


# Netlist: cells, their pins and the nets on them
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},])")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$")
WIRE_LINE = re.compile(r"^\s*wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
CELL_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ASSIGN_LINE = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")


def parse_nets(text, where):
    nets = []
    position = 0
    depth = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise BreakdownError("%s: cannot parse %r" % (where, text[position:]))
        token = match.group(1)
        position = match.end()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token != ",":
            nets.append(None if "'" in token else token.rstrip())
    if depth != 0:
        raise BreakdownError("%s: unbalanced braces in %r" % (where, text))
    return nets


def read_netlist(path):
    lines = read_text(path, "netlist").splitlines()
    ports = {}
    cells = []
    aliases = []
    current = None
    in_header = False
    modules = 0
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        stripped = line.strip()
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if not stripped or (stripped.startswith("/*") and stripped.endswith("*/")) or stripped.startswith("//"):
            continue
        if current is not None:
            if stripped == ");":
                cells.append(current)
                current = None
                continue
            match = PIN_LINE.match(line)
            if not match:
                raise BreakdownError("%s: cannot parse line in cell %s: %s" % (where, current["name"], stripped))
            current["pins"].append((match.group(1), parse_nets(match.group(2), where)))
            continue
        if stripped.startswith("module "):
            modules += 1
            if modules > 1:
                raise BreakdownError("%s: a second module; the breakdown reads a flat netlist" % where)
            in_header = not stripped.endswith(");")
            continue
        if stripped == "endmodule":
            continue
        match = PORT_LINE.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            continue
        if WIRE_LINE.match(line):
            continue
        match = ASSIGN_LINE.match(line)
        if match:
            left = parse_nets(match.group(1), where)
            right = parse_nets(match.group(2), where)
            if len(left) != len(right):
                raise BreakdownError("%s: assignment of %d bits to %d" % (where, len(right), len(left)))
            aliases.extend(pair for pair in zip(left, right) if None not in pair)
            continue
        match = CELL_LINE.match(line)
        if match:
            current = {"type": match.group(1), "name": match.group(2), "pins": []}
            continue
        raise BreakdownError("%s: cannot parse line: %s" % (where, stripped))
    if current is not None or in_header:
        raise BreakdownError("%s: ends inside a cell or the module header" % path)
    if modules != 1 or not cells:
        raise BreakdownError("%s: no module with cells" % path)
    return ports, cells, aliases


# Owner of a cell by its name: unit, and the register inside a lane
def split_name(name):
    plain = name.lstrip("\\").split("$")[0]
    parts = plain.split(".")
    return parts[:-1], re.sub(r"(\[\d+\])+$", "", parts[-1])


def named_owner(path, leaf, kind, lanes, options):
    if not path:
        return (TOP, None)
    if options.apart in path:
        return (APART, None)
    unit = path[0]
    if unit not in lanes:
        return (unit, None)
    if kind == "register" and path[-1] == options.lane:
        return (unit, leaf)
    return (unit, ".".join(path[1:]))


def attribute(cells, aliases, library, options):
    # Find the units that hold a lane
    lanes = set()
    for cell in cells:
        path, _ = split_name(cell["name"])
        if options.lane in path and options.apart not in path:
            lanes.add(path[0])

    # Look up every cell type and sort the cells
    for cell in cells:
        model = library.get(cell["type"])
        if model is None:
            raise BreakdownError("cell %s of type %s is in no Liberty file" % (cell["name"], cell["type"]))
        if not (KIT_CELL.match(cell["type"]) or MACRO_CELL.match(cell["type"])):
            raise BreakdownError("cell %s of type %s is neither a kit cell nor a macro" % (cell["name"], cell["type"]))
        cell["model"] = model
        path, leaf = split_name(cell["name"])
        cell["walk"] = not path and model["kind"] in ("logic", "gate")
        cell["owner"] = None if cell["walk"] else named_owner(path, leaf, model["kind"], lanes, options)

    # Connect drivers and loads through the nets, joining assigned names
    alias = {}

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in aliases:
        left, right = find(left), find(right)
        if left != right:
            alias[left] = right
    for cell in cells:
        cell["pins"] = [(pin, [None if net is None else find(net) for net in nets]) for pin, nets in cell["pins"]]
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, nets in cell["pins"]:
            direction = cell["model"]["pins"].get(pin)
            if direction is None:
                raise BreakdownError("cell %s: pin %s is not in the Liberty of %s" % (cell["name"], pin, cell["type"]))
            for net in nets:
                if net is not None:
                    (drivers if direction == "output" else loads)[net].append(index)

    # Collect the owners that each walked cell reaches forward and that reach it, ports aside
    walked = [index for index, cell in enumerate(cells) if cell["walk"]]
    outputs = {index: [] for index in walked}
    for index in walked:
        for pin, nets in cells[index]["pins"]:
            if cells[index]["model"]["pins"][pin] == "output":
                outputs[index].extend(net for net in nets if net is not None)
    order = topological(cells, walked, outputs, loads)
    fan_out = {}
    for index in reversed(order):
        owners = set()
        for net in outputs[index]:
            for load in loads.get(net, ()):
                owners |= fan_out[load] if cells[load]["walk"] else {cells[load]["owner"]}
        fan_out[index] = owners
    fan_in = {}
    for index in order:
        owners = set()
        for pin, nets in cells[index]["pins"]:
            if cells[index]["model"]["pins"][pin] == "output":
                continue
            for net in nets:
                for driver in drivers.get(net, ()):
                    owners |= fan_in[driver] if cells[driver]["walk"] else {cells[driver]["owner"]}
        fan_in[index] = owners

    # Give each walked cell the one unit its loads belong to, else the one its drivers belong to
    ways = collections.Counter()
    for index in walked:
        cells[index]["reaches"] = fan_out[index]
        cells[index]["sources"] = fan_in[index]
        for way, owners in (("by loads", fan_out[index]), ("by drivers", fan_in[index])):
            units = {unit for unit, _ in owners}
            if len(units) == 1:
                unit = units.pop()
                names = {name for _, name in owners}
                cells[index]["owner"] = (unit, names.pop() if len(names) == 1 else names)
                ways[way] += 1
                break
        else:
            # Cells between ports and constants alone are the top's wiring
            cells[index]["owner"] = (BETWEEN if fan_out[index] or fan_in[index] else TOP, None)
            ways["between units" if fan_out[index] or fan_in[index] else "by ports"] += 1
    ways["by name"] = len(cells) - len(walked)
    return lanes, ways


def topological(cells, walked, outputs, loads):
    pending = {index: 0 for index in walked}
    for index in walked:
        for net in outputs[index]:
            for load in loads.get(net, ()):
                if cells[load]["walk"]:
                    pending[load] += 1
    ready = [index for index in walked if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for net in outputs[index]:
            for load in loads.get(net, ()):
                if cells[load]["walk"]:
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(walked):
        looped = [cells[index]["name"] for index in walked if pending[index] > 0][:5]
        raise BreakdownError("combinational loop through %s" % ", ".join(looped))
    return order


# Source of a lane cell, from the registers in its fan-in and the registers that it reaches
DECODING = "decoding of the shared counters"
MULTIPLIER = "multiplier's carry-save rows"
SHIFTERS = "rounder's shifters"
DIVIDER = "divider"
REST = "rest"
SOURCES = (DECODING, MULTIPLIER, SHIFTERS, DIVIDER, REST)


def lane_names(owners, lane):
    """Name each owner by its register in the lane, or by its unit outside it."""
    return {name if unit == lane and isinstance(name, str) else "%s %s" % (unit, name) for unit, name in owners}


def source_of(cell, lane, options):
    inputs = lane_names(cell["sources"], lane)
    outputs = lane_names(cell["reaches"], lane)
    if inputs & options.counters and inputs <= options.counters | options.broadcast:
        return DECODING
    if outputs and outputs <= options.multiplier:
        return MULTIPLIER
    if inputs & options.shift:
        return SHIFTERS
    if outputs and outputs <= options.divider:
        return DIVIDER
    return REST


# Sum the figures of a set of cells
FIGURES = ("cells", "logic cells", "flip-flops", "clock gates", "area", "macros", "macro area")


def add(figures, cell):
    kind = cell["type"]
    area = cell["model"]["area"]
    if MACRO_CELL.match(kind):
        figures["macros"] += 1
        figures["macro area"] += area
        return
    figures["cells"] += 1
    figures["area"] += area
    if not BUFFER_OR_TIE.match(kind):
        figures["logic cells"] += 1
    if FLIP_FLOP.match(kind):
        figures["flip-flops"] += 1
    if CLOCK_GATE.match(kind):
        figures["clock gates"] += 1


def new_figures():
    return dict.fromkeys(FIGURES, 0)


def read_synthesis_figures(path):
    figures = {}
    for line in read_text(path, "synthesis table").splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    wanted = ("cells", "cells without buffers and ties", "flip-flops", "clock gates", "cell area (um2)", "SRAMs",
              "SRAM area (um2)")
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise BreakdownError("%s: no figure for %s" % (path, ", ".join(missing)))
    return figures


def read_modules(files):
    modules = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^;])*?\)\s*)?(u_\w+)\s*\(", re.M)
    for path in files:
        for module, instance in pattern.findall(read_text(path, "RTL file")):
            modules.setdefault(instance, (module, len(modules)))
    return modules


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.match(r"^[\d-]+$", str(row[column])) for row in rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(text).rjust(width) if right else str(text).ljust(width)
                         for text, width, right in zip(row, widths, numeric)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Synthesis breakdown by unit and lane register group")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--figures", required=True, help="the synthesis table whose totals must be met")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the module names of the instances")
    parser.add_argument("--apart", required=True, help="instance whose cells are counted apart, the SRAM wrapper")
    parser.add_argument("--lane", required=True, help="instance whose registers are split into groups")
    parser.add_argument("--groups", required=True, help="register groups of the lane, comma separated")
    parser.add_argument("--counters", required=True, help="the lane's copies of the shared counters, comma separated")
    parser.add_argument("--broadcast", required=True, help="lane registers that hold the broadcast, comma separated")
    parser.add_argument("--multiplier", required=True, help="registers that the multiplier's rows load, comma separated")
    parser.add_argument("--shift", required=True, help="registers that hold the shifters' amounts, comma separated")
    parser.add_argument("--divider", required=True, help="registers of the divider, comma separated")
    parser.add_argument("--largest", type=int, default=10, help="other registers listed by name")
    parser.add_argument("--source", required=True, help="what the netlist was made from, for the header")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    options.groups = [group for group in options.groups.split(",") if group]
    for name in ("counters", "broadcast", "multiplier", "shift", "divider"):
        setattr(options, name, {register for register in getattr(options, name).split(",") if register})

    try:
        # Read the inputs
        library = {}
        for path in options.liberty:
            library.update(read_liberty(path))
        progress("%d cells in %d Liberty files" % (len(library), len(options.liberty)))
        expected = read_synthesis_figures(options.figures)
        modules = read_modules(options.rtl)
        progress("reading " + options.netlist)
        ports, cells, aliases = read_netlist(options.netlist)
        progress("%d cells and %d port bits in %s" % (len(cells), len(ports), options.netlist))

        # Attribute every cell
        progress("placing cells by name and connectivity")
        lanes, ways = attribute(cells, aliases, library, options)
        progress("cells placed " + ", ".join("%s %d" % (way, ways[way]) for way in
                                             ("by name", "by loads", "by drivers", "by ports", "between units")))
        if not lanes:
            raise BreakdownError("no register of an instance %s found" % options.lane)
        lane_registers = {cell["owner"][1] for cell in cells
                          if cell["owner"][0] in lanes and cell["model"]["kind"] == "register"}
        for name in ("counters", "broadcast", "multiplier", "shift", "divider"):
            unknown = sorted(getattr(options, name) - lane_registers)
            if unknown:
                raise BreakdownError("--%s names no lane register: %s" % (name, ", ".join(unknown)))

        # Sum by unit, by lane group and by lane register
        units = collections.defaultdict(new_figures)
        groups = collections.defaultdict(new_figures)
        registers = collections.defaultdict(new_figures)
        sources = collections.defaultdict(new_figures)
        rest_loads = collections.defaultdict(new_figures)
        decoding = new_figures()
        lane_flops = collections.Counter()
        total = new_figures()
        for cell in cells:
            unit, name = cell["owner"]
            add(units[unit], cell)
            add(total, cell)
            if unit not in lanes:
                continue
            names = name if isinstance(name, set) else {name}
            kinds = {name if name in options.groups else OTHER for name in names}
            group = kinds.pop() if len(kinds) == 1 else SHARED
            add(groups[group], cell)
            if "sources" in cell and source_of(cell, unit, options) == DECODING:
                add(decoding, cell)
            if group == OTHER:
                add(registers[name if len(names) == 1 else SHARED], cell)
            if group == OTHER and len(names) > 1:
                source = source_of(cell, unit, options)
                add(sources[source], cell)
                if source == REST:
                    add(rest_loads[tuple(sorted(lane_names(cell["reaches"], unit)))], cell)
            if FLIP_FLOP.match(cell["type"]):
                lane_flops[(unit, group)] += 1

        # Check the totals against the synthesis table
        checks = [
            ("cells", total["cells"], expected["cells"]),
            ("cells without buffers and ties", total["logic cells"], expected["cells without buffers and ties"]),
            ("flip-flops", total["flip-flops"], expected["flip-flops"]),
            ("clock gates", total["clock gates"], expected["clock gates"]),
            ("cell area (um2)", round(total["area"]), expected["cell area (um2)"]),
            ("SRAMs", total["macros"], expected["SRAMs"]),
            ("SRAM area (um2)", round(total["macro area"]), expected["SRAM area (um2)"]),
        ]
        differ = [name for name, found, wanted in checks if found != wanted]
    except BreakdownError as error:
        print("breakdown: FAIL, %s" % error, flush=True)
        return 1

    # Order the units as the top instantiates them
    def position(unit):
        instance = options.lane if unit in lanes else unit
        index = re.search(r"\[(\d+)\]$", unit)
        return (modules.get(instance, ("", len(modules)))[1], int(index.group(1)) if index else 0, unit)

    def unit_label(unit):
        if unit == TOP:
            return "top glue", "colonsay_had"
        if unit == BETWEEN:
            return "between units", ""
        if unit == APART:
            return "%s (%d)" % (options.apart, total["macros"]), modules.get(options.apart, ("",))[0]
        if unit in lanes:
            return unit, modules.get(options.lane, ("",))[0]
        return unit, modules.get(unit, ("",))[0]

    def unit_row(label, module, figures):
        return [label, module, figures["cells"], figures["logic cells"], figures["flip-flops"], figures["clock gates"],
                round(figures["area"])]

    order = [TOP] + sorted((unit for unit in units if unit not in (TOP, BETWEEN, APART)), key=position)
    order += [unit for unit in (APART, BETWEEN) if unit in units]
    unit_rows = [unit_row(*unit_label(unit), units[unit]) for unit in order]
    lane_total = new_figures()
    for lane in lanes:
        for name in FIGURES:
            lane_total[name] += units[lane][name]
    unit_rows.append(unit_row("%d lanes" % len(lanes), "", lane_total))
    unit_rows.append(unit_row("total", "", total))

    # Give each group per lane and for all lanes
    count = len(lanes)

    def group_row(label, figures, group=None):
        flops = sorted(lane_flops[(lane, group)] for lane in lanes) if group else [0]
        spread = "%d-%d" % (flops[0], flops[-1]) if flops[0] != flops[-1] else round(figures["flip-flops"] / count)
        return [label, spread, round(figures["clock gates"] / count),
                round(figures["cells"] / count), round(figures["logic cells"] / count), round(figures["area"] / count),
                figures["flip-flops"], figures["cells"], round(figures["area"])]

    labels = {OTHER: "other registers", SHARED: "shared by groups"}
    group_rows = [group_row(labels.get(group, group), groups[group], group)
                  for group in options.groups + [OTHER, SHARED]]
    group_rows.append(group_row("lane", lane_total))

    # List the largest other registers
    largest = sorted((name for name in registers if name != SHARED), key=lambda name: -registers[name]["cells"])
    shown = largest[:options.largest]
    rest = new_figures()
    for name in largest[options.largest:]:
        for figure in FIGURES:
            rest[figure] += registers[name][figure]
    register_rows = [group_row(name, registers[name]) for name in shown]
    register_rows.append(group_row("%d more registers" % (len(largest) - len(shown)), rest))
    register_rows.append(group_row("shared by them", registers[SHARED]))

    # Split the logic shared by the other registers by source, and the rest by the registers it reaches
    rule_rows = [
        [DECODING, "fan-in holds a shared counter", ", ".join(sorted(options.counters))],
        ["", "and otherwise broadcast registers alone", ", ".join(sorted(options.broadcast))],
        [MULTIPLIER, "loads these registers alone", ", ".join(sorted(options.multiplier))],
        [SHIFTERS, "fan-in holds a shift amount", ", ".join(sorted(options.shift))],
        [DIVIDER, "loads these registers alone", ", ".join(sorted(options.divider))],
        [REST, "any other", ""],
    ]
    source_rows = [group_row(source, sources[source]) for source in SOURCES]
    source_rows.append(group_row("shared by them", registers[SHARED]))
    rest_order = sorted(rest_loads, key=lambda names: -rest_loads[names]["cells"])
    rest_rows = [group_row(", ".join(names), rest_loads[names]) for names in rest_order[:5]]
    others = new_figures()
    for names in rest_order[5:]:
        for figure in FIGURES:
            others[figure] += rest_loads[names][figure]
    rest_rows.append(group_row("%d more sets of registers" % max(len(rest_order) - 5, 0), others))

    check_rows = [[name, found, wanted, "equal" if found == wanted else "DIFFERS"] for name, found, wanted in checks]
    group_header = ["group", "flip-flops", "clock gates", "cells", "logic cells", "area (um2)", "flip-flops",
                    "cells", "area (um2)"]
    text = [
        "Synthesis breakdown",
        "===================",
        "",
        "Generated by 'make synth-breakdown' from %s (%s); do not edit." % (options.netlist, options.source),
        "",
        "Units",
        "-----",
        "",
        "Registers and instantiated cells are placed by their names. Every other cell goes to the one unit whose",
        "registers, clock gates or SRAMs its output reaches through logic, else to the one unit whose registers",
        "or SRAMs reach its inputs, else to the top if it lies between ports and constants alone, else between",
        "units (%d cells by name, %d by loads, %d by drivers, %d by ports, %d between units). The %s row"
        % (ways["by name"], ways["by loads"], ways["by drivers"], ways["by ports"], ways["between units"],
           options.apart),
        "holds the cells of the SRAM wrappers, and their %d macros (%d um2) are counted apart."
        % (total["macros"], round(total["macro area"])),
        "",
        table(["unit", "module", "cells", "logic cells", "flip-flops", "clock gates", "area (um2)"], unit_rows),
        "",
        "Lane register groups",
        "--------------------",
        "",
        "A lane's registers are grouped by name, and its other cells go to the group whose registers or clock",
        "gates their output reaches, else whose registers reach their inputs. Logic that reaches the registers",
        "of several groups is shared. The first five figures are per lane (the sum of the %d lanes divided by"
        % count,
        "%d, or the range where lanes differ), the last three for all lanes." % count,
        "",
        table(group_header, group_rows),
        "",
        "The largest other registers, by the same rule:",
        "",
        table(["register"] + group_header[1:], register_rows),
        "",
        "Shared logic by source",
        "----------------------",
        "",
        "The logic shared by the other registers is split by the registers in its fan-in and the registers",
        "that it loads. The first rule that fits decides, in the order below. The broadcast registers hold the",
        "same value in every lane. Across the whole lane, %d cells a lane have nothing but the shared counters"
        % round(decoding["cells"] / count),
        "and the broadcast registers in their fan-in.",
        "",
        table(["source", "rule", "registers"], rule_rows),
        "",
        table(["source"] + group_header[1:], source_rows),
        "",
        "The rest, by the registers it loads:",
        "",
        table(["registers"] + group_header[1:], rest_rows),
        "",
        "Totals",
        "------",
        "",
        table(["figure", "breakdown", "synthesis", "check"], check_rows),
        "",
    ]
    with open(options.output, "w") as handle:
        handle.write("\n".join(text))
    for name, found, wanted, verdict in check_rows:
        progress("%-30s %10s %s" % (name, found, verdict))
    progress("wrote %s" % options.output)
    if differ:
        print("breakdown: FAIL, totals differ from %s: %s" % (options.figures, ", ".join(differ)), flush=True)
        return 1
    progress("PASS, totals equal the synthesis table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
