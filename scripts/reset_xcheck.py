#!/usr/bin/env python3
import argparse
import json
import re
import shlex

import checklib
from checklib import CheckError, Results

SIGNALS = ["rec_valid", "rec_last", "reg_ack", "rec_data while rec_valid", "reg_rdata while reg_ack"] + \
    [f"{point}.{name}" for point in checklib.PARTITIONS for name in ("map_ready", "map_rvalid", "map_overrun")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="the file list that the command reads")
    parser.add_argument("--design", default="design.json", help="the top's design file, from the repository")
    parser.add_argument("--command", required=True, help="the simulator's command line")
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate COPY in place of the design file SOURCE")
    args = parser.parse_args()

    results = Results("reset-xcheck")
    files = checklib.Path(args.files)
    log = files.parent / "run.log"
    try:
        sources = checklib.rtl_sources(args.design, dict(item.split("=", 1) for item in args.replace))
        sources.append(checklib.ROOT / "scripts" / "reset_xcheck_tb.sv")
        checklib.need(*sources)
        files.parent.mkdir(parents=True, exist_ok=True)
        # the SRAMs without their timing checks, which fire at zero delay
        options = ["+define+FUNCTIONAL", f"+define+TOP_DESIGN={checklib.TOP}"]
        files.write_text("".join(f"{line}\n" for line in options + sources))
        status = checklib.run(shlex.split(args.command), log, 1200, cwd=checklib.ROOT)
    except (CheckError, OSError, KeyError, ValueError) as error:
        checklib.stop("reset-xcheck", str(error))

    text = log.read_text()
    found = {name: (int(count), int(unknown)) for name, count, unknown in
             re.findall(r"^XCHECK (.+) (\d+) (\d+)$", text, re.M)}
    if not found:
        checklib.stop("reset-xcheck", f"the simulation stopped (exit {status}) before any count, see {log}")
    words = re.search(r"^XCHECK record words (\d+)$", text, re.M)
    print(f"reset-xcheck: RTL of {checklib.TOP} in four states from an unknown start, every reset applied, "
          f"then each alone in traffic; {words.group(1) if words else 'no'} record words taken")
    for path in args.replace:
        print(f"reset-xcheck: {path.replace('=', ' replaced by ')}")
    for line in re.findall(r"^unknown .*$", text, re.M):
        print(f"reset-xcheck {line}")
    for name in SIGNALS:
        if name not in found or found[name][0] == 0:
            results.item(name, "never sampled", "0 unknown", False)
            continue
        count, unknown = found[name]
        results.item(name, f"{unknown} unknown", "0 unknown", unknown == 0, f"{count} samples")
    finished = "XCHECK done" in text
    results.item("bench", "finished" if finished else "stopped", "finished", finished and status == 0,
                 f"exit {status}, see {log}")
    results.finish()


if __name__ == "__main__":
    main()
