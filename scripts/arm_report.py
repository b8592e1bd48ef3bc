#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

from stitch_spef import SpefError, read_spef


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def need(path):
    if not Path(path).is_file():
        raise ReportError(f"{path} is missing")
    return Path(path)


def read_congestion(path, arm, hub):
    """Tracks over the derated capacity by place: the arms, the hub and the rest."""
    totals = {"whole": 0, "east arm": 0, "west arm": 0, "hub": 0, "elsewhere": 0}
    worst = (0.0, None)
    kind = edge = None
    edges = 0
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        found = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
        if found:
            kind, edge = found.group(1), None
            continue
        found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if found:
            edge = [int(value) for value in found.groups()]
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if kind is None or edge is None:
                raise ReportError(f"{path}:{number}: a box without its type or capacity")
            x1, y1, x2, y2 = (float(value) for value in found.groups())
            capacity, usage, over = edge
            middle = (x1 + x2) / 2
            if y2 > arm[0] and y1 < arm[1] and middle > hub[1]:
                place = "east arm"
            elif y2 > arm[0] and y1 < arm[1] and middle < hub[0]:
                place = "west arm"
            elif hub[0] <= middle <= hub[1]:
                place = "hub"
            else:
                place = "elsewhere"
            totals["whole"] += over
            totals[place] += over
            share = usage / capacity if capacity else float("inf")
            if share > worst[0]:
                worst = (share, f"{kind.lower()} at ({middle:.1f}, {(y1 + y2) / 2:.1f}) um, {usage} of {capacity}")
            edges += 1
            kind = edge = None
            continue
        if line.strip() and not line.startswith("\t"):
            raise ReportError(f"{path}:{number}: unread line: {line.strip()[:60]}")
    return totals, worst, edges


def arm_wires(path, arm, hub, cuts):
    """Routed horizontal wire of every net inside either arm, in um, and the
    nets that cross each cut across an arm."""
    length = {}
    crossing = {cut: set() for cut in cuts}
    section = False
    net = None
    units = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(need(path)) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
                break
            elif section:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    continue
                found = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", stripped)
                if not found or net is None:
                    continue
                points = point.findall(found.group(1))
                if len(points) < 2:
                    continue
                (x1, y1), (x2, y2) = points[0], points[1]
                x1, y1 = float(x1) / units, float(y1) / units
                x2 = x1 if x2 == "*" else float(x2) / units
                y2 = y1 if y2 == "*" else float(y2) / units
                if y1 != y2 or not arm[0] <= y1 <= arm[1]:
                    continue
                low, high = min(x1, x2), max(x1, x2)
                inside = max(0.0, min(high, hub[0]) - low) + max(0.0, high - max(low, hub[1]))
                length[net] = length.get(net, 0.0) + inside
                for cut in cuts:
                    if low < cut < high:
                        crossing[cut].add(net)
    if units is None or section:
        raise ReportError(f"{path} has no units or an unfinished NETS section")
    return length, crossing


def read_estimates(path):
    estimates = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["net", "wire_pf"]:
        raise ReportError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}:{number}: unread line: {line[:60]}")
        estimates[plain(fields[0])] = float(fields[1])
    if not estimates:
        raise ReportError(f"{path} lists no nets")
    return estimates


def extracted(path):
    try:
        _, units, nets = read_spef(str(need(path)))
    except SpefError as error:
        raise ReportError(str(error))
    scale, unit = units["C_UNIT"].split()
    factor = float(scale) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
    return {plain(net["name"]): net["total"] * factor for net in nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the top")
    parser.add_argument("--congestion", action="append", default=[], metavar="LABEL=REPORT")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--spef", required=True, help="the slow corner's extracted parasitics")
    parser.add_argument("--estimates", required=True, help="wire capacitance of each net at global routing")
    parser.add_argument("--min-length", type=float, default=300.0, help="um of wire along an arm")
    parser.add_argument("--list", type=int, default=8, help="nets listed, worst first")
    parser.add_argument("--cut-step", type=int, default=200, help="um between the cuts across the arms")
    args = parser.parse_args()

    try:
        plan = json.loads(need(args.floorplan).read_text())
        arm, hub = plan["arm"], plan["hub"]
        print(f"arm: y {arm[0]:.2f} to {arm[1]:.2f} um, hub x {hub[0]:.2f} to {hub[1]:.2f} um")
        for item in args.congestion:
            label, path = item.split("=", 1)
            totals, worst, edges = read_congestion(path, arm, hub)
            print(f"overflow {label}: " + ", ".join(f"{place} {value}" for place, value in totals.items())
                  + f"; {edges} gcell edges" + (f"; fullest {100 * worst[0]:.0f}%, {worst[1]}" if worst[1] else ""))

        die = plan["die"][2]
        cuts = [x for x in range(100, int(die), args.cut_step) if not hub[0] - 20 < x < hub[1] + 20]
        wires, crossing = arm_wires(args.layout, arm, hub, cuts)
        estimates = read_estimates(args.estimates)
        caps = extracted(args.spef)
    except (ReportError, OSError, ValueError, KeyError) as error:
        print(f"arm report: {error}", file=sys.stderr)
        sys.exit(1)

    print("routed nets across the arm: " + ", ".join(f"{cut} um {len(nets)}" for cut, nets in crossing.items()))
    along = sorted(net for net, length in wires.items() if length >= args.min_length)
    if not along:
        print(f"arm report: no net runs {args.min_length:g} um along an arm", file=sys.stderr)
        sys.exit(1)
    rows = []
    unmatched = []
    for net in along:
        if net not in caps:
            print(f"arm report: {net} has no extracted parasitics", file=sys.stderr)
            sys.exit(1)
        if net not in estimates or estimates[net] <= 0:
            unmatched.append(net)
            continue
        rows.append((caps[net] / estimates[net], net, wires[net], caps[net], estimates[net]))
    if not rows:
        print("arm report: no net along an arm has an estimate", file=sys.stderr)
        sys.exit(1)
    rows.sort(reverse=True)
    ratios = [row[0] for row in rows]
    print(f"nets along an arm: {len(along)} with at least {args.min_length:g} um of wire there, "
          f"{len(unmatched)} of them new after global routing")
    print(f"extracted over estimated wire capacitance: median {statistics.median(ratios):.2f}, "
          f"worst {ratios[0]:.2f} ({rows[0][1]})")
    print(f"{'net':40s} {'along um':>9s} {'extracted pF':>13s} {'estimate pF':>12s} {'ratio':>6s}")
    for ratio, net, length, cap, estimate in rows[:args.list]:
        print(f"{net:40s} {length:9.0f} {cap:13.4f} {estimate:12.4f} {ratio:6.2f}")


if __name__ == "__main__":
    main()
