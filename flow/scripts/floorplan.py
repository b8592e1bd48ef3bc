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
    "channel": (10.0, 30.0),
    "strap_pitch": 75.6,
}

TOP = {
    "utilization": 0.54,
    "aspect": 1.7,
    "halo_pin": 10.0,
    "halo_side": 6.0,
    "pin_channel": 30.0,
    "east_column": 120.0,
    "north_channel": 48.0,
    "south_channel": 78.0,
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


def strap_pitch(width, channel_range, nominal):
    """Pitch of the TopMetal1 straps that repeats across the channel.

    The east partitions must see the same strap phase as the west ones, so
    the partition width plus the channel is a whole number of pitches. The
    pitch is a multiple of 0.08 um so that the top's Metal4 straps, at an
    eighth of it between nets, stay on the 0.01 um grid.
    """
    best = None
    low = snap(channel_range[0], SITE, "up")
    channel = low
    while channel <= channel_range[1] + 1e-9:
        span = width + channel
        count = max(1, round(span / nominal))
        pitch = span / count
        if abs(pitch / 0.08 - round(pitch / 0.08)) < 1e-6:
            score = abs(pitch - nominal) + 0.01 * abs(channel - 20.0)
            if best is None or score < best[0]:
                best = (score, round(channel, 4), round(pitch, 4))
        channel = round(channel + SITE, 4)
    if best is None:
        sys.exit("floorplan: no channel in range gives a strap pitch on the 0.08 um grid")
    return best[1], best[2]


def strap_offset(width, pitch):
    """Centre of the first VDD strap, so that the straps of both nets sit
    evenly across the width and neither net leaves a long rail at an edge."""
    half = pitch / 2
    count = math.floor((width - 2 * PARTITION["inset_x"]) / half)
    return round((width - count * half) / 2, 4)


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

    # The width is the one at which the top, with its spine at the floor that
    # the readout SRAM sets, comes out at the aspect ratio. The height follows
    # from the area and is rounded to the reserved-track stack.
    spine = top_spine_floor(sizes)
    channel_nominal = sum(PARTITION["channel"]) / 2

    def height_for(width):
        return core_needed / (width - 2 * inset_x) + 2 * inset_y

    def aspect_error(width):
        return (2 * width + channel_nominal) - TOP["aspect"] * (2 * height_for(width) + spine)

    low = 2 * map_w + 2 * inset_x + 2 * PARTITION["halo_side"]
    high = 4 * low
    if aspect_error(low) < 0:
        for _ in range(60):
            middle = (low + high) / 2
            if aspect_error(middle) < 0:
                low = middle
            else:
                high = middle
    width = snap(low, SITE, "up")
    core_w = width - 2 * inset_x
    height = snap(height_for(width), STACK)
    core_h = height - 2 * inset_y
    utilization = placed / (core_w * core_h - sram_area)

    channel, pitch = strap_pitch(width, PARTITION["channel"], PARTITION["strap_pitch"])

    core = [inset_x, inset_y, round(width - inset_x, 4), round(height - inset_y, 4)]
    map_y = snap(core[3] - map_h, RESERVED, "down")
    dump_y = snap(core[1], RESERVED, "up")
    macros = {
        "map": {
            "master": MAP_SRAM,
            "orient": "R0",
            "places": [[snap(core[0], SITE, "up"), map_y], [snap(core[2] - map_w, SITE, "down"), map_y]],
            "halo_pin_side": "S",
        },
        "dump": {
            "master": DUMP_SRAM,
            "orient": "MX",
            "places": [[snap(core[0], SITE, "up"), dump_y], [snap(core[2] - dump_w, SITE, "down"), dump_y]],
            "halo_pin_side": "N",
        },
    }

    pin_low = macros["dump"]["places"][0][0] + dump_w + PARTITION["halo_side"]
    pin_high = macros["dump"]["places"][1][0] - PARTITION["halo_side"]
    middle = snap((pin_low + pin_high) / 2, SITE)
    pins = {
        "edge": "bottom",
        "west": [snap(pin_low, SITE, "up"), snap(middle - 10, SITE)],
        "east": [snap(middle + 10, SITE), snap(pin_high, SITE, "down")],
        "clock": middle,
        "west_groups": ["smp_*", "str_*", "cfg_*"],
        "east_groups": ["map_*", "scan_*", "test_mode"],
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
        "halo_side": PARTITION["halo_side"],
        "macros": macros,
        "pins": pins,
        "channel": channel,
        "strap_pitch": pitch,
        "strap_offset": strap_offset(width, pitch),
        "spine_floor": spine,
    }


def top_spine_floor(sizes):
    """The readout SRAM and its halo, with a channel below its pins that
    holds its capture registers and hold buffers."""
    record_h = sizes[RECORD_SRAM][1]
    return snap(record_h + TOP["halo_side"] + TOP["pin_channel"], RESERVED, "up")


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
    channel = point["channel"]
    pitch = point["strap_pitch"]
    width = round(2 * width_p + channel, 4)

    steer_w, steer_h = sizes[STEER_SRAM]
    record_w, record_h = sizes[RECORD_SRAM]
    sram_area = steer_w * steer_h + record_w * record_h
    spine_floor = top_spine_floor(sizes)

    # spine from the top's own area; the channels count as free area too
    #
    # The readout SRAM lies under the pins of the east copies on both sides of
    # the spine, so it keeps a channel above it for the north copy's pins and a
    # wider one below for the south copy's pins, its own pins and its capture
    # registers. The spine stays a whole number of 15.12 um stacks, so that the
    # north copies keep the rows and the reserved tracks.
    free_needed = placed / TOP["utilization"] + sram_area
    spine = (free_needed - 2 * channel * height_p) / width
    routed_floor = record_h + TOP["north_channel"] + TOP["south_channel"]
    spine = snap(max(spine, spine_floor, routed_floor), STACK, "up")
    height = round(2 * height_p + spine, 4)
    free = width * height - 4 * width_p * height_p - sram_area
    utilization = placed / free

    south_y = 0.0
    north_y = round(height_p + spine, 4)
    east_x = round(width_p + channel, 4)
    instances = {
        "u_point0": [0.0, north_y, "R0"],
        "u_point1": [east_x, north_y, "R0"],
        "u_point2": [0.0, south_y, "MX"],
        "u_point3": [east_x, south_y, "MX"],
    }

    spine_low = height_p
    spine_high = height_p + spine
    record_x = snap(width - TOP["east_column"] - record_w, SITE, "down")
    sram_y = snap(spine_high - TOP["north_channel"] - record_h, RESERVED, "down")

    # the steering SRAM faces no copy's pins: it is centred between the pin
    # ranges of the west and the east copies, below the same north channel
    west_end = point["pins"]["east"][1]
    east_start = east_x + point["pins"]["west"][0]
    steer_x = snap((west_end + east_start - steer_w) / 2, SITE, "down")
    steer_y = snap(spine_high - TOP["north_channel"] - steer_h, RESERVED, "down")
    macros = {
        "record": {"master": RECORD_SRAM, "orient": "R0", "places": [[record_x, sram_y]], "halo_pin_side": "S"},
        "steer": {"master": STEER_SRAM, "orient": "R0", "places": [[steer_x, steer_y]], "halo_pin_side": "S"},
    }

    margin = 4 * TRACK_Y
    pins = {
        "west": [snap(spine_low + margin, TRACK_Y, "up"), snap(spine_high - margin, TRACK_Y, "down")],
        "east": [snap(spine_low + margin, TRACK_Y, "up"), snap(spine_high - margin, TRACK_Y, "down")],
        "west_groups": ["samp_*"],
        "east_groups": ["rec_*", "reg_*", "core_clk", "core_rst_n", "scan_*", "test_mode"],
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
        "spine_floor": spine_floor,
        "spine": spine,
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "aspect": round(width / height, 4),
        "macro_area_um2": round(sram_area + 4 * width_p * height_p, 1),
        "halo_pin": TOP["halo_pin"],
        "halo_side": TOP["halo_side"],
        "partition_size": [width_p, height_p],
        "instances": instances,
        "macros": macros,
        "pins": pins,
        "channel": channel,
        "strap_pitch": pitch,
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
