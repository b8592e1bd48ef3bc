#!/usr/bin/env python3
import argparse
from concurrent.futures import ThreadPoolExecutor

import checklib
from checklib import CheckError, Results

CORNERS = ["slow", "fast"]
SYNCHRONIZERS = ["u_core_reset_sync", "u_samp_reset_sync", "u_reg_reset_sync"]
TREES = SYNCHRONIZERS + [f"{partition}/core_rst_n" for partition in checklib.PARTITIONS]
FIGURES = ["depth", "recovery", "removal", "arrival spread", "worst slew"]
MEASURES = ["reset pins", "partition pins", "other loads", "largest fanout", "worst slew", "timed reset pins",
            "arrival earliest"] + FIGURES


def session(stage, corner, spef, netlists, margin, fanout, slew):
    out = stage.work / "reset_tree"
    sdc = checklib.ROOT / "flow" / "constraints" / "ddm_top_func.sdc"
    checklib.need(sdc)
    clocks = "propagated" if stage.name == "final" else "ideal"
    env = {"CHECK_SDC": str(sdc), "CHECK_CLOCKS": clocks, "CHECK_MARGIN": str(margin), "CHECK_FANOUT": str(fanout),
           "CHECK_SLEW": str(slew), "CHECK_SYNCHRONIZERS": " ".join(SYNCHRONIZERS)}
    log = out / f"{corner}.log"
    try:
        items = checklib.flat_session("reset_tree.tcl", corner, netlists, spef, env, log, stage)
    except ValueError:
        raise CheckError(f"a result line of the {corner} session does not parse, see {log}")
    worst = [line for line in log.read_text().splitlines() if line.startswith(("worst ", "unconstrained"))]
    return items, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--margin", type=float, default=0.0, help="the least recovery and removal slack, ns")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--slew", type=float, default=1.0, help="the largest slew in a tree, ns")
    args = parser.parse_args()

    results = Results("reset-tree")
    try:
        stage = checklib.Stage(args.stage)
        netlists = {level: stage.netlist(level) for level in checklib.SRAMS}
        spefs = {corner: stage.flat_parasitics(corner) for corner in args.corners}
    except CheckError as error:
        checklib.stop("reset-tree", str(error))
    print(f"reset-tree: {stage.parasitics_note()}, func mode, inputs from {stage.inputs}")

    with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        futures = {corner: pool.submit(session, stage, corner, spefs[corner], netlists, args.margin, args.fanout,
                                       args.slew) for corner in args.corners}
    table = {}
    for corner in args.corners:
        try:
            items, worst = futures[corner].result()
        except CheckError as error:
            results.item(f"{corner} session", "stopped", "runs", False, str(error))
            continue
        for name, value, limit, passed, *note in items:
            results.item(f"{corner} {name}", value, limit, passed, *note)
            table[(corner, name)] = value
        for line in worst:
            print(f"reset-tree {corner} {line}")

        # every tree must report every figure
        for tree in TREES:
            for measure in MEASURES:
                if (corner, f"{tree} {measure}") not in table:
                    results.item(f"{corner} {tree} {measure}", "missing", "reported", False)

    # the figures side by side, ns
    print(f"reset-tree: {'tree':<22} {'corner':<6} " + " ".join(f"{figure:>14}" for figure in FIGURES))
    for tree in TREES:
        for corner in args.corners:
            values = [table.get((corner, f"{tree} {figure}"), "-") for figure in FIGURES]
            print(f"reset-tree: {tree:<22} {corner:<6} " + " ".join(f"{value:>14}" for value in values))
    results.finish()


if __name__ == "__main__":
    main()
