#!/usr/bin/env python3
"""Where the spare cells of a routed level stand against the logic that they serve.

For each unit, the Manhattan distance from every one of its cells to the
nearest spare of each kind, and the cells beyond the grid pitch; the tie
nets' loads and spans; and the clock and reset leaves with room for a spare
flop. With --lib, the delay that a spare adds at a distance, at the corner of
that Liberty, which the floorplan chapter's pitch rests on.
"""

import argparse
import bisect
import fnmatch
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow" / "scripts"))
from check_floorplan import read_def, read_lef  # noqa: E402

KINDS = ("xor2_1", "mux2_1", "a21oi_1", "nand2_1", "sdfrbpq_1")
FANOUT_LIMIT = 8

# the platform's signal wire, ohm/um and fF/um
WIRE_OHMS = 2.07259
WIRE_FF = 0.173072


def plain(name):
    return name.replace("\\", "")


def centres(layout, lef):
    places = {}
    for name, component in layout["components"].items():
        if component["place"] is None:
            continue
        width, height = lef.get(component["master"], {}).get("size") or (0.0, 0.0)
        x, y = component["place"]
        places[plain(name)] = (component["master"], x + width / 2, y + height / 2)
    return places


def units_report(places, units, pitch):
    spares = defaultdict(list)
    for name, (master, x, y) in places.items():
        if name.startswith("spare_"):
            spares[master.replace("sg13g2_", "")].append((x, y))
    lines = []
    for label, patterns in units:
        cells = [(x, y) for name, (master, x, y) in places.items()
                 if not name.startswith("spare_") and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not cells:
            raise SystemExit(f"spare report: no cell matches {label} ({', '.join(patterns)})")
        for kind in KINDS:
            if not spares[kind]:
                raise SystemExit(f"spare report: no spare {kind}")
            distances = sorted(min(abs(x - sx) + abs(y - sy) for sx, sy in spares[kind]) for x, y in cells)
            beyond = sum(distance > pitch for distance in distances)
            lines.append(f"{label:28s} {kind:10s} {len(cells):6d} {statistics.median(distances):8.1f} "
                         f"{distances[-1]:8.1f} {beyond:6d}")
    return lines


def leaves(layout, places, driver_pattern):
    """Nets driven by instances whose name matches, with their sinks."""
    found = []
    for net, connections in layout["nets"].items():
        owners = [plain(owner) for owner, pin in connections if owner != "PIN"]
        drivers = [owner for owner, pin in connections
                   if pin in ("X", "Y", "Q") and fnmatch.fnmatchcase(plain(owner), driver_pattern)]
        if drivers:
            sinks = [owner for owner in owners if owner != plain(drivers[0])]
            found.append((plain(net), [places[owner][1:] for owner in owners if owner in places], len(sinks)))
    return found


def room_report(label, found, spare_flops):
    with_room = [(net, points) for net, points, sinks in found if sinks < FANOUT_LIMIT]
    counts = Counter(sinks for net, points, sinks in found)
    line = (f"{label}: {len(found)} nets, {len(with_room)} with fewer than {FANOUT_LIMIT} sinks; "
            f"sinks {dict(sorted(counts.items()))}")
    if not with_room or not spare_flops:
        return [line, f"{label}: no net with room near a spare flop"]
    distances = sorted(min(abs(fx - x) + abs(fy - y) for net, points in with_room for x, y in points)
                       for fx, fy in spare_flops)
    return [line, f"{label}: nearest pin of a net with room, from a spare flop: median "
                  f"{statistics.median(distances):.1f} um, worst {distances[-1]:.1f} um"]


def tie_report(layout, places):
    loads = []
    spans = []
    for net, connections in layout["nets"].items():
        if not plain(net).startswith("spare_"):
            continue
        points = [places[plain(owner)][1:] for owner, pin in connections if plain(owner) in places]
        strangers = [owner for owner, pin in connections if not plain(owner).startswith("spare_")]
        if strangers:
            raise SystemExit(f"spare report: tie net {plain(net)} reaches {plain(strangers[0])}")
        loads.append(len(connections) - 1)
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not loads:
        raise SystemExit("spare report: no tie net")
    return [f"tie nets: {len(loads)}, at most {max(loads)} inputs each, longest span {max(spans):.1f} um"]


def level_report(path, lef, units, pitch, reset_driver):
    layout = read_def(path)
    places = centres(layout, lef)
    counts = Counter(master for name, (master, x, y) in places.items() if name.startswith("spare_"))
    if not counts:
        raise SystemExit(f"spare report: {path} holds no spare cells")
    area = sum(lef[master]["size"][0] * lef[master]["size"][1] * count for master, count in counts.items())
    lines = [f"== {layout['design']} ({path})",
             f"spare cells: {sum(counts.values())}, {area:.1f} um2, "
             + ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in sorted(counts.items()))]
    lines += tie_report(layout, places)
    lines.append(f"{'unit':28s} {'spare':10s} {'cells':>6s} {'median':>8s} {'worst':>8s} {'>' + str(int(pitch)):>6s}")
    lines += units_report(places, units, pitch)
    spare_flops = [(x, y) for name, (master, x, y) in places.items()
                   if name.startswith("spare_") and "dfr" in master]
    lines += room_report("clock leaves", leaves(layout, places, "clkbuf_leaf_*"), spare_flops)
    lines += room_report("reset leaves", leaves(layout, places, reset_driver), spare_flops)
    return lines


def liberty_table(path, cell, kind):
    text = Path(path).read_text()
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else len(text)]
    tables = []
    for match in re.finditer(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*'
                             r'index_2\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\(([^;]+)\)', body):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        tables.append((slews, loads, values))
    if not tables:
        raise SystemExit(f"spare report: no {kind} table for {cell}")
    pins = re.findall(r"pin\s*\(\s*\w+\s*\)\s*\{[^{}]*?direction\s*:\s*input\s*;[^{}]*?capacitance\s*:\s*([\d.]+)", body)
    return tables, max(float(value) for value in pins) if pins else 0.0


def lookup(table, slew, load):
    slews, loads, values = table

    def place(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, fi = place(slews, slew)
    j, fj = place(loads, load)
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * fj
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * fj
    return low + (high - low) * fi


def delay(path, cell, load, slew=0.15):
    worst = 0.0
    for kind in ("cell_rise", "cell_fall"):
        tables, pin = liberty_table(path, cell, kind)
        worst = max(worst, max(lookup(table, slew, load) for table in tables))
    return worst


def delay_table(path, distances):
    """Added delay in ns of a spare taken into a path at each distance: its own
    delay into a wire of that length and a 5 fF pin, the driver's extra delay
    into the same wire and the spare's input, and both wires' RC."""
    pin = 0.005
    lines = [f"{'spare':12s}" + "".join(f"{distance:>9d} um" for distance in distances)]
    for kind in ("xor2_1", "mux2_1", "a21oi_1", "nand2_1"):
        cell = f"sg13g2_{kind}"
        _, spare_pin = liberty_table(path, cell, "cell_rise")
        row = f"{kind:12s}"
        for distance in distances:
            wire = WIRE_FF * distance / 1000.0
            driver = delay(path, "sg13g2_buf_1", pin + wire + spare_pin) - delay(path, "sg13g2_buf_1", pin)
            resistance = WIRE_OHMS * distance / 1000.0
            row += f"{driver + delay(path, cell, wire + pin) + 2 * 0.69 * 0.5 * resistance * wire:9.3f} ns"
        lines.append(row)
    return lines


def parse_units(values):
    units = []
    for value in values:
        label, _, patterns = value.partition("=")
        units.append((label, patterns.split(",")))
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--unit", action="append", default=[], help="LABEL=PATTERN,PATTERN")
    parser.add_argument("--pitch", type=float, default=180.0)
    parser.add_argument("--reset-driver", default="*_tree_*")
    parser.add_argument("--lib", help="Liberty for the added-delay table")
    args = parser.parse_args()

    lines = []
    if args.lib:
        lines += ["added delay of a spare at a distance (estimate)"] + delay_table(args.lib, (45, 90, 135, 180, 225))
    if args.layout:
        lines += level_report(args.layout, read_lef(args.lef), parse_units(args.unit), args.pitch, args.reset_driver)
    if not lines:
        raise SystemExit("spare report: give --def or --lib")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
