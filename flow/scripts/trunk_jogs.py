"""Moves for trunk cells whose pin reaches Metal4 only by a jog.

Run with openroad -python on a routed DEF. Writes Tcl lists of the cells to
move, each with its shift in database units, and of the nets to route again,
for the hold ECO.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb  # noqa: E402

from rule_report import PIN_ACCESS_UM, TRUNK_LAYERS, Level, grown, inside, iterm_boxes, load  # noqa: E402

# reach of the search, and the column above and below a pin kept clear of
# other nets' Metal4
SITES = 40
COLUMN_UM = 2.0
CLEARANCE_UM = 0.48


def overlaps(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


def shifted(rect, dx):
    return odb.Rect(rect.xMin() + dx, rect.yMin(), rect.xMax() + dx, rect.yMax())


def distance(a, b):
    dx = max(0, a.xMin() - b.xMax(), b.xMin() - a.xMax())
    dy = max(0, a.yMin() - b.yMax(), b.yMin() - a.yMax())
    return dx + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunks", required=True, help="trunk net names, one a line")
    parser.add_argument("--move", action="store_true", help="move the cells rather than route again in place")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = load(args.lef, args.def_file)
    level = Level(block, [])
    dbu = level.dbu
    site = round(0.48 * dbu)
    margin = round(PIN_ACCESS_UM * dbu)
    column = round(COLUMN_UM * dbu)
    clearance = round(CLEARANCE_UM * dbu)
    trunks = [name for name in Path(args.trunks).read_text().split() if block.findNet(name) is not None]

    # the cell of each jog: the movable cell whose trunk pin lies nearest it
    jogs = {}
    for name in trunks:
        net = block.findNet(name)
        access = [grown(box, margin) for box in level.pin_boxes(net)]
        stray = [rect for layers, rect in level.wire_shapes(net)
                 if not layers <= TRUNK_LAYERS and not any(inside(rect, box) for box in access)]
        if not stray:
            continue
        best = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getType() != "CORE" or inst.isFixed():
                continue
            for box in iterm_boxes(iterm):
                gap = min(distance(box, rect) for rect in stray)
                if best is None or gap < best[0]:
                    best = (gap, inst)
        if best is None:
            print(f"trunk jogs: {name} has a jog but no movable cell")
            continue
        jogs.setdefault(best[1].getName(), []).append(name)

    if not jogs:
        Path(args.out).write_text("set ::trunk_moves {}\nset ::trunk_reroute {}\n")
        print("trunk jogs: none")
        return

    # obstacles: Metal4 straps, other nets' Metal2 to Metal4, cells, blockages
    straps = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "Metal4" and box.getDY() > box.getDX():
                    straps.append(odb.Rect(box.xMin() - clearance, box.yMin(), box.xMax() + clearance, box.yMax()))
    metal = {}
    for net in block.getNets():
        for layer, rect in level.routed_boxes(net):
            if layer in ("Metal2", "Metal3", "Metal4"):
                metal.setdefault(layer, []).append((net.getName(), rect))
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append(box)
    # fill goes in again after the ECO
    cells = {}
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("sg13g2_fill_"):
            box = inst.getBBox()
            cells.setdefault(box.yMin(), []).append((inst.getName(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]

    def blockers(inst, dx):
        """Other nets on the way from the cell's trunk pins to Metal4, or None
        where the cell can't stand."""
        box = shifted(inst.getBBox(), dx)
        own = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
        if dx:
            if not any(row.xMin() <= box.xMin() and box.xMax() <= row.xMax() and (box.xMin() - row.xMin()) % site == 0
                       for row in rows.get(box.yMin(), [])):
                return None
            padded = odb.Rect(box.xMin() - site, box.yMin(), box.xMax() + site, box.yMax())
            if any(other != inst.getName() and overlaps(padded, rect) for other, rect in cells.get(box.yMin(), [])):
                return None
            if any(overlaps(box, rect) for rect in blockages):
                return None
        found = set()
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() not in trunks:
                continue
            for pin in iterm_boxes(iterm):
                pin = shifted(pin, dx)
                if dx and any(overlaps(pin, strap) for strap in straps):
                    return None
                landing = grown(pin, site // 2)
                lane = odb.Rect(pin.xMin() - site // 2, pin.yMin() - column, pin.xMax() + site // 2, pin.yMax() + column)
                for layer, area in (("Metal2", landing), ("Metal3", landing), ("Metal4", lane)):
                    for name, rect in metal.get(layer, []):
                        if name not in own and overlaps(area, rect):
                            if dx and layer == "Metal4" and name in trunks:
                                return None
                            found.add(name)
        return found

    # Either the trunk net and the nets in its way are routed again where they
    # are, or, with --move, the cell goes to the nearest place whose column
    # holds no other trunk and the nets in its way there are routed again.
    moves = []
    reroute = set()
    for name, nets in sorted(jogs.items()):
        inst = block.findInst(name)
        steps = [0] if not args.move else [dx for step in range(1, SITES + 1) for dx in (step * site, -step * site)]
        for dx in steps:
            found = blockers(inst, dx)
            if found is None:
                continue
            reroute.update(nets)
            reroute.update(found)
            if dx:
                moves.append((name, dx))
                box = shifted(inst.getBBox(), dx)
                cells[box.yMin()] = [(other, rect) for other, rect in cells[box.yMin()] if other != name]
                cells[box.yMin()].append((name, box))
            print(f"trunk jogs: {name} on {', '.join(nets)} moved by {dx / dbu:+.2f} um, "
                  f"{len(found)} nets in its way routed again")
            break
        else:
            print(f"trunk jogs: {name} on {', '.join(nets)} has no place within {SITES} sites")
    Path(args.out).write_text("set ::trunk_moves {" + " ".join(f"{{{{{name}}} {dx}}}" for name, dx in moves) + "}\n"
                              + "set ::trunk_reroute {" + " ".join(f"{{{name}}}" for name in sorted(reroute)) + "}\n")


main()
