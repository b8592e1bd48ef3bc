# DDM processor

The delay-Doppler map (DDM) processor of a spaceborne GNSS-reflectometry
receiver, on IHP SG13G2 at 115 MHz. The top level `ddm_top` takes eight 2-bit
I/Q beams at 40.92 Msps and holds four copies of the hardened partition
`ddm_point`, one for each specular point. Each partition correlates its
reflected beam against its direct beam over 48 lags, transforms each lag's
eight 125 us sums into 16 Doppler bins of 500 Hz, and accumulates power over
10 to 1,000 ms. The top sends every finished map as a record with a CRC-32C.

![routed top level](runs/ddm_top_route.png)

Both levels have been through a first full pass: RTL to GDS, a whole
sign-off run at each level and the project's own checks. Both whole runs end
in SIGNOFF PASS (the partition at commit 5c02ff9, the top at commit e8d3325,
on the same layouts). The project's own utilization check still fails on the
top, and the open items below stand.

## RTL freeze

The RTL is frozen as it stands at commit f9e3a64, unchanged since. From
here on an RTL change needs a reason from a report, a review or a failing
test. The outlines below are
derived from the routed cell area at the utilization targets and join the
locked limits.

| level | die width | die height | die area | routed utilization |
|---|---|---|---|---|
| `ddm_point` | 1,645.44 um | 846.72 um | 1.3932 mm2 | 51.8% (target 52%) |
| `ddm_top` | 3,308.64 um | 2,041.20 um | 6.7536 mm2 | 21.7% (target 54%, open) |

The partition's outline is sized for its routed cell area at 52%. The top's is
set by the four partitions at about 1.7:1 and by a spine no lower than the
readout SRAM with its routing channels, which leaves its utilization far
under the target (review finding R13).

## Targets and results

Figures are from the build of the commit named, at the slow corner (1.08 V,
125 C) with 5% OCV unless stated. Runs are recorded in `runs/`.

| target | specification | result | run | commit |
|---|---|---|---|---|
| core clock setup, slow corner | >= 0 at 8.695 ns, 0.26 ns uncertainty | partition +1.301 ns, top +1.107 ns (flow, own parasitics); flat over both levels +0.957 ns | runs/003 | 5c02ff9 |
| hold, fast corner | >= 0, 0.05 ns uncertainty | partition +0.129 ns, top +0.111 ns (flow); flat +0.096 ns | runs/003 | 5c02ff9 |
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +1.276 ns, hold +0.121 ns, 10.0 mW) | runs/003, runs/signoff-ddm_point.txt | 5c02ff9 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the partition's run through its level check (setup +1.092 ns, hold +0.018 ns, 43.0 mW) | runs/003, runs/signoff-ddm_top.txt | e8d3325 |
| core insertion delay, every flop and SRAM | at most 5.1 ns | 3.080 ns slow, 1.275 ns fast (18,845 sinks) | runs/003, checks | 5c02ff9 |
| core skew | within 0.7 ns | 0.591 ns slow, 0.231 ns fast | runs/003, checks | 5c02ff9 |
| utilization, partition | 52% +/- 2 | 51.8% routed | runs/003, checks | 5c02ff9 |
| utilization, top | 54% +/- 2 | 21.7% routed, open (R13) | runs/003, checks | 5c02ff9 |
| top outline | about 1.7:1 | 3308.64 x 2041.20 um, 1.621:1 | runs/003, checks | 5c02ff9 |
| channel between partitions | at most 30 um | 17.76 um | runs/003, checks | 5c02ff9 |
| static IR drop per rail | 3% (2% partition, 1% top) | sign-off's ir passes at both levels; combined 0.149% VDD, 0.196% VSS (estimate, typical corner, activity 0.1) | runs/003, checks | 5c02ff9 |
| grid current | within the LEF's DC limits | worst 50.9% of the Metal1 limit | runs/003, checks | 5c02ff9 |
| manufacturability rules | zero at both levels | zero for all four rules, top with the four copies | runs/003 | 5c02ff9 |
| sustained input rate | at least 40.9 Msps | 40.922 Msps (`FIGURE input_msps`) | bench, workload | c2f63d2 |
| direct-sample latency | at most 6 core cycles | 5, held by assertions in both levels | bench | c2f63d2 |
| coverage | 90% of lines and branches | PASS | runs/signoff-ddm_top.txt | e8d3325 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | runs/signoff-ddm_top.txt | e8d3325 |
| bench time | under 40 s for all runs | 155 s, open | runs/signoff-ddm_top.txt | e8d3325 |
| partition size | 18,000 cells, estimated | 20,746 synthesized at LAGS = 48, 26,163 routed | runs/001, runs/003 | 5c02ff9 |
| top size | 11,000 cells, estimated | 4,910 synthesized, 9,929 routed | runs/001, runs/003 | 5c02ff9 |

## Open items

Every open item stands in `signoff/pending` with its figure.

| item | figure | why |
|---|---|---|
| top utilization | 21.7% against 54% +/- 2 | the outline is set by the partitions and a spine no lower than the readout SRAM with its routing channels (review finding R13) |
| bench time | 162 to 185 s against 40 s (commit 7a3a723) | the simulator's scheduling of the gated clocks, about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18) |

These are known weaknesses, not failures of a check:

- The top is 1.621:1, within the floorplan check's 5% of 1.7:1. The
  partition's width is solved against the spine's floor (257.04 um) rather
  than the spine that the routing channels need (347.76 um).
- The combined IR drop is an estimate at the typical corner from an input
  activity of 0.1, with the chip's TopMetal2 modelled by a strap pattern.
- In shift mode the flat timing over both levels reads -0.196 ns of hold at
  the top's `scan_in` ports, against the mean core arrival over both levels.
  The top's own sign-off judges them against its own mean and passes.
- The top's Metal4 pattern gives the west-east channels their `VSS` strap
  only because the grid generator adds one there; no script makes sure of it.
- CI (`.ci/run` on a clean clone of commit 839abfb) passed all 10 steps in
  29 minutes on this machine, most of it the mutants on 8 threads, against an
  aim of 20.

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
| `make bench` | the testbench in the sign-off command (`--only lock,design,bench`) |
| `make func` | the testbench with coverage and mutants |
| `make ci` | the test command that CI runs (`.ci/run`) |

`build/` holds every result and is never committed.
