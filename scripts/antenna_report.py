import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# A ratio up to 10% over its rule's limit may stand (220 against the metal limit of 200).
MAY_STAND = 1.1

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_OF_RULE = {}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RATIO_OF_RULE["Ant.b_" + metal] = ratio
    RATIO_OF_RULE["Ant.e_" + metal] = ratio
for via, ratio in zip(VIAS, VIA_RATIOS):
    RATIO_OF_RULE["Ant.d_" + via] = ratio
    RATIO_OF_RULE["Ant.f_" + via] = ratio

# every rule of the deck, so that a report cut short fails
EXPECTED_RULES = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | set(RATIO_OF_RULE)

# GDS LAYERS
GATPOLY = (5, 0)
BOUNDARY = (189, 4)
STACK = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
PIN_TEXT = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25)}
TRACE_WINDOW = 60000  # dbu each side of the gate, enough to reach a macro's pin row


class ReportError(Exception):
    pass


def read_categories(element, categories):
    for category in element.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise ReportError("category without a name")
        categories[name] = category.findtext("description") or ""
        nested = category.find("categories")
        if nested is not None:
            read_categories(nested, categories)


def rule_limit(description):
    match = re.search(r"[=:]\s*([0-9.]+?)\.?\s*$", description)
    return float(match.group(1)) if match else None


def polygon_box(text):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
    if not points:
        raise ReportError("no points in: " + text)
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")

    top = root.findtext("top-cell")
    categories = {}
    section = root.find("categories")
    items = root.find("items")
    if not top or section is None or items is None:
        raise ReportError(f"{path} lacks its top cell, categories or items")
    read_categories(section, categories)
    missing = EXPECTED_RULES - set(categories)
    if missing:
        raise ReportError("report has no category for " + ", ".join(sorted(missing)))

    violations = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            raise ReportError(f"item of unknown rule '{rule}'")
        cell = item.findtext("cell") or ""
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                try:
                    values[tagged.group(1)] = float(tagged.group(2))
                except ValueError:
                    raise ReportError(f"unparsed value in {rule}: {text}")
            elif re.match(r"(polygon|box|edge-pair|edge): ", text) and shape is None:
                shape = polygon_box(text)
            else:
                raise ReportError(f"unparsed value in {rule}: {text}")
        if shape is None:
            raise ReportError(f"item of {rule} without a shape")

        ratio = None
        if rule in RATIO_OF_RULE:
            name = RATIO_OF_RULE[rule]
            if name not in values:
                raise ReportError(f"item of {rule} without its ratio {name}")
            ratio = values[name]
        limit = rule_limit(categories[rule])
        if ratio is not None and limit is None:
            raise ReportError(f"no limit in the description of {rule}")

        standing = ratio is not None and ratio <= MAY_STAND * limit
        violations.append({
            "rule": rule, "cell": cell, "box": shape, "ratio": ratio, "limit": limit,
            "class": "may stand" if standing else "real", "net": None, "where": None,
        })
    return top, violations


# NET LOOKUP
# The gate is found in the GDS, its cell's input pin by tracing poly, contacts and Metal1 inside
# the cell, and the net by that instance and pin in the DEF.

def read_def(path):
    units = None
    components = {}
    masters = {}
    nets = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                masters[name] = master
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    components[(master, int(words[at + 1]), int(words[at + 2]))] = name
            elif section == "NETS":
                if words[0] == "-":
                    current = {"name": words[1], "pins": []}
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if current is None:
                    continue

                # connections end at the first option (+ USE, + ROUTED)
                connections, _, rest = line.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    current["pins"].append((instance, pin))
                    nets[(instance, pin)] = current
                if rest or words[-1] == ";":
                    current = None
    if units is None:
        raise ReportError(f"{path} has no UNITS line")
    return units, components, masters, nets


def cell_pin(layout, cell, point):
    # flood from the poly under the gate, layer by layer up to Metal4, to a pin label of the cell
    window = db.Box(point, point).enlarged(TRACE_WINDOW, TRACE_WINDOW)
    regions = []
    for layer in STACK:
        index = layout.find_layer(*layer)
        shapes = db.Region() if index is None else db.Region(cell.begin_shapes_rec_overlapping(index, window))
        regions.append(shapes.merged())

    probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
    net = [db.Region() for _ in STACK]
    net[0] = regions[0].interacting(probe)
    while True:
        grown = []
        for level, region in enumerate(regions):
            reached = net[level].dup()
            if level > 0:
                reached += region.interacting(net[level - 1])
            if level + 1 < len(regions):
                reached += region.interacting(net[level + 1])
            grown.append(reached.merged())
        if [region.count() for region in grown] == [region.count() for region in net]:
            break
        net = grown

    for level, layer in enumerate(STACK):
        text_index = layout.find_layer(*PIN_TEXT.get(layer, (-1, -1)))
        if text_index is None or net[level].is_empty():
            continue
        for shape in cell.shapes(text_index).each():
            if shape.is_text():
                spot = shape.text_pos
                if not net[level].interacting(db.Region(db.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).is_empty():
                    return shape.text_string.replace("<", "[").replace(">", "]")
    return None


def find_nets(violations, gds_path, def_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    gate_index = layout.find_layer(*GATPOLY)
    boundary_index = layout.find_layer(*BOUNDARY)

    places = {}
    pin_cache = {}
    for violation in violations:
        if violation["cell"] != top.name:
            continue
        left, bottom, right, top_edge = violation["box"]
        centre = db.DPoint((left + right) / 2, (bottom + top_edge) / 2)
        key = (round(centre.x, 3), round(centre.y, 3))
        if key in places:
            continue
        probe = db.Box(db.DBox(centre, centre).enlarged(0.001, 0.001).to_itype(layout.dbu))
        places[key] = None
        shapes = top.begin_shapes_rec_touching(gate_index, probe)
        if shapes.at_end() or not shapes.path():
            continue
        element = shapes.path()[0]
        instance = element.inst()
        master = layout.cell(instance.cell_index)
        transform = element.specific_cplx_trans()
        if boundary_index is None or master.bbox_per_layer(boundary_index).empty():
            places[key] = {"master": master.name}
            continue
        outline = transform * master.bbox_per_layer(boundary_index)
        cache_key = (master.name, (transform.inverted() * probe).center())
        if cache_key not in pin_cache:
            pin_cache[cache_key] = cell_pin(layout, master, cache_key[1])
        places[key] = {"master": master.name, "at": (outline.left, outline.bottom), "pin": pin_cache[cache_key]}

    units, components, masters, nets = read_def(def_path)
    scale = units * layout.dbu
    for place in places.values():
        if place and "at" in place:
            at = (place["master"], round(place["at"][0] * scale), round(place["at"][1] * scale))
            place["instance"] = components.get(at)

    for violation in violations:
        if violation["cell"] != top.name:
            violation["where"] = "in a cell, not mapped"
            continue
        left, bottom, right, top_edge = violation["box"]
        key = (round((left + right) / 2, 3), round((bottom + top_edge) / 2, 3))
        place = places.get(key)
        if place is None:
            violation["where"] = "not in a cell instance"
        elif "at" not in place:
            violation["where"] = f"in {place['master']}, which has no outline"
        elif not place.get("instance"):
            violation["where"] = f"{place['master']} not in the DEF"
        elif place["pin"] is None:
            violation["instance"] = place["instance"]
            violation["where"] = f"{place['master']}, no pin traced"
        else:
            net = nets.get((place["instance"], place["pin"]))
            violation["instance"] = f"{place['instance']}/{place['pin']}"
            if net is None:
                violation["where"] = "gate on no pin of the cell"
                continue
            violation["net"] = net["name"]
            if any(instance == "PIN" for instance, _ in net["pins"]):
                violation["where"] = "port"
            elif any(masters.get(instance, "").startswith("RM_IHPSG13") for instance, _ in net["pins"]):
                violation["where"] = "SRAM pin"
            else:
                violation["where"] = "internal"


def main():
    parser = argparse.ArgumentParser(description="List and class the violations of an antenna report.")
    parser.add_argument("report")
    parser.add_argument("--gds", help="layout that the report was made on, to name the nets")
    parser.add_argument("--def", dest="def_path", help="DEF of the same layout")
    options = parser.parse_args()

    try:
        top, violations = read_report(options.report)
        if options.gds and options.def_path and violations:
            find_nets(violations, options.gds, options.def_path)
    except (ReportError, OSError) as error:
        print(f"antenna report: ERROR {error}")
        return 1

    # LISTING, ONE LINE A GATE AND RULE FAMILY
    # Cumulative ratios never fall, so a gate that breaks Ant.b on one metal breaks it on every
    # metal above. The line gives the lowest layer and the worst ratio.
    gates = defaultdict(list)
    for violation in violations:
        family, _, layer = violation["rule"].partition("_")
        gates[(violation["box"], family)].append((layer, violation))
    lines = []
    for (box, family), entries in gates.items():
        layers = [layer for layer, _ in entries]
        first = min(layers, key=lambda layer: (METALS + VIAS + [""]).index(layer))
        worst = max((violation for _, violation in entries), key=lambda v: v["ratio"] or 0)
        left, bottom, right, top_edge = box
        place = f"({(left + right) / 2:.3f}, {(bottom + top_edge) / 2:.3f})"
        if worst["cell"] != top:
            place += " in " + worst["cell"]
        ratio = "-" if worst["ratio"] is None else f"{worst['ratio']:.1f}"
        rule = family + (f" from {first} ({len(entries)} layers)" if first else "")
        limit = "-" if worst["limit"] is None else f"{worst['limit']:g}"
        line = f"{worst['class']:9}  {rule:32}  ratio {ratio:>8}  limit {limit:>5}  at {place}"
        if worst.get("instance"):
            line += f"  {worst['instance']}"
        if worst["net"]:
            line += f"  net {worst['net']}"
        if worst["where"]:
            line += f"  ({worst['where']})"
        lines.append((worst["class"] != "real", -(worst["ratio"] or 1e9), line))
    for _, _, line in sorted(lines):
        print(line)

    # SUMMARY BY RULE
    counts = Counter((violation["rule"], violation["class"]) for violation in violations)
    for rule in sorted({rule for rule, _ in counts}):
        print(f"{rule:15}  real {counts[(rule, 'real')]:5}  may stand {counts[(rule, 'may stand')]:5}")

    boxes = {violation["box"] for violation in violations}
    real = {violation["box"] for violation in violations if violation["class"] == "real"}
    print(f"{len(violations)} violations on {len(boxes)} gates, {len(real)} gates with a real one")
    if real:
        print("antenna check: FAILED")
        return 1
    print("antenna check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
