#!/usr/bin/env python3
"""Count the cells that hold repair added to a routed layout, by the kind of endpoint that they serve."""

import argparse
import re
import sys
from collections import Counter, defaultdict

DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_")
FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbp_")
SCAN_FLOP_MASTER = re.compile(r"^sg13g2_sdfrbp_")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
SRAM_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1\$")
RESET_SYNC = re.compile(r"^u_(core|bus)_rst[._]")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
CLOCK_PINS = {"CLK", "A_CLK"}

# Cells that hold repair adds, by name, and the rule that recognizes them.
HOLD_NAMES = [
    (re.compile(r"^hold\d+$"), "name hold<N> (repair)"),
    (re.compile(r"^eco_hold\d+$"), "name eco_hold<N> (routed ECO)"),
]
SIZED_RULE = "delay master not in the synthesized netlist"

# Spare cells of the base layers carry this prefix. They are counted apart and are never
# repair cells, whatever their master.
SPARE_NAME = re.compile(r"^spare_")

# Tree cells that delay a launching clock for the hold of a functional load. They stand on
# clock nets, so they are counted beside the hold-repair cells and added to the total.
CLOCK_HOLD_NAME = re.compile(r"^weight_clock_delay_\d+$")

# Every other buffer or delay cell outside the synthesized netlist must come from one of these
# steps of the layout, or the count fails.
LAYOUT_NAMES = [
    (re.compile(r"^clkbuf_"), "clock tree"),
    (re.compile(r"_clock_delay\d+$"), "SRAM clock lead"),
    (CLOCK_HOLD_NAME, "weight launch clock delay"),
    (re.compile(r"^(input|output)\d+$"), "port buffer"),
    (re.compile(r"^(load_slew|max_cap|fanout|wire)\d+$"), "design repair"),
    (re.compile(r"^(rebuffer|split|remap)\d+$"), "setup repair"),
    (re.compile(r"^reset_(core|bus)_(tree|branch)_\d+(_\d+)+$"), "reset tree"),
]
NETLIST_INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")

# A buffer whose endpoints fall in several classes counts in the first of them here. Scan shift
# comes last, so that it holds only the buffers that serve scan inputs alone.
CLASSES = ["SRAM inputs", "crossings", "functional other", "scan shift"]
TABLE_ORDER = ["scan shift", "SRAM inputs", "crossings", "functional other"]

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES",
                    "SPECIALNETS", "GROUPS", "SCANCHAINS", "STYLES", "FILLS"}
SINGLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


# CELL LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


# SYNTHESIZED NETLIST
def read_netlist(path):
    instances = {}
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = NETLIST_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[unescape(match.group(2))] = match.group(1)
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, a flat netlist has one")
    if not instances:
        raise Failure(f"{path}: no cell instances")
    return instances


# DEF
def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.masters = {}                      # instance -> master
        self.ports = {}                        # port -> direction
        self.port_nets = {}                    # port -> net
        self.net_pins = defaultdict(list)      # net -> [(instance, pin)], ports as (None, port)
        self.pin_net = {}                      # (instance, pin) -> net
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            lines = iter(enumerate(handle, 1))
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in SINGLE_STATEMENTS and line.rstrip().endswith(";"):
                    continue
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    return
                if keyword in SKIPPED_SECTIONS:
                    self.skip(lines, keyword)
                elif keyword == "COMPONENTS":
                    self.section(lines, keyword, int(words[1]), self.component)
                elif keyword == "PINS":
                    self.section(lines, keyword, int(words[1]), self.port)
                elif keyword == "NETS":
                    self.nets(lines, int(words[1]))
                else:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        raise Failure(f"{path}: no END DESIGN")

    @staticmethod
    def skip(lines, name):
        for _, line in lines:
            if line.split() == ["END", name]:
                return
        raise Failure(f"no END {name}")

    @staticmethod
    def section(lines, name, count, handler):
        statement = []
        found = 0
        for number, line in lines:
            text = line.strip()
            if not statement and text == f"END {name}":
                if found != count:
                    raise Failure(f"{name}: {found} statements, the header says {count}")
                return
            if not statement and not text.startswith("- "):
                raise Failure(f"line {number}: unparsed line in {name}: {text[:80]}")
            statement.extend(text.split())
            if text.endswith(";"):
                handler(statement, number)
                found += 1
                statement = []
        raise Failure(f"no END {name}")

    def component(self, words, number):
        if len(words) < 4 or words[0] != "-":
            raise Failure(f"line {number}: unparsed component: {' '.join(words)[:80]}")
        self.masters[unescape(words[1])] = words[2]

    def port(self, words, number):
        name = unescape(words[1])
        try:
            net = unescape(words[words.index("NET") + 1])
            direction = words[words.index("DIRECTION") + 1]
        except (ValueError, IndexError):
            raise Failure(f"line {number}: port {name} without NET or DIRECTION")
        self.ports[name] = direction
        self.port_nets[name] = net

    def nets(self, lines, count):
        found = 0
        net = None
        connecting = False
        for number, line in lines:
            text = line.strip()
            if net is None:
                if text == "END NETS":
                    if found != count:
                        raise Failure(f"NETS: {found} nets, the header says {count}")
                    return
                if not text.startswith("- "):
                    raise Failure(f"line {number}: unparsed line in NETS: {text[:80]}")
                head, _, text = text[2:].partition(" ")
                net = unescape(head)
                connecting = True
            elif connecting and text.startswith("("):
                pass
            elif text.startswith("+") or text.startswith("NEW ") or text == ";":
                connecting = False
            else:
                raise Failure(f"line {number}: unparsed line in NETS: {text[:80]}")
            if connecting:
                part, plus, _ = text.partition("+")
                part = part.rstrip().rstrip(";")
                if CONNECTION.sub("", part).strip():
                    raise Failure(f"line {number}: unparsed connection of {net}: {part[:80]}")
                for instance, pin in CONNECTION.findall(part):
                    if instance == "PIN":
                        self.net_pins[net].append((None, unescape(pin)))
                    elif instance != "*":
                        key = (unescape(instance), unescape(pin))
                        self.net_pins[net].append(key)
                        self.pin_net[key] = net
                if plus:
                    connecting = False
            if text.endswith(";"):
                found += 1
                net = None
        raise Failure("no END NETS")


# CONNECTIVITY
class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.lef = masters
        missing = sorted({m for m in layout.masters.values() if m not in masters})
        if missing:
            raise Failure(f"masters without LEF: {', '.join(missing[:5])}")
        self.domains = {}
        self.sources = {}

    def master(self, instance):
        return self.layout.masters[instance]

    def direction(self, instance, pin):
        if instance is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports.get(pin), "INOUT")
        direction = self.lef[self.master(instance)]["pins"].get(pin)
        if direction is None:
            raise Failure(f"{instance}: pin {pin} is not in the LEF of {self.master(instance)}")
        return direction

    def driver(self, net):
        drivers = [key for key in self.layout.net_pins.get(net, []) if self.direction(*key) == "OUTPUT"]
        if len(drivers) != 1:
            raise Failure(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        found = []
        for instance, pin in self.layout.net_pins.get(net, []):
            if self.direction(instance, pin) != "INPUT":
                continue
            if instance is not None and "ANTENNACELL" in self.lef[self.master(instance)]["class"]:
                continue
            found.append((instance, pin))
        return found

    def output_net(self, instance):
        pins = [pin for pin, direction in self.lef[self.master(instance)]["pins"].items() if direction == "OUTPUT"]
        if len(pins) != 1:
            raise Failure(f"{instance} ({self.master(instance)}) has {len(pins)} outputs")
        net = self.layout.pin_net.get((instance, pins[0]))
        if net is None:
            raise Failure(f"{instance}: output {pins[0]} is not connected")
        return net

    def input_nets(self, instance):
        nets = []
        for pin, direction in self.lef[self.master(instance)]["pins"].items():
            if direction == "INPUT" and (instance, pin) in self.layout.pin_net:
                nets.append(self.layout.pin_net[(instance, pin)])
        return nets

    def sequential(self, instance):
        master = self.master(instance)
        return bool(FLOP_MASTER.match(master) or CLOCK_GATE_MASTER.match(master)) or master == SRAM_MASTER

    # CLOCK PORT OF A FLOP, GATE OR SRAM
    def domain(self, instance):
        pin = "A_CLK" if self.master(instance) == SRAM_MASTER else "CLK"
        net = self.layout.pin_net.get((instance, pin))
        if net is None:
            raise Failure(f"{instance}: clock pin {pin} is not connected")
        path = []
        while net not in self.domains:
            path.append(net)
            if len(path) > 200:
                raise Failure(f"clock of {instance} does not reach a port")
            source, source_pin = self.driver(net)
            if source is None:
                self.domains[net] = source_pin
                break
            master = self.master(source)
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                net = self.layout.pin_net.get((source, "A"))
            elif CLOCK_GATE_MASTER.match(master) and source_pin == "GCLK":
                net = self.layout.pin_net.get((source, "CLK"))
            else:
                raise Failure(f"clock of {instance} passes {source} ({master}), which is not traced")
            if net is None:
                raise Failure(f"clock of {instance} stops at the unconnected input of {source}")
        for step in path:
            self.domains[step] = self.domains[net]
        return self.domains[net]

    # CLOCKS OF THE REGISTERS IN A FAN-IN
    def source_domains(self, net):
        if net in self.sources:
            return self.sources[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.sources:
                continue
            instance, _ = self.driver(current)
            if instance is None:
                self.sources[current] = frozenset()
                continue
            if self.sequential(instance):
                self.sources[current] = frozenset([self.domain(instance)])
                continue
            inputs = self.input_nets(instance)
            if expanded:
                domains = set()
                for source in inputs:
                    domains |= self.sources.get(source, frozenset())
                self.sources[current] = frozenset(domains)
                continue
            stack.append((current, True))
            stack.extend((source, False) for source in inputs if source not in self.sources)
        return self.sources[net]

    # ENDPOINTS OF A CELL
    def endpoints(self, instance):
        found = []
        seen = set()
        through_logic = False
        nets = [self.output_net(instance)]
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = self.loads(net)
            if not loads:
                raise Failure(f"{instance}: net {net} has no load")
            for load, pin in loads:
                if load is None or self.sequential(load):
                    found.append((load, pin))
                    continue
                if not BUFFER_MASTER.match(self.master(load)):
                    through_logic = True
                nets.append(self.output_net(load))
        return found, through_logic

    def endpoint_class(self, endpoint, sources):
        instance, pin = endpoint
        if instance is None:
            return "scan shift" if SCAN_OUT_PORT.match(pin) else "functional other"
        master = self.master(instance)
        if SCAN_FLOP_MASTER.match(master) and pin == "SCD":
            return "scan shift"
        if master == SRAM_MASTER:
            return "SRAM inputs"
        if FLOP_MASTER.match(master) and pin != "SCE":
            if SYNC_FIRST_STAGE.search(instance) and pin == "D":
                return "crossings"
            if RESET_SYNC.match(instance):
                return "crossings"
            if sources - {self.domain(instance)}:
                return "crossings"
        return "functional other"


def classify(design, instance):
    endpoints, through_logic = design.endpoints(instance)
    for load, pin in endpoints:
        if load is not None and pin in CLOCK_PINS:
            raise Failure(f"{instance} ({design.master(instance)}) reaches the clock pin {load}/{pin}, "
                          "so it is no hold cell")
    source_net = design.input_nets(instance)
    if len(source_net) != 1:
        raise Failure(f"{instance}: {len(source_net)} connected inputs")
    sources = design.source_domains(source_net[0])
    classes = {design.endpoint_class(endpoint, sources) for endpoint in endpoints}
    chosen = next(name for name in CLASSES if name in classes)
    return chosen, classes, endpoints, through_logic


def area(design, instance):
    width, height = design.lef[design.master(instance)]["size"]
    return width * height


# RECOGNITION
# Returns the rule that makes a cell a hold-repair cell, or None for a cell that is not one.
def recognize(name, master, netlist):
    if SPARE_NAME.match(name):
        return None
    for pattern, rule in HOLD_NAMES:
        if pattern.match(name):
            if not BUFFER_MASTER.match(master):
                raise Failure(f"{name} is named as a hold cell but is a {master}")
            return rule
    if not BUFFER_MASTER.match(master) or netlist.get(name) == master:
        return None
    origin = next((origin for pattern, origin in LAYOUT_NAMES if pattern.search(name)), None)
    if origin is None:
        if name in netlist:
            origin = f"netlist {netlist[name]}"
        else:
            raise Failure(f"{name} ({master}) is not in the synthesized netlist and its name "
                          "matches no step of the layout")
    if DELAY_MASTER.match(master):
        return f"{SIZED_RULE}, {origin}"
    return None


# STAGE THAT ADDED A CELL
def read_components(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[unescape(words[1])] = words[2]
    raise Failure(f"{path}: no COMPONENTS section")


# The first stage whose layout holds the cell with a buffer or delay master (with the delay
# master for a cell recognized by it).
def first_stage(name, master, rule, stages):
    for stage, masters in stages:
        earlier = masters.get(name)
        if earlier is None:
            continue
        if rule.startswith(SIZED_RULE) and earlier != master:
            continue
        return stage
    return "final"


# CELLS IN FRONT OF EACH ENDPOINT
def cells_in_front(design, endpoint, counted):
    instance, pin = endpoint
    if instance is None:
        net = design.layout.port_nets[pin]
    else:
        net = design.layout.pin_net[endpoint]
    cells = []
    while True:
        driver, _ = design.driver(net)
        if driver is None or driver not in counted:
            return cells
        cells.append(driver)
        net = design.input_nets(driver)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF, for SIZE and pin directions")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, flat")
    parser.add_argument("--stages", nargs="*", default=[], metavar="NAME=DEF",
                        help="DEFs of earlier stages, in flow order, to tell which stage added each cell")
    parser.add_argument("--list", help="write one line for each cell to this file")
    parser.add_argument("--endpoints", help="write one line for each endpoint served to this file")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        layout = Layout(args.def_path)
        design = Design(layout, masters)
        rules = {}
        for name, master in sorted(layout.masters.items()):
            rule = recognize(name, master, netlist)
            if rule is not None:
                rules[name] = rule
        if not rules:
            raise Failure("no hold-repair cell in the DEF")
        results = {name: classify(design, name) for name in rules}
        stages = []
        for item in args.stages:
            stage, _, path = item.partition("=")
            if not path:
                raise Failure(f"--stages {item}: NAME=DEF expected")
            stages.append((stage, read_components(path)))
        served = sorted({endpoint for result in results.values() for endpoint in result[2]},
                        key=lambda e: (e[0] or "", e[1]))
        in_front = {endpoint: cells_in_front(design, endpoint, rules) for endpoint in served}
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        print("hold buffers: FAILED")
        return 1

    # TABLES
    names = sorted(rules)
    count = Counter()
    total = defaultdict(float)
    for name in names:
        count[results[name][0]] += 1
        total[results[name][0]] += area(design, name)
    print("hold-repair cells")
    print(f"  {'class':18s} {'cells':>6s} {'area um2':>10s}")
    for name in TABLE_ORDER:
        print(f"  {name:18s} {count[name]:6d} {total[name]:10.1f}")
    print(f"  {'all':18s} {sum(count.values()):6d} {sum(total.values()):10.1f}")
    clock_cells = [name for name, master in sorted(layout.masters.items())
                   if CLOCK_HOLD_NAME.match(name) and BUFFER_MASTER.match(master)]
    clock_area = sum(area(design, name) for name in clock_cells)
    print(f"  {'launch clock delay':18s} {len(clock_cells):6d} {clock_area:10.1f}   (functional, weight load)")
    print(f"  {'all with those':18s} {sum(count.values()) + len(clock_cells):6d} "
          f"{sum(total.values()) + clock_area:10.1f}")
    mixed = Counter(" + ".join(c for c in TABLE_ORDER if c in results[name][1])
                    for name in names if len(results[name][1]) > 1)
    for classes, number in sorted(mixed.items()):
        print(f"  served several classes: {number} ({classes})")
    logic = sum(1 for name in names if results[name][3])
    print(f"  reaching their endpoints through logic: {logic}")
    masters_used = Counter(design.master(name) for name in names)
    print("  masters: " + ", ".join(f"{m} {n}" for m, n in sorted(masters_used.items())))
    print("recognized by")
    for rule, number in sorted(Counter(rules.values()).items()):
        print(f"  {rule}: {number}")
    if stages:
        added = Counter(first_stage(name, design.master(name), rules[name], stages) for name in names)
        print("first seen in")
        for stage in [stage for stage, _ in stages] + ["final"]:
            print(f"  {stage}: {added[stage]}")
    chained = sum(1 for name in names
                  if any(load in rules for load, _ in design.loads(design.output_net(name))))
    print(f"  driving another hold-repair cell: {chained}")
    histogram = Counter(len(cells) for cells in in_front.values())
    spares = [name for name in sorted(layout.masters) if SPARE_NAME.match(name)]
    spare_masters = Counter(design.master(name) for name in spares)
    spare_buffers = sum(1 for name in spares if BUFFER_MASTER.match(design.master(name)))
    print(f"spare cells, apart from the count above: {len(spares)}, "
          f"{sum(area(design, name) for name in spares):.1f} um2, {spare_buffers} of them buffers or delay cells")
    if spares:
        print("  masters: " + ", ".join(f"{m} {n}" for m, n in sorted(spare_masters.items())))
    print(f"endpoints served: {len(served)}, by hold-repair cells straight in front: " +
          ", ".join(f"{number} x{cells}" for cells, number in sorted(histogram.items())))

    if args.list:
        with open(args.list, "w") as handle:
            for name in names:
                chosen, classes, endpoints, _ = results[name]
                pins = " ".join(f"{i if i is not None else 'PIN'}/{p}" for i, p in endpoints[:4])
                more = f" and {len(endpoints) - 4} more" if len(endpoints) > 4 else ""
                handle.write(f"{name}\t{design.master(name)}\t{rules[name]}\t{chosen}\t{len(endpoints)}\t{pins}{more}\n")
    if args.endpoints:
        with open(args.endpoints, "w") as handle:
            for endpoint in served:
                instance, pin = endpoint
                cells = in_front[endpoint]
                handle.write(f"{instance if instance is not None else 'PIN'}/{pin}\t{len(cells)}\t{' '.join(cells)}\n")
    print("hold buffers: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
