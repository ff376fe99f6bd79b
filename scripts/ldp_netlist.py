import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*$", re.S)


def liberty_directions(paths):
    """Cell name -> {pin: direction}, from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell is not None and pin is not None:
                    cell[pin] = match.group(1)
                    pin = None
    return cells


def liberty_flops(paths):
    """Names of the cells that hold an ff group, from Liberty files."""
    flops = set()
    for path in paths:
        cell = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell is not None and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return flops


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def split_pins(body):
    """'.A(x), .B({y, z})' -> {'A': ['x'], 'B': ['y', 'z']}; bits listed from the MSB."""
    pins = {}
    starts = [(m.group(1), m.end()) for m in PIN.finditer(body)]
    for index, (pin, start) in enumerate(starts):
        depth = 1
        position = start
        while depth:
            char = body[position]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == "\\":
                # escaped names end at white space and may hold brackets
                while not body[position].isspace():
                    position += 1
            position += 1
        text = body[start:position - 1].strip()
        if text.startswith("{"):
            text = text[1:-1]
        pins[pin] = [clean(part) for part in text.split(",") if part.strip()] if text else []
    return pins


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}                        # port bit -> direction
        self.cells = {}                        # instance -> cell name
        self.pins = {}                         # instance -> {pin: [nets]}
        self.drivers = {}                      # net -> (instance, pin) or ('<port>', name)
        self.loads = defaultdict(list)         # net -> [(instance, pin)]
        self.unknown_cells = set()
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in self._statements(body):
            match = PORT.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if msb is None:
                        self.ports[name] = kind
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if re.match(r"^\s*(wire|assign)\b", statement):
                if statement.lstrip().startswith("assign"):
                    raise ValueError(f"unsupported assign in netlist: {statement.strip()[:80]}")
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed netlist statement: {statement.strip()[:80]}")
            cell, instance, connections = match.groups()
            instance = clean(instance)
            self.cells[instance] = cell
            self.pins[instance] = split_pins(connections)
            pin_directions = directions.get(cell)
            if pin_directions is None:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in self.pins[instance].items():
                direction = pin_directions.get(pin)
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (instance, pin)
                    elif direction == "input":
                        self.loads[net].append((instance, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = ("<port>", port)
            elif kind == "output":
                self.loads[port].append(("<port>", port))

    @staticmethod
    def _statements(body):
        statement = []
        for line in body.splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            statement.append(line)
            if stripped.endswith(";"):
                yield "\n".join(statement).rstrip().rstrip(";")
                statement = []
        if statement:
            raise ValueError("netlist ends inside a statement")

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None
