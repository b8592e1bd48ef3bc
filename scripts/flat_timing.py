#!/usr/bin/env python3
import argparse
import re
from concurrent.futures import ThreadPoolExecutor

import checklib
from checklib import CheckError, Results

MODES = {"func": "ddm_top_func.sdc", "shift": "ddm_top_shift.sdc"}
CORNERS = ["slow", "fast"]


def session(stage, mode, corner, spef, netlists, clocks, margin, sdc):
    out = stage.work / "flat_timing"
    checklib.need(sdc)
    env = {"CHECK_SDC": str(sdc), "CHECK_CLOCKS": clocks, "CHECK_PATHS": str(out / f"{mode}_{corner}.paths"),
           "CHECK_MARGIN": str(margin)}
    log = out / f"{mode}_{corner}.log"
    items = checklib.flat_session("flat_timing.tcl", corner, netlists, spef, env, log, stage)
    references = re.findall(r"^reference (\S+) (\S+)$", log.read_text(), re.M)
    return [(f"{mode} {corner} {name}", *rest) for name, *rest in items], references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--margin", type=float, default=0.0, help="the least slack that passes, ns")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=SDC",
                        help="constraints of one mode in place of the committed ones")
    args = parser.parse_args()

    results = Results("flat-timing")
    try:
        constraints = {mode: checklib.ROOT / "flow" / "constraints" / name for mode, name in MODES.items()}
        for item in args.sdc:
            mode, path = item.split("=", 1)
            if mode not in constraints:
                raise CheckError(f"{mode} is neither func nor shift")
            constraints[mode] = checklib.Path(path).resolve()
        stage = checklib.Stage(args.stage)
        netlists = {level: stage.netlist(level) for level in checklib.SRAMS}
        spefs = {corner: stage.flat_parasitics(corner) for corner in args.corners}
    except (CheckError, ValueError) as error:
        checklib.stop("flat-timing", str(error))
    clocks = "propagated" if stage.name == "final" else "ideal"
    print(f"flat-timing: {stage.parasitics_note()}, {clocks} clocks")

    # one corner a session
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(session, stage, *run, spefs[run[1]], netlists, clocks, args.margin,
                                    constraints[run[0]]) for run in runs}
    for run in runs:
        try:
            items, references = futures[run].result()
            print(f"flat-timing {run[0]} {run[1]} constraints {constraints[run[0]].name}, mean clock arrivals at "
                  + (", ".join(f"{pin} ({clock})" for clock, pin in sorted(references)) or "none"))
            for item in items:
                results.item(*item)
        except CheckError as error:
            results.item(f"{run[0]} {run[1]} session", "stopped", "runs", False, str(error))
    print(f"flat-timing: paths in {stage.work / 'flat_timing'}")
    results.finish()


if __name__ == "__main__":
    main()
