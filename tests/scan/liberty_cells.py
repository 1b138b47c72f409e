# Cell models from Liberty

import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*\'&|^]+|[(){}:;,]')


def read_groups(path):
    """Return the library as nested groups of (kind, arguments, attributes, children)."""
    with open(path) as handle:
        text = handle.read()

    # Drop comments and line joins
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)

    # Build the group tree
    root = ('root', [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1][2][word] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if following == '(':
            close = tokens.index(')', position)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ';'
            if after == '{':
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1][2].setdefault(word, arguments)
                position = close + 2 if after == ';' else close + 1
            continue
        position += 1
    return root[3][0]


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


class Expression:
    """Liberty boolean function to Verilog, with Liberty's precedence: not, xor, and, or."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&|+]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.sum()
        if self.peek() is not None:
            raise ValueError(f'unexpected {self.peek()!r} in function')
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == '^':
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.unary()
        elif token == '(':
            result = self.sum()
            if self.take() != ')':
                raise ValueError('unbalanced parenthesis in function')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected {token!r} in function')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def verilog(text):
    return Expression(text).convert()


def state_value(letter, state):
    """Value of a storage node when clear and preset are both on."""
    values = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': '~' + state, 'X': "1'bx"}
    return values[letter.strip('"')]


def storage_block(group, clocked):
    """Always block of one ff or latch group."""
    state, inverse = group[1]
    attributes = group[2]
    lines = [f'  reg {state};', f'  reg {inverse};']
    if clocked:
        lines.append(f'  wire clocked_on = {verilog(attributes["clocked_on"])};')
        lines.append(f'  wire next_state = {verilog(attributes["next_state"])};')
    else:
        lines.append(f'  wire enable = {verilog(attributes["enable"])};')
        lines.append(f'  wire data_in = {verilog(attributes["data_in"])};')
    events = ['posedge clocked_on'] if clocked else []
    for name in ('clear', 'preset'):
        if name in attributes:
            lines.append(f'  wire {name}_on = {verilog(attributes[name])};')
            events.append(f'posedge {name}_on')

    # Asynchronous controls first, in the library's order of precedence
    branches = []
    if 'clear' in attributes and 'preset' in attributes:
        both = (state_value(attributes.get('clear_preset_var1', 'X'), state),
                state_value(attributes.get('clear_preset_var2', 'X'), inverse))
        branches.append(('clear_on && preset_on', both))
    if 'clear' in attributes:
        branches.append(('clear_on', ("1'b0", "1'b1")))
    if 'preset' in attributes:
        branches.append(('preset_on', ("1'b1", "1'b0")))
    if clocked:
        branches.append((None, ('next_state', '~next_state')))
        lines.append(f'  always @({" or ".join(events)}) begin')
    else:
        branches.append(('enable', ('data_in', '~data_in')))
        lines.append('  always_latch begin')

    # Assign latches at once, since Verilator takes an always_latch block as combinational logic
    assign = '<=' if clocked else '='
    for index, (condition, (value, complement)) in enumerate(branches):
        keyword = 'if' if index == 0 else 'else if'
        if condition is None:
            keyword = 'else'
        head = f'{keyword} ({condition})' if condition else keyword
        lines.append(f'    {head} begin')
        lines.append(f'      {state} {assign} {value};')
        lines.append(f'      {inverse} {assign} {complement};')
        lines.append('    end')
    lines.append('  end')
    return lines


def cell_module(cell):
    name = cell[1][0]
    pins = [pin for pin in children(cell, 'pin') if pin[2].get('direction', '').strip('"') != 'internal']
    lines = [f'module {name} ({", ".join(pin[1][0] for pin in pins)});']
    for pin in pins:
        lines.append(f'  {pin[2]["direction"].strip(chr(34))} {pin[1][0]};')
    for group in children(cell, 'ff'):
        lines.extend(storage_block(group, clocked=True))
    for group in children(cell, 'latch'):
        lines.extend(storage_block(group, clocked=False))
    for pin in pins:
        function = pin[2].get('function')
        if function is None or pin[2]['direction'].strip('"') == 'input':
            continue
        value = verilog(function)
        if 'three_state' in pin[2]:
            value = f"{verilog(pin[2]['three_state'])} ? 1'bz : {value}"
        lines.append(f'  assign {pin[1][0]} = {value};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    library = read_groups(sys.argv[1])
    hand_written = set(sys.argv[2:])
    written = 0

    # Write each cell that the library describes in full
    print(f'// Cell models from {library[1][0]}, generated by tests/scan/liberty_cells.py')
    print()
    for cell in children(library, 'cell'):
        name = cell[1][0]
        if name in hand_written:
            continue
        if children(cell, 'statetable'):
            print(f'// {name} has a state table and no model here')
            print()
            sys.stderr.write(f'cells: {name} skipped, state table\n')
            continue
        print(cell_module(cell))
        print()
        written += 1
    sys.stderr.write(f'cells: {written} models written, {len(hand_written)} by hand\n')


if __name__ == '__main__':
    main()
