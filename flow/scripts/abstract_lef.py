#!/usr/bin/env python3
"""Open the partition abstract's TopMetal1 for the top's supply straps.

The partition routes no signal on TopMetal1, so its only shapes there are
its supply straps, which are pins. The abstract's blanket TopMetal1
obstruction is dropped so that the top's straps can run over the partition
on those pins.
"""

import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1])
    lines = path.read_text().splitlines(keepends=True)
    result = []
    in_obs = False
    skip = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skip = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip = words[1] == "TopMetal1"
        if in_obs and skip:
            continue
        result.append(line)
    path.write_text("".join(result))


if __name__ == "__main__":
    main()
