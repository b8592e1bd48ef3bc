"""Count the manufacturability rule violations of a routed level.

Run with openroad -python on the routed DEF of a level. At the top every copy
of the partition is read from the partition's own routed DEF and moved to its
place and orientation, so that each copy's shapes are held to the top's
reserved tracks.
"""

import argparse
import re
import sys

import odb

# a wire below Metal4 within this distance of a pin of its net is pin access
PIN_ACCESS_UM = 1.5
TRACK_PERIOD_UM = 1.68
TRUNK_LAYERS = {"Metal4", "Metal5", "Via4"}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
PASSING_PINS = {"X", "Y", "GCLK"}
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}


ORIENTS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def moved(rect, transform):
    """The rect in the parent's coordinates, for a dbTransform."""
    turn = ORIENTS[transform.getOrient()]
    dx, dy = transform.getOffset()[:2]
    x1, y1 = turn(rect.xMin(), rect.yMin())
    x2, y2 = turn(rect.xMax(), rect.yMax())
    return odb.Rect(min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def signal_pins(master):
    return [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]


def padded_master(master):
    if master.getType() != "CORE":
        return False
    pins = signal_pins(master)
    return len(pins) >= 5 or any(m.getName() in SEQUENTIAL_PINS for m in pins)


def physical_only(master):
    return master.getType() != "CORE" or not signal_pins(master)


def iterm_boxes(iterm):
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            rect = odb.Rect(geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
            boxes.append(moved(rect, iterm.getInst().getTransform()))
    return boxes


def is_partition(master, partition):
    return partition is not None and master.getName() == partition


class Level:
    def __init__(self, block, clocks, transform=None, partition=None):
        self.block = block
        self.clocks = clocks
        self.dbu = block.getDbUnitsPerMicron()
        self.transform = transform
        self.partition = partition

    def place(self, rect):
        return rect if self.transform is None else moved(rect, self.transform)

    def clock_nets(self):
        """Every net of the clock networks, each with True where it is a trunk."""
        roots = [self.block.findBTerm(name).getNet() for name in self.clocks
                 if self.block.findBTerm(name) is not None]
        found = {}
        todo = list(roots)
        while todo:
            net = todo.pop()
            if net.getName() in found:
                continue
            trunk = False
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if is_partition(master, self.partition):
                    trunk = True
                    continue
                outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
                passing = [i for i in outputs if i.getMTerm().getName() in PASSING_PINS]
                if master.getType() == "CORE" and passing and len(passing) == len(outputs):
                    trunk = True
                    todo.extend(i.getNet() for i in passing)
            found[net.getName()] = (net, trunk)
        return found

    def pin_boxes(self, net):
        boxes = []
        for iterm in net.getITerms():
            boxes.extend(iterm_boxes(iterm))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    boxes.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return boxes

    def wire_shapes(self, net):
        """(layer names, rect) of each segment and via of a net's routing."""
        wire = net.getWire()
        if wire is None:
            return
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    layers = set()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None:
                            layers.add(box.getTechLayer().getName())
                    yield layers, odb.Rect(item.xMin(), item.yMin(), item.xMax(), item.yMax())
                else:
                    yield {item.getTechLayer().getName()}, odb.Rect(item.xMin(), item.yMin(), item.xMax(), item.yMax())

    def routed_boxes(self, net):
        """(layer name, rect) of every metal and cut box of a net's routing."""
        wire = net.getWire()
        if wire is None:
            return
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    frame = via.getBBox()
                    yield from via_boxes(via, item.xMin() - frame.xMin(), item.yMin() - frame.yMin())
                else:
                    yield item.getTechLayer().getName(), odb.Rect(item.xMin(), item.yMin(), item.xMax(), item.yMax())

    def all_shapes(self):
        """(layer name, rect) of every routed, supply, pin and cell shape."""
        for net in self.block.getNets():
            yield from self.routed_boxes(net)
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        yield from via_boxes(via, x, y)
                    else:
                        yield box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    yield box.getTechLayer().getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        masters = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if is_partition(master, self.partition):
                continue
            if master.getName() not in masters:
                boxes = []
                for obs in master.getObstructions():
                    boxes.append((obs.getTechLayer(), obs))
                for mterm in master.getMTerms():
                    for mpin in mterm.getMPins():
                        for geometry in mpin.getGeometry():
                            boxes.append((geometry.getTechLayer(), geometry))
                masters[master.getName()] = [(layer.getName(), box) for layer, box in boxes if layer is not None]
            for layer, box in masters[master.getName()]:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                yield layer, moved(rect, inst.getTransform())


def via_boxes(via, dx, dy):
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            yield box.getTechLayer().getName(), odb.Rect(
                dx + box.xMin(), dy + box.yMin(), dx + box.xMax(), dy + box.yMax())


def grown(rect, margin):
    return odb.Rect(rect.xMin() - margin, rect.yMin() - margin, rect.xMax() + margin, rect.yMax() + margin)


def inside(rect, box):
    return (rect.xMin() >= box.xMin() and rect.yMin() >= box.yMin()
            and rect.xMax() <= box.xMax() and rect.yMax() <= box.yMax())


def trunk_count(level, places):
    count = 0
    margin = round(PIN_ACCESS_UM * level.dbu)
    for name, (net, trunk) in level.clock_nets().items():
        if not trunk:
            continue
        access = [grown(box, margin) for box in level.pin_boxes(net)]
        for layers, rect in level.wire_shapes(net):
            if layers <= TRUNK_LAYERS:
                continue
            if any(inside(rect, box) for box in access):
                continue
            count += 1
            places.append(f"trunk {name} {sorted(layers)} {rect.xMin() / level.dbu:.2f} {rect.yMin() / level.dbu:.2f}")
    return count


def padding_count(level, places):
    rows = {}
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst, padded_master(master)))
    site = round(0.48 * level.dbu)
    count = 0
    for y, cells in rows.items():
        cells.sort(key=lambda cell: cell[0])
        for index, (x1, x2, inst, padded) in enumerate(cells):
            if not padded:
                continue
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if (left is not None and x1 - left < site) or (right is not None and right - x2 < site):
                count += 1
                places.append(f"padding {inst.getName()} {x1 / level.dbu:.2f} {y / level.dbu:.2f}")
    return count


def track_and_chip_counts(level, places):
    period = round(TRACK_PERIOD_UM * level.dbu)
    half = level.block.getDataBase().getTech().findLayer("Metal5").getWidth() // 2
    tracks = 0
    chip = 0
    for layer, rect in level.all_shapes():
        if layer in CHIP_LAYERS:
            chip += 1
            rect = level.place(rect)
            places.append(f"chip layer {layer} {rect.xMin() / level.dbu:.2f} {rect.yMin() / level.dbu:.2f}")
            continue
        if layer != "Metal5":
            continue
        rect = level.place(rect)
        first = (rect.yMin() - half) // period
        last = (rect.yMax() + half) // period
        if any(k * period - half < rect.yMax() and k * period + half > rect.yMin()
               for k in range(first, last + 1)):
            tracks += 1
            places.append(f"track {rect.xMin() / level.dbu:.2f} {rect.yMin() / level.dbu:.2f} "
                          f"{rect.xMax() / level.dbu:.2f} {rect.yMax() / level.dbu:.2f}")
    return tracks, chip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--partition", help="name of the partition master at the top")
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-clocks", nargs="+", default=[])
    parser.add_argument("--partition-lef", nargs="*", default=[])
    parser.add_argument("--places", help="file for the place of every violation")
    args = parser.parse_args()

    block = load(args.lef + args.partition_lef, args.def_file)
    top = Level(block, args.clocks, partition=args.partition)
    places = []
    counts = {"clock trunks off Metal4 and Metal5": trunk_count(top, places),
              "padded cells closer than one site": padding_count(top, places)}
    tracks, chip = track_and_chip_counts(top, places)
    counts["shapes on reserved Metal5 tracks"] = tracks
    counts["shapes on TopMetal2 or TopVia2"] = chip

    copies = []
    if args.partition:
        copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.partition]
        part = load(args.lef, args.partition_def)
        for inst in copies:
            level = Level(part, args.partition_clocks, transform=inst.getTransform())
            counts["clock trunks off Metal4 and Metal5"] += trunk_count(level, places)
            counts["padded cells closer than one site"] += padding_count(level, places)
            tracks, chip = track_and_chip_counts(level, places)
            counts["shapes on reserved Metal5 tracks"] += tracks
            counts["shapes on TopMetal2 or TopVia2"] += chip

    name = block.getName()
    if copies:
        print(f"rule report: {name} with {len(copies)} copies of {args.partition} "
              f"({', '.join(inst.getName() for inst in copies)})")
    else:
        print(f"rule report: {name}")
    for rule, count in counts.items():
        print(f"{rule:40s} {count}")
    if args.places:
        with open(args.places, "w") as out:
            out.write("\n".join(places) + "\n")
    failed = sum(counts.values())
    print("rule report: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
