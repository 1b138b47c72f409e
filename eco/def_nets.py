# DEF net entries

import re

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")


def read_sections(path):
    """Split a DEF into the text before NETS, the net entries in order, and the text after."""
    lines = open(path).read().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = ENTRY_START.match(line)
            if not match:
                raise ValueError(f"def: cannot parse net line {line.strip()!r} in {path}")
            current = [match.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            entries.append((current[0], current[1]))
            current = None
    if current is not None:
        raise ValueError(f"def: net {current[0]} has no end in {path}")
    return "".join(lines[:start]), entries, "".join(lines[end + 1:])


def split_entry(text):
    """Split a net entry into its connections, its routing statements and its other properties."""
    body = text.strip().rstrip(";")
    name = ENTRY_START.match(body).group(1)
    head, _, rest = body.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(name, 1)[1].split("+")[0])
    properties = " ".join("+" + part.rstrip() for part in head.split("+")[1:])
    routing = []
    if rest:
        for statement in re.split(r"\bNEW\b", rest):
            statement = " ".join(statement.split())
            if statement:
                routing.append(statement)
    return name, connections, properties, routing


def statement_layers(statement):
    """Give the metal layer of a routing statement and the cut layer of its via, if any."""
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        match = re.match(r"^(Via\d|TopVia\d)", word)
        if match:
            layers.add(match.group(1))
    return layers


def join_entry(name, connections, properties, routing):
    """Write a net entry back in DEF."""
    lines = [f"    - {name}"]
    line = "     "
    for instance, pin in connections:
        piece = f" ( {instance} {pin} )"
        if len(line) + len(piece) > 110:
            lines.append(line)
            line = "     "
        line += piece
    if properties:
        line += " " + properties
    lines.append(line)
    for index, statement in enumerate(routing):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {statement}")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"
