#!/usr/bin/env python3
import argparse
import os
import re
import shlex

import checklib
import netlist
from checklib import CheckError, Results

YOSYS = os.environ.get("CHECK_YOSYS", "yosys")
# the top's count takes in the 32 chains through its copies
CHAINS = {"ddm_point": 8, "ddm_top": 38, "ddm_point_l64": 8, "ddm_top_l64": 38}
POINT, TOP = checklib.POINT, checklib.TOP


def trace_chains(netlists):
    """Every chain of both levels, the partition's own and those the top passes through its copies."""
    modules = {level: netlist.read(path) for level, path in netlists.items()}
    for level, found in modules.items():
        if level not in found:
            raise CheckError(f"{netlists[level]} holds no module {level}")
    point = netlist.Level(modules[POINT][POINT], {})
    top = netlist.Level(modules[TOP][TOP], {POINT: modules[POINT][POINT]})
    inner = {}

    def through(pin):
        if pin not in inner:
            inner[pin] = netlist.trace(point, pin)
        return inner[pin]

    blocks = {name: through for name in checklib.PARTITIONS}
    chains = {}
    for level, graph in ((POINT, point), (TOP, top)):
        chains[level] = []
        for index in range(CHAINS[level]):
            try:
                flops, inverted, end = netlist.trace(graph, f"scan_in[{index}]", blocks)
            except netlist.NetlistError as error:
                raise CheckError(f"{level} chain {index}: {error}")
            if end != f"scan_out[{index}]":
                raise CheckError(f"{level} chain {index} ends at {end}")
            chains[level].append((flops, inverted))

    # the top's own flops and every copy's must all be in some chain, and no spare flop in one
    scan = {level: [name for cell, name, _ in modules[level][level].instances if netlist.SCAN_FLOP.match(cell)]
            for level in modules}
    chained = {flop for flops, _ in chains[POINT] for flop in flops}
    top_chained = {flop for flops, _ in chains[TOP] for flop in flops if "/" not in flop}
    left = {}
    spares = {}
    for level, members in ((POINT, chained), (TOP, top_chained)):
        spare = {name for name in scan[level] if name.startswith("spare_")}
        left[level] = len(set(scan[level]) - spare - members)
        spares[level] = (len(spare), len(spare & members))
    return chains, left, spares


def cell_models(work):
    """The kit's cells from their Liberty functions, the clock gate by hand, the SRAMs as empty shells."""
    cells, srams = work / "cells.v", work / "srams.v"
    std = checklib.std_lib("typ")
    libs = checklib.sram_libs("typ")
    checklib.need(std, *libs)
    if not checklib.newer(cells, [std]):
        status = checklib.run([YOSYS, "-q", "-p", f"read_liberty -ignore_miss_func {std}; write_verilog -noattr {cells}"],
                              work / "cells.log", 600)
        if status != 0:
            raise CheckError(f"the cell models were not written, see {work / 'cells.log'}")
    if not checklib.newer(srams, libs):
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in libs)
        status = checklib.run([YOSYS, "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {srams}"],
                              work / "srams.log", 600)
        if status != 0:
            raise CheckError(f"the SRAM shells were not written, see {work / 'srams.log'}")
    return [cells, srams, checklib.ROOT / "scripts" / "cells" / "sg13g2_slgcp_1.v"]


def simulate(work, level, chains, models, netlists, command, seed):
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    lengths = [len(flops) for flops, _ in chains]
    with open(folder / "chains.svh", "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int DEPTH = {max(lengths)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(flag)) for _, flag in chains)}}};\n")

    sources = models + [netlists[POINT]]
    options = [f"+incdir+{folder}", f"+define+POINT_DESIGN={POINT}", f"+define+TOP_DESIGN={TOP}"]
    if level == POINT:
        options.append("+define+PARTITION")
    else:
        sources.append(netlists[TOP])
    files = folder / "files.f"
    files.write_text("".join(f"{line}\n" for line in options + sources + [checklib.ROOT / "scripts" / "scan_shift_tb.sv"]))

    log = folder / "run.log"
    words = [word.replace("@FILES@", str(files)).replace("@SEED@", str(seed)) for word in shlex.split(command)]
    status = checklib.run(words, log, 1800)
    text = log.read_text()
    found = {int(index): (int(length), int(wrong), int(first)) for index, length, wrong, first in
             re.findall(r"^CHAIN (\d+) (\d+) (\d+) (-?\d+)$", text, re.M)}
    if status != 0 or len(found) != len(chains) or "SHIFTED" not in text:
        raise CheckError(f"the {level} run stopped (exit {status}), see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--command", required=True,
                        help="the simulator's command line, with @FILES@ for the file list and @SEED@")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="a netlist of one level in place of the stage's")
    args = parser.parse_args()

    results = Results("scan-shift")
    try:
        unknown = [level for level in checklib.SRAMS if level not in CHAINS]
        if unknown:
            raise CheckError(f"no chain count for {', '.join(unknown)}")
        stage = checklib.Stage(args.stage)
        netlists = {level: stage.netlist(level) for level in checklib.SRAMS}
        for item in args.netlist:
            level, path = item.split("=", 1)
            if level not in netlists:
                raise CheckError(f"{level} is neither {POINT} nor {TOP}")
            netlists[level] = checklib.Path(path).resolve()
            checklib.need(netlists[level])
        chains, left, spares = trace_chains(netlists)
        work = stage.work / "scan_shift"
        work.mkdir(parents=True, exist_ok=True)
        models = cell_models(work)
    except (CheckError, netlist.NetlistError, OSError, ValueError) as error:
        checklib.stop("scan-shift", str(error))
    print(f"scan-shift: {stage.name} netlists {netlists[POINT]} and {netlists[TOP]}, "
          f"scan_en and test_mode at 1, all clocks in phase at 25 MHz, four states from an unknown start")

    for level in (POINT, TOP):
        results.item(f"{level} scan flops in no chain", str(left[level]), "0", left[level] == 0)
        results.item(f"{level} spare flops in a chain, of {spares[level][0]}", str(spares[level][1]), "0",
                     spares[level][1] == 0)
        try:
            found = simulate(work, level, chains[level], models, netlists, args.command, args.seed)
        except CheckError as error:
            results.item(f"{level} simulation", "stopped", "runs", False, str(error))
            continue
        for index, (flops, inverted) in enumerate(chains[level]):
            length, wrong, first = found[index]
            where = "through " + flops[0].split("/")[0] if "/" in flops[0] else "own flops"
            note = f"{where}, {'inverting' if inverted else 'not inverting'}"
            if wrong:
                note += f", first wrong bit at cycle {first}"
            results.item(f"{level} chain {index} of {length} flops", f"{wrong} wrong", "0 wrong bits", wrong == 0, note)
    results.finish()


if __name__ == "__main__":
    main()
