#!/usr/bin/env python3
"""Outlines, macro places, pin ranges and strap pitch of either level."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78
TRACK_Y = 0.42
RESERVED = 4 * TRACK_Y

# least common multiple of the reserved-track period and the row
STACK = 15.12

MAP_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DUMP_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
STEER_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
RECORD_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# flop to scan twin, as the flow swaps them after the floorplan
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

PARTITION = {
    "utilization": 0.52,
    "inset_x": 4.8,
    "inset_y": ROW,
    "halo_pin": 12.0,
    "halo_side": 6.0,
    "stacks": 62,
    "strap_pitch": 75.6,
    "strap_edge": 7.0,
    "pin_start": 8.4,
    "clock_pin": 3.36,
    "reset_pin": 5.04,
    # the released partition's pin reach, which a taller derivative keeps
    "pin_end": 142.8,
}

TOP = {
    "utilization": 0.54,
    "aspect": 1.7,
    "halo_pin": 6.0,
    "halo_side": 6.0,
    "row_gap": 2.4,
    "hub": 250.0,
    "hub_range": (240.0, 280.0),
    "sram_gap": 2.4,
    # the arm's height in reserved-track periods of 1.68 um
    "arm_periods": 28,
    # a scan flop of 16.80 um with a site of padding on either side
    "capture_column": 17.76,
    "pin_margin": 4.0,
}


def snap(value, step, mode="nearest"):
    units = value / step
    if mode == "down":
        units = math.floor(units + 1e-9)
    elif mode == "up":
        units = math.ceil(units - 1e-9)
    else:
        units = round(units)
    return round(units * step, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*)?\(")


def netlist_cells(path):
    """Leaf cell counts of the top module, hierarchy flattened."""
    modules = {}
    order = []
    current = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            current = re.split(r"[\s(;]", stripped[7:].strip(), maxsplit=1)[0]
            modules[current] = {}
            order.append(current)
            continue
        if stripped.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            counts = modules[current]
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return modules, order


def flatten(modules, name, stop=()):
    counts = {}
    for cell, number in modules.get(name, {}).items():
        if cell in modules and cell not in stop:
            for leaf, inner in flatten(modules, cell, stop).items():
                counts[leaf] = counts.get(leaf, 0) + number * inner
        else:
            counts[cell] = counts.get(cell, 0) + number
    return counts


def cell_area(counts, sizes, skip):
    area = 0.0
    scan_area = 0.0
    cells = 0
    flops = 0
    for cell, number in counts.items():
        if cell in skip:
            continue
        if cell not in sizes:
            sys.exit(f"floorplan: no LEF size for cell {cell}")
        width, height = sizes[cell]
        area += number * width * height
        twin = SCAN_TWIN.get(cell, cell)
        width, height = sizes[twin]
        scan_area += number * width * height
        cells += number
        if cell in SCAN_TWIN:
            flops += number
    return cells, flops, area, scan_area


def hub_and_pitch(width, narrowest):
    """Hub width and TopMetal1 strap pitch for partitions of this width.

    The east copies are mirrored about the y axis, so their straps keep the
    die's phase only if the partition width plus the hub is a whole number of
    pitches and each partition holds an even number of half pitches between
    its outer straps. The pitch is a multiple of the 0.48 um site, so that the
    east copies' origins stay on the site grid.
    """
    best = None
    low, high = TOP["hub_range"]
    low = max(low, narrowest)
    pitch = snap(PARTITION["strap_pitch"] - 4.0, SITE, "up")
    while pitch <= PARTITION["strap_pitch"] + 4.0:
        count = round((width + TOP["hub"]) / pitch)
        hub = round(count * pitch - width, 4)
        if low <= hub <= high:
            score = abs(hub - TOP["hub"]) + 0.5 * abs(pitch - PARTITION["strap_pitch"])
            if best is None or score < best[0]:
                best = (score, hub, pitch)
        pitch = round(pitch + SITE, 4)
    if best is None:
        sys.exit(f"floorplan: no strap pitch gives a hub within {TOP['hub_range']} um")
    return best[1], best[2]


def strap_offset(width, pitch):
    """Centre of the first VDD strap, which also takes the last strap, so that
    a copy mirrored about the y axis keeps VDD and VSS where they were."""
    pairs = math.floor((width - 2 * PARTITION["strap_edge"]) / pitch)
    return round((width - pairs * pitch) / 2, 4)


def partition(args, sizes):
    modules, order = netlist_cells(args.netlist)
    top = args.design if args.design in modules else order[-1]
    counts = flatten(modules, top)
    cells, flops, area, scan_area = cell_area(counts, sizes, {MAP_SRAM, DUMP_SRAM})
    placed = scan_area * args.growth

    map_w, map_h = sizes[MAP_SRAM]
    dump_w, dump_h = sizes[DUMP_SRAM]
    sram_area = 2 * map_w * map_h + 2 * dump_w * dump_h
    core_needed = placed / PARTITION["utilization"] + sram_area
    inset_x = PARTITION["inset_x"]
    inset_y = PARTITION["inset_y"]

    # The height is held at a whole number of 15.12 um stacks, so that the
    # outline stays put when the top trades its arm against its hub. The
    # width follows from the area.
    height = round(STACK * args.stacks, 4)
    width = snap(core_needed / (height - 2 * inset_y) + 2 * inset_x, SITE, "up")
    # the hub holds the turned readout SRAM and the capture column beside it
    record_height = sizes[RECORD_SRAM][1]
    narrowest = TOP["sram_gap"] + SITE + record_height + TOP["halo_pin"] + TOP["capture_column"] + TOP["row_gap"]
    hub, pitch = hub_and_pitch(width, narrowest)
    # The top's width is the partition's plus a whole number of pitches, so a
    # partition widened by a site narrows the hub by a site and widens the top
    # by one. The hub runs the top's whole height and the arm only the copies'
    # width, so where the hub comes out over its aim the partition is widened
    # by whole sites, at most one pitch, until the hub is no wider than that.
    widened = width
    while hub > TOP["hub"] and widened < width + PARTITION["strap_pitch"]:
        widened = round(widened + SITE, 4)
        hub, pitch = hub_and_pitch(widened, narrowest)
    if hub > TOP["hub"]:
        hub, pitch = hub_and_pitch(width, narrowest)
    else:
        width = widened
    core_w = width - 2 * inset_x
    core_h = height - 2 * inset_y
    utilization = placed / (core_w * core_h - sram_area)

    # map SRAMs along the far (west) end of both long edges, dump SRAMs beside
    # them, which leaves the south-east corner to the pins and the front end
    core = [inset_x, inset_y, round(width - inset_x, 4), round(height - inset_y, 4)]
    west = snap(core[0], SITE, "up")
    north_y = snap(core[3] - map_h, RESERVED, "down")
    south_y = snap(core[1], RESERVED, "up")
    dump_x = snap(west + map_w + 2 * PARTITION["halo_side"], SITE, "up")
    macros = {
        "map": {
            "master": MAP_SRAM,
            "places": [[west, north_y, "R0"], [west, south_y, "MX"]],
        },
        "dump": {
            "master": DUMP_SRAM,
            "places": [[dump_x, north_y, "R0"], [dump_x, south_y, "MX"]],
        },
    }

    # the pins must stay beside the hub's centre, clear of both top SRAMs
    steer_length = sizes[STEER_SRAM][0]
    record_length = sizes[RECORD_SRAM][0]
    arm = TOP["arm_periods"] * RESERVED
    top_height = 2 * height + arm
    record_y = snap(top_height - record_length, RESERVED, "down")
    south_reach = height - (steer_length + TOP["halo_side"] + TOP["pin_margin"])
    north_reach = record_y - TOP["halo_side"] - TOP["pin_margin"] - (height + arm)
    pins = {
        "edge": "right",
        "clock": PARTITION["clock_pin"],
        "reset": PARTITION["reset_pin"],
        "range": [PARTITION["pin_start"], min(snap(min(south_reach, north_reach), TRACK_Y, "down"), PARTITION["pin_end"])],
        "input_groups": ["smp_*", "str_*", "cfg_*"],
        "output_groups": ["map_*", "scan_*", "test_mode"],
    }

    return {
        "level": "point",
        "design": top,
        "netlist": str(args.netlist),
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(area, 1),
        "scan_cell_area_um2": round(scan_area, 1),
        "growth": args.growth,
        "placed_area_estimate_um2": round(placed, 1),
        "utilization_target": PARTITION["utilization"],
        "utilization_estimate": round(utilization, 4),
        "die": [0.0, 0.0, width, height],
        "core": core,
        "macro_area_um2": round(sram_area, 1),
        "halo_pin": PARTITION["halo_pin"],
        "row_gap": PARTITION["halo_side"],
        "halo_side": PARTITION["halo_side"],
        "macros": macros,
        "pins": pins,
        "hub": hub,
        "strap_pitch": pitch,
        "strap_offset": strap_offset(width, pitch),
    }


def top(args, sizes):
    point = json.loads(Path(args.partition).read_text())
    modules, order = netlist_cells(args.netlist)
    name = args.design if args.design in modules else order[-1]
    counts = flatten(modules, name, stop={point["design"]})
    partitions = counts.pop(point["design"], 0)
    cells, flops, area, scan_area = cell_area(counts, sizes, {STEER_SRAM, RECORD_SRAM})
    placed = scan_area * args.growth

    width_p = point["die"][2]
    height_p = point["die"][3]
    hub = point["hub"]
    arm = round(args.arm * RESERVED, 4)
    width = round(2 * width_p + hub, 4)
    height = round(2 * height_p + arm, 4)

    # rows start one row up and stack to the north edge; the last one must
    # end half a rail short of it (Metal1 rails of 0.44 um)
    rows = math.floor((height - ROW) / ROW + 1e-9)
    if height - (ROW + rows * ROW) < 0.22 - 1e-9:
        sys.exit(f"floorplan: the top's last row ends {height - (ROW + rows * ROW):.2f} um from the die's "
                 f"north edge at a height of {height:.2f} um, so its rail would reach past it; "
                 f"choose another arm than {args.arm} periods")

    steer_w, steer_h = sizes[STEER_SRAM]
    record_w, record_h = sizes[RECORD_SRAM]
    sram_area = steer_w * steer_h + record_w * record_h
    free = width * height - 4 * width_p * height_p - sram_area
    utilization = placed / free

    # copies turned so that every pin edge faces the hub
    east_x = round(width_p + hub, 4)
    north_y = round(height_p + arm, 4)
    instances = {
        "u_point0": [0.0, north_y, "R0"],
        "u_point1": [east_x, north_y, "MY"],
        "u_point2": [0.0, 0.0, "MX"],
        "u_point3": [east_x, 0.0, "R180"],
    }

    # both SRAMs turned, against the hub's west side with their pins east:
    # the steering SRAM at the south end, the readout SRAM at the north end
    hub_x = width_p
    sram_x = snap(hub_x + TOP["sram_gap"], SITE, "up")
    record_y = snap(height - record_w, RESERVED, "down")
    macros = {
        "record": {"master": RECORD_SRAM, "places": [[sram_x, record_y, "R90"]]},
        "steer": {"master": STEER_SRAM, "places": [[sram_x, 0.0, "R90"]]},
    }
    capture_room = east_x - TOP["row_gap"] - (sram_x + record_h + TOP["halo_pin"])
    if capture_room < TOP["capture_column"]:
        sys.exit(f"floorplan: {capture_room:.2f} um beside the readout SRAM, "
                 f"less than the capture column of {TOP['capture_column']} um")

    # partition pins must face the hub between the two SRAMs
    centre_low = steer_w + TOP["halo_side"] + TOP["pin_margin"]
    centre_high = record_y - TOP["halo_side"] - TOP["pin_margin"]
    pin_reach = min(height_p - centre_low, centre_high - north_y)

    margin = 2 * TRACK_Y
    arm_low = height_p
    arm_high = height_p + arm
    steer_column = [snap(sram_x + steer_h + TOP["halo_pin"] + margin, SITE, "up"),
                    snap(east_x - margin, SITE, "down")]
    pins = {
        "west": [snap(arm_low + margin, TRACK_Y, "up"), snap(arm_high - margin, TRACK_Y, "down")],
        "east": [snap(arm_low + margin, TRACK_Y, "up"), snap(arm_high - margin, TRACK_Y, "down")],
        "south": steer_column,
        "west_groups": ["samp_*"],
        "south_groups": ["scan_*", "test_mode"],
        "partition_reach": round(pin_reach, 4),
    }

    return {
        "level": "top",
        "design": name,
        "netlist": str(args.netlist),
        "partition": point["design"],
        "partition_instances": partitions,
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(area, 1),
        "scan_cell_area_um2": round(scan_area, 1),
        "growth": args.growth,
        "placed_area_estimate_um2": round(placed, 1),
        "utilization_target": TOP["utilization"],
        "utilization_estimate": round(utilization, 4),
        "hub": [hub_x, east_x],
        "arm": [arm_low, arm_high],
        "die": [0.0, 0.0, width, height],
        # rows start one row up, so that no rail reaches past the south edge
        "core": [0.0, ROW, width, height],
        "aspect": round(width / height, 4),
        "macro_area_um2": round(sram_area + 4 * width_p * height_p, 1),
        "halo_pin": TOP["halo_pin"],
        "row_gap": TOP["row_gap"],
        "halo_side": TOP["halo_side"],
        "partition_size": [width_p, height_p],
        "instances": instances,
        "macros": macros,
        "pins": pins,
        "strap_pitch": point["strap_pitch"],
        "strap_offset": point["strap_offset"],
    }


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value) if str(value) else "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["point", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", help="floorplan.json of the partition, for the top")
    parser.add_argument("--stacks", type=int, default=PARTITION["stacks"],
                        help="partition height in stacks of the row and the reserved-track period")
    parser.add_argument("--arm", type=int, default=TOP["arm_periods"],
                        help="the top's arm height in reserved-track periods of 1.68 um")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="placed cell area over the scan netlist's, from the last placement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    plan = partition(args, sizes) if args.level == "point" else top(args, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = " ".join(tcl_value(value) for value in plan["die"])
    core = " ".join(tcl_value(value) for value in plan["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    (out / "floorplan.tcl").write_text(f"set ::floorplan {tcl_value(plan)}\n")

    print(f"{plan['design']}: {plan['cells']} cells, {plan['flops']} flops, "
          f"cell area {plan['cell_area_um2']:.0f} um2, placed estimate {plan['placed_area_estimate_um2']:.0f} um2")
    print(f"{plan['design']}: die {plan['die'][2]:.2f} x {plan['die'][3]:.2f} um, "
          f"utilization estimate {100 * plan['utilization_estimate']:.1f}%")


if __name__ == "__main__":
    main()
