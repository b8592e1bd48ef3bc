#!/usr/bin/env python3
"""Place the top's hand-off views in a chip of their own and check the result."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

HERE = Path(__file__).resolve().parent
TRACK_PERIOD = 1.68
TRACK_WIDTH = 0.20
# the block's origin on the Metal5 period and on the 0.48 um grid of the vertical layers
ORIGIN_STEP = 3.36
DIE_PIN_DEPTH = 0.72
GUIDE_HALF = 3.6
# the pitch of the chip's TopMetal2 that the IR drop check assumes
STRAP_WIDTH = 10.0
STRAP_PITCH = 160.0
# reach of the widest spacing rule among the routing layers, with room to spare
DRC_REACH = 5.0
DRC_SEARCH = 20.0
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
DRC_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"


class TrialError(Exception):
    pass


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise TrialError(f"missing file {path}")


# block views
class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(path, macro):
    words = re.sub(r"#[^\n]*", "", Path(path).read_text()).split()
    pins = {}
    size = None
    inside = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == macro
            index += 2
            continue
        if inside and word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
            continue
        if inside and word == "PIN":
            pin = Pin(words[index + 1])
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == pin.name):
                if words[index] == "DIRECTION":
                    pin.direction = words[index + 1]
                elif words[index] == "USE":
                    pin.use = words[index + 1]
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] == "RECT":
                    pin.shapes.append((layer, *map(float, words[index + 1:index + 5])))
                    index += 5
                    continue
                index += 1
            pins[pin.name] = pin
            index += 2
            continue
        if inside and word == "END" and words[index + 1] == macro:
            break
        index += 1
    if size is None or not pins:
        raise TrialError(f"no macro {macro} with pins in {path}")
    return size, pins


def obstructions(path, macro, layer_name):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    body = text[text.index(f"MACRO {macro}"):]
    body = body[body.index("\n  OBS"):body.index(f"END {macro}")] if "\n  OBS" in body else ""
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == layer_name:
            rects.append(tuple(map(float, words[1:5])))
    return rects


def metal5_rules(tech_lef):
    """Width and least spacing of Metal5 from the technology LEF."""
    text = Path(tech_lef).read_text()
    body = text[text.index("LAYER Metal5"):text.index("END Metal5")]
    width = float(re.search(r"\n\s*WIDTH\s+(\S+)\s*;", body).group(1))
    space = float(re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+(\S+)", body, re.S).group(1))
    return width, space


def obstructed(rects, size, tracks, width, space):
    """Tracks whose wire would come closer than the least spacing to a Metal5 obstruction."""
    keep_out = width / 2 + space - 1e-6
    found = []
    for track in tracks:
        y = track * TRACK_PERIOD
        for x1, y1, x2, y2 in rects:
            if y1 < y + keep_out and y2 > y - keep_out and x1 < size[0] and x2 > 0:
                found.append(track)
                break
    return found


def side_of(pin, size):
    width, height = size
    for layer, x1, y1, x2, y2 in pin.shapes:
        if x1 <= 0:
            return "west", layer, (x1, y1, x2, y2)
        if x2 >= width:
            return "east", layer, (x1, y1, x2, y2)
        if y1 <= 0:
            return "south", layer, (x1, y1, x2, y2)
        if y2 >= height:
            return "north", layer, (x1, y1, x2, y2)
    raise TrialError(f"pin {pin.name} touches no edge of the block")


def band_tracks(size, bands, count):
    last = int(size[1] / TRACK_PERIOD + 1e-6)
    tracks = []
    for fraction in bands:
        first = min(max(round(fraction * last) - count // 2, 0), last - count + 1)
        tracks += [track for track in range(first, first + count) if track not in tracks]
    return tracks


def blocked_copy(lef, out, size, track):
    y = track * TRACK_PERIOD
    rect = f"     RECT  0 {y - TRACK_WIDTH / 2:.3f} {size[0]:g} {y + TRACK_WIDTH / 2:.3f} ;\n"
    lines = Path(lef).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["OBS"])
    lines.insert(start + 1, "    LAYER Metal5 ;\n" + rect)
    out.write_text("".join(lines))
    return out


# chip netlist, floorplan and constraints
def write_chip(out, size, pins, margin, tracks, block_name):
    width, height = size
    origin = (margin, margin)
    die = (width + 2 * margin, height + 2 * margin)
    signals = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}

    ports = {}
    for name, pin in signals.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        entry = ports.setdefault(base, [pin.direction, set()])
        if match:
            entry[1].add(int(match.group(2)))
    track_ports = [f"track_{track}_{side}" for track in tracks for side in ("west", "east")]
    lines = [f"module ddm_chip ({', '.join(list(ports) + track_ports)});"]
    for base, (direction, bits) in ports.items():
        kind = {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")
        span = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {kind}{span} {base};")
    for track in tracks:
        lines.append(f"  input track_{track}_west;")
        lines.append(f"  output track_{track}_east;")
        lines.append(f"  assign track_{track}_east = track_{track}_west;")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {block_name} u_block ({connections});")
    lines.append("endmodule")
    (out / "ddm_chip.v").write_text("\n".join(lines) + "\n")

    # each net runs straight from its die pin to its block pin or across the die
    die_pins = []
    guides = []
    sides = {}
    for name, pin in sorted(signals.items()):
        side, layer, (x1, y1, x2, y2) = side_of(pin, size)
        sides.setdefault(side, []).append(name)
        x1, x2, y1, y2 = x1 + origin[0], x2 + origin[0], y1 + origin[1], y2 + origin[1]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        if side in ("west", "east"):
            edge = 0 if side == "west" else die[0]
            die_pins.append((name, layer, (abs(edge - DIE_PIN_DEPTH / 2), y), (DIE_PIN_DEPTH, y2 - y1)))
            guides.append((name, layer, min(edge, x1), y - GUIDE_HALF, max(edge, x2), y + GUIDE_HALF))
        else:
            edge = 0 if side == "south" else die[1]
            die_pins.append((name, layer, (x, abs(edge - DIE_PIN_DEPTH / 2)), (x2 - x1, DIE_PIN_DEPTH)))
            guides.append((name, layer, x - GUIDE_HALF, min(edge, y1), x + GUIDE_HALF, max(edge, y2)))
    for track in tracks:
        y = origin[1] + track * TRACK_PERIOD
        die_pins.append((f"track_{track}_west", "Metal5", (DIE_PIN_DEPTH / 2, y), (DIE_PIN_DEPTH, TRACK_WIDTH)))
        die_pins.append((f"track_{track}_east", "Metal5", (die[0] - DIE_PIN_DEPTH / 2, y),
                         (DIE_PIN_DEPTH, TRACK_WIDTH)))
        guides.append((f"track_{track}_west", "Metal5", 0, y - GUIDE_HALF, die[0], y + GUIDE_HALF))
    with open(out / "route.guide", "w") as guide_file:
        for name, layer, *box in guides:
            corners = " ".join(str(round(value * 1000)) for value in box)
            guide_file.write(f"{name}\n(\n{corners} {layer}\n)\n")

    def pair(values):
        return "{" + " ".join(f"{value:.3f}" for value in values) + "}"

    setup = [f"set die_area {pair((0, 0) + die)}",
             f"set block_origin {pair(origin)}",
             f"set strap_width {STRAP_WIDTH}",
             f"set strap_pitch {STRAP_PITCH}",
             f"set strap_offset {margin:.3f}",
             "set die_pins {"]
    setup += [f"  {{{name} {layer} {pair(location)} {pair(pin_size)}}}"
              for name, layer, location, pin_size in die_pins]
    setup.append("}")
    (out / "setup.tcl").write_text("\n".join(setup) + "\n")
    return origin, die, sides


def clock_tree_paths(lib, clocks):
    """Shortest and longest clock tree path of each clock in the view, at zero input slew."""
    text = Path(lib).read_text()
    paths = {}
    for clock in clocks:
        match = re.search(r'\n    pin\("' + re.escape(clock) + r'"\)(.*?)(\n    pin\(|\Z)', text, re.S)
        if not match:
            raise TrialError(f"{lib} has no pin {clock}")
        paths[clock] = {}
        for bound in ("min", "max"):
            value = re.search(bound + r'_clock_tree_path;.*?values\("([^,"]+)', match.group(1), re.S)
            if not value:
                raise TrialError(f"{lib} has no {bound}_clock_tree_path on {clock}")
            paths[clock][bound] = float(value.group(1))
    return paths


def write_constraints(sdc, lib, out):
    text = Path(sdc).read_text().replace("\\\n", " ")
    clocks = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", text))
    if not clocks:
        raise TrialError(f"no clocks in {sdc}")
    paths = clock_tree_paths(lib, clocks)

    # The block's port budgets count from the clock's arrival at its port
    # registers, which its constraints name as reference pins inside the block.
    # The chip's registers at the die pins are modelled by a virtual clock for
    # each clock instead, late by the view's clock tree path (shortest to
    # longest), as for a chip tree balanced with the block's.
    kept = []
    for clock, period in clocks.items():
        kept.append(f"create_clock -name {clock}_io -period {period}")
        for bound in ("min", "max"):
            kept.append(f"set_clock_latency -{bound} {paths[clock][bound]} [get_clocks {{{clock}_io}}]")
    dropped = 0
    for line in text.splitlines():
        command = line.strip()
        if not command or command.startswith(("#", "current_design")):
            continue
        command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", command)
        if "get_cells" in command or "get_pins" in command:
            dropped += 1
            continue
        if command.startswith(("set_input_delay", "set_output_delay")):
            command = re.sub(r"-clock \[get_clocks \{(\S+)\}\]", r"-clock [get_clocks {\1_io}]", command)
        elif command.startswith("set_clock_uncertainty"):
            kept.append(re.sub(r"(\S+)$", r"\1_io", command))
        kept.append(command)
    # the chip nets take the driver and load of the block's own ports
    driver = next((command for command in kept if command.startswith("set_driving_cell")), None)
    load = next((command for command in kept if command.startswith("set_load")), None)
    if not driver or not load:
        raise TrialError(f"no driving cell or load in {sdc}")
    kept.append(re.sub(r"\[get_ports \{\S+\}\]", "[get_ports track_*_west]", driver))
    kept.append(re.sub(r"\[get_ports \{\S+\}\]", "[get_ports track_*_east]", load))
    (out / "ddm_chip.sdc").write_text("\n".join(kept) + "\n")
    delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]", "\n".join(kept), re.M))
    return paths, len(kept), dropped, delayed


# routed DEF
def routed_segments(def_file, wanted):
    """Wire segments of the wanted nets, (layer, x1, y1, x2, y2) in DEF units."""
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = {}
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in wanted:
            continue
        found = segments.setdefault(name, [])
        for path in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            layer = path.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.split("RECT")[0]):
                last = points[-1] if points else (None, None)
                points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return units, segments


def off_track(def_file, origin, size, tracks):
    """Chip nets not on Metal5 along their own track from the block's west edge to its east edge."""
    names = {f"track_{track}_west": track for track in tracks}
    units, segments = routed_segments(def_file, set(names))
    west = round(origin[0] * units)
    east = round((origin[0] + size[0]) * units)
    off = []
    for name, track in names.items():
        y = round((origin[1] + track * TRACK_PERIOD) * units)
        reach = west
        for x1, x2 in sorted((x1, x2) for layer, x1, y1, x2, y2 in segments.get(name, [])
                             if layer == "Metal5" and y1 == y == y2):
            if x1 <= reach:
                reach = max(reach, x2)
        if reach < east:
            off.append(name)
    return off


def unrouted(def_file, names):
    _, segments = routed_segments(def_file, set(names))
    return [name for name in names if not segments.get(name)]


# merged layout
def layer_numbers(map_file):
    numbers = {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] in ROUTING_LAYERS and {"NET", "VIA"} & set(words[1].split(",")):
            numbers[words[0]] = int(words[2])
    missing = set(ROUTING_LAYERS) - set(numbers)
    if missing:
        raise TrialError(f"{map_file} lacks {sorted(missing)}")
    return numbers


def merge_gds(kdb, def_file, lefs, block_gds, block_name, platform, gds):
    tech = kdb.Technology()
    tech.load(str(platform / "sg13g2.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.map_file = str(platform / "sg13g2.map")
    options.lefdef_config.lef_files = [str(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(str(def_file), options)
    top = layout.cell("ddm_chip")
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstracts.append(cell.name)
            cell.clear()
    if abstracts != [block_name]:
        raise TrialError(f"the chip's DEF places {abstracts}, expected {block_name} alone")
    layout.read(str(block_gds))

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell("ddm_chip").copy_tree(top)
    block = merged.cell(block_name)
    if block is None or block.is_empty() or block.bbox().empty():
        raise TrialError(f"{block_gds} does not fill {block_name}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != "ddm_chip" and cell.parent_cells() == 0]
    if orphans:
        raise TrialError(f"merged layout has orphan cells {orphans[:5]}")
    merged.write(str(gds))
    return merged


class Split:
    """The merged layout's routing layers, the chip's shapes apart from the block's."""

    def __init__(self, kdb, layout, block_name, numbers):
        self.kdb = kdb
        self.layout = layout
        self.top = layout.cell("ddm_chip")
        self.block = layout.cell(block_name)
        placed = [inst for inst in self.top.each_inst() if inst.cell_index == self.block.cell_index()]
        if len(placed) != 1:
            raise TrialError(f"expected one {block_name} in the chip, found {len(placed)}")
        self.trans = placed[0].cplx_trans
        # text and label datatypes left out
        self.indexes = {name: [index for index in layout.layer_indexes()
                               if layout.get_info(index).layer == number
                               and layout.get_info(index).datatype not in (1, 25)]
                        for name, number in numbers.items()}

    def chip(self, name, indexes=None):
        region = self.kdb.Region()
        for index in indexes or self.indexes[name]:
            shapes = self.kdb.RecursiveShapeIterator(self.layout, self.top, index)
            shapes.unselect_cells([self.block.cell_index()])
            region.insert(shapes)
        # net names ride on the shapes as properties, which would keep them from merging
        region.remove_properties()
        return region.merged()

    def block_near(self, name, area, indexes=None):
        """Whole block shapes that reach into an area of the chip."""
        region = self.kdb.Region()
        local = area.transformed(self.trans.inverted()).merged()
        if local.is_empty():
            return region
        for index in indexes or self.indexes[name]:
            region.insert(self.kdb.RecursiveShapeIterator(self.layout, self.block, index, local, True))
        region.remove_properties()
        return region.merged().transformed(self.trans)


def neighbours(name):
    index = ROUTING_LAYERS.index(name)
    return ROUTING_LAYERS[max(index - 1, 0):index + 2]


def drc_window(kdb, split, gds):
    """Every chip shape and every whole block polygon within reach of one, on the routing layers."""
    reach = round(DRC_REACH / split.layout.dbu)
    search = round(DRC_SEARCH / split.layout.dbu)
    chip = {name: split.chip(name) for name in ROUTING_LAYERS}
    block = {}
    for name in ROUTING_LAYERS:
        near = kdb.Region()
        for other in neighbours(name):
            near += chip[other]
        near = near.sized(reach)
        block[name] = kdb.Region()
        if not near.is_empty():
            block[name] = split.block_near(name, near.sized(search)).interacting(near)

    # a via keeps the metal on both sides of it
    for name in ROUTING_LAYERS:
        if "Via" in name and not block[name].is_empty():
            for metal in neighbours(name)[::2]:
                found = split.block_near(metal, block[name].sized(search))
                block[metal] = (block[metal] + found.interacting(block[name])).merged()

    window = kdb.Layout()
    window.dbu = split.layout.dbu
    top = window.create_cell("ddm_chip_window")
    shapes = 0
    for name in ROUTING_LAYERS:
        for index in split.indexes[name]:
            part = split.chip(name, [index])
            if not block[name].is_empty():
                part += split.block_near(name, block[name], [index]).interacting(block[name])
            info = split.layout.get_info(index)
            top.shapes(window.layer(info.layer, info.datatype)).insert(part.merged())
            shapes += part.count()
    window.write(str(gds))
    return shapes, top.bbox().to_dtype(window.dbu)


def shorts(kdb, split, pins):
    """Chip shapes that touch a block shape other than a pin, or two block shapes at once.

    The chip may touch the block's signal pins and, from its TopVia2, the TopMetal1
    supply pins.
    """
    dbu = split.layout.dbu
    areas = {}
    for pin in pins.values():
        for layer, *rect in pin.shapes:
            box = kdb.Box(*[round(value / dbu) for value in rect]).transformed(split.trans)
            areas.setdefault((pin.use, layer, pin.name), kdb.Region()).insert(box)
    found = []
    for name in ROUTING_LAYERS:
        chip = split.chip(name)
        if chip.is_empty():
            continue
        block = split.block_near(name, chip).interacting(chip)
        for polygon in block.each():
            piece = kdb.Region(polygon)
            owners = [pin for (use, layer, pin), area in areas.items()
                      if layer == name and (use not in ("POWER", "GROUND") or layer == "TopMetal1")
                      and not (area & piece).is_empty()]
            if len(owners) != 1:
                found.append(f"{name} at {polygon.bbox().to_dtype(dbu)} touches block pins {owners}")
        for shape in chip.each():
            if block.interacting(kdb.Region(shape)).count() > 1:
                found.append(f"{name} at {shape.bbox().to_dtype(dbu)} joins two block shapes")

    # each TopMetal2 strap lands on the block's pins of one supply net only
    vias = split.chip("TopVia2")
    supplies = {pin: area for (use, layer, pin), area in areas.items()
                if use in ("POWER", "GROUND") and layer == "TopMetal1"}
    landed = kdb.Region()
    for area in supplies.values():
        landed += area
    if not (vias - landed).is_empty():
        found.append(f"{(vias - landed).count()} TopVia2 off the block's supply pins")
    for strap in split.chip("TopMetal2").each():
        under = vias & kdb.Region(strap)
        nets = [pin for pin, area in supplies.items() if not (area & under).is_empty()]
        if len(nets) > 1:
            found.append(f"TopMetal2 at {strap.bbox().to_dtype(dbu)} lands on {nets}")
    return found


def drc_counts(run_dir, log):
    """Markers by rule in the merged report, and the tables that ran."""
    reports = sorted(Path(run_dir).glob("*_full.lyrdb"))
    if len(reports) != 1:
        raise TrialError(f"expected one merged DRC report in {run_dir}, found {len(reports)}")
    root = ElementTree.parse(reports[0]).getroot()
    if root.tag != "report-database":
        raise TrialError(f"{reports[0]} is not a report database")
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        counts[category] = counts.get(category, 0) + 1
    tables = re.findall(r"KLayout DRC run for (?:tables '(\S+)'|(maximum) ruleSet) completed", Path(log).read_text())
    tables = [table or extra for table, extra in tables]
    if not tables:
        raise TrialError(f"{log} names no finished table")
    return reports[0], tables, counts


def run(command, log, timeout, env=None, check=True):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise TrialError(f"{Path(command[0]).name} ran past {timeout} s ({log})")
    if check and status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise TrialError(f"{Path(command[0]).name} exited with {status} ({log}):\n" + "\n".join(tail))
    return status


def figure(log, name):
    match = re.findall(r"^trial: " + name + r" (\S+)$", log, re.M)
    if not match:
        raise TrialError(f"layout log lacks '{name}'")
    return match[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", required=True, help="the block's layout with its cells and SRAMs")
    parser.add_argument("--lib", required=True, help="the block's slow Liberty")
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--platform", required=True, help="run-time copy of the kit's platform")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", default="ddm_top")
    parser.add_argument("--margin", type=float, default=100.0, help="die margin around the block, um")
    parser.add_argument("--bands", type=float, nargs="+", default=[0.25, 0.5, 0.75],
                        help="middles of the bands of chip nets, as fractions of the block's height")
    parser.add_argument("--band-tracks", type=int, default=32)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900, help="limit of each tool run, s")
    parser.add_argument("--blocked-track", action="store_true",
                        help="run on a copy of the LEF with the middle chip net's track obstructed")
    args = parser.parse_args()
    started = time.time()

    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    platform = Path(args.platform).resolve()
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    cell_lef = platform / "lef" / "sg13g2_stdcell.lef"
    std_lib = platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / DRC_DECK
    need(args.lef, args.gds, args.lib, args.sdc, tech_lef, cell_lef, std_lib, deck,
         platform / "sg13g2.lyt", platform / "sg13g2.map", platform / "setRC.tcl")

    size, pins = read_lef(args.lef, args.block)
    tracks = band_tracks(size, args.bands, args.band_tracks)
    lef = Path(args.lef).resolve()
    if args.blocked_track:
        blocked = tracks[len(tracks) // 2]
        lef = blocked_copy(lef, out / f"{args.block}_blocked.lef", size, blocked)
        print(f"trial: reserved track {blocked} (y = {blocked * TRACK_PERIOD:.2f} um) obstructed in {lef}")
    width, space = metal5_rules(tech_lef)
    blocked = obstructed(obstructions(lef, args.block, "Metal5"), size, tracks, width, space)
    if blocked:
        raise TrialError(f"{lef.name} obstructs {len(blocked)} of the {len(tracks)} reserved tracks of the "
                         f"chip nets within {width / 2 + space:.2f} um of their centre, such as track {blocked[0]} "
                         f"(y = {blocked[0] * TRACK_PERIOD:.2f} um)")
    print(f"trial: reserved tracks of the chip nets open in {lef.name}, {width / 2 + space:.2f} um each side")
    margin = round(args.margin / ORIGIN_STEP) * ORIGIN_STEP
    origin, die, sides = write_chip(out, size, pins, margin, tracks, args.block)
    paths, kept, dropped, delayed = write_constraints(args.sdc, args.lib, out)
    print(f"trial: block {args.block} {size[0]:.2f} x {size[1]:.2f} um at {origin[0]:.2f}, {origin[1]:.2f} "
          f"in a die of {die[0]:.2f} x {die[1]:.2f} um")
    print("trial: block pins by edge " + ", ".join(f"{side} {len(names)}" for side, names in sorted(sides.items())))
    print(f"trial: chip nets on reserved tracks {len(tracks)}, tracks {tracks[0]} to {tracks[-1]} in "
          f"{len(args.bands)} bands")
    print(f"trial: constraints {kept} commands, {dropped} on the block's own cells left out")
    for clock, bounds in paths.items():
        print(f"trial: {clock}_io latency {bounds['min']:.3f} to {bounds['max']:.3f} ns")

    # layout and timing
    env = dict(os.environ, TRIAL_THREADS=str(args.threads), TRIAL_OUT=str(out),
               TRIAL_TECH_LEF=str(tech_lef), TRIAL_CELL_LEF=str(cell_lef), TRIAL_BLOCK_LEF=str(lef),
               TRIAL_STD_LIB=str(std_lib), TRIAL_BLOCK_LIB=args.lib, TRIAL_RC=str(platform / "setRC.tcl"))
    layout_log = out / "layout.log"
    run([args.openroad, "-no_init", "-exit", str(HERE / "integration_trial.tcl")], layout_log, args.timeout, env)
    log = layout_log.read_text()
    if "trial: layout written" not in log:
        raise TrialError(f"layout run stopped early ({layout_log})")
    violations = figure(log, "router violations")
    setup, hold, tns = figure(log, "setup slack"), figure(log, "hold slack"), figure(log, "setup tns")
    arrival = re.search(r"(\S+)\s+data arrival time", (out / "timing_tracks.rpt").read_text())
    if not arrival:
        raise TrialError("no chip net path in timing_tracks.rpt")
    track_delay = arrival.group(1)
    vias = {net: int(figure(log, f"{net} TopVia2")) for net in ("VDD", "VSS")}
    unconstrained = set(re.findall(r"^  (\S+)$", log.split("unconstrained endpoints.")[-1], re.M)) \
        if "unconstrained endpoints." in log else set()
    print(f"trial: router violations {violations}")
    print(f"trial: TopVia2 onto the block VDD {vias['VDD']}, VSS {vias['VSS']}")
    print(f"trial: port paths setup {setup} ns (TNS {tns}), hold {hold} ns, chip nets across the die {track_delay} ns")
    for check in ("setup", "hold"):
        worst = {}
        group = None
        for line in (out / f"timing_{check}.rpt").read_text().splitlines():
            if line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")) and group not in worst:
                worst[group] = line.split()[0]
        if not worst:
            raise TrialError(f"timing_{check}.rpt holds no path")
        print(f"trial: {check} by group " + ", ".join(f"{name} {value}" for name, value in worst.items()))

    failures = []
    if int(violations):
        failures.append(f"{violations} router violations ({out / 'route_drc.rpt'})")
    def_file = out / "ddm_chip.def"
    off = off_track(def_file, origin, size, tracks)
    print(f"trial: chip nets on their own tracks across the block {len(tracks) - len(off)} of {len(tracks)}")
    if off:
        failures.append(f"{len(off)} chip nets off their reserved tracks: {' '.join(off[:8])}")
    signals = [name for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")]
    missing = unrouted(def_file, signals)
    print(f"trial: block pins routed to die pins {len(signals) - len(missing)} of {len(signals)}")
    if missing:
        failures.append(f"{len(missing)} block pins unrouted: {' '.join(missing[:8])}")
    if min(vias.values()) == 0:
        failures.append("a supply net has no TopVia2 onto the block")
    if float(setup) < 0 or float(hold) < 0:
        failures.append(f"negative slack on the port paths (setup {setup}, hold {hold})")
    untimed = sorted(name for name in unconstrained if not name.startswith("track_"))
    print(f"trial: block pins without an input or output delay, untimed {len(untimed)}")
    stray = [name for name in untimed if name.split("/")[-1] in delayed]
    if stray:
        failures.append(f"{len(stray)} unconstrained endpoints with a port delay: {' '.join(stray[:8])}")
    if failures:
        raise TrialError("; ".join(failures))

    # merged layout, shorts and DRC
    import klayout.db as kdb

    gds = out / "ddm_chip.gds"
    layout = merge_gds(kdb, def_file, [tech_lef, lef], args.gds, args.block, platform, gds)
    print(f"trial: merged layout {gds}, {layout.cells()} cells")
    split = Split(kdb, layout, args.block, layer_numbers(platform / "sg13g2.map"))
    found = shorts(kdb, split, pins)
    print(f"trial: shorts between chip and block shapes {len(found)}")
    for line in found[:10]:
        print(f"trial: short {line}")
    if found:
        raise TrialError(f"{len(found)} shorts between chip and block shapes")
    window = out / "ddm_chip_window.gds"
    count, box = drc_window(kdb, split, window)
    print(f"trial: DRC window {window}, {count} polygons within {box}")

    drc_dir = out / "drc"
    status = run([sys.executable, str(deck), f"--path={window}", "--topcell=ddm_chip_window", f"--mp={args.threads}",
         "--density_thr=1", f"--run_dir={drc_dir}", "--no_density"], out / "drc.log", args.timeout, check=False)
    report, tables, counts = drc_counts(drc_dir, out / "drc.log")
    total = sum(counts.values())
    print(f"trial: DRC {total} violations over {len(tables)} tables ({report})")
    for category, count in sorted(counts.items()):
        print(f"trial: DRC {category} {count}")
    if total:
        raise TrialError(f"{total} DRC violations ({drc_dir})")
    if status:
        raise TrialError(f"the DRC exited with {status} without a marker ({out / 'drc.log'})")
    print(f"trial: PASS in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (TrialError, OSError, subprocess.SubprocessError) as error:
        print(f"trial: FAIL {error}")
        sys.exit(1)
