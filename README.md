# DDM processor

The delay-Doppler map (DDM) processor of a spaceborne GNSS-reflectometry
receiver, on IHP SG13G2 at 115 MHz. The top level `ddm_top` takes eight 2-bit
I/Q beams at 40.92 Msps and holds four copies of the hardened partition
`ddm_point`, one for each specular point. Each partition correlates its
reflected beam against its direct beam over 48 lags, transforms each lag's
eight 125 us sums into 16 Doppler bins of 500 Hz, and accumulates power over
10 to 1,000 ms. The top sends every finished map as a record with a CRC-32C.

The top is 3,216.96 x 1,921.92 um. Its logic and both top SRAMs stand in a
north-south hub column of 249.60 um, the four copies are turned toward the
hub, and an east-west arm of top logic, 47.04 um high, separates the north
copies from the south ones (floorplan chapter).

![routed top level](runs/ddm_top_route.png)

## Status

`make signoff` ran from a clean clone of commit b90de03 on an empty `build/`
and an empty `HOME` (run 010): both levels from the sources to GDS, a whole
sign-off run of each, the rule reports, the arm report and the project's
seven checks, in 53 minutes. Both levels are signed off:

- `ddm_point`: SIGNOFF PASS, 29 checks (`runs/signoff-ddm_point.txt`)
- `ddm_top`: SIGNOFF PASS, 30 checks, the partition's run included through
  its levels check (`runs/signoff-ddm_top.txt`)

Both rule reports passed, the top's with its four copies, and all seven of
the project's checks passed inside the run. The hand-off views were built and
placed in a chip of their own by `make integration-trial`, which passed, and
`make integration-trial-fault` failed on its blocked track as it must.

The RTL is frozen as it stands at commit f9e3a64, unchanged since. The
outlines stand in the locked limits as goals on the die area.

## Release 1.1

Release 1.1 is a physical change of the top and of both levels' resets, on
the same RTL. The release commit is 4e720e7, tagged `v1.1`. `make signoff`
ran once from a clean clone of it on an empty `build/` and an empty `HOME`
(run 011, 56 minutes): SIGNOFF PASS at both levels with the record check
comparing against run 010 (30 and 31 checks), both rule reports zero, all
seven of the project's checks passed, then `make handoff`,
`make integration-trial` (pass in 178 s), `make integration-trial-fault`
(failing on its blocked track, as it must) and `make floorplan-check` (pass
at both levels). Its layouts are byte for byte those of run 010, whose
figures the table below gives.

What changed since 1.0:

- The top's arm is 47.04 um high (was 40.32) and its hub 249.60 um wide (was
  260.64), with the TopMetal1 strap pitch at 75.36 um (was 75.84) at both
  levels. The top's SRAMs stand 2.40 um from the west copies with a 6 um pin
  halo, and the top's rows stop 2.40 um short of the copies, so that the
  readout column holds its capture registers. The partition's outline is
  unchanged. Global routing of the top leaves 1,288 tracks over the adjusted
  capacity (4,223 in run 007), and the wire-length repair at global routing
  is off (runs 009 and 010).
- Every asynchronous reset of both levels is a planned buffer tree from its
  synchronizer or port, built by `flow/scripts/reset_tree.tcl` and checked by
  `make reset-tree`: depth 5 at the top's core reset (was 18) and 7 in the
  partition (was 20), top recovery slack +5.913 ns at sign-off (was +0.839).
- New reports: `make arm-report` and `make congestion-map`.
- The integration notes, pin tables and design review are brought to run 010.
  The chip must use the new outline, pin spans and strap positions.

## Release 1.0

Release 1.0 is commit 187fb69, tagged `v1.0`. `make signoff` ran once from a
clean clone of it on an empty `build/` (run 008): SIGNOFF PASS at both
levels, both rule reports zero, all six of the project's checks passed, and
the integration trial passed on the views it built. To build it, check out
the tag (or the commit) into a clean clone and run `make signoff` there:

    git clone <this repository> ddmp-1.0 && cd ddmp-1.0 && git checkout v1.0
    make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12

Its outline is 3,228.00 x 1,915.20 um, and its figures are those of run 007
in the runs folder.

## Targets and results

Figures are from run 010 (`make signoff` on a clean clone of commit b90de03)
unless stated, at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the
fast corner. Figures of the top's power and IR drop rest on the partition's
own run for each copy, and the slow and fast parasitics on the kit's single
set of extraction rules scaled by sign-off (estimates).

| target | specification | result | run | commit |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +1.265 ns, hold +0.102 ns, 10.00 mW) | 010, runs/signoff-ddm_point.txt | b90de03 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +1.107 ns, hold +0.111 ns, 42.98 mW) | 010, runs/signoff-ddm_top.txt | b90de03 |
| partition outline | at most 1.43 mm2 | 1,483.68 x 937.44 um, 1.391 mm2 | 010 | b90de03 |
| top outline | at most 6.25 mm2, about 1.7:1 | 3,216.96 x 1,921.92 um, 6.183 mm2, 1.674:1 | 010 | b90de03 |
| utilization, partition | 52% +/- 2 | 52.3% routed (476,278 um2) | 010, `make utilization` | b90de03 |
| utilization, top | 54% +/- 2 | 54.1% routed (202,710 um2) | 010, `make utilization` | b90de03 |
| core setup, flow | >= 0 at 8.695 ns | partition +1.291 ns, top +1.105 ns (flow's final report, `core_clk`) | 010 | b90de03 |
| hold, fast corner, flow | >= 0 | partition +0.122 ns, top +0.127 ns | 010 | b90de03 |
| slews, top | at most 1 ns | none over, worst 0.790 ns (sign-off electrical) | 010 | b90de03 |
| flat timing, both levels, every mode | >= 0 | pass, 156 items; worst setup +0.953 ns (func), worst hold +0.061 ns (shift, fast) | 010, `make flat-timing` | b90de03 |
| core insertion delay | at most 5.1 ns | 3.178 ns slow, 1.373 ns fast | 010, `make clock-latency` | b90de03 |
| core skew | within 0.7 ns | 0.535 ns slow, 0.231 ns fast (late arrivals) | 010, `make clock-latency` | b90de03 |
| reset trees | recovery and removal >= 0, fanout 8 | pass, 182 items; depth 5 (top core) and 7 (partition) | 010, `make reset-tree` | b90de03 |
| static IR drop, combined | within 3% per rail | VDD 0.215%, VSS 0.269% at the workload's power (typical corner) | 010, `make ir-drop` | b90de03 |
| manufacturability rules | zero at both levels | zero for all four, top with the four copies | 010 | b90de03 |
| die area goals | partition 1.43, top 6.25 mm2 | pass at both levels | 010 | b90de03 |
| sustained input rate | at least 40.9 Msps | 40.922 Msps | 010 | b90de03 |
| mutants | 85% of 30, 70% of 20 | pass at both levels | 010 | b90de03 |
| global routing of the top | no overflow | 1,288 tracks over the adjusted capacity, open | 010, `make arm-report` | b90de03 |
| integration trial | zero DRC, no rule waived | pass: 0 router violations, 0 DRC markers, 96 of 96 chip nets on their tracks | 010, `make integration-trial` | b90de03 |
| bench time | under 40 s | 99 to 120 s in the top's whole run, open | 010, 011 | b90de03, 4e720e7 |

## Open items

Every open item stands in `signoff/pending` with its figure. None of them
fails a sign-off check.

| item | figure | why |
|---|---|---|
| routing along the arm | 1,288 tracks over the adjusted capacity at global routing (run 010), 491 in the east arm and 793 in the hub, against 4,223 in run 007 | the 114 east pins and the arm's own cells ask for more horizontal tracks than the arm gives after the layer adjustments, and a taller arm would take the top's utilization below 52%; detailed routing closes with no violation |
| bench time | 99 to 120 s in the top's whole run (runs 010 and 011), 95 to 102 s in runs 007 and 008, against 40 s | the simulator's scheduling of the gated clocks costs about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18) |

These are known weaknesses, not failures of a check:

- The worst nets along the arm are still extracted at up to 2.38 times their
  global-route estimate (median 1.14), where the router jogs them across
  crowded Metal5 tracks.
- Read as the latest late arrival less the earliest early one, the core skew
  is 0.891 ns at the slow corner against 0.7 ns (review finding R27). The
  specification's reading, late arrivals at every sink, gives 0.535 ns.
- Over the rows' own area, which leaves out the strips cut round every macro
  and copy, the top is at about 67% (review finding R26).
- One mutant survives at the top (`ddm_point.sv:91`, `setting_enable` not
  reset). A core reset in mid-integration with the enable set was run on a copy
  of the RTL with that reset removed and gave the same records, because the
  old value is overwritten before it reaches any output (verification chapter,
  Mutation). No test was added.
- The reset trees are held against later repairs, so a slew on one of their
  nets could only be seen by the reset check or sign-off (worst 0.189 ns in
  run 010). The reset check reads the flow's own parasitics and the `func`
  mode only.
- The shift budgets of `scan_in` count from the mean arrival of the block's
  own tree, as the specification has them. A tester that launches `scan_in`
  on the clock port's edge needs about the core insertion delay (3.2 ns slow,
  1.4 ns fast) of hold on that path, which the chip's scan path must provide
  (integration notes).
- The combined IR drop is static, at the typical corner, and each copy at the
  top draws the partition's whole workload power as one instance (estimate).
- The integration trial runs the kit's DRC on a window of the merged layout
  round the chip's shapes, without density and antenna rules.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and the package, `point/` the partition, `top/` the top level |
| `tb/`, `tests/` | the top-level testbench, the case generator and its expected records, the model's tests |
| `model/` | the bit-exact reference model in Python |
| `flow/` | constraints by level and mode, floorplan, power grid, placement, scan, clock tree, routing and ECO scripts, configurations of the stock flow |
| `scripts/` | the project's own checks across both levels |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, floorplan, checks, verification, integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures and sign-off excerpts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Python 3 with
NumPy and pytest, the four tools that `tools/` names with their versions, and
the machine's `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make synth-point synth-top` | synthesis of both levels |
| `make place-point place-top` | floorplan and placement of both levels, with pictures |
| `make route-point route-top` | clock tree, routing, hold ECO, GDS, the hand-off views and the rule report of each level |
| `make floorplan-check` | holds the placed levels to the floorplan and scan targets |
| `make checks` | the project's own checks across both levels (Design checks), the reset trees included |
| `make arm-report` | overflow by place at global routing, routed nets across the arms and the arm nets' extracted against estimated capacitance (floorplan chapter) |
| `make congestion-map` | the top's crowded gcell edges over its floorplan, as a picture |
| `make signoff` | both levels from the sources to GDS, a whole sign-off run of each, the rule reports, the arm report and the checks |
| `make handoff` | the views of both levels in `build/handoff/` (Integration notes) |
| `make integration-trial` | the top's views placed, powered, routed, timed and checked in a chip of their own, outside CI (Integration notes); `make integration-trial-fault` shows it failing on a blocked track |
| `make bench` | the testbench in the sign-off command (`--only lock,design,bench`) |
| `make func` | the testbench with coverage and mutants |
| `make ci` | the test command that CI runs (`.ci/run`) |

`build/` holds every result and is never committed.
