#!/usr/bin/env python3
"""Build a variant of the design from its patch under eco/NAME.

The released sources stay as they are. Every patch under eco/NAME is applied
to a copy of the folders that it changes (rtl/, tb/), under build/NAME, and
the variant's design files are the released ones with every patched source
pointing into that copy and
the bench running the variant's own cases (eco/NAME/cases.txt, one
plusarg line each). Everything written here is generated, into the build
folder only.

    scripts/variant.py twos --out build/twos/src
"""

import argparse
import os
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(os.path.abspath(__file__)).parents[1]
DESIGNS = {"ddm_point": ROOT / "designs" / "ddm_point.json", "ddm_top": ROOT / "design.json"}


def patched_files(patch):
    """Paths (relative to the root) that a -p1 patch changes."""
    files = []
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if not name.startswith("b/"):
                sys.exit(f"variant: {patch}: '{line}' is not a -p1 path")
            files.append(name[2:])
    if not files:
        sys.exit(f"variant: {patch} changes no file")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    folder = ROOT / "eco" / args.name
    patches = sorted(folder.glob("*.patch"))
    if not patches:
        sys.exit(f"variant: {folder} holds no patch")
    cases = [line.split() for line in (folder / "cases.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not cases:
        sys.exit(f"variant: {folder / 'cases.txt'} names no bench case")
    changed = [name for patch in patches for name in patched_files(patch)]

    # the build folder may be a link, which the design files must keep
    out = pathlib.Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    for top in sorted({name.split("/")[0] for name in changed}):
        shutil.copytree(ROOT / top, out / top)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"variant: {patch} does not apply cleanly:\n{result.stdout}{result.stderr}")

    relative_out = out.relative_to(ROOT)
    moved = {name: str(relative_out / name) for name in changed}
    (out / "designs").mkdir()
    for design, path in DESIGNS.items():
        data = json.loads(path.read_text())
        for section in (data, data.get("bench") or {}):
            if "files" in section:
                section["files"] = [moved.get(name, name) for name in section["files"]]
        if data.get("bench"):
            data["bench"]["plusargs"] = [" ".join(case) for case in cases]
        (out / "designs" / f"{design}.json").write_text(json.dumps(data, indent=2) + "\n")
        (out / f"{design}.files").write_text(" ".join(data["files"]) + "\n")
    listed = set()
    for design in DESIGNS:
        data = json.loads((out / "designs" / f"{design}.json").read_text())
        listed.update(data["files"], (data.get("bench") or {}).get("files", []))
    missing = [name for name in changed if moved[name] not in listed]
    if missing:
        sys.exit(f"variant: no design lists {', '.join(missing)}")
    print(f"variant {args.name}: {len(patches)} patch(es), {len(changed)} file(s) patched, {len(cases)} bench case(s), in {relative_out}")


if __name__ == "__main__":
    main()
