"""Flat gate-level netlists as synthesis and the layout write them"""
import re

OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'H', 'L', 'GCLK'}
REGISTER_PREFIXES = ('DFF', 'SDF')
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*?)\s*\)')


def odb_name(name):
    """The database's form of a Verilog name: escaped names lose the backslash and escape their brackets."""
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


def is_register(cell):
    return cell.startswith(REGISTER_PREFIXES)


def is_macro(cell):
    return not re.search(r'_ASAP7_75t_(R|L|SL)$', cell)


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        start = text.index('module ')
        header_end = text.index(';', start)
        self.header = text[:header_end + 1]
        body = text[header_end + 1:text.rindex('endmodule')]
        self.declarations = []
        self.assigns = []
        self.instances = {}
        self.raw = {}
        for statement in split_statements(body, path):
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'wire', 'inout'):
                self.declarations.append(statement)
            elif word == 'assign':
                self.assigns.append(statement)
            else:
                match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
                if not match:
                    raise ValueError(f'{path}: unparsed statement: {statement[:120]}')
                cell, name, pins = match.groups()
                connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
                # A bus pin joined to a concatenation is not parsed, so it must belong to a macro.
                if pins.count('.') != len(connections) and not is_macro(cell):
                    raise ValueError(f'{path}: unparsed pins of {name}')
                self.instances[name] = [cell, connections]
                self.raw[name] = statement
        self.ports = set()
        for statement in self.declarations:
            match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$', statement)
            if match:
                kind, bus, high, low, name = match.groups()
                if bus:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports.add(f'{name}[{bit}]')
                else:
                    self.ports.add(name)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigned = set()
        for statement in self.assigns:
            self.assigned.update(re.findall(r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)', statement.split('=', 1)[1]))
        self.assigned = {net.strip() for net in self.assigned}

    def registers(self):
        return {name for name, (cell, _) in self.instances.items() if is_register(cell)}

    def write(self, path, extra_wires=()):
        with open(path, 'w') as out:
            out.write(self.header + '\n')
            for statement in self.declarations:
                out.write(f'  {statement};\n')
            for wire in extra_wires:
                out.write(f'  wire {wire};\n')
            for name, (cell, pins) in self.instances.items():
                if name in self.raw:
                    out.write(f'  {self.raw[name]};\n')
                    continue
                joined = ', '.join(f'.{pin}({net})' for pin, net in pins.items())
                spacer = ' ' if name.startswith('\\') else ''
                out.write(f'  {cell} {name}{spacer} ({joined});\n')
            for statement in self.assigns:
                out.write(f'  {statement};\n')
            out.write('endmodule\n')


def split_statements(body, path):
    statements = []
    current = []
    for line in body.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith('//') or stripped.startswith('/*'):
            continue
        current.append(stripped)
        if stripped.endswith(';'):
            statements.append(' '.join(current)[:-1].strip())
            current = []
    if current:
        raise ValueError(f'{path}: ends inside a statement')
    return statements
