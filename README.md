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

`make signoff` ran once from a clean clone of commit 5bb68e4 (run 005). The
partition's whole run ended in SIGNOFF PASS with 29 checks. The top's whole
run passed 28 of 30 checks, the die area goal, DRC, LVS, IR and levels among
them, and failed electrical (two slews of 1.15 and 1.11 ns against 1 ns) and
crossings (a scan chain ending on a synchronizer's second stage). Rebuilt on
the same build after fixes, the top passes crossings and the rule report
(commit 38ceea5 and later), but six slews of the register port's output nets
(worst 1.31 ns) remain, and its LVS can't pass until the partition's whole run
is repeated on the partition GDS that that build rewrote. The top is not
signed off, and no release is tagged.

The RTL is frozen as it stands at commit f9e3a64, unchanged since. The
outlines stand in the locked limits as goals on the die area.

## Targets and results

Figures are from `make signoff` on a clean clone of commit 5bb68e4 (run 005)
unless stated, at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the
fast corner.

| target | specification | result | run | commit |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +1.020 ns, hold +0.084 ns, 10.1 mW) | 005, runs/signoff-ddm_point.txt | 5bb68e4 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 of 30 (setup +1.041 ns, hold +0.095 ns, 43.7 mW); electrical and crossings failed. Rebuilt: crossings pass, electrical fails on six slews (run 005) | 005 | 5bb68e4, 1a9c2d2 |
| partition outline | at most 1.43 mm2 | 1,483.68 x 937.44 um, 1.391 mm2 | 005 | 5bb68e4 |
| top outline | at most 6.25 mm2, about 1.7:1 | 3,228.00 x 1,915.20 um, 6.182 mm2, 1.685:1 | 005 | 5bb68e4 |
| utilization, partition | 52% +/- 2 | 52.6% routed (478,911 um2) | 004, `make utilization` | 5bb68e4 |
| utilization, top | 54% +/- 2 | 53.9% routed (203,142 um2 in sign-off's count) | 004, 005 | 5bb68e4 |
| core setup, flow | >= 0 at 8.695 ns | partition +1.132 ns, top +1.127 ns (flow's final report) | 005 | 5bb68e4 |
| hold, fast corner, flow | >= 0 | partition +0.106 ns, top +0.111 ns | 005 | 5bb68e4 |
| flat timing, both levels, every mode | >= 0 | pass, 156 items; hold from inputs +0.045 ns in shift, +0.067 ns in func (fast) | `make flat-timing` | 5bb68e4 |
| core insertion delay | at most 5.1 ns | 3.40 ns slow, 1.48 ns fast | `make clock-latency` | f3d9db6 |
| core skew | within 0.7 ns | 0.55 ns slow, 0.25 ns fast (late arrivals) | `make clock-latency` | f3d9db6 |
| manufacturability rules | zero at both levels | zero for all four, top with the four copies | 005 | 5bb68e4 |
| die area goals | partition 1.43, top 6.25 mm2 | pass at both levels | 005 | 5bb68e4 |
| sustained input rate | at least 40.9 Msps | 40.922 Msps | 005 | 5bb68e4 |
| mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20 at the top | 005 | 5bb68e4 |
| bench time | under 40 s | 151 s, open | 005 | 5bb68e4 |

## Open items

Every open item stands in `signoff/pending` with its figure.

| item | figure | why |
|---|---|---|
| top slews (`ddm_top:electrical`) | six pins up to 1.31 ns against 1 ns (run 005) | long nets of the register port's outputs buffered by the timing repair with weak cells; the ECO's design-rule repair did not reach them |
| bench time | 151 s in the top's whole run (run 005) against 40 s | the simulator's scheduling of the gated clocks costs about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18) |

These are known weaknesses, not failures of a check:

- Read as the latest late arrival less the earliest early one, the core skew
  is 0.90 ns at the slow corner against 0.7 ns (review finding R27). The
  specification's reading, late arrivals at every sink, gives 0.50 to 0.55 ns.
- Global routing of the top leaves about 4,900 tracks over the derated
  capacity, most of them along the east arm. Detailed routing closes with no
  violation (run 004).
- Over the rows' own area, which leaves out the strips cut round every macro
  and copy, the top is at 68% (review finding R26).
- One mutant survives at the top (`ddm_point.sv:91`, `setting_enable` not
  reset). A core reset in mid-integration with the enable set was run on a copy
  of the RTL with that reset removed and gave the same records, because the
  old value is overwritten before it reaches any output (verification chapter,
  Mutation). No test was added.
- Six slews of the top's register port outputs read up to 1.31 ns at
  sign-off's maximum RC against 1 ns (run 005). A design-rule repair in the
  hold ECO did not reach them.
- The shift budgets of `scan_in` count from the mean arrival of the block's
  own tree, as the specification has them. A tester that launches `scan_in`
  on the clock port's edge needs about the core insertion delay (3.4 ns slow,
  1.5 ns fast) of hold on that path, which the chip's scan path must provide
  (integration notes).
- The project's IR drop check is not yet fed with the workload's activity.
- The combined IR drop in Design checks is an estimate at the typical corner
  from an input activity of 0.1. The workload's activity is used by the
  sign-off command's own power and IR checks.
- CI (`.ci/run`) was last timed at 29 minutes on a clean clone of commit
  839abfb, most of it the mutants, against an aim of 20. Its other nine steps
  passed on a clean clone of commit 5bb68e4.
- `make signoff` ran once from a clean clone of commit 5bb68e4. The top's later
  runs used the same build, not a second clean clone (run 005).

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
