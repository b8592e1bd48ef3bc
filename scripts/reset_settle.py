#!/usr/bin/env python3
import argparse
import json
import re
import shlex

import checklib
from checklib import CheckError, Results


# settle time in ns of the nets that a reset clears, at the inputs of the
# instance that samples them: (instance, port, ns)
SETTLE = [("u_registers", "access_write", 3.0), ("u_registers", "access_address", 3.0),
          ("u_registers", "access_data", 0.5),
          ("u_steer_ram", "enable", 1.0), ("u_steer_ram", "write", 1.0)]
CASES = {"control": "CONTROL writes caught by reg_rst_n",
         "steer_high": "STEER_HIGH writes caught by reg_rst_n",
         "commit": "commits caught by core_rst_n"}
ATTEMPT = re.compile(r"^SETTLE (\w+) (-?\d+\.\d+) (\d+\.\d+) (taken|missed) (ok|corrupt)(.*)$")


# The delays are written into a copy of the top rather than forced onto the
# ports, because a force on a port can reach the net on its other side. The
# bench's reset_settle_delay module times them.
def settled_copy(text):
    for instance in dict.fromkeys(name for name, _, _ in SETTLE):
        block = re.search(rf"^(\s*\w+\s+(?:#\s*\(.*?\)\s*)?{instance}\s*\()(.*?)\);", text, re.M | re.S)
        if not block:
            raise CheckError(f"the top has no instance {instance}")
        ports = block.group(2)
        inserted = []
        for _, port, delay in (item for item in SETTLE if item[0] == instance):
            connection = re.search(rf"\.{port}\s*\(\s*(\w+)\s*\)", ports)
            if not connection:
                raise CheckError(f"{instance}.{port} is not connected to a net of the top")
            net = connection.group(1)
            ports = ports[:connection.start(1)] + f"{net}_settled" + ports[connection.end(1):]
            inserted += [f"  logic [$bits({net})-1:0] {net}_settled;",
                         f"  reset_settle_delay #(.WIDTH($bits({net})), .SETTLE_NS({delay})) "
                         f"u_settle_{net} (.d({net}), .q({net}_settled));"]
        start = block.start()
        text = text[:start] + "\n".join(inserted) + "\n" + block.group(1) + ports + ");" + text[block.end():]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="the file list that the command reads")
    parser.add_argument("--design", default="design.json", help="the top's design file, from the repository")
    parser.add_argument("--command", required=True, help="the simulator's command line")
    args = parser.parse_args()

    results = Results("reset-settle")
    files = checklib.Path(args.files)
    log = files.parent / "run.log"
    try:
        sources = checklib.rtl_sources(args.design)
        sources.append(checklib.ROOT / "scripts" / "reset_settle_tb.sv")
        checklib.need(*sources)

        # the top's own file replaced by its settled copy
        declares = re.compile(rf"^\s*module\s+{checklib.TOP}\b", re.M)
        tops = [index for index, path in enumerate(sources) if path.suffix == ".sv" and declares.search(path.read_text())]
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} design files declare {checklib.TOP}")
        files.parent.mkdir(parents=True, exist_ok=True)
        copy = files.parent / sources[tops[0]].name
        copy.write_text(settled_copy(sources[tops[0]].read_text()))
        sources[tops[0]] = copy

        # the SRAMs without their timing checks, which fire at zero delay
        options = ["+define+FUNCTIONAL", f"+define+TOP_DESIGN={checklib.TOP}"]
        files.write_text("".join(f"{line}\n" for line in options + sources))
        status = checklib.run(shlex.split(args.command), log, 600, cwd=checklib.ROOT)
    except (CheckError, OSError, KeyError, ValueError) as error:
        checklib.stop("reset-settle", str(error))

    text = log.read_text()
    attempts = {name: [] for name in CASES}
    unparsed = []
    for line in re.findall(r"^SETTLE .*$", text, re.M):
        match = ATTEMPT.match(line)
        if match and match.group(1) in CASES:
            attempts[match.group(1)].append(match.groups()[1:])
        elif not line.startswith("SETTLE done"):
            unparsed.append(line)
    made = sum(len(found) for found in attempts.values())
    if made == 0:
        checklib.stop("reset-settle", f"the simulation stopped (exit {status}) before any attempt, see {log}")

    settle = ", ".join(f"{instance}.{port} {delay} ns" for instance, port, delay in SETTLE)
    print(f"reset-settle: {made} attempts on the RTL of {checklib.TOP} in four states, "
          + ", ".join(f"{len(attempts[name])} {CASES[name]}" for name in CASES) + f"; settle {settle}")
    for name, found in attempts.items():
        for offset, edge, taken, verdict, faults in found:
            if verdict == "corrupt" or (taken == "missed" and float(offset) > 0):
                print(f"reset-settle {name}: reset at {offset} ns from the edge at {edge} ns, "
                      f"{'performed' if taken == 'taken' else 'not performed'}, {verdict}{faults}")
        corrupted = sum(verdict == "corrupt" for _, _, _, verdict, _ in found)
        results.item(CASES[name], f"{corrupted} corrupt", "0 corrupt", bool(found) and corrupted == 0,
                     f"{len(found)} attempts")
        # with the reset after the edge the access must have been made, or the edge was not found
        missed = sum(taken == "missed" and float(offset) > 0 for offset, _, taken, _, _ in found)
        results.item(f"{name} access at the edge", f"{missed} missed", "0 missed", missed == 0,
                     "attempts with the reset after the edge")
    for line in unparsed:
        print(f"reset-settle unparsed: {line}")
    finished = re.search(r"^SETTLE done", text, re.M) is not None
    results.item("bench", "finished" if finished else "stopped", "finished",
                 finished and status == 0 and not unparsed, f"exit {status}, see {log}")
    results.finish()


if __name__ == "__main__":
    main()
