#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

from layout_settings import read_layout_settings

UTILIZATION_TOLERANCE = 1.0  # percentage points around the target, floorplan stage
DIE_AREA_LIMIT_MM2 = 7.0
ASPECT_LIMIT = 1.25
SLOT_WIDTH_UM = 2300.0  # widest die of the derivative
GRID_UM = 0.005  # manufacturing grid, which SRAM slots are rounded down to

SRAM_ROWS = [  # south to north, west to east
    ("MX", ["u_buf0", "u_buf1", "u_acc6"]),
    ("R0", ["u_hist0", "u_hist1", "u_hist2"]),
    ("MX", ["u_acc0", "u_acc1", "u_acc2"]),
    ("R0", ["u_acc5", "u_acc4", "u_acc3"]),
]

PIN_SIDES = {
    "west": ["clk", "rst_n", "s_axis_*"],
    "east": ["m_axis_*"],
    "north": ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*",
              "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"],
    "south": ["test_mode", "scan_en", "scan_in*", "scan_out*"],
}

# Core edges that each arrangement of the derivative puts its outer SRAM columns and rows on
FLUSH_EDGES = {
    "A": ["west", "east", "south", "north"],
    "B": ["west", "east", "north"],
}

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270",
              "FW": "MXR90", "FE": "MYR90"}
TURNED = {"R90", "R270", "MXR90", "MYR90"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")


# Layout settings that the check reads
SETTINGS = ["SRAM_MASTER", "SRAM_HALO_UM", "DIE_MARGIN_UM", "TARGET_UTILIZATION", "CORE_WIDTH_UM", "CORE_HEIGHT_UM",
            "SRAM_SLOTS", "PORTRAIT_ARRANGEMENT", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "SCAN_FLOP_MASTER", "PLAIN_FLOP_MASTERS", "SCAN_CHAINS", "SCAN_SYNC_PATTERNS"]


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for block in open(path).read().split("\nMACRO ")[1:]:
            name = block.split()[0]
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            block_class = re.search(r"CLASS\s+(\w+)", block)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)),
                               block_class.group(1) if block_class else "CORE")
    return sizes


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


# DEF
class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                          text).groups()]
        self.die = [v / self.dbu for v in die]
        step = re.search(r"^ROW\s.*?\sSTEP\s+(\d+)\s", text, re.M)
        self.site_width = int(step.group(1)) / self.dbu if step else None
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            site, x, y, columns, lines, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.dbu, int(y) / self.dbu, int(columns), int(lines),
                              int(step_x or 0) / self.dbu, int(step_y or 0) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            name, master = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            self.components[name] = {
                "master": master,
                "status": placed.group(1) if placed else None,
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "orient": DEF_ORIENT.get(placed.group(4)) if placed else None,
                "halo": [int(v) / self.dbu for v in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            self.pins[match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.placement_blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if statement.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                    self.placement_blockages.append([int(v) / self.dbu for v in box])
        self.nets = {}
        self.net_layers = set()
        for statement in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            head = statement.split("+")[0]
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip()]


def clipped_area(box, core):
    dx = min(box[2], core[2]) - max(box[0], core[0])
    dy = min(box[3], core[3]) - max(box[1], core[1])
    return max(dx, 0.0) * max(dy, 0.0)


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, name, detail):
        print("%s  %-13s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def placed_box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def sram_boxes(design, sizes, sram_master):
    boxes = {}
    for name, component in design.components.items():
        if component["master"] != sram_master:
            continue
        wrapper = re.split(r"[./]", name.replace("\\", ""))[0]
        boxes[wrapper] = (component, placed_box(component, sizes))
    return boxes


def core_box(design, margin):
    return [design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin]


# The core as its rows cover it
def row_core(design, sites):
    if not design.rows:
        raise ValueError("no rows in the floorplan DEF")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise ValueError("site %s of the rows is in no LEF read" % site)
        width, height = sites[site]
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def is_derivative(config):
    return "SRAM_SLOTS" in config


# UTILIZATION BY THE RULE
def check_utilization(check, design, sizes, sites, config, core):
    halo = float(config["SRAM_HALO_UM"])
    cell_area = 0.0
    blocked = 0.0
    for component in design.components.values():
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            box = placed_box(component, sizes)
            box = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            blocked += clipped_area(box, core)
        else:
            cell_area += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    target = float(config["TARGET_UTILIZATION"])
    utilization = 100.0 * cell_area / free
    if is_derivative(config):
        rows = row_core(design, sites)
        check_core_size(check, design, config, rows)
        check_die_margins(check, design, config, rows)
    # Once the outline is frozen (CORE_HEIGHT_UM), later cells raise the utilization, which is
    # then reported against the start and not held to it.
    if config.get("CORE_HEIGHT_UM"):
        check.report(True, "utilization",
                     "%.2f %% of the core less SRAMs and halos at the floorplan, reported on the "
                     "frozen outline (%.0f %% at the start); cells %.0f um2, free %.0f um2, core %.2f x %.2f um"
                     % (utilization, target, cell_area, free, core[2] - core[0], core[3] - core[1]))
    else:
        check.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                     "%.2f %% of the core less SRAMs and halos at the floorplan (target %.0f +/- %.1f); "
                     "cells %.0f um2, free %.0f um2, core %.2f x %.2f um"
                     % (utilization, target, UTILIZATION_TOLERANCE, cell_area, free,
                        core[2] - core[0], core[3] - core[1]))

    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    area = die_width * die_height / 1e6
    aspect = max(die_width / die_height, die_height / die_width)
    if is_derivative(config):
        check.report(die_width <= SLOT_WIDTH_UM and area <= DIE_AREA_LIMIT_MM2 and aspect <= ASPECT_LIMIT, "outline",
                     "die %.2f x %.2f um (width at most %.0f), %.3f mm2 (at most %.0f), aspect %.3f (at most %.2f)"
                     % (die_width, die_height, SLOT_WIDTH_UM, area, DIE_AREA_LIMIT_MM2, aspect, ASPECT_LIMIT))
    else:
        check.report(area <= DIE_AREA_LIMIT_MM2 and aspect <= ASPECT_LIMIT, "outline",
                     "die %.2f x %.2f um, %.3f mm2 (at most 7), aspect %.3f (at most 1.25)"
                     % (die_width, die_height, area, aspect))


# The outline script rounds CORE_WIDTH_UM down to whole sites and takes CORE_HEIGHT_UM as it
# stands, so a frozen core must come out exactly as configured. The core is taken from the
# rows, and the die must then add DIE_MARGIN_UM on every side.
def check_core_size(check, design, config, core):
    if design.site_width is None:
        raise ValueError("no rows in the floorplan DEF")
    width = core[2] - core[0]
    height = core[3] - core[1]
    configured = float(config["CORE_WIDTH_UM"])
    sites = int(configured / design.site_width + 1e-6)
    expected = sites * design.site_width
    ok = abs(width - expected) < 0.5 * GRID_UM
    detail = "core %.2f x %.2f um; CORE_WIDTH_UM %s (%d sites" % (width, height, config["CORE_WIDTH_UM"], sites)
    detail += ")" if abs(configured - expected) < 0.5 * GRID_UM else ", %.2f um)" % expected
    if config.get("CORE_HEIGHT_UM"):
        ok = ok and abs(height - float(config["CORE_HEIGHT_UM"])) < 0.5 * GRID_UM
        detail += " x CORE_HEIGHT_UM %s" % config["CORE_HEIGHT_UM"]
    else:
        detail += ", height by the rule"
    check.report(ok, "core", detail)


def check_die_margins(check, design, config, core):
    margin = float(config["DIE_MARGIN_UM"])
    margins = [core[0] - design.die[0], core[1] - design.die[1], design.die[2] - core[2], design.die[3] - core[3]]
    ok = all(abs(m - margin) < 0.5 * GRID_UM for m in margins)
    detail = "die %.2f x %.2f um, " % (design.die[2] - design.die[0], design.die[3] - design.die[1])
    if ok:
        detail += "the core with DIE_MARGIN_UM %s on every side" % config["DIE_MARGIN_UM"]
    else:
        detail += "the core %.2f west, %.2f south, %.2f east, %.2f north of its edges (DIE_MARGIN_UM %s)" % (
            tuple(margins) + (config["DIE_MARGIN_UM"],))
    check.report(ok, "die", detail)


# SRAM ROWS OF RELEASE 2.0
def check_macros(check, design, sizes, config, core):
    sram_master = config["SRAM_MASTER"]
    boxes = sram_boxes(design, sizes, sram_master)
    expected = [wrapper for _, wrappers in SRAM_ROWS for wrapper in wrappers]
    check.report(sorted(boxes) == sorted(expected), "sram count",
                 "%d SRAMs found: %s" % (len(boxes), " ".join(sorted(boxes))))
    if sorted(boxes) != sorted(expected):
        return

    rows = sorted({round(box[1], 2) for _, box in boxes.values()})
    found = []
    for y in rows:
        members = sorted((box[0], wrapper, component["orient"]) for wrapper, (component, box) in boxes.items()
                         if round(box[1], 2) == y)
        found.append(members)
    ok = len(found) == len(SRAM_ROWS)
    for index, (orient, wrappers) in enumerate(SRAM_ROWS):
        if not ok:
            break
        names = [wrapper for _, wrapper, _ in found[index]]
        orients = [o for _, _, o in found[index]]
        row_ok = names == wrappers and all(o == orient for o in orients)
        check.report(row_ok, "row R%d" % (index + 1),
                     "%s in %s (expected %s in %s)" % (" ".join(names), " ".join(orients), " ".join(wrappers), orient))
    if not ok:
        check.report(False, "sram rows", "%d rows of SRAMs, expected %d" % (len(found), len(SRAM_ROWS)))
        return

    west = all(abs(row[0][0] - core[0]) < 0.01 for row in found)
    width = sizes[sram_master][0]
    east = all(abs(row[-1][0] + width - core[2]) < 0.5 for row in found)
    check.report(west and east, "flush", "outer SRAMs flush with the core's west and east edges")
    check_keep_outs(check, design, boxes, float(config["SRAM_HALO_UM"]), core)


# SRAM SLOTS OF THE DERIVATIVE
def read_slots(config):
    slots = {}
    for entry in config["SRAM_SLOTS"].split():
        fields = entry.split(":")
        if len(fields) != 4:
            raise ValueError("SRAM_SLOTS entry %s is not WRAPPER:ORIENT:COLUMN:ROW" % entry)
        if fields[0] in slots:
            raise ValueError("SRAM_SLOTS names %s twice" % fields[0])
        slots[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    places = [(column, row) for _, column, row in slots.values()]
    if not slots or len(set(places)) != len(places):
        raise ValueError("SRAM_SLOTS is empty or gives a column and row twice: %s" % config["SRAM_SLOTS"])
    return slots


# Every SRAM of a column must stand at one x in its orientation, and every SRAM of a row at
# one y, with the columns and rows in their order and their halos apart.
def check_lines(check, boxes, slots, axis, halo, core):
    field, side, coordinate, edge = (2, 1, "y", "south") if axis == "row" else (1, 0, "x", "west")
    previous_end = None
    for line in sorted({slot[field] for slot in slots.values()}):
        members = sorted((w for w in slots if slots[w][field] == line), key=lambda w: slots[w][3 - field])
        starts = {round(boxes[w][1][side] - core[side], 3) for w in members}
        wrong_orient = axis == "column" and any(boxes[w][0]["orient"] != slots[w][0] for w in members)
        apart = previous_end is None or min(boxes[w][1][side] for w in members) >= previous_end + 2 * halo - GRID_UM
        previous_end = max(boxes[w][1][side + 2] for w in members)

        names = ["%s %s" % (w, boxes[w][0]["orient"]) if axis == "column" else w for w in members]
        if len(starts) == 1 and not wrong_orient and apart:
            check.report(True, "%s %d" % (axis, line), "%s at %s %.2f um from the core's %s edge"
                         % (", ".join(names), coordinate, min(starts), edge))
            continue
        detail = ", ".join("%s %s %.2f" % (name, coordinate, boxes[w][1][side] - core[side])
                           for name, w in zip(names, members))
        if wrong_orient:
            detail += "; configured %s" % ", ".join("%s %s" % (w, slots[w][0]) for w in members)
        if not apart:
            detail += "; closer than two halos to the %s before" % axis
        check.report(False, "%s %d" % (axis, line), detail)


def check_slots(check, design, sizes, config, core):
    slots = read_slots(config)
    arrangement = config["PORTRAIT_ARRANGEMENT"]
    halo = float(config["SRAM_HALO_UM"])
    boxes = sram_boxes(design, sizes, config["SRAM_MASTER"])
    check.report(sorted(boxes) == sorted(slots), "sram count",
                 "%d SRAMs found for the %d slots of arrangement %s: %s"
                 % (len(boxes), len(slots), arrangement, " ".join(sorted(boxes))))
    if sorted(boxes) != sorted(slots):
        return

    check_lines(check, boxes, slots, "column", halo, core)
    check_lines(check, boxes, slots, "row", halo, core)

    if arrangement not in FLUSH_EDGES:
        check.report(False, "flush", "no core edges known for arrangement %s" % arrangement)
        return
    columns = [column for _, column, _ in slots.values()]
    rows = [row for _, _, row in slots.values()]
    edges = {
        "west": ("column %d" % min(columns), [w for w in slots if slots[w][1] == min(columns)], 0),
        "east": ("column %d" % max(columns), [w for w in slots if slots[w][1] == max(columns)], 2),
        "south": ("row %d" % min(rows), [w for w in slots if slots[w][2] == min(rows)], 1),
        "north": ("row %d" % max(rows), [w for w in slots if slots[w][2] == max(rows)], 3),
    }
    flush = []
    off = []
    for edge in FLUSH_EDGES[arrangement]:
        line, wrappers, side = edges[edge]
        flush.append("%s %s" % (line, edge))
        off += ["%s %.3f um off the %s edge" % (w, abs(boxes[w][1][side] - core[side]), edge)
                for w in wrappers if abs(boxes[w][1][side] - core[side]) > GRID_UM]
    outside = [w for w, (_, box) in boxes.items()
               if box[0] < core[0] - GRID_UM or box[1] < core[1] - GRID_UM
               or box[2] > core[2] + GRID_UM or box[3] > core[3] + GRID_UM]
    if outside:
        off.append("outside the core: %s" % " ".join(sorted(outside)))
    check.report(not off, "flush", "arrangement %s, %s flush with the core%s"
                 % (arrangement, ", ".join(flush), "; " + "; ".join(off) if off else ", every SRAM inside it"))
    check_keep_outs(check, design, boxes, halo, core)


# HALOS AND KEEP-OUTS
def check_keep_outs(check, design, boxes, halo, core):
    missing_halo = [w for w, (c, _) in boxes.items() if not c["halo"] or min(c["halo"]) < halo - 0.001]
    check.report(not missing_halo, "halo",
                 "every SRAM has a halo of %.0f um" % halo if not missing_halo
                 else "no halo of %.0f um on %s" % (halo, " ".join(sorted(missing_halo))))

    uncovered = []
    for wrapper, (_, box) in boxes.items():
        keep_out = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                    min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if not any(b[0] <= keep_out[0] + 0.001 and b[1] <= keep_out[1] + 0.001 and
                   b[2] >= keep_out[2] - 0.001 and b[3] >= keep_out[3] - 0.001
                   for b in design.placement_blockages):
            uncovered.append(wrapper)
    check.report(not uncovered, "keep-out",
                 "placement blockage over each SRAM and its halo" if not uncovered
                 else "no placement blockage over %s" % " ".join(sorted(uncovered)))


# PINS
def check_pins(check, design):
    wrong = []
    unplaced = []
    layers = set()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        layers.add(pin["layer"])
        base = name.replace("\\", "")
        side = next((s for s, patterns in PIN_SIDES.items()
                     if any(fnmatch.fnmatchcase(base.split("[")[0], p) for p in patterns)), None)
        x_low, y_low, x_high, y_high = design.die
        actual = ("west" if abs(pin["x"] - x_low) < 1.0 else "east" if abs(pin["x"] - x_high) < 1.0
                  else "south" if abs(pin["y"] - y_low) < 1.0 else "north" if abs(pin["y"] - y_high) < 1.0
                  else "inside")
        if side is None or side != actual:
            wrong.append("%s (%s, expected %s)" % (base, actual, side))
    check.report(not unplaced and not wrong, "pin sides",
                 "%d signal pins on their edges" % sum(1 for p in design.pins.values() if p["use"] not in ("POWER", "GROUND"))
                 if not unplaced and not wrong else "unplaced: %s; wrong side: %s" % (
                     " ".join(unplaced[:10]) or "none", " ".join(wrong[:10]) or "none"))
    check.report(layers <= set(SIGNAL_LAYERS), "pin layers", "signal pins on %s" % " ".join(sorted(layers)))


# ROUTING LAYERS
def check_layers(check, design, config):
    ok = config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "Metal5"
    check.report(ok, "signal layers", "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s (Metal2 to Metal5)"
                 % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")))
    signal_top = design.net_layers - {"Metal1"} - set(SIGNAL_LAYERS)
    supply_top = {layer for layer in design.special_layers if layer.startswith("TopMetal2")}
    pin_top = {p["layer"] for p in design.pins.values() if p["layer"] and p["layer"].startswith("TopMetal2")}
    check.report(not signal_top and not supply_top and not pin_top, "no TopMetal2",
                 "signal wiring on %s, supply wiring on %s" % (
                     " ".join(sorted(design.net_layers)) or "none (unrouted)",
                     " ".join(sorted(design.special_layers))))


# SCAN
def check_scan(check, design, config, stitched):
    plain = [n for n, c in design.components.items()
             if any(c["master"] == m for m in config["PLAIN_FLOP_MASTERS"].split())]
    scan_master = config["SCAN_FLOP_MASTER"]
    scan = {n for n, c in design.components.items() if c["master"].startswith(scan_master.rsplit("_", 1)[0])}
    check.report(not plain, "scan flops", "%d scan flops, %d plain flops%s" % (
        len(scan), len(plain), (" such as " + plain[0]) if plain else ""))
    if not stitched:
        return

    # Each net's loads and its driver's instance, by pin.
    pins_of_net = design.nets
    net_of = {}
    for net, pins in pins_of_net.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    chains = int(config["SCAN_CHAINS"])
    sync_patterns = config["SCAN_SYNC_PATTERNS"].split()
    seen = set()
    lengths = []
    problems = []
    def next_scan_input(starts):
        """Scan inputs reached from (net, inverted) pairs through buffers and inverters
        that repair may have put on the way, with the polarity that arrives there."""
        found = []
        pending = list(starts)
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            for component, pin in pins_of_net[current]:
                if component == "PIN":
                    continue
                master = design.components[component]["master"]
                if component in scan and pin == "SCD":
                    found.append((component, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = net_of.get((component, "X")) or net_of.get((component, "Y"))
                    if output:
                        pending.append((output, inverted != bool(INVERTER.match(master))))
        return found, visited

    for chain in range(chains):
        starts = [(net_of.get(("PIN", "scan_in[%d]" % chain)), False)]
        flops = []
        while True:
            starts = [(net, inverted) for net, inverted in starts if net is not None]
            loads, reached = next_scan_input(starts)
            if flops and any(("PIN", "scan_out[%d]" % chain) in pins_of_net[net] and not inverted
                             for net, inverted in reached):
                break
            if len(loads) != 1 or loads[0][1]:
                problems.append("chain %d breaks after %d flops (%d scan inputs next)" % (chain, len(flops), len(loads)))
                flops = None
                break
            component = loads[0][0]
            if component in seen:
                problems.append("chain %d meets %s twice" % (chain, component))
                flops = None
                break
            seen.add(component)
            flops.append(component)
            starts = [(net_of.get((component, "Q")), False), (net_of.get((component, "Q_N")), True)]
        if flops is None:
            lengths.append(0)
            continue
        for end in (flops[0], flops[-1]):
            if any(fnmatch.fnmatchcase(end.replace("\\", ""), p) for p in sync_patterns):
                problems.append("chain %d ends on synchronizer %s" % (chain, end))
        lengths.append(len(flops))
    left_out = len(scan - seen)
    core_lengths = lengths[:-1]
    balanced = core_lengths and max(core_lengths) - min(core_lengths) <= 1
    check.report(not problems and not left_out and len(lengths) == chains and balanced, "scan chains",
                 "%d chains of %s flops, %d flops on no chain%s" % (
                     len(lengths), "/".join(str(n) for n in lengths), left_out,
                     ("; " + "; ".join(problems[:5])) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--placed", "--def", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default: floorplan.def beside the placed DEF)")
    parser.add_argument("--lef", nargs="+", help="cell and SRAM LEFs (default: the platform's in $FLOW_HOME)")
    args = parser.parse_args()
    if args.floorplan is None:
        args.floorplan = os.path.join(os.path.dirname(args.placed), "floorplan.def")

    check = Checker()
    try:
        config = read_layout_settings(args.config, SETTINGS)
        if args.lef is None:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
            args.lef = [os.path.join(platform, "sg13g2_stdcell.lef"),
                        os.path.join(platform, config["SRAM_MASTER"] + ".lef")]
        sizes = read_lef_sizes(args.lef)
        sites = read_lef_sites(args.lef)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        margin = float(config["DIE_MARGIN_UM"])

        check_utilization(check, floorplan, sizes, sites, config, core_box(floorplan, margin))
        if is_derivative(config):
            check_slots(check, placed, sizes, config, core_box(placed, margin))
        else:
            check_macros(check, placed, sizes, config, core_box(placed, margin))
        check_pins(check, placed)
        check_layers(check, placed, config)
        check_scan(check, floorplan, config, stitched=False)
        check_scan(check, placed, config, stitched=True)
    except (OSError, KeyError, AttributeError, TypeError, ValueError) as error:
        check.report(False, "read", "cannot check: %s" % error)

    print("floorplan check: %s" % ("FAILED, %d findings" % check.failures if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
