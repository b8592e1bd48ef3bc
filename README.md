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

Release 1.2 is signed off, and the two's complement variant is signed off at
the partition and open at the top on one item of the sign-off command.
`make signoff` ran once from a clean clone of
commit 1c0b7e5 on an empty `build/` and an empty `HOME` (run 014): both levels
from the sources to GDS, a whole sign-off run of each, then the two's
complement variant made on their routed databases by a metal-only ECO and its
own sign-off runs, the rule reports, the arm report, the spare report and the
project's seven checks, in 109 minutes.

- `ddm_point`: SIGNOFF PASS, 29 checks (`runs/signoff-ddm_point.txt`)
- `ddm_top`: SIGNOFF PASS, 30 checks, the partition's run included through
  its levels check (`runs/signoff-ddm_top.txt`)
- `ddm_point-twos`: SIGNOFF PASS, 30 checks, with the frozen check against
  the release's routed partition (`runs/signoff-ddm_point-twos.txt`)
- `ddm_top-twos`: SIGNOFF OPEN, 30 checks passed and the frozen check open
  on a `tool:` row: the top's layout is the release's byte for byte, and the
  check refuses to compare a layout with itself. `make twos-top-frozen`
  stands in and passed (`runs/signoff-ddm_top-twos.txt`)

The rule reports of both levels and of the changed partition passed, the
top's with its four copies, and all seven of the project's checks passed. The
hand-off views were built and placed in a chip of their own by
`make integration-trial`, which passed, and `make integration-trial-fault`
failed on its blocked track as it must.

The RTL is frozen as it stands at commit f9e3a64, unchanged since. The
outlines stand in the locked limits as goals on the die area.

## Releases

A release is named by its commit. The tags `v1.0` to `v1.2` are set in the
repository where the releases were made, as a convenience only: a clone
carries no tags, so the commit is what to check out.
Each release is built from a clean clone of its commit:

    git clone <this repository> ddmp && cd ddmp && git checkout COMMIT
    make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12

| release | commit | run | what it is | outline (um) |
|---|---|---|---|---|
| 1.2 | 1c0b7e5 | 014 (figures of 012) | spare cells at both levels, and the two's complement sample code prepared as a metal-only ECO | 3,216.96 x 1,921.92 |
| 1.1 | 4e720e7 | 011 (figures of 010) | taller arm, narrower hub, planned reset trees | 3,216.96 x 1,921.92 |
| 1.0 | 187fb69 | 008 (figures of 007) | first release | 3,228.00 x 1,915.20 |

What each release changed and how its run went stand in its run record in
`runs/`.

## Release 1.2

Release 1.2 adds spare cells to both levels, on the RTL of release 1.1, and
proves on them the metal-only change that the project already knows it may
need. What changed since 1.1:

- Both levels hold clusters of spare cells, placed by
  `flow/scripts/spare_cells.tcl` before global placement, fixed, tied low and
  held from every repair and from the scan chains: 41 clusters (820 cells,
  9,968 um2, 2.0% of the cell area) in the partition and 15 (300 cells,
  3,647 um2, 1.8%) at the top, on a grid of 180 um and of 90 um where the
  likeliest changes lie (floorplan chapter, Spare cells; integration notes,
  Spare cells). Utilization with the spares is 53.6% and 55.6%.
- The interface chapter names two's complement as the likeliest other reading
  of the sample code and gives its table. The released reading stays the
  default. The variant `twos` is a patch of a copy of the RTL and the bench
  (`eco/twos/`), the model takes the same option, and the variant is made on
  the routed partition by `eco/twos/eco.tcl`: four spare `xor2_1` are wired
  in front of the sample input register and only the 16 nets that they touch
  are routed again. No base layer changes (frozen check: 0 changes to cells,
  places and fill). `make signoff` builds and signs it off too
  (`make signoff-twos` alone).
- `make spare-report` gives the distance from each unit's cells to the nearest
  spare of each kind, the tie nets and the clock and reset leaves with room.
- The sign-off settings of each level stand in a file of their own, which the
  level's configuration and the variant's include.
- The design review adds R35 to R44 on the spares and the ECO.
- The floorplan check projects a placed level to its routed utilization by
  growing the logic and not the held spares. Grown with the rest, the spares
  took the placed partition to 54.02% and failed CI on commit 2f5348b (run 013
  record).

| variant figure | before the ECO | after the ECO | run |
|---|---|---|---|
| spares used | none | 4 `xor2_1` (clusters 38 and 39, 34 to 63 um from the register) | 012 |
| nets routed again | | 16, no router or antenna violation | 012 |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (frozen check) | 012 |
| partition setup, slow corner (sign-off) | +1.247 ns | +1.247 ns | 012 |
| partition hold, fast corner (sign-off) | +0.119 ns | +0.119 ns | 012 |
| top setup / hold (sign-off) | +1.173 / +0.102 ns | +1.173 / +0.102 ns | 012 |
| bench in the two's complement code, gate level | workload and traffic fail at record 0 | pass | 012 |

## Targets and results

Figures are from run 012 (`make signoff` on a clean clone of commit 0129b8f),
whose layouts runs 013 and 014 rebuilt byte for byte on commit 2f5348b and
on the release commit 1c0b7e5, unless stated, at the slow corner (1.08 V, 125 C) with 5% OCV, hold at the
fast corner. Figures of the top's power and IR drop rest on the partition's
own run for each copy, and the slow and fast parasitics on the kit's single
set of extraction rules scaled by sign-off (estimates).

| target | specification | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +1.247 ns, hold +0.119 ns, 10.15 mW) | 014, runs/signoff-ddm_point.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +1.173 ns, hold +0.102 ns, 43.54 mW) | 014, runs/signoff-ddm_top.txt |
| variant sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks, frozen against the release (0 base-layer changes) | 014, runs/signoff-ddm_point-twos.txt |
| variant sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed, frozen open (`tool:`), `make twos-top-frozen` passed | 014, runs/signoff-ddm_top-twos.txt |
| partition outline | at most 1.43 mm2 | 1,483.68 x 937.44 um, 1.391 mm2 | 012 |
| top outline | at most 6.25 mm2, about 1.7:1 | 3,216.96 x 1,921.92 um, 6.183 mm2, 1.674:1 | 012 |
| utilization, partition | 52% +/- 2 | 53.6% routed with the spares (487,954 um2) | 012, `make utilization` |
| utilization, top | 54% +/- 2 | 55.6% routed with the spares (208,184 um2) | 012, `make utilization` |
| spare cells | | 41 clusters, 9,968 um2 (partition); 15 clusters, 3,647 um2 (top) | 012, `make spare-report` |
| core setup, flow | >= 0 at 8.695 ns | partition +1.263 ns, top +1.201 ns (flow's final report, `core_clk`) | 012 |
| hold, fast corner, flow | >= 0 | partition +0.127 ns, top +0.123 ns | 012 |
| slews, top | at most 1 ns | none over, worst 0.966 ns (sign-off electrical) | 012 |
| flat timing, both levels, every mode | >= 0 | pass, 156 items; worst setup +0.928 ns (func), worst hold +0.091 ns; the variant the same | 012, `make flat-timing` |
| core insertion delay | at most 5.1 ns | 2.959 ns slow, 1.248 ns fast | 012, `make clock-latency` |
| core skew | within 0.7 ns | 0.487 ns slow, 0.162 ns fast (late arrivals) | 012, `make clock-latency` |
| reset trees | recovery and removal >= 0, fanout 8 | pass, 182 items; depth 5 (top core) and 7 (partition) | 012, `make reset-tree` |
| static IR drop, combined | within 3% per rail | VDD 0.060%, VSS 0.063% at the workload's power (typical corner) | 014's layouts, `make ir-drop` at fce8104 |
| manufacturability rules | zero at both levels | zero for all four, top with the four copies, and for the variant's partition | 012 |
| die area goals | partition 1.43, top 6.25 mm2 | pass at both levels | 014 |
| sustained input rate | at least 40.9 Msps | 40.922 Msps | 014 |
| mutants | 85% of 30, 70% of 20 | pass at both levels and in the variant | 014 |
| global routing of the top | no overflow | 1,878 tracks over the adjusted capacity, open | 012, `make arm-report` |
| integration trial | zero DRC, no rule waived | pass in 146 s: 0 router violations, 0 DRC markers over 38 tables, 96 of 96 chip nets, 227 of 227 pins; the fault run fails on its blocked track | 014, `make integration-trial` |
| bench time | under 40 s | 104 to 171 s for the bench check (its runs 107 to 122 s) in the four whole runs, open | 014 |

## Open items

Every open item stands in `signoff/pending` with its figure. None of them
fails a sign-off check.

| item | figure | why |
|---|---|---|
| routing along the arm | 1,878 tracks over the adjusted capacity at global routing (run 012), 1,337 in the east arm and 525 in the hub, against 1,288 in run 010 | the 114 east pins and the arm's own cells ask for more horizontal tracks than the arm gives after the layer adjustments; the figure moves between about 1,300 and 3,200 with the placement's spread (run 012 record); detailed routing closes with no violation |
| bench time | 104 to 171 s for the bench check in run 014's four whole runs (101 to 159 s in run 012), against 40 s | the simulator's scheduling of the gated clocks costs about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18); the likeliest other reading, two's complement, is prepared as the metal-only variant `twos` and signed off at the partition (run 014) |
| variant's top, frozen check | `tool:` row `ddm_top-twos:frozen` | the variant's top DEF is the release's byte for byte, and the sign-off command refuses to compare a layout with itself (tried again in run 013), and with the release's routed `.odb` as the start its reader stops on the database's newer schema; `make twos-top-frozen` compares the two DEFs in its place and passed |

These are known weaknesses, not failures of a check:

- The top's worst slew is 0.966 ns against the 1 ns limit, at
  `u_record_fifo.g_skid[3].entry[1]` at the arm's east end (run 012).
- Nine to eleven readout cells in the readout column beside the record SRAM
  lie 180 to 272 um from a spare, beyond the 0.7 ns that the pitch allows,
  two record output registers about 650 um, and the register port
  (`reg_clk`) up to 668 um (floorplan chapter, Spare cells).
- 611 of the partition's 625 reset leaves drive eight loads, so a spare
  flop's reset must go through the cluster's spare buffer (floorplan chapter,
  Clocking a spare flop).
- The variant keeps the ID register's value, so software can't tell from the
  chip which sample code it reads (review finding R44).
- The combined IR drop of runs 010 to 014 (0.215% and 0.269%, then 0.335%
  and 0.474%) counted the timing engine's default-activity power on top of
  the workload's, five to six times as much, and its rise with release 1.2
  came from that estimate alone. The grids of both releases are the same.
  The check now draws the workload's power alone and gives 0.060% and 0.063%
  on release 1.2's layouts (checks chapter, Results), which no whole run has
  recorded yet.

- The worst nets along the arm are still extracted at up to 2.48 times their
  global-route estimate (median 1.18, run 012), where the router jogs them
  across crowded Metal5 tracks.
- Read as the latest late arrival less the earliest early one, the core skew
  is 0.855 ns at the slow corner against 0.7 ns (review finding R27, run 012).
  The specification's reading, late arrivals at every sink, gives 0.487 ns.
- Over the rows' own area, which leaves out the strips cut round every macro
  and copy, the top was at about 67% in run 010 (review finding R26).
- Four mutants survive in the partition's own run, the same since run 011
  and first written up for release 1.2: `low` of one accumulator and
  `factor_power` not reset, `!result_power` stuck at 1 in the Doppler stage's
  product write, and `read_here[0]` stuck at 1 in the dump. Read from the RTL,
  none of them can change an output, but no test or proof backs that
  (verification chapter, Survivors of the partition's run).
- One mutant survives at the top (`ddm_point.sv:91`, `setting_enable` not
  reset). A core reset in mid-integration with the enable set was run on a copy
  of the RTL with that reset removed and gave the same records, because the
  old value is overwritten before it reaches any output (verification chapter,
  Mutation). No test was added.
- The reset trees are held against later repairs, so a slew on one of their
  nets could only be seen by the reset check or sign-off. The reset check reads the flow's own parasitics and the `func`
  mode only.
- The shift budgets of `scan_in` count from the mean arrival of the block's
  own tree, as the specification has them. A tester that launches `scan_in`
  on the clock port's edge needs about the core insertion delay (3.0 ns slow,
  1.2 ns fast) of hold on that path, which the chip's scan path must provide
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
| `flow/` | constraints by level and mode, floorplan, power grid, spare cells, placement, scan, clock tree, routing and ECO scripts, configurations of the stock flow |
| `eco/` | the two's complement variant: patches of a copy of the RTL and the bench, its bench cases and the metal-only ECO on the routed partition |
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
| `make signoff` | both levels from the sources to GDS, a whole sign-off run of each, the two's complement variant by its ECO and its sign-off runs, the rule reports, the arm and spare reports and the checks |
| `make signoff-twos` | the two's complement variant alone: its sources (`make twos-sources`), its resynthesis (`make synth-twos`), the ECO on the routed partition and the top merged round it (`make twos-top`), and its sign-off runs |
| `make spare-report` | the spares of both routed levels against the units that they serve, and the delay that a spare adds at a distance (floorplan chapter, Spare cells) |
| `make handoff` | the views of both levels in `build/handoff/` (Integration notes) |
| `make integration-trial` | the top's views placed, powered, routed, timed and checked in a chip of their own, outside CI (Integration notes); `make integration-trial-fault` shows it failing on a blocked track |
| `make bench` | the testbench in the sign-off command (`--only lock,design,bench`) |
| `make func` | the testbench with coverage and mutants |
| `make ci` | the test command that CI runs (`.ci/run`) |

`build/` holds every result and is never committed.
