#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

import checklib
from checklib import CheckError, Results

SUPPLY = 1.2
COMBINED_PCT = 3.0
TOP_SHARE_PCT = 1.0
POINT_SHARE_PCT = 2.0
POINT, TOP = checklib.POINT, checklib.TOP

# the partition is fed along its TopMetal1 pins, the top from a TopMetal2 strap pattern
FEED = {POINT: "FULL", TOP: "STRAPS"}
BUCKET = 10.0
VIA_REACH = 3.0
FEED_TOLERANCE = 0.02

# TopMetal2 straps of the chip every 40 tracks of 4 um (160 um), until the
# chip's own pitch is known
STRAP_TRACKS = 40


def workload_power(folder, level):
    """Power of each instance in watts on the workload, from the sign-off run's power table of the level."""
    path = folder / level / "power" / "instances.tsv"
    checklib.need(path)
    power = {}
    with open(path) as text:
        reader = csv.DictReader(text, delimiter="\t")
        if not reader.fieldnames or not {"instance", "total_w"} <= set(reader.fieldnames):
            raise CheckError(f"{path} has no instance and total_w columns")
        for row in reader:
            try:
                power[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unread power {row.get('total_w')!r} of {row.get('instance')!r}")
    if not power:
        raise CheckError(f"{path} holds no instance")
    return path, power


def session(stage, level, instance_power, folder=None):
    out = stage.work / "ir_drop" / (folder or level)
    out.mkdir(parents=True, exist_ok=True)
    power_file = out / "instance_power.tsv"
    with open(power_file, "w") as text:
        for name, power in instance_power.items():
            text.write(f"{name}\t{power!r}\n")
    checklib.need(stage.layout[level], *stage.lefs(level))
    env = {"CHECK_LEFS": " ".join(map(str, stage.lefs(level))), "CHECK_DEF": str(stage.layout[level]),
           "CHECK_FEED": FEED[level], "CHECK_STRAP_TRACKS": str(STRAP_TRACKS), "CHECK_OUT": str(out),
           "CHECK_POWER_FILE": str(power_file), "CHECK_SUPPLY": str(SUPPLY)}
    log = out / "session.log"
    status = checklib.run([checklib.OPENROAD, "-no_init", "-exit", checklib.ROOT / "scripts" / "ir_drop.tcl"],
                          log, 1800, env)
    text = log.read_text()
    power = re.findall(r"^POWER (\S+)", text, re.M)
    counts = re.findall(r"^INSTANCES (\d+) UNPOWERED (\d+)(.*)$", text, re.M)
    files = [out / f"{net}.{kind}.csv" for net in ("VDD", "VSS") for kind in ("voltage", "current")]
    if status != 0 or not power or not all(path.is_file() for path in files + [out / "shapes.csv"]):
        raise CheckError(f"the {level} grid analysis stopped (exit {status}), see {log}")
    if not counts:
        raise CheckError(f"the {level} grid analysis gave no count of powered instances, see {log}")
    return float(power[-1]), out, counts[-1]


def drops(path, net):
    """Worst drop in volts at the instance pins, by instance."""
    worst = defaultdict(float)
    with open(path) as text:
        for row in csv.DictReader(text):
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if net == "VDD" else voltage
            worst[row["Instance"]] = max(worst[row["Instance"]], drop)
    if not worst:
        raise CheckError(f"{path} holds no pin voltages")
    return worst


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer in mA/um or mA a cut, and the cut layer between each pair."""
    limits = {}
    order = []
    layer = kind = None
    widths = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind, widths = words[1], None, None
        elif layer and words[0] == "TYPE":
            kind = words[1]
            order.append((layer, kind))
        elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            if len(words) > 2 and words[2] == "WIDTH":
                widths = [float(value) for value in words[3:]]
            else:
                limits[layer] = [(0.0, float(words[2]))]
        elif layer and widths and words[0] == "TABLEENTRIES":
            limits[layer] = list(zip(widths, [float(value) for value in words[1:]]))
        elif layer and words[0] == "END" and words[1:2] == [layer]:
            layer = None
    cuts = {}
    for index in range(1, len(order) - 1):
        if order[index][1] == "CUT" and order[index - 1][1] == order[index + 1][1] == "ROUTING":
            cuts[(order[index - 1][0], order[index + 1][0])] = order[index][0]
    routing = [name for name, kind in order if kind == "ROUTING"]
    return limits, cuts, routing


def limit_of(table, width):
    value = table[0][1]
    for least, entry in table:
        if width >= least:
            value = entry
    return value


def read_shapes(path):
    index = defaultdict(list)
    with open(path) as text:
        for row in csv.DictReader(text):
            box = [float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")]
            shape = (row["kind"], box, float(row["value"]))
            for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    index[(row["net"], row["layer"], i, j)].append(shape)
    return index


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def inside(box, x, y, margin):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def fed_current(path, routing):
    """Net current from the highest layer of the solved grid into the layers below it, in mA."""
    with open(path) as text:
        rows = list(csv.DictReader(text))
    layers = {row[key] for row in rows for key in ("Node0 Layer", "Node1 Layer")}
    top = max(layers, key=routing.index)
    total = 0.0
    for row in rows:
        lower, upper = row["Node0 Layer"], row["Node1 Layer"]
        if (lower == top) != (upper == top):
            total += float(row["Current"])
    return abs(total) * 1e3, top


def densities(level, net, currents, shapes, limits, cuts):
    """Worst current against its limit, and the segments that no shape explains."""
    worst = (0.0, "")
    unmatched = []
    with open(currents) as text:
        for row in csv.DictReader(text):
            lower, upper = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current = abs(float(row["Current"])) * 1e3
            if lower == upper:
                layer = lower
                # a segment into a cell's own pin shape is held to the rail that it leaves
                found = []
                for x, y in (((x0 + x1) / 2, (y0 + y1) / 2), (x0, y0), (x1, y1)):
                    found = [value for kind, box, value in
                             shapes.get((net, layer, int(x // BUCKET), int(y // BUCKET)), [])
                             if kind != "via" and inside(box, x, y, 0.005)]
                    if found:
                        break
                if not found:
                    unmatched.append(f"{layer} ({x:.2f}, {y:.2f})")
                    continue
                width = max(found)
                allowed = limit_of(limits[layer], width) * width
                where = f"{layer} {width:.2f} um wide at ({x:.2f}, {y:.2f})"
            else:
                # the solver's nodes of a via can lie up to a few um off its cuts
                layer = cuts.get((lower, upper)) or cuts.get((upper, lower))
                nearest = None
                for x, y in ((x0, y0), (x1, y1)):
                    for i in range(int((x - VIA_REACH) // BUCKET), int((x + VIA_REACH) // BUCKET) + 1):
                        for j in range(int((y - VIA_REACH) // BUCKET), int((y + VIA_REACH) // BUCKET) + 1):
                            for kind, box, value in shapes.get((net, layer, i, j), []):
                                gap = distance(box, x, y)
                                if kind == "via" and gap <= VIA_REACH and (nearest is None or gap < nearest[0]):
                                    nearest = (gap, value)
                if not layer or nearest is None:
                    unmatched.append(f"{lower}-{upper} ({x0:.2f}, {y0:.2f})")
                    continue
                count = nearest[1]
                allowed = limit_of(limits[layer], 0.0) * count
                where = f"{layer}, {count:.0f} cuts at ({x0:.2f}, {y0:.2f})"
            ratio = current / allowed
            if ratio > worst[0]:
                worst = (ratio, f"{current:.3f} mA, {where}")
    return worst, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--limit", type=float, default=COMBINED_PCT, help="combined drop, percent of the supply")
    parser.add_argument("--power", type=Path, default=checklib.BUILD / "signoff",
                        help="folder of the sign-off runs whose power tables give the workload's power")
    args = parser.parse_args()

    results = Results("ir-drop")
    tech = checklib.KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    try:
        stage = checklib.Stage(args.stage)
        checklib.need(tech)
        limits, cuts, routing = read_limits(tech)
        point_table, point_instances = workload_power(args.power, POINT)
        top_table, top_instances = workload_power(args.power, TOP)
        # each copy draws the partition's whole power, which its abstract leaves out
        point_total = sum(point_instances.values())
        copies = {name: top_instances.get(name) for name in checklib.PARTITIONS}
        for name in checklib.PARTITIONS:
            top_instances[name] = point_total
        point_power, point_out, point_counts = session(stage, POINT, point_instances)
        top_power, top_out, top_counts = session(stage, TOP, top_instances)
        # Where the top's lower grid lies in parallel with its TopMetal1, part
        # of the copies' current runs down and up again through its vias, and
        # the solver gives each via's current without its sign. The top's own
        # cells are therefore fed again with the copies drawing nothing.
        own_instances = dict(top_instances)
        for name in checklib.PARTITIONS:
            own_instances[name] = 0.0
        own_power, own_out, _ = session(stage, TOP, own_instances, f"{TOP}_own")
    except CheckError as error:
        checklib.stop("ir-drop", str(error))
    layouts = "placed" if stage.name == "placed" else "routed"
    print(f"ir-drop: at the typical corner ({SUPPLY} V), each instance drawing its power on the workload from "
          f"{point_table} and {top_table}, on the {layouts} layouts")
    print(f"ir-drop: partition {1e3 * point_power:.2f} mW fed along its TopMetal1 pins, top {1e3 * top_power:.2f} mW "
          f"with the four copies at {1e3 * point_total:.2f} mW each (the top's table gave them "
          + ", ".join("none" if value is None else f"{1e3 * value:.2f} mW" for value in copies.values())
          + "), fed from the solver's TopMetal2 strap pattern")

    # every cell of the layout but fill draws its workload power
    for level, (given, unpowered, names) in ((POINT, point_counts), (TOP, top_counts)):
        results.item(f"{level} instances without workload power", unpowered, "0", unpowered == "0",
                     f"{given} given; {names.strip()}")

    # the solver must draw the table's power and nothing else
    for level, power, out in ((POINT, point_power, point_out), (TOP, own_power, own_out)):
        expected = 1e3 * power / SUPPLY
        for net in ("VDD", "VSS"):
            try:
                current, top = fed_current(out / f"{net}.current.csv", routing)
            except (OSError, KeyError, ValueError) as error:
                results.item(f"{level} {net} current fed", "unread", "", False, str(error))
                continue
            results.item(f"{level} {net} current fed", f"{current:.3f} mA",
                         f"{expected:.3f} mA +/- {100 * FEED_TOLERANCE:g}%",
                         abs(current - expected) <= FEED_TOLERANCE * expected, f"from {top}")

    # the partition's own drop plus the top's at its pins
    for net in ("VDD", "VSS"):
        try:
            own = max(drops(point_out / f"{net}.voltage.csv", net).values())
            top = drops(top_out / f"{net}.voltage.csv", net)
        except CheckError as error:
            results.item(f"{net} voltages", "unread", "", False, str(error))
            continue
        own_pct = 100 * own / SUPPLY
        results.item(f"{net} partition share", f"{own_pct:.3f}%", f"info", True,
                     f"budget {POINT_SHARE_PCT}%, judged by sign-off")
        for name in checklib.PARTITIONS:
            if name not in top:
                results.item(f"{net} {name} top share", "no pins", "pins", False)
                continue
            share = 100 * top[name] / SUPPLY
            results.item(f"{net} {name} top share", f"{share:.3f}%", "info", True,
                         f"budget {TOP_SHARE_PCT}%, judged by sign-off")
            results.item(f"{net} {name} combined", f"{own_pct + share:.3f}%", f"<= {args.limit:g}%",
                         own_pct + share <= args.limit)

    # current in every grid segment and via against the technology's limits
    for level, out in ((POINT, point_out), (TOP, top_out)):
        shapes = read_shapes(out / "shapes.csv")
        for net in ("VDD", "VSS"):
            (ratio, where), unmatched = densities(level, net, out / f"{net}.current.csv", shapes, limits, cuts)
            results.item(f"{level} {net} worst current", f"{100 * ratio:.1f}%", "<= 100% of limit", ratio <= 1.0, where)
            results.item(f"{level} {net} segments without a shape", str(len(unmatched)), "0", not unmatched,
                         ", ".join(unmatched[:3]))
    results.finish()


if __name__ == "__main__":
    main()
