#!/usr/bin/env python3
"""Build the run-time copy of the ihp-sg13g2 platform that both levels use."""

import argparse
import os
import re
import shutil
from pathlib import Path

SRAMS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]

# tracks of the cell grid below TopMetal1, 0.48 um apart in x and 0.42 um in y
MAKE_TRACKS = """\
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
"""

# Metal2 carries most pin access, so it is derated hardest
FASTROUTE = """\
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
"""


def cut_resistances(lef: Path) -> dict:
    resistances = {}
    layer, cut = None, False
    for line in lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer, cut = words[1], False
        elif words[:2] == ["TYPE", "CUT"]:
            cut = True
        elif words[0] == "RESISTANCE" and cut and layer:
            resistances[layer] = float(words[1])
    return resistances


def mirror(source: Path, target: Path) -> None:
    for path in source.rglob("*"):
        relative = path.relative_to(source)
        destination = target / relative
        if path.is_dir():
            destination.mkdir(parents=True, exist_ok=True)
        elif not destination.exists():
            destination.parent.mkdir(parents=True, exist_ok=True)
            os.symlink(path.resolve(), destination)


def replace(path: Path, text: str) -> None:
    if path.is_symlink() or path.exists():
        path.unlink()
    path.write_text(text)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.flow_home) / "platforms" / "ihp-sg13g2"
    target = Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    mirror(source, target)

    replace(target / "make_tracks.tcl", MAKE_TRACKS)
    replace(target / "fastroute.tcl", FASTROUTE)

    # The platform's RC script puts every via at a tenth of the kit's
    # resistance per cut, so the flow read long nets that jog through many
    # vias far faster than sign-off did. The kit's values replace them.
    cuts = cut_resistances(source / "lef" / "sg13g2_tech.lef")
    rc = re.sub(r"set_layer_rc -via (\S+) -resistance \S+",
                lambda match: f"set_layer_rc -via {match[1]} -resistance {cuts[match[1]] / 1000:g}",
                (source / "setRC.tcl").read_text())
    replace(target / "setRC.tcl", rc)

    # the platform ships only some of the kit's memories
    sram = Path(args.pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    for macro in SRAMS:
        views = [("lef", f"{macro}.lef"), ("gds", f"{macro}.gds")]
        views += [("lib", f"{macro}_{corner}.lib") for corner in CORNERS]
        for folder, name in views:
            destination = target / folder / name
            if destination.is_symlink() or destination.exists():
                destination.unlink()
            os.symlink((sram / folder / name).resolve(), destination)


if __name__ == "__main__":
    main()
