# DDM processor

The delay-Doppler map (DDM) processor of a spaceborne GNSS-reflectometry
receiver, on IHP SG13G2 at 115 MHz. The top level `ddm_top` takes eight 2-bit
I/Q beams at 40.92 Msps and holds four copies of the hardened partition
`ddm_point`, one for each specular point. Each partition correlates its
reflected beam against its direct beam over 48 lags, transforms each lag's
eight 125 us sums into 16 Doppler bins of 500 Hz, and accumulates power over
10 to 1,000 ms. The top sends every finished map as a record with a CRC-32C.

The top is 3,228.00 x 1,915.20 um. Its logic and both top SRAMs stand in a
north-south hub column, the four copies are turned toward the hub, and an
east-west arm of top logic separates the north copies from the south ones
(floorplan chapter).

![routed top level](runs/ddm_top_route.png)

## Status

`make signoff` ran from a clean clone of commit 8939758 on an empty `build/`
(run 007): both levels from the sources to GDS, a whole sign-off run of each,
the rule reports and the project's checks, in 52 minutes. Both levels are
signed off:

- `ddm_point`: SIGNOFF PASS, 29 checks (`runs/signoff-ddm_point.txt`)
- `ddm_top`: SIGNOFF PASS, 30 checks, the partition's run included through
  its levels check (`runs/signoff-ddm_top.txt`)

Both rule reports passed, the top's with its four copies. Of the project's
six checks, four passed inside the run; flat timing and clock latency failed
there on a fault of their own (a dropped parasitic pin of the partition held
against the top's cells), fixed in commit 49a9bb3 and then passed on the same
layouts, as did the IR drop check fed with the workload's power (commit
a874e15). The hand-off views were built and placed in a chip of their own by
`make integration-trial`, which passed (run 007).

The RTL is frozen as it stands at commit f9e3a64, unchanged since. The
outlines stand in the locked limits as goals on the die area.

## Release 1.0

The release commit is 187fb69, tagged `v1.0`. `make signoff` ran once from a
clean clone of it on an empty `build/` (run 008): SIGNOFF PASS at both
levels, both rule reports zero, all six of the project's checks passed, and
the integration trial passed on the views it built. Its figures equal those
below figure by figure, and its layouts are byte for byte those of run 007;
the one difference is the bench's wall-clock time (95 s against 102 s),
which the table now gives as a range. `.ci/run` passed on a clean clone of
the release commit with an empty `HOME`: 10 steps passed in 1,371 s (22.9 minutes).

What is open at the release is listed under Open items; none of it fails a
sign-off check.

## Targets and results

Figures are from run 007 (`make signoff` on a clean clone of commit 8939758)
unless stated, at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the
fast corner. Figures of the top's power and IR drop rest on the partition's
own run for each copy, and the slow and fast parasitics on the kit's single
set of extraction rules scaled by sign-off (estimates).

| target | specification | result | run | commit |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +1.020 ns, hold +0.084 ns, 10.13 mW) | 007, runs/signoff-ddm_point.txt | 8939758 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +0.552 ns, hold +0.094 ns, 43.54 mW) | 007, runs/signoff-ddm_top.txt | 8939758 |
| partition outline | at most 1.43 mm2 | 1,483.68 x 937.44 um, 1.391 mm2 | 007 | 8939758 |
| top outline | at most 6.25 mm2, about 1.7:1 | 3,228.00 x 1,915.20 um, 6.182 mm2, 1.685:1 | 007 | 8939758 |
| utilization, partition | 52% +/- 2 | 52.6% routed (478,911 um2) | 007, `make utilization` | 8939758 |
| utilization, top | 54% +/- 2 | 54.5% routed (203,790 um2) | 007, `make utilization` | 8939758 |
| core setup, flow | >= 0 at 8.695 ns | partition +1.132 ns, top +0.741 ns (flow's final report, `core_clk`) | 007 | 8939758 |
| hold, fast corner, flow | >= 0 | partition +0.106 ns, top +0.111 ns | 007 | 8939758 |
| slews, top | at most 1 ns | none over (sign-off electrical) | 007 | 8939758 |
| flat timing, both levels, every mode | >= 0 | pass, 156 items; worst setup +0.584 ns (func, from inputs), worst hold +0.063 ns (shift, fast, from inputs) | `make flat-timing` on run 007's layouts | 49a9bb3 |
| core insertion delay | at most 5.1 ns | 3.375 ns slow, 1.435 ns fast | `make clock-latency` on run 007's layouts | 49a9bb3 |
| core skew | within 0.7 ns | 0.458 ns slow, 0.192 ns fast (late arrivals) | `make clock-latency` on run 007's layouts | 49a9bb3 |
| static IR drop, combined | within 3% per rail | VDD 0.224%, VSS 0.268% at the workload's power (typical corner) | `make ir-drop` on run 007's layouts | a874e15 |
| manufacturability rules | zero at both levels | zero for all four, top with the four copies | 007 | 8939758 |
| die area goals | partition 1.43, top 6.25 mm2 | pass at both levels | 007 | 8939758 |
| sustained input rate | at least 40.9 Msps | 40.922 Msps | 007 | 8939758 |
| mutants | 85% of 30, 70% of 20 | pass at both levels; one survivor at the top | 007 | 8939758 |
| integration trial | zero DRC, no rule waived | pass: 0 router violations, 0 DRC markers, 96 of 96 chip nets on their tracks | 007, `make integration-trial` | 8939758 |
| bench time | under 40 s | 95 to 102 s in the top's whole run, open | 007, 008 | 8939758, 187fb69 |

## Open items

Every open item stands in `signoff/pending` with its figure. None of them
fails a sign-off check.

| item | figure | why |
|---|---|---|
| bench time | 95 to 102 s in the top's whole run (runs 007 and 008), 151 to 185 s in earlier runs, against 40 s | the simulator's scheduling of the gated clocks costs about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18) |

These are known weaknesses, not failures of a check:

- Read as the latest late arrival less the earliest early one, the core skew
  is 0.848 ns at the slow corner against 0.7 ns (review finding R27). The
  specification's reading, late arrivals at every sink, gives 0.458 ns.
- Global routing of the top leaves 4,356 tracks over the derated capacity,
  most of them along the east arm. Detailed routing closes with no violation
  (run 007).
- Over the rows' own area, which leaves out the strips cut round every macro
  and copy, the top is at about 68% (review finding R26).
- One mutant survives at the top (`ddm_point.sv:91`, `setting_enable` not
  reset). A core reset in mid-integration with the enable set was run on a copy
  of the RTL with that reset removed and gave the same records, because the
  old value is overwritten before it reaches any output (verification chapter,
  Mutation). No test was added.
- The top's worst setup path at sign-off (+0.552 ns) is the recovery check of a
  record FIFO flop, whose reset runs from the core reset synchronizer through a
  chain of about twenty buffers, most of them `sg13g2_buf_1` with eight loads.
- The shift budgets of `scan_in` count from the mean arrival of the block's
  own tree, as the specification has them. A tester that launches `scan_in`
  on the clock port's edge needs about the core insertion delay (3.4 ns slow,
  1.4 ns fast) of hold on that path, which the chip's scan path must provide
  (integration notes).
- The combined IR drop is static, at the typical corner, and each copy at the
  top draws the partition's whole workload power as one instance (estimate).
- The integration trial runs the kit's DRC on a window of the merged layout
  round the chip's shapes, without density and antenna rules.
- CI (`.ci/run`) took 22.9 minutes on a clean clone of the release commit
  187fb69, 19.8 of them the mutants on 8 jobs, against an aim of 20. With the
  mutants on 14 jobs (commit 964060e) it took 950 s (15.8 minutes) on a clean
  clone with an empty `HOME`.
- Flat timing and clock latency with the fixed scripts, and the IR drop on the
  workload, ran on run 007's layouts after the run, not inside it.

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
| `make checks` | the project's own checks across both levels (Design checks) |
| `make signoff` | both levels from the sources to GDS, a whole sign-off run of each, the rule reports and the checks |
| `make handoff` | the views of both levels in `build/handoff/` (Integration notes) |
| `make integration-trial` | the top's views placed, powered, routed, timed and checked in a chip of their own, outside CI (Integration notes); `make integration-trial-fault` shows it failing on a blocked track |
| `make bench` | the testbench in the sign-off command (`--only lock,design,bench`) |
| `make func` | the testbench with coverage and mutants |
| `make ci` | the test command that CI runs (`.ci/run`) |

`build/` holds every result and is never committed.
