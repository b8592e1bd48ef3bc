#!/usr/bin/env python3
"""Write the sources of a derivative build of the design into the build folder.

A derivative sets package parameters of the released RTL to other values and
gives every module and the package a suffix, so that a chip library can hold
it beside the released design. The released sources stay as they are, and
everything written here is generated.

    scripts/derivative.py l64 --out build/l64/src
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(os.path.abspath(__file__)).parents[1]
DESIGNS = {"ddm_point": ROOT / "designs" / "ddm_point.json", "ddm_top": ROOT / "design.json"}

DERIVATIVES = {
    "l64": {
        "suffix": "_l64",
        "parameters": {"LAGS": 64},
        "cases": "tests/cases/l64",
    },
}

DECLARATION = re.compile(r"^\s*(?:module|package)\s+([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name", choices=sorted(DERIVATIVES))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    derivative = DERIVATIVES[args.name]
    suffix = derivative["suffix"]

    designs = {name: json.loads(path.read_text()) for name, path in DESIGNS.items()}
    sources = []
    for data in designs.values():
        for name in data["files"] + data["bench"]["files"]:
            if name.startswith("rtl/") and name not in sources:
                sources.append(name)

    # every module and package of the RTL gets the suffix
    texts = {name: (ROOT / name).read_text() for name in sources}
    declared = {}
    for name, text in texts.items():
        for identifier in DECLARATION.findall(text):
            declared[identifier] = name
    if "ddm_point" not in declared or "ddm_top" not in declared:
        sys.exit("derivative: the RTL declares no ddm_point or ddm_top")
    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")
    renamed = {}
    for name in sources:
        path = pathlib.PurePosixPath(name)
        stem = path.stem
        renamed[name] = str(path.with_name(stem + suffix + path.suffix)) if stem in declared else name

    out = pathlib.Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    for name, text in texts.items():
        text = pattern.sub(lambda match: match.group(1) + suffix, text)
        if re.search(r"^\s*package\s", text, re.MULTILINE):
            for parameter, value in derivative["parameters"].items():
                text = re.sub(rf"(localparam\s+int\s+{parameter}\s*=\s*)\d+(\s*;)", rf"\g<1>{value}\g<2>", text)
        target = out / renamed[name]
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)

    # each parameter must be set exactly once, in the package
    package = "".join((out / renamed[name]).read_text() for name in sources
                      if re.search(r"^\s*package\s", texts[name], re.MULTILINE))
    for parameter, value in derivative["parameters"].items():
        found = re.findall(rf"localparam\s+int\s+{parameter}\s*=\s*(\d+)\s*;", package)
        if found != [str(value)]:
            sys.exit(f"derivative: the package sets {parameter} to {found}, not [{value}]")

    # the bench and the design files
    relative = out.relative_to(ROOT) if out.is_relative_to(ROOT) else out
    bench = (ROOT / "tb" / "ddm_tb.sv").read_text()
    bench = pattern.sub(lambda match: match.group(1) + suffix, bench)
    (out / "tb").mkdir()
    (out / "tb" / "ddm_tb.sv").write_text(bench)
    moved = {name: str(relative / renamed[name]) for name in sources}
    moved["tb/ddm_tb.sv"] = str(relative / "tb" / "ddm_tb.sv")
    (out / "designs").mkdir()
    for design, data in designs.items():
        data["top"] = design + suffix
        data["files"] = [moved.get(name, name) for name in data["files"]]
        bench_data = data["bench"]
        bench_data["files"] = [moved.get(name, name) for name in bench_data["files"]]
        bench_data["data"] = [derivative["cases"]]
        bench_data["plusargs"] = [f"{plusarg} +cases={derivative['cases']}" for plusarg in bench_data["plusargs"]]
        data["macros"] = [macro + suffix if macro in DESIGNS else macro for macro in data["macros"]]
        (out / "designs" / f"{design}{suffix}.json").write_text(json.dumps(data, indent=2) + "\n")
        (out / f"{design}{suffix}.files").write_text(" ".join(data["files"]) + "\n")
    print(f"derivative {args.name}: {len(sources)} sources, {len(declared)} modules and packages "
          f"renamed with {suffix}, {derivative['parameters']}, in {relative}")


if __name__ == "__main__":
    main()
