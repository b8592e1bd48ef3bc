#!/usr/bin/env python3
"""Open a level's abstract to the chip's reserved Metal5 tracks and to the
supply straps on TopMetal1.

The abstract writer blocks every layer that the level uses with one
rectangle over the whole outline. Metal5 is cut into one rectangle for each
free band between two reserved tracks, so that the tracks at y = 1.68 k um
stay open with their spacing. The partition routes no signal on TopMetal1,
so its TopMetal1 obstruction is dropped and the top's straps can run over its
supply pins. The top routes signals on TopMetal1 (--top-metal-signals), so
its TopMetal1 obstruction is kept, less a gap of the layer's spacing around
each supply pin, on which the chip's TopMetal2 lands.
"""

import argparse
import math
from pathlib import Path

RESERVED_PERIOD = 1.68
TRACK_WIDTH = 0.20
# the router keeps every Metal5 shape 0.21 um from the 0.20 um blockage on
# each reserved track, so the level's shapes lie between these heights in
# each period, and a chip wire on the track keeps the same space to them
BAND = (0.31, 1.37)
TOP_METAL_SPACING = 1.64


def rect(x1, y1, x2, y2):
    return f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n"


def metal5_bands(x1, y1, x2, y2):
    rects = []
    first = math.floor(y1 / RESERVED_PERIOD + 1e-9) - 1
    last = math.ceil(y2 / RESERVED_PERIOD - 1e-9)
    for k in range(first, last + 1):
        low = max(y1, k * RESERVED_PERIOD + BAND[0])
        high = min(y2, k * RESERVED_PERIOD + BAND[1])
        if high - low > 1e-6:
            rects.append(rect(x1, low, x2, high))
    return rects


def top_metal_bands(x1, y1, x2, y2, pins):
    rects = []
    left = x1
    for low, high in sorted(pins):
        right = low - TOP_METAL_SPACING
        if right - left > 1e-6:
            rects.append(rect(left, y1, right, y2))
        left = max(left, high + TOP_METAL_SPACING)
    if x2 - left > 1e-6:
        rects.append(rect(left, y1, x2, y2))
    return rects


def supply_pins(lines):
    """x ranges of the TopMetal1 shapes of the supply pins."""
    ranges = []
    pin = None
    supply = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            supply = False
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and supply and layer == "TopMetal1":
            ranges.append((float(words[1]), float(words[3])))
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--top-metal-signals", action="store_true",
                        help="the level routes signals on TopMetal1")
    args = parser.parse_args()

    path = Path(args.lef)
    lines = path.read_text().splitlines(keepends=True)
    pins = supply_pins(lines)
    if args.top_metal_signals and not pins:
        raise SystemExit(f"{path}: no supply pin on TopMetal1")

    result = []
    in_obs = False
    layer = None
    opened = {"Metal5": 0, "TopMetal1": 0}
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "TopMetal1" and not args.top_metal_signals:
                continue
            if layer == "Metal5":
                # a router would take a band's own width and ask the wide-metal
                # space of it, which leaves no room for the wire on the track
                line = f"    LAYER Metal5 DESIGNRULEWIDTH {TRACK_WIDTH:.2f} ;\n"
        elif in_obs and words[:1] == ["RECT"] and layer in ("Metal5", "TopMetal1"):
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if layer == "Metal5":
                result.extend(metal5_bands(x1, y1, x2, y2))
            elif args.top_metal_signals:
                result.extend(top_metal_bands(x1, y1, x2, y2, pins))
            opened[layer] += 1
            continue
        if in_obs and layer == "TopMetal1" and not args.top_metal_signals:
            continue
        result.append(line)
    if opened["Metal5"] == 0:
        raise SystemExit(f"{path}: no Metal5 obstruction to open")

    # a shape past the outline would be unknown metal to the chip
    size = next((float(line.split()[1]), float(line.split()[3])) for line in lines
                if line.split()[:1] == ["SIZE"])
    for line in result:
        words = line.split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            if x1 < -1e-6 or y1 < -1e-6 or x2 > size[0] + 1e-6 or y2 > size[1] + 1e-6:
                raise SystemExit(f"{path}: a shape ({' '.join(words[1:5])}) lies past the outline "
                                 f"{size[0]} x {size[1]}")
    path.write_text("".join(result))
    print(f"abstract: {path.name}, Metal5 opened on the reserved tracks, TopMetal1 "
          f"{'kept beside ' + str(len(pins)) + ' supply pin shapes' if args.top_metal_signals else 'obstruction dropped'}")


if __name__ == "__main__":
    main()
