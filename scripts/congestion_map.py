#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (0, 0, 0)
CORE = (40, 40, 48)
PARTITION = (96, 80, 72)
SRAM = (60, 90, 110)
ARM = (70, 70, 80)


def overflow_boxes(path):
    """Each crowded gcell edge's box and its usage over capacity."""
    boxes = []
    share = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = (int(value) for value in found.groups())
            share = usage / capacity if capacity else 2.0
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            if share is None:
                raise ValueError(f"{path}:{number}: a box without its capacity")
            boxes.append(([float(value) for value in found.groups()], share))
            share = None
    return boxes


def macro_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def colour(share):
    # from yellow at capacity to red at twice it
    level = max(0.0, min(1.0, share - 1.0))
    return (255, int(230 * (1.0 - level)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the top")
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--lef", nargs="+", required=True, help="the top SRAMs' LEFs")
    parser.add_argument("--scale", type=float, default=3.0, help="um a pixel")
    args = parser.parse_args()

    try:
        plan = json.loads(Path(args.floorplan).read_text())
        boxes = overflow_boxes(args.congestion)
        sizes = macro_sizes(args.lef)
    except (OSError, ValueError, KeyError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        sys.exit(1)

    die_width, die_height = plan["die"][2], plan["die"][3]
    width = int(die_width / args.scale) + 1
    height = int(die_height / args.scale) + 1
    pixels = [[CORE] * width for _ in range(height)]

    def fill(box, shade):
        x1, y1, x2, y2 = (int(value / args.scale) for value in box)
        for row in range(max(0, y1), min(height, y2 + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x1), min(width, x2 + 1)):
                line[column] = shade

    fill([0, plan["arm"][0], die_width, plan["arm"][1]], ARM)
    part_width, part_height = plan["partition_size"]
    for x, y, orient in plan["instances"].values():
        fill([x, y, x + part_width, y + part_height], PARTITION)
    for macro in plan["macros"].values():
        if macro["master"] not in sizes:
            print(f"congestion map: no LEF size for {macro['master']}", file=sys.stderr)
            sys.exit(1)
        length, side = sizes[macro["master"]]
        for x, y, orient in macro["places"]:
            turned = orient in ("R90", "R270", "MXR90", "MYR90")
            fill([x, y, x + (side if turned else length), y + (length if turned else side)], SRAM)
    for box, share in sorted(boxes, key=lambda item: item[1]):
        fill(box, colour(share))

    write_png(args.out, width, height, pixels)
    print(f"congestion map: {len(boxes)} crowded gcell edges, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
