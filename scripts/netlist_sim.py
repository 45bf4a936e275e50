"""Random-pattern simulation of a flat gate-level netlist.

Every register output, macro output, port and tie is a source with a random
bit pattern (one bit per pattern), and every gate takes its Liberty function.
The ECO uses it to find, among the routed netlist's nets, the one that holds
a given function of named registers: synthesis keeps register names, but not
the names of the nets between them.
"""

import random
import re

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def group_end(text, start):
    """Index just past the brace that closes a Liberty group opened before start."""
    depth = 1
    position = start
    while depth:
        char = text[position]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        position += 1
    return position


def read_liberty(path):
    """Cell name -> {pin: (direction, function or None)}, and sequential cells."""
    text = open(path).read()
    cells = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        body = text[start:group_end(text, start)]
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            sequential.add(name)
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[name] = pins
    return cells, sequential


def compile_function(function):
    """A Liberty function as Python over masked integers."""
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    # juxtaposition is AND in Liberty
    expression = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', expression)
    names = sorted(set(re.findall(r'\b[A-Za-z_]\w*\b', expression)) - {'MASK'})
    body = expression
    for name in names:
        body = re.sub(r'\b%s\b' % name, 'p["%s"]' % name, body)
    return names, eval('lambda p: (%s) & MASK' % body, {'MASK': MASK})


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the module's ports."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(');') + 2:]
    ports = re.findall(r'^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', body, re.M)
    instances = []
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            pins[pin] = net.strip()
        instances.append((cell, name.lstrip('\\'), pins))
    assigns = re.findall(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;', body, re.M)
    return instances, ports, assigns


def clean(net):
    return net.lstrip('\\').replace(' ', '')


class Simulation:
    def __init__(self, netlist, liberty, seed=1):
        self.cells, self.sequential = read_liberty(liberty)
        instances, ports, assigns = read_netlist(netlist)
        self.random = random.Random(seed)
        self.driver = {}
        self.instances = {}
        self.loads = {}
        self.functions = {}
        for cell, name, pins in instances:
            self.instances[name] = (cell, {pin: clean(net) for pin, net in pins.items() if net})
            for pin, net in self.instances[name][1].items():
                direction = self.cells.get(cell, {}).get(pin, (None, None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.driver[clean(left)] = ('assign', clean(right))
        self.values = {}

    def source(self, net):
        self.values[net] = self.random.getrandbits(PATTERNS)
        return self.values[net]

    def value(self, net):
        """The net's pattern, computed on demand from its driver."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif driver is None:
                self.source(current)
            elif driver[0] == 'assign':
                if driver[1] in self.values:
                    self.values[current] = self.values[driver[1]]
                else:
                    stack.append(driver[1])
                    continue
            else:
                name, pin = driver
                cell, pins = self.instances[name]
                function = self.cells[cell][pin][1]
                if cell in self.sequential or function is None:
                    if cell.startswith('sg13g2_tielo'):
                        self.values[current] = 0
                    elif cell.startswith('sg13g2_tiehi'):
                        self.values[current] = MASK
                    elif pin == 'Q_N' and pins.get('Q') is not None:
                        self.values[current] = ~self.value_of_source(pins['Q']) & MASK
                    else:
                        self.source(current)
                else:
                    key = (cell, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(function)
                    names, evaluate = self.functions[key]
                    missing = [pins[n] for n in names if pins.get(n) not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.values[current] = evaluate({n: self.values[pins[n]] for n in names})
            stack.pop()
        return self.values[net]

    def value_of_source(self, net):
        if net not in self.values:
            self.source(net)
        return self.values[net]

    def preset(self, nets, words):
        """Give the source nets NETS (a bus, bit 0 first) the pattern WORDS."""
        for bit, net in enumerate(nets):
            text = ''.join('1' if (word >> bit) & 1 else '0' for word in reversed(words))
            self.values[net] = int(text, 2)

    def register(self, name):
        """The Q net of the register that synthesis named NAME$..."""
        prefix = name + '$'
        found = [inst for inst in self.instances if inst.startswith(prefix)]
        if len(found) != 1:
            raise KeyError('register %s: %d instances' % (name, len(found)))
        cell, pins = self.instances[found[0]]
        return pins['Q']

    def register_value(self, name):
        return self.value(self.register(name))

    def all_nets(self):
        return [net for net in self.driver if self.driver[net][0] != 'assign']
