# Gate-level netlist reader

import re

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxzXZ]+)|([(){},.;:\[\]])")


class Netlist:
    """One flat module: ports, instances and the nets on their pins."""

    def __init__(self, path, outputs):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        self.outputs = outputs
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self.declare(keyword, words[1])
            elif keyword in ("module", "endmodule", "wire", "assign"):
                if keyword == "assign":
                    self.assign(path, words[1])
                continue
            else:
                self.instance(path, statement)
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    if pin in self.outputs.get(cell, ()):
                        if net in self.drivers:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        self.drivers[net] = (inst, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin, bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port, 0)
            else:
                self.loads.setdefault(port, []).append(("<port>", port, 0))

    def assign(self, path, text):
        left, _, right = text.partition("=")
        self.aliases[self.net(path, left)] = self.net(path, right)

    def declare(self, direction, text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = match.group(3) if match else text
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def instance(self, path, statement):
        statement = statement.strip()
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: cannot parse statement: {statement[:120]}")
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if name.startswith("\\"):
            name = name[1:]
        self.cells[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = self.nets(path, expression)
        self.pins[name] = pins

    def nets(self, path, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = split_concat(expression[1:-1])
            nets = [self.net(path, part) for part in parts]
            return list(reversed(nets))
        return [self.net(path, expression)]

    def net(self, path, expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            return expression[1:].strip()
        if re.fullmatch(r"1'b[01]", expression):
            return "<const" + expression[-1] + ">"
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", expression):
            return expression
        raise ValueError(f"{path}: cannot parse net expression {expression[:80]}")


def split_concat(text):
    parts = []
    for part in text.split(","):
        if part.strip():
            parts.append(part.strip())
    return parts


def liberty_functions(path):
    """Boolean function of each single-output combinational cell, as Python source over its input pins."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return functions


def liberty_outputs(path):
    """Output pins of each cell in a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs
