#!/usr/bin/env python3
import argparse
from concurrent.futures import ThreadPoolExecutor

import checklib
from checklib import CheckError, Results

CORNERS = ["slow", "fast"]
INSERTION_NS = 5.1
SKEW_NS = 0.7


def session(stage, corner, spef, netlists, insertion, skew):
    out = stage.work / "clock_latency"
    sdc = checklib.ROOT / "flow" / "constraints" / "ddm_top_func.sdc"
    checklib.need(sdc)
    env = {"CHECK_SDC": str(sdc), "CHECK_CLOCKS": "propagated", "CHECK_INSERTION": str(insertion), "CHECK_SKEW": str(skew),
           "CHECK_SINKS": str(out / f"{corner}.sinks")}
    log = out / f"{corner}.log"
    items = checklib.flat_session("clock_latency.tcl", corner, netlists, spef, env, log, stage)
    sinks = [line for line in log.read_text().splitlines() if line.startswith(("latest", "earliest"))]
    return [(f"{corner} {name}", *rest) for name, *rest in items], sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final")
    parser.add_argument("--insertion", type=float, default=INSERTION_NS, help="the latest arrival allowed, ns")
    parser.add_argument("--skew", type=float, default=SKEW_NS, help="ns")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    args = parser.parse_args()

    results = Results("clock-latency")
    try:
        stage = checklib.Stage(args.stage)
        netlists = {level: stage.netlist(level) for level in checklib.SRAMS}
        spefs = {corner: stage.flat_parasitics(corner) for corner in args.corners}
    except CheckError as error:
        checklib.stop("clock-latency", str(error))
    print(f"clock-latency: {stage.parasitics_note()}, late arrivals of the rising edge with the SDC's derates")

    with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        futures = {corner: pool.submit(session, stage, corner, spefs[corner], netlists, args.insertion, args.skew)
                   for corner in args.corners}
    for corner in args.corners:
        try:
            items, sinks = futures[corner].result()
        except CheckError as error:
            results.item(f"{corner} session", "stopped", "runs", False, str(error))
            continue
        for item in items:
            results.item(*item)
        for line in sinks:
            print(f"clock-latency {corner} {line}")
    print(f"clock-latency: every sink's arrival in {stage.work / 'clock_latency'}")
    results.finish()


if __name__ == "__main__":
    main()
