#!/usr/bin/env python3
"""Hold a placed or routed DEF of either level to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TARGETS = {
    "ddm_point": {"utilization": 52.0, "chains": 8, "scan_ports": 8},
    "ddm_top": {"utilization": 54.0, "chains": 6, "scan_ports": 38},
}
PARTITION_CHAINS = 8
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.7
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX = 30.0
RESERVED_PERIOD = 1.68
PARTITION_HEIGHT_STEP = 15.12
FORBIDDEN_LAYERS = {"TopMetal2", "TopVia2"}
EXCLUDED_CELLS = re.compile(r"^sg13g2_(fill|decap)_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf)")

# side of the SRAM pins, which lie on the LEF's south edge, by DEF orientation
PIN_SIDE = {"N": "S", "FN": "S", "S": "N", "FS": "N", "W": "E", "FE": "E", "E": "W", "FW": "W"}
TURNED = {"W", "E", "FW", "FE"}
SUPPLY_PINS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
ROW_HEIGHT = 3.78
RAIL_HALF = 0.22
# top cells over this share of a gap between partitions make it part of the top's core
CHANNEL_LOGIC_SHARE = 0.05


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "stripes": []}
                pin = None
                layer = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and pin in SUPPLY_PINS and layer == "Metal4":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[name]["stripes"].append((SUPPLY_PINS[pin], x1, y1, x2, y2))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def statements(text):
    """Split a DEF section into statements that start with '-'."""
    items = []
    for chunk in re.split(r";\s*\n", text):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            items.append(chunk[1:].strip())
    return items


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        entry = {"master": words[1], "place": None, "orient": None, "halo": None}
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if place:
            entry["place"] = (int(place.group(2)) / units, int(place.group(3)) / units)
            entry["orient"] = place.group(4)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        if halo:
            entry["halo"] = [int(value) / units for value in halo.groups()]
        components[words[0]] = entry

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[0]
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item or re.search(r"\+\s*USE\s+(POWER|GROUND)", item)
        pins[name] = {
            "layers": layers,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "special": bool(special),
            "net": re.search(r"\+\s*NET\s+(\S+)", item).group(1) if "+ NET" in item else name,
        }

    blockages = {"placement": [], "routing": defaultdict(list)}
    for item in statements(section(text, "BLOCKAGES")):
        rects = [[int(value) / units for value in rect] for rect in re.findall(
            r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
        if item.startswith("PLACEMENT"):
            blockages["placement"].extend(rects)
        else:
            layer = re.match(r"LAYER\s+(\S+)", item)
            if layer:
                blockages["routing"][layer.group(1)].extend(rects)

    special_shapes = defaultdict(list)
    top_straps = defaultdict(list)
    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+TopMetal1\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", item):
            if x2 in ("*", x1):
                half = int(width) / units / 2
                top_straps[net].append((int(x1) / units - half, int(x1) / units + half))
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^()]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", item):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            special_shapes[layer].append((int(width) / units, coords, units))

    nets = {}
    net_layers = set()
    signal_m5 = []
    for item in statements(section(text, "NETS")):
        name = item.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\([^)]*\))+)", item):
            net_layers.add(layer)
            if layer == "Metal5":
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                ys = {int(y) for x, y in coords if y != "*"}
                signal_m5.extend(value / units for value in ys)
        for via in re.findall(r"\)\s+(\S+)\s*(?=NEW|;|$)", item):
            net_layers.add(via)

    vias_text = section(text, "VIAS")
    via_layers = {}
    for item in statements(vias_text):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if layers:
            via_layers[item.split()[0]] = {layers.group(1), layers.group(3)}
    supply_vias = defaultdict(list)
    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[0]
        for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_]\w*)", item):
            if name in via_layers:
                supply_vias[net].append((int(x) / units, int(y) / units, via_layers[name]))
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    return {
        "rows": rows, "supply_vias": supply_vias, "top_straps": top_straps,
        "design": design, "units": units, "die": die, "components": components, "pins": pins,
        "blockages": blockages, "special_shapes": special_shapes, "nets": nets,
        "net_layers": net_layers, "signal_m5_y": signal_m5, "vias_text": vias_text,
        "special_text": section(text, "SPECIALNETS"),
    }


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, layout, lef, plan, target, growth):
    """Utilization of the placed cells, projected to the routed design.

    The growth stands for the tree, the repairs and the hold buffers, which
    act on the logic; the spare cells are placed at their final size and held
    from every repair, so they count once, ungrown.
    """
    area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for name, component in layout["components"].items():
        master = lef.get(component["master"])
        if master is None:
            report.check("utilization", False, f"{component['master']} of {name} is in no LEF given")
            return
        width, height = master["size"]
        if master["class"] == "BLOCK":
            box = box_of(component, lef)
            macro_area += max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
                max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
        elif not EXCLUDED_CELLS.match(component["master"]):
            area += width * height
            if name.startswith("spare_"):
                spare_area += width * height
    free = core_area - macro_area
    utilization = 100.0 * area / free
    routed = 100.0 * ((area - spare_area) * growth + spare_area) / free
    report.check("utilization", abs(routed - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the free core ({area:.0f} um2 of cells over "
                 f"{free:.0f} um2, {spare_area:.0f} um2 of them spares), {routed:.2f}% once routed "
                 f"at a growth of {growth:g} of the other cells, target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")


def rows_extent(layout):
    if not layout["rows"]:
        return None
    return [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + ROW_HEIGHT]


def check_keepouts(report, layout, lef, plan):
    srams = [(name, component) for name, component in layout["components"].items()
             if component["master"].startswith("RM_IHPSG13_")]
    if not srams:
        report.check("keep-outs", False, "no SRAM found")
        return
    missing = []
    for name, component in srams:
        box = box_of(component, lef)
        halo = component["halo"]
        if not halo or min(halo) <= 0:
            missing.append(f"{name} has no halo")
            continue
        pin_side = PIN_SIDE.get(component["orient"])
        index = {"W": 0, "S": 1, "E": 2, "N": 3}[pin_side]
        if halo[index] < max(halo):
            missing.append(f"{name} has its widest halo away from its pins")
        reach = [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]
        core = rows_extent(layout) or plan["core"]
        reach = [max(reach[0], core[0]), max(reach[1], core[1]), min(reach[2], core[2]), min(reach[3], core[3])]
        covered = any(rect[0] <= reach[0] + 1e-3 and rect[1] <= reach[1] + 1e-3 and
                      rect[2] >= reach[2] - 1e-3 and rect[3] >= reach[3] - 1e-3
                      for rect in layout["blockages"]["placement"])
        if not covered:
            missing.append(f"{name} has no placement blockage over its halo")
    report.check("keep-outs", not missing,
                 "; ".join(missing) if missing else f"{len(srams)} SRAMs with halos and placement blockages")


def check_macros(report, layout, lef, plan):
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    faults = []
    count = 0
    for name, component in layout["components"].items():
        if not component["master"].startswith("RM_IHPSG13_"):
            continue
        count += 1
        box = box_of(component, lef)
        side = PIN_SIDE.get(component["orient"])
        if side is None:
            faults.append(f"{name} is placed {component['orient']}")
            continue
        if plan["level"] == "point":
            if component["orient"] in TURNED:
                faults.append(f"{name} is turned, its supply stripes would run along the Metal5 straps")
                continue
            wanted = "S" if (box[1] + box[3]) / 2 > middle else "N"
            at_edge = box[3] >= plan["core"][3] - RESERVED_PERIOD - 1e-3 or box[1] <= plan["core"][1] + RESERVED_PERIOD + 1e-3
            if not at_edge:
                faults.append(f"{name} is not against the core's north or south edge")
        else:
            hub = plan["hub"]
            if not (box[0] >= hub[0] and box[2] <= hub[1]):
                faults.append(f"{name} lies outside the hub")
            if component["orient"] not in TURNED:
                faults.append(f"{name} is not turned, so it can't stand in the hub")
            wanted = "E" if (box[0] + box[2]) / 2 < (hub[0] + hub[1]) / 2 else "W"
        if side != wanted:
            faults.append(f"{name} ({component['orient']}) has its pins facing {side}, away from the logic")
    expected = 4 if plan["level"] == "point" else 2
    if count != expected:
        faults.append(f"{count} SRAMs, the floorplan has {expected}")
    report.check("macro orientation", not faults, "; ".join(faults) if faults else
                 f"{count} SRAMs with their pins toward the logic")


# each copy's orientation by its quarter of the die, so that its pin edge faces the hub
QUARTER_ORIENT = {("north", "west"): "N", ("north", "east"): "FN", ("south", "west"): "FS", ("south", "east"): "S"}


def check_partitions(report, layout, lef, plan):
    partitions = {name: component for name, component in layout["components"].items()
                  if component["master"] == plan["partition"]}
    faults = []
    width, height = lef[plan["partition"]]["size"]
    if abs(height / PARTITION_HEIGHT_STEP - round(height / PARTITION_HEIGHT_STEP)) > 1e-6:
        faults.append(f"partition height {height} um is not a multiple of {PARTITION_HEIGHT_STEP} um")
    die = layout["die"]
    boxes = {}
    for name, component in sorted(partitions.items()):
        x, y = component["place"]
        box = box_of(component, lef)
        quarter = ("north" if y > die[3] / 2 else "south", "west" if x < die[2] / 2 else "east")
        wanted = QUARTER_ORIENT[quarter]
        if component["orient"] != wanted:
            faults.append(f"{name} is {component['orient']}, the {' '.join(quarter)} copy is {wanted}")
        for value, label in ((x, "x"), (y, "y")):
            period = 0.48 if label == "x" else RESERVED_PERIOD
            if abs(value / period - round(value / period)) > 1e-6:
                faults.append(f"{name} origin {label} = {value} is off the {period} um period")
        boxes[quarter] = box
    if len(partitions) != 4 or len(boxes) != 4:
        faults.append(f"{len(partitions)} partitions in {len(boxes)} quarters, the floorplan has 4")

    # a gap between copies wider than a channel must hold top logic
    cells = [box_of(component, lef) for component in layout["components"].values()
             if lef.get(component["master"], {}).get("class") == "CORE" and component["place"]
             and not EXCLUDED_CELLS.match(component["master"])]
    gaps = []
    if len(boxes) == 4:
        for row in ("north", "south"):
            west, east = boxes[(row, "west")], boxes[(row, "east")]
            gaps.append((f"{row} hub", [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]))
        for column in ("west", "east"):
            south, north = boxes[("south", column)], boxes[("north", column)]
            gaps.append((f"{column} arm", [max(south[0], north[0]), south[3], min(south[2], north[2]), north[1]]))
    widths = []
    for label, gap in gaps:
        across = gap[2] - gap[0] if "hub" in label else gap[3] - gap[1]
        widths.append(f"{label} {across:.2f}")
        if across <= 0:
            faults.append(f"the {label} is {across:.2f} um")
            continue
        if across <= CHANNEL_MAX:
            continue
        area = (gap[2] - gap[0]) * (gap[3] - gap[1])
        covered = sum(max(0.0, min(cell[2], gap[2]) - max(cell[0], gap[0])) *
                      max(0.0, min(cell[3], gap[3]) - max(cell[1], gap[1])) for cell in cells)
        if covered < CHANNEL_LOGIC_SHARE * area:
            faults.append(f"the {label} is a plain channel of {across:.2f} um, the limit is {CHANNEL_MAX:.0f} "
                          f"({100 * covered / area:.1f}% of it holds cells)")
    report.check("partitions", not faults, "; ".join(faults) if faults else
                 f"4 partitions with their pin edges to the hub, origins on the {RESERVED_PERIOD} um period, "
                 f"gaps {', '.join(widths)} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {aspect:.3f}:1 against {ASPECT}:1")


def check_pins(report, layout, plan):
    die = layout["die"]
    signals = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    faults = []
    unplaced = [name for name, pin in signals.items() if pin["place"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")

    def edge(point):
        x, y = point
        if abs(y - die[1]) < 1.0:
            return "bottom"
        if abs(y - die[3]) < 1.0:
            return "top"
        if abs(x - die[0]) < 1.0:
            return "left"
        if abs(x - die[2]) < 1.0:
            return "right"
        return "inside"

    placed = {name: pin for name, pin in signals.items() if pin["place"]}
    layers = defaultdict(int)
    if plan["level"] == "point":
        low, high = plan["pins"]["range"]
        for name, pin in placed.items():
            side = edge(pin["place"])
            y = pin["place"][1]
            if side != "right":
                faults.append(f"{name} is on the {side} edge, not on the hub edge")
            elif name == "core_clk":
                if abs(y - plan["pins"]["clock"]) > 0.5:
                    faults.append(f"core_clk at y = {y}, not at {plan['pins']['clock']}")
            elif name != "core_rst_n" and not (low - 0.5 <= y <= high + 0.5):
                faults.append(f"{name} at y = {y} is outside the pin range {low} to {high}")
    else:
        ranges = {"left": plan["pins"]["west"], "right": plan["pins"]["east"], "bottom": plan["pins"]["south"]}
        for name, pin in placed.items():
            side = edge(pin["place"])
            if name.startswith("samp_"):
                wanted = "left"
            elif name.startswith("scan_") or name == "test_mode":
                wanted = "bottom"
            else:
                wanted = "right"
            position = pin["place"][0] if wanted == "bottom" else pin["place"][1]
            low, high = ranges[wanted]
            if side != wanted:
                faults.append(f"{name} is on the {side} edge, not the {wanted}")
            elif not (low - 0.5 <= position <= high + 0.5):
                faults.append(f"{name} at {position} is outside its range {low} to {high}")
            if wanted == "right":
                layers[(pin["layers"][0] if pin["layers"] else "none", round(pin["place"][1], 3))] += 1
        for (layer, y), count in layers.items():
            if count > 1:
                faults.append(f"{count} east pins share the {layer} track at y = {y}")
            if layer == "Metal5" and abs(y / RESERVED_PERIOD - round(y / RESERVED_PERIOD)) * RESERVED_PERIOD < 0.2:
                faults.append(f"an east pin lies on the reserved Metal5 track at y = {y}")
    detail = f"{len(placed)} signal pins on their edges"
    if layers:
        on = defaultdict(int)
        for (layer, _), count in layers.items():
            on[layer] += count
        detail += ", east mouth " + ", ".join(f"{count} on {layer}" for layer, count in sorted(on.items()))
    report.check("pin sides", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                 if faults else detail)


def check_supply(report, layout, lef):
    """Every rail of every row reaches a via, and every supply stripe of a
    turned SRAM reaches a Metal5 strap through a via."""
    faults = []
    rails = defaultdict(list)
    for net, vias in layout["supply_vias"].items():
        for x, y, layers in vias:
            if "Metal1" in layers:
                rails[round(y, 3)].append(x)
    # the grid may run a rail past its row's ends to the nearest strap, so a
    # via anywhere on the rail's own Metal1 shape counts
    shapes = defaultdict(list)
    for width, coords, units in layout["special_shapes"].get("Metal1", []):
        if len(coords) == 2 and coords[1][1] in ("*", coords[0][1]) and coords[1][0] != "*":
            ends = sorted((int(coords[0][0]) / units, int(coords[1][0]) / units))
            shapes[round(int(coords[0][1]) / units, 3)].append(ends)
    unfed = 0
    for x1, y, x2 in layout["rows"]:
        for rail in (round(y, 3), round(y + ROW_HEIGHT, 3)):
            low, high = x1, x2
            for start, end in shapes.get(rail, []):
                if start <= x2 and end >= x1:
                    low, high = min(low, start), max(high, end)
            if not any(low <= x <= high for x in rails.get(rail, [])):
                unfed += 1
                if unfed <= 3:
                    faults.append(f"the rail at y = {rail} from x = {x1} to {x2} has no via")
    if not layout["rows"]:
        faults.append("no rows found")
    if unfed > 3:
        faults.append(f"{unfed} rails in all have no via")

    # no rail may reach past the die's edge
    die = layout["die"]
    outside = [y for _, y, _ in layout["rows"] if y - RAIL_HALF < die[1] - 1e-6 or
               y + ROW_HEIGHT + RAIL_HALF > die[3] + 1e-6]
    if outside:
        faults.append(f"{len(outside)} rows have a rail past the die's edge, such as the row at y = {outside[0]}")

    # a row's Metal5 straps end at the macros beside it, so both nets need a
    # TopMetal1 strap over the row itself
    unstrapped = 0
    for x1, y, x2 in layout["rows"]:
        for net in ("VDD", "VSS"):
            if not any(x1 <= low and high <= x2 for low, high in layout["top_straps"].get(net, [])):
                unstrapped += 1
                if unstrapped <= 3:
                    faults.append(f"the row at y = {y} from x = {x1} to {x2} has no {net} strap on TopMetal1")
    if unstrapped > 3:
        faults.append(f"{unstrapped} row and net pairs in all have no TopMetal1 strap")

    stripes = 0
    for name, component in layout["components"].items():
        if component["orient"] not in TURNED or not component["master"].startswith("RM_IHPSG13_"):
            continue
        master = lef[component["master"]]
        width = master["size"][0]
        box = box_of(component, lef)
        bands = {}
        for net, x1, _, x2, _ in master["stripes"]:
            if component["orient"] in ("W", "FW"):
                bands[(box[1] + x1, box[1] + x2)] = net
            else:
                bands[(box[1] + width - x2, box[1] + width - x1)] = net
        for (low, high), net in sorted(bands.items()):
            stripes += 1
            joined = any("Metal4" in layers and "Metal5" in layers and low < y < high and box[0] < x < box[2]
                         for x, y, layers in layout["supply_vias"].get(net, []))
            if not joined:
                faults.append(f"the {net} stripe of {name} from y = {low:.2f} has no via to a Metal5 strap")
    report.check("supply", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                 if faults else f"{len(layout['rows'])} rows with a via on both rails and both nets' straps over them, "
                                f"{stripes} stripes of turned SRAMs joined to their straps")


def check_scan(report, layout, target, partition=None):
    components = layout["components"]
    plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
    # spare flops stay out of the chains
    scan = {name for name, component in components.items()
            if SCAN_FLOP.match(component["master"]) and not name.startswith("spare_")}
    ports_in = sorted(name for name in layout["pins"] if re.match(r"scan_in\[\d+\]$", name))
    ports_out = sorted(name for name in layout["pins"] if re.match(r"scan_out\[\d+\]$", name))
    faults = []
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if len(ports_in) != target["scan_ports"] or len(ports_out) != target["scan_ports"]:
        faults.append(f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports, "
                      f"{target['scan_ports']} of each wanted")

    pins_of_net = {}
    net_of_pin = {}
    for net, connections in layout["nets"].items():
        pins_of_net[net] = connections
        for owner, pin in connections:
            net_of_pin[(owner, pin)] = net

    def port_net(port):
        return net_of_pin.get(("PIN", port), layout["pins"].get(port, {}).get("net"))

    def successors(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        flops = set()
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            for owner, pin in pins_of_net.get(current, []):
                if pin == "SCD" and owner in scan:
                    flops.add(owner)
                elif owner in components and REPEATER.match(components[owner]["master"]) and pin == "A":
                    for output in ("X", "Y"):
                        if (owner, output) in net_of_pin:
                            stack.append(net_of_pin[(owner, output)])
        return flops, nets

    def successors_all(net):
        return successors(net)[1] if net is not None else set()

    lengths = []
    seen = set()
    for index in range(target["chains"]):
        net = port_net(f"scan_in[{index}]")
        end = port_net(f"scan_out[{index}]")
        length = 0
        while net is not None:
            flops, reached = successors(net)
            if end in reached and length > 0:
                break
            if len(flops) != 1:
                net = None
                break
            flop = flops.pop()
            if flop in seen:
                net = None
                break
            seen.add(flop)
            length += 1
            net = net_of_pin.get((flop, "Q"))
        if net is None or length == 0:
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        lengths.append(length)

    # the partitions' chains pass straight through the top's own ports
    if partition:
        copies = sorted(name for name, component in components.items() if component["master"] == partition)
        for number, copy in enumerate(copies):
            for chain in range(PARTITION_CHAINS):
                bit = target["chains"] + PARTITION_CHAINS * number + chain
                into = net_of_pin.get((copy, f"scan_in[{chain}]"))
                if into is None or into not in successors_all(port_net(f"scan_in[{bit}]")):
                    faults.append(f"scan_in[{bit}] does not reach {copy}/scan_in[{chain}]")
                out = net_of_pin.get((copy, f"scan_out[{chain}]"))
                if out is None or port_net(f"scan_out[{bit}]") not in successors_all(out):
                    faults.append(f"{copy}/scan_out[{chain}] does not reach scan_out[{bit}]")
    if scan and len(seen) != len(scan):
        faults.append(f"{len(scan) - len(seen)} scan flops in no chain")
    detail = (f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, "
              f"{len(scan)} scan flops")
    if partition:
        detail += f", ports {target['chains']} to {target['scan_ports'] - 1} pass to the partitions' chains"
    report.check("scan chains", not faults, "; ".join(faults) if faults else detail)


def check_layers(report, layout, config):
    faults = []
    top = config.get("MAX_ROUTING_LAYER", "")
    if top in FORBIDDEN_LAYERS:
        faults.append(f"MAX_ROUTING_LAYER is {top}")
    if re.search(r"\bTopMetal2\b|\bTopVia2\b", layout["special_text"]):
        faults.append("the supply nets use TopMetal2")
    for name, pin in layout["pins"].items():
        if set(pin["layers"]) & FORBIDDEN_LAYERS:
            faults.append(f"pin {name} is on TopMetal2")
    used = {name for name in layout["net_layers"] if any(layer in name for layer in FORBIDDEN_LAYERS)}
    if used:
        faults.append(f"signal wires or vias on {', '.join(sorted(used))}")
    for item in statements(layout["vias_text"]):
        name = item.split()[0]
        if any(layer in item for layer in FORBIDDEN_LAYERS) and name in layout["special_text"] + " ".join(layout["net_layers"]):
            faults.append(f"via {name} reaches TopMetal2")
    report.check("routing layers", not faults, "; ".join(faults[:5]) if faults else
                 f"nothing on TopMetal2 or TopVia2, signals up to {top or 'the platform default'}")


def check_reserved_tracks(report, layout):
    die = layout["die"]
    blocks = layout["blockages"]["routing"].get("Metal5", [])
    faults = []
    count = int((die[3] - die[1]) / RESERVED_PERIOD + 1e-6) + 1
    covered = 0
    by_centre = {}
    for rect in blocks:
        centre = round((rect[1] + rect[3]) / 2 / RESERVED_PERIOD)
        by_centre.setdefault(centre, []).append(rect)
    for index in range(count):
        y = die[1] + index * RESERVED_PERIOD
        rects = by_centre.get(index, [])
        spans = any(rect[0] <= die[0] + 1e-3 and rect[2] >= die[2] - 1e-3 and rect[1] <= y + 1e-3 and rect[3] >= min(y, die[3]) - 1e-3
                    for rect in rects)
        if spans:
            covered += 1
    if covered != count:
        faults.append(f"{count - covered} of {count} reserved Metal5 tracks have no blockage across the die")
    half = 0.1
    crossing = 0
    for width, coords, units in layout["special_shapes"].get("Metal5", []):
        ys = [int(y) / units for x, y in coords if y != "*"]
        if not ys:
            continue
        low = min(ys) - width / 2
        high = max(ys) + width / 2
        k = -(-(low - half) // RESERVED_PERIOD)
        if k * RESERVED_PERIOD - half < high - 1e-6:
            crossing += 1
    if crossing:
        faults.append(f"{crossing} supply wires on Metal5 cross a reserved track")
    signal = sum(1 for y in layout["signal_m5_y"]
                 if abs(y / RESERVED_PERIOD - round(y / RESERVED_PERIOD)) * RESERVED_PERIOD < 0.2 - 1e-6)
    if signal:
        faults.append(f"{signal} signal wires on Metal5 run on a reserved track")
    report.check("reserved tracks", not faults, "; ".join(faults) if faults else
                 f"{covered} Metal5 tracks at {RESERVED_PERIOD} um blocked, no supply or signal wire on them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json written for the run")
    parser.add_argument("--config", required=True, help="the flow's config.mk of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--growth", type=float, default=1.0,
                        help="routed cell area over the placed, for a placed DEF")
    args = parser.parse_args()

    for path in [args.layout, args.floorplan, args.config] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL input: {path} does not exist")
            sys.exit(1)
    try:
        layout = read_def(args.layout)
    except (AttributeError, ValueError) as error:
        print(f"FAIL input: {args.layout} is not a readable DEF ({error})")
        sys.exit(1)
    plan = json.loads(Path(args.floorplan).read_text())
    config = read_config(args.config)
    lef = read_lef(args.lef)
    # the 64-lag derivative carries the released levels' names with a suffix
    target = TARGETS.get(layout["design"].removesuffix("_l64"))
    report = Report()
    if target is None:
        report.check("design", False, f"{layout['design']} is neither ddm_point nor ddm_top, nor a derivative of them")
        sys.exit(1)

    die = plan["die"]
    report.check("outline matches the floorplan", all(abs(a - b) < 1e-3 for a, b in zip(layout["die"], die)),
                 f"die {layout['die']}, floorplan {die}")
    check_utilization(report, layout, lef, plan, target["utilization"], args.growth)
    check_keepouts(report, layout, lef, plan)
    check_macros(report, layout, lef, plan)
    if plan["level"] == "top":
        check_partitions(report, layout, lef, plan)
    check_pins(report, layout, plan)
    check_supply(report, layout, lef)
    check_scan(report, layout, target, plan.get("partition"))
    check_layers(report, layout, config)
    check_reserved_tracks(report, layout)

    print(f"{layout['design']}: {report.failures} of the floorplan checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
