#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

import checklib
from checklib import CheckError, Results

# percent; the 64-lag derivative keeps the released targets
TARGETS = {"ddm_point": 52.0, "ddm_top": 54.0, "ddm_point_l64": 52.0, "ddm_top_l64": 54.0}

# fill, decap and tap cells are left out of the cell area
EXCLUDED_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP",)}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                name = words[1]
                macros[name] = {"size": None, "class": None}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = tuple(words[1:])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def read_def(path):
    """Outline, rows and placed instances; the wiring is skipped."""
    checklib.need(path)
    units = die = None
    rows = []
    components = []
    statement = ""
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                x, y = float(words[3]) / units, float(words[4]) / units
                rows.append((words[2], x, y, int(words[7]), int(words[9]), float(words[11]) / units))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" in line:
                    words = statement.split()
                    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    if words and words[0] == "-":
                        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
                        components.append((words[1], words[2], location))
                    statement = ""
    if units is None or die is None or not rows or not components:
        raise CheckError(f"{path} has no units, outline, rows or components")
    return die, rows, components


def footprint(master, location):
    width, height = master["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF",
                        help="a DEF of one level in place of the stage's")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization, points either side of the target")
    parser.add_argument("--channel-max", type=float, default=30.0, help="um")
    parser.add_argument("--logic-share", type=float, default=5.0,
                        help="percent of a wider gap that top cells must cover")
    parser.add_argument("--aspect", type=float, default=1.7)
    parser.add_argument("--aspect-tolerance", type=float, default=5.0, help="percent of the aspect ratio")
    args = parser.parse_args()

    results = Results("utilization")
    try:
        unknown = [level for level in checklib.SRAMS if level not in TARGETS]
        if unknown:
            raise CheckError(f"no utilization target for {', '.join(unknown)}")
        stage = checklib.Stage(args.stage)
        for item in args.layouts:
            level, path = item.split("=", 1)
            if level not in stage.layout:
                raise CheckError(f"{level} is neither {checklib.POINT} nor {checklib.TOP}")
            stage.layout[level] = checklib.Path(path)
        layouts = {level: read_def(stage.layout[level]) for level in checklib.SRAMS}
        lefs = stage.lefs(checklib.TOP) + [path for path in stage.lefs(checklib.POINT)
                                           if path not in stage.lefs(checklib.TOP)]
        checklib.need(*lefs)
        masters = read_lef(lefs)
    except (CheckError, ValueError) as error:
        checklib.stop("utilization", str(error))
    print(f"utilization: {stage.name} layouts {', '.join(str(stage.layout[level]) for level in checklib.SRAMS)}")

    for level, (die, rows, components) in layouts.items():
        missing = sorted({master for _, master, _ in components if master not in masters})
        if missing:
            results.item(f"{level} cells", f"{len(missing)} unknown", "in the LEFs", False, ", ".join(missing[:3]))
            continue
        unplaced = [name for name, _, location in components if location is None]
        if unplaced:
            results.item(f"{level} placed", f"{len(unplaced)} unplaced", "0", False, unplaced[0])
            continue
        sites = {row[0] for row in rows}
        if not sites <= set(masters):
            results.item(f"{level} rows", "unknown site", "in the LEFs", False, ", ".join(sorted(sites - set(masters))))
            continue
        core = [min(row[1] for row in rows), min(row[2] for row in rows),
                max(row[1] + row[3] * row[5] for row in rows),
                max(row[2] + row[4] * masters[row[0]]["size"][1] for row in rows)]
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        cells = blocks = 0.0
        count = 0
        for name, master, location in components:
            lef = masters[master]
            width, height = lef["size"]
            kind = lef["class"] or ()
            if kind[:1] == ("BLOCK",):
                box = footprint(lef, location)
                inside = max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
                    max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
                blocks += inside
            elif kind not in EXCLUDED_CLASSES and kind[:1] not in EXCLUDED_CLASSES:
                cells += width * height
                count += 1
        utilization = 100.0 * cells / (core_area - blocks)
        target = TARGETS[level]
        results.item(f"{level} utilization", f"{utilization:.1f}%", f"{target:.0f} +/- {args.tolerance:g}",
                     abs(utilization - target) <= args.tolerance,
                     f"{count} cells, {cells:.0f} um2 over {core_area:.0f} um2 of core less {blocks:.0f} um2 of blocks")

    # gaps between the copies: the hub across each row, the arm down each
    # column; one wider than a channel must hold top logic
    die, rows, components = layouts[checklib.TOP]
    partitions = {name: footprint(masters[master], location) for name, master, location in components
                  if master == checklib.POINT}
    cells = [footprint(masters[master], location) for _, master, location in components
             if (masters[master]["class"] or ())[:1] == ("CORE",)
             and masters[master]["class"] not in EXCLUDED_CLASSES]
    if len(partitions) != 4:
        results.item("partitions", str(len(partitions)), "4", False)
    else:
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        quarter = {(box[1] + box[3] > 2 * middle_y, box[0] + box[2] > 2 * middle_x): box
                   for box in partitions.values()}
        gaps = []
        if len(quarter) == 4:
            for north, label in ((True, "north hub"), (False, "south hub")):
                west, east = quarter[(north, False)], quarter[(north, True)]
                gaps.append((label, east[0] - west[2], [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]))
            for east, label in ((False, "west arm"), (True, "east arm")):
                south, north = quarter[(False, east)], quarter[(True, east)]
                gaps.append((label, north[1] - south[3], [max(south[0], north[0]), south[3], min(south[2], north[2]), north[1]]))
        else:
            results.item("partitions", "not one a quarter", "one a quarter", False)
        for label, across, gap in gaps:
            area = max(0.0, gap[2] - gap[0]) * max(0.0, gap[3] - gap[1])
            covered = sum(max(0.0, min(cell[2], gap[2]) - max(cell[0], gap[0])) *
                          max(0.0, min(cell[3], gap[3]) - max(cell[1], gap[1])) for cell in cells)
            share = 100.0 * covered / area if area else 0.0
            plain = across > args.channel_max and share < args.logic_share
            results.item(label, f"{across:.2f} um", f"0 < w <= {args.channel_max:g} or top logic",
                         across > 0 and not plain, f"{share:.1f}% of it covered by top cells")

    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    results.item("top outline", f"{aspect:.3f}:1", f"{args.aspect:g} +/- {args.aspect_tolerance:g}%",
                 abs(aspect / args.aspect - 1) <= args.aspect_tolerance / 100, f"{width:.2f} x {height:.2f} um")
    results.finish()


if __name__ == "__main__":
    main()
