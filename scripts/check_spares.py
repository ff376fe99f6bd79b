#!/usr/bin/env python3
"""Check the spare modules of a layout: mix, ties, open outputs, chains and coverage.

With --used, the spare cells that a metal-only ECO took (its table: instance, master and
function, tab-separated) must be in use, and every other spare cell must still pass every check.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

from layout_settings import read_layout_settings

SPARE_NAME = re.compile(r"^spare_(.+)_([a-z]+\d*)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
TIE_VALUE = {"lo": 0, "hi": 1}
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SETTINGS = ["SRAM_MASTER", "SRAM_HALO_UM", "SRAM_BACK_TO_BACK_UM", "SCAN_FLOP_MASTER", "SPARE_LOGIC", "SPARE_CLOCK_GATE",
            "SPARE_TIE_CELL", "SPARE_TIE_FANOUT", "SPARE_CLOCK_GROUP", "SPARE_PITCH_UM", "SPARE_ROW_PITCH_UM",
            "SPARE_CHANNEL_PITCH_UM"]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TURNED = ("W", "E", "FW", "FE")  # DEF orientations turned by 90 degrees
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;$")


class Failure(Exception):
    pass


def read_used(path):
    """The ECO's table of used spares, as (spare name, instance name now, master, function).

    A line is instance, master and function, or spare name, instance name now, master and
    function where the ECO renamed the cell; fields are tab-separated, # starts a comment.
    """
    entries = []
    problems = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.rstrip("\n").split("\t")]
        if len(fields) == 3:
            fields.insert(1, fields[0])
        if len(fields) != 4 or not all(fields[:3]):
            problems.append("%s:%d is not instance<TAB>[instance now<TAB>]master<TAB>function" % (path, number))
            continue
        entries.append(tuple(fields))
    return entries, problems


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}, "use": {}})
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None:
                master["use"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise Failure("no MACRO in the LEF files")
    return masters


# DEF
class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Failure(f"{path}: no UNITS")
        self.dbu = float(units.group(1))
        self.rows = []
        for line in re.findall(r"^ROW\s.*$", text, re.M):
            match = ROW.match(line.strip())
            if not match:
                raise Failure(f"unparsed row: {line[:80]}")
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            placed = PLACED.search(statement)
            if not match or not placed:
                raise Failure(f"unparsed component: {statement[:80]}")
            self.components[match.group(1).replace("\\", "")] = {
                "master": match.group(2), "status": placed.group(1),
                "x": int(placed.group(2)) / self.dbu, "y": int(placed.group(3)) / self.dbu,
                "turned": placed.group(4) in TURNED}
        self.ports = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            if not match or not direction:
                raise Failure(f"unparsed pin: {statement[:80]}")
            self.ports[match.group(1).replace("\\", "")] = direction.group(1)
        self.net_pins = {}
        self.pin_net = {}
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                raise Failure(f"unparsed net: {statement[:80]}")
            net = match.group(1).replace("\\", "")
            head = statement[match.end():].split("+")[0]
            if CONNECTION.sub("", head).strip():
                raise Failure(f"unparsed connection of {net}: {head[:80]}")
            pins = []
            for instance, pin in CONNECTION.findall(head):
                key = (None if instance == "PIN" else instance.replace("\\", ""), pin.replace("\\", ""))
                pins.append(key)
                self.pin_net[key] = net
            self.net_pins[net] = pins

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\s*$" % (name, name), text, re.S | re.M)
        if not match:
            raise Failure(f"no {name} section")
        statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
        if len(statements) != int(match.group(1)):
            raise Failure(f"{name}: {len(statements)} statements, the header says {match.group(1)}")
        return statements


class Design:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        missing = sorted({c["master"] for c in layout.components.values() if c["master"] not in lef})
        if missing:
            raise Failure(f"masters without LEF: {' '.join(missing[:5])}")

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def box(self, instance):
        component = self.layout.components[instance]
        width, height = self.lef[component["master"]]["size"]
        if component["turned"]:
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def signal_pins(self, instance, direction):
        lef = self.lef[self.master(instance)]
        return sorted(pin for pin, way in lef["pins"].items()
                      if way == direction and lef["use"].get(pin, "SIGNAL") not in ("POWER", "GROUND"))

    def net(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.net_pins.get(net, []):
            if instance is None:
                if self.layout.ports.get(pin) == "INPUT":
                    drivers.append((None, pin))
            elif self.lef[self.master(instance)]["pins"].get(pin) == "OUTPUT":
                drivers.append((instance, pin))
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net, skip):
        return [key for key in self.layout.net_pins.get(net, []) if key != skip and not
                (key[0] is not None and self.lef[self.master(key[0])]["pins"].get(key[1]) == "OUTPUT")]

    def root(self, net):
        """Back through buffers and inverters to the first other driver, or a port."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, None
            instance, pin = driver
            if instance is None:
                return net, ("port", pin)
            master = self.master(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return net, (instance, pin)
            net = self.net(instance, "A")
        return None, None

    def constant(self, net):
        """0 or 1 where a net comes from a tie cell through buffers and inverters, else None."""
        flip = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] is None:
                return None
            master = self.master(driver[0])
            tie = TIE.match(master)
            if tie:
                return TIE_VALUE[tie.group(1)] ^ flip
            if INVERTER.match(master):
                flip ^= 1
            elif not BUFFER.match(master):
                return None
            net = self.net(driver[0], "A")
        return None

    def forward(self, net):
        """Loads reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current, None):
                if instance is not None:
                    master = self.master(instance)
                    if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                        output = self.net(instance, "X") or self.net(instance, "Y")
                        if output:
                            pending.append(output)
                        continue
                found.append((instance, pin))
        return found


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, name, detail):
        print("%s  %-13s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


# USED SPARES
def in_use(design, name, role, tie_nets, scan_root):
    """Findings against a spare cell that the ECO lists, and what the cell does."""
    problems = []
    inputs = dict((pin, design.net(name, pin)) for pin in design.signal_pins(name, "INPUT"))
    outputs = dict((pin, design.net(name, pin)) for pin in design.signal_pins(name, "OUTPUT"))
    for pin, net in sorted(inputs.items()):
        if net is None:
            problems.append("%s/%s floating" % (name, pin))
    if role == "gate":
        gate = inputs.get("GATE")
        value = design.constant(gate) if gate else None
        if gate is None:
            use = None
        elif value == 1:
            use = "gates open by a logic 1"
        elif value == 0:
            use = None
            problems.append("%s/GATE at logic 0, the gate stays shut" % name)
        elif design.root(gate)[0] == scan_root[0]:
            use = None
            problems.append("%s/GATE still on scan_en" % name)
        else:
            use = "gates on logic"
        if inputs.get("SCE") is not None and inputs["SCE"] not in tie_nets:
            problems.append("%s/SCE on %s, not a tie of its module" % (name, inputs["SCE"]))
        return problems, use
    if role.startswith("flop"):
        if inputs.get("D") is not None and inputs["D"] in tie_nets:
            problems.append("%s/D still on %s, a tie of its module" % (name, inputs["D"]))
        reached = design.forward(outputs["Q"]) if outputs.get("Q") else []
        others = [key for key in reached if not (key[0] is None and key[1].startswith("scan_out")) and key[1] != "SCD"]
        if outputs.get("Q_N"):
            others += design.loads(outputs["Q_N"], (name, "Q_N"))
        if not others:
            problems.append("%s drives nothing besides its chain" % name)
        return problems, "flops with D from logic"
    driving = [pin for pin, net in outputs.items() if net and design.loads(net, (name, pin))]
    if not driving:
        problems.append("%s drives nothing" % name)
    off = [pin for pin, net in inputs.items() if net is not None and net not in tie_nets]
    tied = [net for net in inputs.values() if net in tie_nets]
    if off:
        return problems, "logic cells with an input off the ties"
    if INVERTER.match(design.master(name)) and tied and design.constant(tied[0]) == 0:
        return problems, "inverters making a logic 1 from a tie"
    problems.append("%s has every input on its module's ties" % name)
    return problems, None


def used_note(modules, touched, roles):
    """The ECO's cells among some modules: they still count for the modules' reach."""
    hits = sorted(module for module in modules if touched[module])
    return "; used by the ECO: %s" % (", ".join("%d of %d cells of %s" % (touched[module], len(roles), module)
                                                for module in hits) or "none")


# GEOMETRY
def sram_bands(design, config, halo, back_to_back):
    boxes = sorted(design.box(name) for name, c in design.layout.components.items()
                   if c["master"] == config["SRAM_MASTER"])
    if not boxes:
        raise Failure("no SRAM in the layout")
    bands = []
    for box in sorted(boxes, key=lambda b: b[1]):
        if bands and box[1] - bands[-1]["high"] <= back_to_back + 2 * halo:
            bands[-1]["high"] = max(bands[-1]["high"], box[3])
            bands[-1]["srams"].append(box)
        else:
            bands.append({"low": box[1], "high": box[3], "srams": [box]})
    return bands


def column_strips(design, config, core, halo, back_to_back):
    """Turned SRAMs stand in columns: the spans between columns, and the band below them."""
    boxes = sorted(design.box(name) for name, c in design.layout.components.items()
                   if c["master"] == config["SRAM_MASTER"])
    columns = []
    for box in boxes:
        if columns and box[0] - columns[-1][1] <= back_to_back + 2 * halo:
            columns[-1][1] = max(columns[-1][1], box[2])
        else:
            columns.append([box[0], box[2]])
    bottom = min(box[1] for box in boxes)
    strips = []
    for west, east in zip(columns, columns[1:]):
        if east[0] - west[1] - 2 * halo > back_to_back + 2 * halo:
            strips.append((west[1] + halo, max(bottom - halo, core[1]), east[0] - halo, core[3]))
    if bottom - halo - core[1] > back_to_back + 2 * halo:
        strips.append((core[0], core[1], core[2], bottom - halo))
    return strips, []


def strips_and_channels(design, config, core):
    halo = float(config["SRAM_HALO_UM"])
    back_to_back = float(config["SRAM_BACK_TO_BACK_UM"])
    if any(c["turned"] for c in design.layout.components.values() if c["master"] == config["SRAM_MASTER"]):
        return column_strips(design, config, core, halo, back_to_back)
    bands = sram_bands(design, config, halo, back_to_back)
    strips = []
    for below, above in zip(bands, bands[1:]):
        bottom, top = below["high"] + halo, above["low"] - halo
        if top - bottom > back_to_back + 2 * halo:
            strips.append((core[0], bottom, core[2], top))
    channels = []
    for index, band in enumerate(bands):
        columns = sorted({box[0]: box for box in band["srams"]}.values())
        for west, east in zip(columns, columns[1:]):
            channels.append(("band %d, x %.0f" % (index + 1, (west[2] + east[0]) / 2),
                             (west[2] + halo, max(band["low"] - halo, core[1]), east[0] - halo,
                              min(band["high"] + halo, core[3]))))
    return strips, channels


def box_distance(points_x, points_y, boxes):
    """Manhattan distance from each point to the nearest box."""
    boxes = numpy.array(boxes)
    dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - points_x[:, None], 0), points_x[:, None] - boxes[None, :, 2])
    dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - points_y[:, None], 0), points_y[:, None] - boxes[None, :, 3])
    return (dx + dy).min(axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="layout settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
    parser.add_argument("--placed", help="DEF of the placement stage: spares must stand where they stood there")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance of a strip site from a module, um")
    parser.add_argument("--least-share", type=float, default=1.0, help="least spare area, percent of the cell area")
    parser.add_argument("--most-share", type=float, default=3.0, help="most spare area, percent of the cell area")
    parser.add_argument("--used", help="table of the spare cells that an ECO used: instance, master, function")
    args = parser.parse_args()

    check = Checker()
    try:
        run(check, args)
    except (OSError, KeyError, ValueError, IndexError, Failure) as error:
        check.report(False, "read", "cannot check: %s" % error)
    print("spares check: %s" % ("FAILED, %d findings" % check.failures if check.failures else "passed"))
    return 1 if check.failures else 0


def run(check, args):
    config = read_layout_settings(args.config, SETTINGS)
    lef = read_lef(args.lef)
    layout = Layout(args.def_path)
    design = Design(layout, lef)

    # MODULES AND MIX
    roles = {}
    logic = config["SPARE_LOGIC"].split()
    for role, master in zip(logic[0::2], logic[1::2]):
        roles[role] = master
    # Logic inputs, the gate's test enable and the flops' data inputs
    tied_inputs = sum(len([p for p, w in lef[m]["pins"].items() if w == "INPUT"
                           and lef[m]["use"].get(p, "SIGNAL") not in ("POWER", "GROUND")])
                      for m in roles.values()) + 3
    fanout = int(config["SPARE_TIE_FANOUT"])
    ties = (tied_inputs + fanout - 1) // fanout
    roles["gate"] = config["SPARE_CLOCK_GATE"]
    roles["flop0"] = roles["flop1"] = config["SCAN_FLOP_MASTER"]
    for index in range(ties):
        roles["tie%d" % index] = config["SPARE_TIE_CELL"]

    # A used cell that the ECO renamed keeps its module and role by its spare name.
    entries, table_problems = read_used(args.used) if args.used else ([], [])
    spare_name = dict((now, name) for name, now, _, _ in entries if now != name and now in layout.components)
    renamed = dict((name, now) for now, name in spare_name.items())
    modules = defaultdict(dict)
    strays = []
    for name, component in layout.components.items():
        if not name.startswith("spare_") and name not in spare_name:
            continue
        match = SPARE_NAME.match(spare_name.get(name, name))
        if not match or match.group(2) not in roles:
            strays.append(name)
            continue
        modules[match.group(1)][match.group(2)] = name
    by_master = Counter(layout.components[n]["master"] for cells in modules.values() for n in cells.values())
    incomplete = []
    wrong_master = []
    for module, cells in sorted(modules.items()):
        missing = sorted(set(roles) - set(cells))
        if missing:
            incomplete.append("%s lacks %s" % (module, " ".join(missing)))
        for role, name in cells.items():
            if layout.components[name]["master"] != roles[role]:
                wrong_master.append("%s is %s" % (name, layout.components[name]["master"]))
    cell_count = sum(len(cells) for cells in modules.values())

    # CELLS USED BY AN ECO
    # They stay in the module counts, pass the checks that hold for used cells too and must be
    # in use; every other spare cell gets every check.
    cell_roles = dict((name, (module, role)) for module, cells in modules.items() for role, name in cells.items())
    used = {}
    for old, name, master, function in entries:
        if name in used:
            table_problems.append("%s listed twice" % name)
        elif name not in layout.components:
            table_problems.append("%s is not in the DEF" % name)
        elif old != name and old in layout.components:
            table_problems.append("%s is renamed as %s, and still in the DEF" % (old, name))
        elif name not in cell_roles:
            table_problems.append("%s is not a cell of a spare module" % old)
        elif layout.components[name]["master"] != master:
            table_problems.append("%s is %s, the table says %s" % (name, layout.components[name]["master"], master))
        elif cell_roles[name][1].startswith("tie"):
            table_problems.append("%s is a tie cell, not a spare for an ECO" % name)
        else:
            used[name] = (master, function)
    touched = Counter(cell_roles[name][0] for name in used)
    check.report(modules and not incomplete and not strays, "modules",
                 "%d modules of %d cells, %d spare cells%s%s" % (
                     len(modules), len(roles), cell_count,
                     ", %d of them used by the ECO" % len(used) if args.used else "",
                     "; " + "; ".join((incomplete + ["not a module cell: " + s for s in strays])[:6])
                     if incomplete or strays else ""))
    check.report(not wrong_master, "masters",
                 ", ".join("%d %s" % (count, master) for master, count in sorted(by_master.items()))
                 + ("; " + "; ".join(wrong_master[:5]) if wrong_master else "")
                 + ("; used by the ECO: " + ", ".join("%d %s" % (count, master) for master, count in sorted(
                     Counter(master for master, _ in used.values()).items())) if args.used else ""))
    if args.used:
        check.report(entries and not table_problems, "used",
                     "%d spare cells used by the ECO, %d modules touched%s%s" % (
                         len(used), len(touched),
                         " (%s)" % ", ".join("%s %d" % (module, count) for module, count in sorted(touched.items()))
                         if touched else "",
                         "; %d findings: %s" % (len(table_problems), "; ".join(table_problems[:8])) if table_problems
                         else "" if entries else "; the table lists no cell"))
        for name, (master, function) in used.items():
            print("%20s%-26s %-20s %s%s" % ("", spare_name.get(name, name), master, function,
                                          " (renamed %s)" % name if name in spare_name else ""))
    if not modules:
        return

    # AREA
    # The cells that the ECO used and renamed still count as spare area.
    spare_area = 0.0
    used_area = 0.0
    cell_area = 0.0
    for name, component in layout.components.items():
        width, height = lef[component["master"]]["size"]
        if lef[component["master"]]["class"] != "CORE" or FILL.match(component["master"]):
            continue
        cell_area += width * height
        if name.startswith("spare_") or name in spare_name:
            spare_area += width * height
        if name in used:
            used_area += width * height
    share = 100.0 * spare_area / cell_area
    check.report(args.least_share <= share <= args.most_share, "area",
                 "%.0f um2 of spares, %.2f %% of %.0f um2 of standard cells without decap and fill (%.1f to %.1f %%)"
                 % (spare_area, share, cell_area, args.least_share, args.most_share)
                 + ("; %.0f um2 of them used by the ECO" % used_area if args.used else ""))

    # TIES AND OPEN OUTPUTS
    problems = []
    misuse = []
    uses = defaultdict(list)
    idle_ties = []
    # A tie may lose all its loads to the ECO: the placement DEF tells which loads it had.
    placed = Layout(args.placed) if args.placed and args.used else None
    group_size = int(config["SPARE_CLOCK_GROUP"])
    group_heads = 0
    group_members = 0
    gate_names = {cells["gate"] for cells in modules.values() if "gate" in cells}

    def is_spare_gate(instance):
        return instance in gate_names
    flops_by_domain = defaultdict(list)
    scan_root = design.root(layout.pin_net.get((None, "scan_en")))
    for module, cells in sorted(modules.items()):
        members = set(cells.values())
        tie_nets = {}
        for role, name in cells.items():
            if role.startswith("tie"):
                output = design.signal_pins(name, "OUTPUT")[0]
                net = design.net(name, output)
                loads = design.loads(net, (name, output)) if net else []
                former = None
                if not loads and module in touched and placed:
                    former = [key for key in placed.net_pins.get(placed.pin_net.get((name, output)), [])
                              if key != (name, output)]
                former = [(renamed.get(instance, instance), pin) for instance, pin in former or []]
                if former and all(instance in used and design.net(instance, pin) != net for instance, pin in former):
                    idle_ties.append(name)
                elif not loads:
                    problems.append("%s drives nothing%s" % (name, " (--placed tells whether the ECO took its loads)"
                                                             if module in touched and not placed else ""))
                if len(loads) > fanout:
                    problems.append("%s drives %d loads (at most %d)" % (name, len(loads), fanout))
                if any(instance not in members for instance, _ in loads):
                    problems.append("%s drives a cell outside its module" % name)
                tie_nets[net] = name
        gate = cells.get("gate")
        for role, name in sorted(cells.items()):
            if role.startswith("tie"):
                continue
            if name in used:
                findings, use = in_use(design, name, role, tie_nets, scan_root)
                misuse.extend(findings)
                if use:
                    uses[use].append(name)
            for pin in design.signal_pins(name, "INPUT"):
                net = design.net(name, pin)
                if role.startswith("flop") and pin in ("CLK", "RESET_B", "SCD", "SCE") or \
                        role == "gate" and pin in ("CLK", "GATE") or name in used:
                    continue
                if net not in tie_nets:
                    problems.append("%s/%s %s" % (name, pin, "floating" if net is None else "on %s, not a tie of its module" % net))
            for pin in design.signal_pins(name, "OUTPUT"):
                net = design.net(name, pin)
                loads = design.loads(net, (name, pin)) if net else []
                if role == "gate" and pin == "GCLK":
                    # A group's head gate also clocks the other gates of its group.
                    reached = design.forward(net) if net else []
                    flops = sorted(instance for instance, _ in reached if not is_spare_gate(instance))
                    if flops != sorted(cells[flop] for flop in ("flop0", "flop1") if flop in cells) \
                            or any(p != "CLK" for _, p in reached):
                        problems.append("%s/GCLK does not clock exactly its module's two flops and other spare gates" % name)
                    followers = [instance for instance, _ in reached if is_spare_gate(instance)]
                    if followers:
                        group_heads += 1
                        group_members += len(followers) + 1
                        if len(followers) + 1 > group_size:
                            problems.append("%s heads a group of %d gates (at most %d)" % (name, len(followers) + 1, group_size))
                elif role.startswith("flop") and pin == "Q" and name in used:
                    # A used flop's Q also feeds the change, and still the next link of its chain.
                    reached = design.forward(net) if net else []
                    links = [p for instance, p in reached if instance is None and p.startswith("scan_out") or p == "SCD"]
                    if len(links) != 1:
                        problems.append("%s/Q is not on a chain" % name)
                elif role.startswith("flop") and pin == "Q":
                    reached = design.forward(net) if net else []
                    if not reached or any(not (instance is None and p.startswith("scan_out")) and p != "SCD"
                                          for instance, p in reached):
                        problems.append("%s/Q is not on a chain alone" % name)
                elif name in used:
                    continue
                elif loads:
                    problems.append("%s/%s is not open (%d loads)" % (name, pin, len(loads)))
        # Clock, reset and scan pins must join the tree, the reset net and the chains.
        if gate:
            clock_root = design.root(design.net(gate, "CLK"))[1]
            head = None
            if clock_root and clock_root[1] == "GCLK" and is_spare_gate(clock_root[0]):
                head = clock_root[0]
                head_root = design.root(design.net(clock_root[0], "CLK"))[1]
                if not head_root or head_root[0] == "port":
                    clock_root = head_root
                else:
                    problems.append("%s/CLK is behind %s, which is not on a clock port" % (gate, clock_root[0]))
            if not clock_root or clock_root[0] != "port":
                problems.append("%s/CLK does not reach a clock port" % gate)
            domain = clock_root[1] if clock_root else None
            if gate not in used and design.root(design.net(gate, "GATE"))[0] != scan_root[0]:
                problems.append("%s/GATE is not on scan_en" % gate)
            # A used flop needs its gate open, and a gate behind a head the head open as well.
            if any(cells.get(role) in used for role in ("flop0", "flop1")) and gate not in used:
                misuse.append("%s in the table, its gate %s not" % (
                    " ".join(cells[role] for role in ("flop0", "flop1") if cells.get(role) in used), gate))
            if gate in used and head and head not in used:
                misuse.append("%s in the table, its group's head %s not" % (gate, head))
            for role in ("flop0", "flop1"):
                flop = cells.get(role)
                if not flop:
                    continue
                flops_by_domain[domain].append(flop)
                if design.root(design.net(flop, "SCE"))[0] != scan_root[0]:
                    problems.append("%s/SCE is not on scan_en" % flop)
                source = design.driver(design.net(flop, "SCD")) if design.net(flop, "SCD") else None
                source_root = design.root(design.net(flop, "SCD"))[1] if source else None
                if not source_root or not (source_root[0] == "port" and source_root[1].startswith("scan_in")
                                           or source_root[0] != "port" and source_root[1] == "Q"):
                    problems.append("%s/SCD is not on a chain" % flop)
    check.report(not problems, "ties",
                 "every spare input tied to a tie cell of its module, every output open; clock gates on "
                 "a clock port (%d heads of %d gates in groups) or behind their group's head, and on "
                 "scan_en, flops on their gate, scan_en and a chain" % (group_heads, group_members)
                 + ("; the %d used cells aside, idle ties: %s" % (len(used), " ".join(sorted(idle_ties)) or "none")
                    if args.used else "")
                 if not problems else "%d findings: %s" % (len(problems), "; ".join(problems[:8])))
    if args.used:
        check.report(not misuse and len(sum(uses.values(), [])) == len(used), "in use",
                     "%d used cells in use: %s" % (len(used), "; ".join(
                         "%s: %d (%s)" % (use, len(names), " ".join(sorted(names)) if len(names) <= 4 else
                                         " ".join(sorted(names)[:3]) + " ...")
                         for use, names in sorted(uses.items())))
                     if not misuse else "%d findings: %s" % (len(misuse), "; ".join(misuse[:8])))

    # RESETS
    # A spare flop's reset must come from the root that most flops of its clock domain share.
    reset_votes = defaultdict(Counter)
    spare_names = {n for cells in modules.values() for n in cells.values()}
    for name, component in layout.components.items():
        if name in spare_names or not component["master"].startswith(config["SCAN_FLOP_MASTER"].rsplit("_", 1)[0]):
            continue
        clock = design.root(design.net(name, "CLK"))
        # Functional flops sit behind clock gates: follow the gate's own clock.
        seen = 0
        while clock[1] and clock[1][0] != "port" and seen < 8:
            clock = design.root(design.net(clock[1][0], "CLK"))
            seen += 1
        if clock[1] and clock[1][0] == "port":
            reset_votes[clock[1][1]][design.root(design.net(name, "RESET_B"))[0]] += 1
    wrong_reset = []
    for domain, flops in flops_by_domain.items():
        expected = reset_votes[domain].most_common(1)[0][0] if reset_votes[domain] else None
        for flop in flops:
            if expected is None or design.root(design.net(flop, "RESET_B"))[0] != expected:
                wrong_reset.append(flop)
    check.report(not wrong_reset, "resets",
                 "; ".join("%s: %d spare flops on %s" % (domain, len(flops), reset_votes[domain].most_common(1)[0][0]
                                                           if reset_votes[domain] else "no reset")
                           for domain, flops in sorted(flops_by_domain.items(), key=lambda item: str(item[0])))
                 + ("; not on their domain's reset: %s" % " ".join(wrong_reset[:5]) if wrong_reset else ""))

    # PLACEMENT
    if args.placed:
        placed = placed or Layout(args.placed)
        before = dict((name, placed.components.get(spare_name.get(name, name))) for name in spare_names)
        moved = [name for name in spare_names if before[name] is None or
                 (before[name]["x"], before[name]["y"]) !=
                 (layout.components[name]["x"], layout.components[name]["y"])]
        check.report(not moved, "unmoved", "%d spare cells where placement put them%s" % (
            len(spare_names) - len(moved), "; moved or new: " + " ".join(sorted(moved)[:5]) if moved else ""))

    # COVERAGE
    xs = [r[0] for r in layout.rows]
    ys = [r[1] for r in layout.rows]
    core = (min(xs), min(ys), max(r[0] + r[2] * r[3] for r in layout.rows), max(ys) + lef[
        config["SCAN_FLOP_MASTER"]]["size"][1])
    strips, channels = strips_and_channels(design, config, core)
    footprints = {}
    for module, cells in modules.items():
        boxes = [design.box(name) for name in cells.values()]
        footprints[module] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes))
    boxes = list(footprints.values())
    for index, strip in enumerate(strips):
        far = (0.0, None)
        for x0, y, count, step in layout.rows:
            if not strip[1] <= y < strip[3]:
                continue
            points = numpy.arange(count) * step + x0 + step / 2
            points = points[(points >= strip[0]) & (points < strip[2])]
            if not len(points):
                continue
            distance = box_distance(points, numpy.full(len(points), y + 1.89), boxes)
            at = int(distance.argmax())
            if distance[at] > far[0]:
                far = (float(distance[at]), (points[at], y))
        # The regular grid of the strip, as the flow lays it out
        grid = math.ceil((strip[2] - strip[0]) / float(config["SPARE_PITCH_UM"]) - 1e-9) * \
            math.ceil((strip[3] - strip[1]) / float(config["SPARE_ROW_PITCH_UM"]) - 1e-9)
        found = sum(1 for module in modules if module.startswith("s%d_" % (index + 1)))
        check.report(far[0] <= args.reach and found == grid, "strip S%d" % (index + 1),
                     "y %.2f to %.2f um: %d grid modules of %d, farthest site %.1f um from a module (at most %.0f), "
                     "at (%.0f, %.0f)" % (strip[1], strip[3], found, grid, far[0], args.reach, far[1][0], far[1][1])
                     + (used_note([m for m in modules if m.startswith("s%d_" % (index + 1))], touched, roles)
                        if args.used else ""))

    # CHANNELS
    # A channel that holds cells other than spares holds port or repair logic, and needs a
    # module of its own.
    for name, box in channels:
        logic = [c for c, component in layout.components.items()
                 if c not in spare_names and lef[component["master"]]["class"] == "CORE"
                 and not FILL.match(component["master"])
                 and box[0] <= component["x"] < box[2] and box[1] <= component["y"] < box[3]]
        own = [m for m, f in footprints.items() if box[0] <= f[0] and f[2] <= box[2] and box[1] <= f[1] and f[3] <= box[3]]
        points_x = []
        points_y = []
        for x0, y, count, step in layout.rows:
            if box[1] <= y < box[3]:
                for site in range(count):
                    x = x0 + (site + 0.5) * step
                    if box[0] <= x < box[2]:
                        points_x.append(x)
                        points_y.append(y + 1.89)
        far = float(box_distance(numpy.array(points_x), numpy.array(points_y), boxes).max()) if points_x else float("nan")
        nearest = min(abs(max(f[0] - box[2], box[0] - f[2], 0)) + abs(max(f[1] - box[3], box[1] - f[3], 0))
                      for f in boxes)
        wanted = math.ceil((box[3] - box[1]) / float(config["SPARE_CHANNEL_PITCH_UM"]) - 1e-9)
        check.report((not logic or len(own) > 0) and len(own) == wanted and far <= args.reach, "channel",
                     "%s, x %.0f to %.0f, y %.0f to %.0f: %d cells of logic, %d of %d modules of its own (%s), "
                     "nearest module %.0f um, farthest site %.1f um"
                     % (name, box[0], box[2], box[1], box[3], len(logic), len(own), wanted,
                        " ".join(sorted(own)) or "none", nearest, far)
                     + (used_note(own, touched, roles) if args.used else ""))


if __name__ == "__main__":
    sys.exit(main())
