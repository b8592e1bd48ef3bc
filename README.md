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

A derivative of 64 lags, the size that was planned, is built beside it under
names of its own, `ddm_top_l64` with four copies of `ddm_point_l64`, on larger
outlines (specification, Derivative of 64 lags).

![routed top level](runs/ddm_top_route.png)

## Status

Release 1.4 mends the register port and the reset crossings of the top on
the partitions of release 1.3. One clean clone of the release commit dd40fe9
with an empty `build/` and an empty `HOME` ran `make signoff` and
`make signoff-l64` (run 019): each level of both builds from the sources to
GDS and a whole sign-off run of each, the two's complement variant by its
metal-only ECO and its sign-off runs, the rule reports, the arm and spare
reports and the project's seven checks on both builds, then the hand-off
views, the integration trials of both builds, the floorplan check and
`make reset-settle`.

| level | verdict | excerpt |
|---|---|---|
| `ddm_point` | SIGNOFF PASS, 29 checks, goals included | `runs/signoff-ddm_point.txt` |
| `ddm_top` | SIGNOFF PASS, 30 checks, goals included | `runs/signoff-ddm_top.txt` |
| `ddm_point-twos` | SIGNOFF PASS, 30 checks, frozen against the release's routed partition | `runs/signoff-ddm_point-twos.txt` |
| `ddm_top-twos` | SIGNOFF OPEN, 30 checks passed and the frozen check open on its `tool:` row; `make twos-top-frozen` stands in and passed | `runs/signoff-ddm_top-twos.txt` |
| `ddm_point_l64` | SIGNOFF PASS, 29 checks, goals included | `runs/signoff-ddm_point_l64.txt` |
| `ddm_top_l64` | SIGNOFF PASS, 30 checks, goals included | `runs/signoff-ddm_top_l64.txt` |

The rule reports of every level passed, the tops' with their four copies.
Both builds pass all seven of the project's checks, their integration trials
and their floorplan checks, and both fault runs of the trial failed on their
obstructed tracks, as they must. The partitions' figures repeat run 018's.

The first attempt of run 019, on commit b6c4e63, stopped at the two's
complement variant's sources, whose testbench patch no longer applied without
offset. Commit dd40fe9 moved that patch's hunk and changed nothing else.

The top's RTL changed in commit 99d7110; the partition's RTL is unchanged
since commit f9e3a64. The derivative's sources are written from it by
`scripts/derivative.py`. The outlines stand in the locked limits as goals on
the die area.

## Releases

A release is named by its commit. The tags `v1.0` to `v1.4` are set in the
repository where the releases were made, as a convenience only: a clone
carries no tags, so the commit is what to check out.
Each release is built from a clean clone of its commit:

    git clone <this repository> ddmp && cd ddmp && git checkout COMMIT
    make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12       # released design and variant
    make -k signoff-l64 NUM_CORES=8 SIGNOFF_JOBS=12   # 64-lag derivative, from 1.3 on

| release | commit | run | what it is | outline (um) |
|---|---|---|---|---|
| 1.4 | dd40fe9 | 019 | the top's register port answers only a raised and unanswered request, and no field that one domain's reset clears is sampled by another domain or an SRAM in that cycle; the interface chapter's figures corrected | 3,216.96 x 1,921.92 (released), 3,459.84 x 2,009.28 (derivative) |
| 1.3 | 506307e | 018 (earlier release runs 016 on d106247 and 017 on b0d81a3) | the 64-lag derivative `ddm_top_l64`; the IR check on the workload's power alone, the kit's via resistance in the flow with stated design-rule margins, the top's tree at a skew bound of 0.15 ns, the top's input ports' hold margin; the derivative's narrower hub and lower arm; survivor proofs | 3,216.96 x 1,921.92 (released), 3,459.84 x 2,009.28 (derivative) |
| 1.2 | 1c0b7e5 | 014 (figures of 012) | spare cells at both levels, and the two's complement sample code prepared as a metal-only ECO | 3,216.96 x 1,921.92 |
| 1.1 | 4e720e7 | 011 (figures of 010) | taller arm, narrower hub, planned reset trees | 3,216.96 x 1,921.92 |
| 1.0 | 187fb69 | 008 (figures of 007) | first release | 3,228.00 x 1,915.20 |

What each release changed and how its run went stand in its run record in
`runs/`.

## Release 1.4

Release 1.4 mends three faults of the top's register port and reset
crossings, found against the interface chapter, on the partitions of release
1.3. Only the top's RTL changes, so both tops were laid out again and every
level signed off again. What changed since 1.3:

- The register port holds its request to the core until the core's
  acknowledge is seen, and sends the next one only once that acknowledge has
  fallen, so every acknowledge belongs to the request that is still up.
  `reg_ack` rises only while `reg_req` is 1. A request counts as answered from
  the edge at which the host sees `reg_ack`, through a register reset too, so
  a request acknowledged before a reset and still held after it is not
  performed again. In release 1.3 a register reset in the acknowledge phase
  sent the held request again, and the acknowledge of the repeated read
  answered the host's next request with the old read data.
- No register that one domain's reset clears asynchronously is sampled by
  another domain or an SRAM in that cycle. The request fields and the core's
  read data have no reset, the steering SRAM's address register has none, and
  the staging words `STEER_LOW` and `STEER_HIGH`, which drive the SRAM's data
  pins, are cleared at a clock edge by the core reset through a two-stage
  synchronizer; their reset values stay 0. In release 1.3 a register reset
  could write 0 over `CONTROL`, and a core reset could move a steering commit
  to another slot.
- The crossing reasons of the top's sign-off settings and the constraint
  comments say that those fields have no reset.
- The interface chapter states what a reset does to a held request and
  corrects or adds fourteen statements, among them the register latency of 4
  to 5 `reg_clk` cycles and the four `samp_clk` cycles of words dropped
  after a sample reset.
- The reset sweep holds a request through a register reset after its
  `reg_ack` and cuts a read with a core reset, and `make reset-settle`
  (a step of CI) simulates the RTL in four states with settle delays on the
  nets that a reset clears. Both failed on the RTL of release 1.3
  (verification chapter, Settle delays at a reset).
- Both tops were laid out again by the flow. The hold ECO's trunk-jog step
  stays in the flow and found no jog on any level of run 019; it last
  routed a trunk again on the derivative's top of release 1.3 (commit
  506307e, run 018).

## Release 1.3

What changed since 1.2:

- The 64-lag derivative. `scripts/derivative.py` writes its RTL, bench and
  design files into `build/l64/src/` from the released sources, with `LAGS`
  64 and every module and the package suffixed `_l64`. Its cases at 64 lags
  stand in `tests/cases/l64/` (`tests/gen_cases.py --lags 64`), its records
  are 1,029 words long, and `make signoff-l64` takes it from the sources to
  sign-off with its own outlines (65 stacks, 1,605.12 x 982.80 um copies, a hub
  of 249.60 um and an arm of 43.68 um) and
  configurations (`signoff/ddm_point_l64.toml`, `ddm_top_l64.toml`). The flow
  and the project's checks take the level names from `POINT_DESIGN` and
  `TOP_DESIGN`. CI synthesizes it and runs `make l64-bench` (every case at
  64 lags in about 20 s).
- The IR drop check draws the workload's power alone. It had drawn the timing
  engine's default-activity power besides it, which made the rise of release
  1.2. The grids are unchanged (run 016 record).
- The flow extracts with the kit's via resistance, and the hold ECO repairs
  design rules at both levels to margins of 25% on slew and 20% on
  capacitance (run 015). The top's worst slew of 0.966 ns came from a net
  through 85 vias that the flow had counted at a tenth of their resistance.
- The top's clock tree is built for a skew of 0.15 ns with three delay
  buffers at each copy's clock pin, because the new extraction spread the
  top's own flops (review finding R45).
- The top's flow constraints pad every input's hold path by 0.1 ns more
  than the sign-off modes ask (`input_hold_margin`), which mended run 016's
  two misses: flat timing read the capturing flop's clock later than the
  top's sign-off, from the kit's capacitance ranges, and no input path gets
  credit for the clock path that it shares (checks chapter, Flat timing).
  The tops' trunk cells with no free site off their strap may now land on
  ordinary cells, as the derivative's partition's do. 0.15 ns took the
  released top to 56.0% of its free core (run 017 record).
- The floorplan script takes the top's arm height (`TOP_ARM`, `L64_ARM`) and
  refuses a top whose last row would end on the die's edge. It widens a
  partition whose hub would come out over 250 um by whole sites, which takes
  the derivative's hub from 252.48 to 249.60 um. The derivative's arm is 26
  periods (43.68 um): 28 left its top at 51.3%, and 25 failed global
  routing (floorplan chapter, Derivative of 64 lags).
- Trunk access keeps the sites of a clock cell that it moved onto ordinary
  cells, and the hold ECO routes a jogged trunk again with the nets in its
  way (then with its cell moved), which cleared the derivative's one trunk
  jog. Neither changes the released design's layouts.
- The IR drop check takes the top's current item from a session in which the
  copies draw nothing (commit 6ba42c1, after the release run).
- `make survivor-proofs` proves the partition's survivor 90 harmless from
  reset. `make top-survivor-proof` runs the top's survivor 4 (mutant 5 from
  release 1.4 on) through the
  equivalence check on the whole top, which ends undecided. The floorplan script holds the partition height in stacks and the
  hub no narrower than the readout SRAM and its capture column needs.
- The design review adds R45 to R53 on the derivative and the three fixes.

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

Figures are from run 019 (release 1.4, commit dd40fe9), at the slow corner
(1.08 V, 125 C) with 5% OCV, hold at the fast corner. Figures of the top's
power and IR drop rest on the partition's own run for each copy, and the
slow and fast parasitics on the kit's single set of extraction rules scaled
by sign-off (estimates). Release 1.3's figures stand in run 018's record.

| target | specification | released design (`ddm_top`) | 64-lag derivative (`ddm_top_l64`) |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +1.281 ns, hold +0.121 ns, 10.09 mW) | SIGNOFF PASS, 29 checks (setup +1.281 ns, hold +0.115 ns, 12.93 mW) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks (setup +1.026 ns, hold +0.112 ns, 43.38 mW) | SIGNOFF PASS, 30 checks (setup +1.090 ns, hold +0.107 ns, 54.71 mW) |
| sign-off, two's complement variant | SIGNOFF PASS | partition SIGNOFF PASS, 30 checks; top SIGNOFF OPEN on the frozen `tool:` row, `make twos-top-frozen` passed | not built for the derivative |
| partition outline | at most 1.43 / 1.65 mm2 | 1,483.68 x 937.44 um, 1.391 mm2 | 1,605.12 x 982.80 um, 1.578 mm2 |
| top outline | at most 6.25 / 7.25 mm2, about 1.7:1 | 3,216.96 x 1,921.92 um, 6.183 mm2, 1.674:1 | 3,459.84 x 2,009.28 um, 6.952 mm2, 1.722:1 |
| cells, synthesized / routed | | 20,742 / 26,854 (partition), 4,970 / 9,988 (top) | 24,905 / 31,382 (partition), 4,960 / 10,065 (top) |
| utilization, partition | 52% +/- 2 | 53.7% (489,159 um2) | 51.8% (568,040 um2) |
| utilization, top | 54% +/- 2 | 55.5% (207,702 um2) | 52.6% (208,710 um2) |
| spare cells | | 41 clusters, 9,968 um2 (partition); 15, 3,647 um2 (top) | 42 clusters, 10,211 um2 (partition); 18, 4,376 um2 (top) |
| flat timing, both levels, every mode | >= 0 | pass, 156 items; func setup +0.877 ns, hold +0.093 ns; hold from inputs +0.149 ns (shift) | pass, 156 items; func setup +0.973 ns, hold +0.094 ns |
| core insertion delay, slow / fast | at most 5.1 ns | 3.901 / 1.705 ns | 3.644 / 1.651 ns |
| core skew, slow / fast | within 0.7 ns | 0.623 / 0.245 ns | 0.518 / 0.261 ns |
| worst slew, partition / top | at most 1 ns | 0.376 ns of its 0.595 ns limit (SRAM pin) / 0.810 ns | 0.414 ns of its 0.595 ns limit / 0.836 ns |
| reset trees | recovery and removal >= 0, fanout 8 | pass, 182 items | pass, 182 items |
| static IR drop, combined | within 3% per rail | VDD 0.080%, VSS 0.068% | VDD 0.071%, VSS 0.070% |
| manufacturability rules | zero at both levels | zero, the top with its four copies | zero, the top with its four copies |
| sustained input rate | at least 40.9 Msps | 40.922 Msps | 40.922 Msps |
| mutants | 85% of 30, 70% of 20 | pass: 96.7% and 85% (partition), 96.7% and 100% (top) | pass: 100% and 85% (partition), 96.7% and 100% (top) |
| global routing of the top | no overflow | 2,199 tracks over the adjusted capacity, open | 2,952 tracks over the adjusted capacity, open |
| integration trial | zero DRC, no rule waived | pass in 152 s: 0 router violations, 0 DRC markers over 38 tables, 96 of 96 chip nets, 227 of 227 pins, port setup +1.052 ns and hold +0.133 ns (estimate); the fault run fails on track 572 | pass in 127 s: 0 router violations, 0 DRC markers over 38 tables, 96 of 96 chip nets, 227 of 227 pins, port setup +1.173 ns and hold +0.407 ns (estimate); the fault run fails on track 598 |
| bench time | under 40 s | 96 to 118 s for the bench runs of the four sign-off runs of the released design and variant, open | 104 and 137 s for the bench runs of the two sign-off runs, open |

## Open items

Every open item stands in `signoff/pending` with its figure. None of them
fails a sign-off check.

| item | figure | why |
|---|---|---|
| routing along the arm | 2,199 tracks over the adjusted capacity at global routing in the released top (east arm 1,508, hub 689) and 2,952 in the derivative's with its arm of 43.68 um (east arm 2,774), run 019, `make arm-report`; 1,878 in release 1.2 | the 114 east pins and the arm's own cells ask for more horizontal tracks than the arm gives after the layer adjustments; the figure moves with the placement's spread; detailed routing closes with no violation |
| bench time | the bench runs took 96 to 137 s in run 019's whole runs, against 40 s | the simulator's scheduling of the gated clocks costs about 45,000 instructions at every clock edge, and the workload's 10 ms integration alone takes 50 to 60 s |
| sample code table | settled in the specification | not yet confirmed against the beamformer's interface (review finding R18); the likeliest other reading, two's complement, is prepared as the metal-only variant `twos` |
| variant's top, frozen check | `tool:` row `ddm_top-twos:frozen` | the variant's top DEF is the release's byte for byte, and the sign-off command refuses to compare a layout with itself (tried again with sign-off 1.6d in runs 016 to 019), and with the release's routed `.odb` as the start its reader stops on the database's newer schema; `make twos-top-frozen` compares the two DEFs in its place |

These are known weaknesses, not failures of a check:

- The released top's cells fill 55.5% of its free core, 0.5 points inside
  the band of 54 +/- 2: about 2,000 um2 more cells at the top take it out,
  and the hold margin of 0.15 ns did (run 017 record).
- Mutants survive in the partition's runs: 90 (`factor_power` not reset),
  which `make survivor-proofs` proves harmless from reset, 27 and 103, whose
  proofs ended undecided, and 105 (`read_here[0]` stuck at 1), which the
  bench catches through the dump's assertion but the mutation check does not
  see, since it builds its mutants without assertions. At the top, survivor
  5 (`setting_enable` of a copy not reset, drawn as mutant 4 before release
  1.4) has no killing test, and its
  proof on the whole top and on two smaller scopes ended undecided
  (`make top-survivor-proof`, verification chapter, Proof on the top).
- The IR check's new current item leaves out the four copies at the top, so
  a copy whose current the solver lost would still pass (review finding R51).
- The derivative's skew margin and the released top's rest on the tree's
  skew bound and the copies' delay buffers chosen on one build each (review
  finding R46).
- Nine to eleven readout cells in the readout column beside the record SRAM
  lie 180 to 272 um from a spare, beyond the 0.7 ns that the pitch allows,
  two record output registers about 650 um, and the register port
  (`reg_clk`) up to 668 um (floorplan chapter, Spare cells).
- 611 of the partition's 625 reset leaves drive eight loads, so a spare
  flop's reset must go through the cluster's spare buffer (floorplan chapter,
  Clocking a spare flop).
- The variant keeps the ID register's value, so software can't tell from the
  chip which sample code it reads (review finding R44).
- The worst nets along the arm are still extracted at up to 2.38
  times their global-route estimate, and 2.89 in the derivative (median 1.19,
  run 016), where the router jogs them across crowded Metal5 tracks.
- Read as the latest late arrival less the earliest early one, the core skew
  is 1.122 ns at the slow corner (0.940 ns in the derivative) against
  0.7 ns (review finding R27, run 016). The specification's reading, late
  arrivals at every sink, gives the figures above.
- Over the rows' own area, which leaves out the strips cut round every macro
  and copy, the top was at about 67% in run 010 (review finding R26).
- The reset trees are held against later repairs, so a slew on one of their
  nets could only be seen by the reset check or sign-off. The reset check reads the flow's own parasitics and the `func`
  mode only.
- The shift budgets of `scan_in` count from the mean arrival of the block's
  own tree, as the specification has them. A tester that launches `scan_in`
  on the clock port's edge needs about the core insertion delay (3.9 ns slow, 1.8 ns fast) of
  hold on that path, which the chip's scan path must provide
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

The released design is built by the targets below as they stand. The
derivative's targets wrap the same ones with its level names and settings
(`L64_MAKE` in the Makefile), so any of the released targets can be run on it
as `make POINT_DESIGN=ddm_point_l64 TOP_DESIGN=ddm_top_l64 ...` with the
variables that `L64_MAKE` sets.

| step | released design | 64-lag derivative |
|---|---|---|
| sources | `rtl/`, `design.json`, `designs/ddm_point.json` | `make l64-sources` (`build/l64/src/`, written by `scripts/derivative.py`) |
| synthesis | `make synth-point synth-top` | `make synth-l64` |
| floorplan and placement, with pictures | `make place-point place-top` | `make place-l64` |
| clock tree, routing, hold ECO, GDS, views and rule reports | `make route-point route-top` | `make route-l64` |
| whole sign-off with the rule, arm and spare reports, floorplan check and the seven checks | `make signoff` (with the two's complement variant) | `make signoff-l64` |
| hand-off views | `make handoff` (`build/handoff/`) | `make handoff-l64` (`build/l64/handoff/`) |
| integration trial, and its run on a blocked track | `make integration-trial`, `make integration-trial-fault` | `make integration-trial-l64`, `make integration-trial-fault-l64` |
| short bench | `make bench` (sign-off command, `--only lock,design,bench`) | `make l64-bench` (every case at 64 lags in the simulator) |

| command | what it does |
|---|---|
| `make floorplan-check` | holds the placed levels to the floorplan and scan targets |
| `make checks` | the project's own checks across both levels (Design checks), the reset trees included |
| `make arm-report` | overflow by place at global routing, routed nets across the arms and the arm nets' extracted against estimated capacitance (floorplan chapter) |
| `make congestion-map` | the top's crowded gcell edges over its floorplan, as a picture |
| `make signoff-twos` | the two's complement variant alone: its sources (`make twos-sources`), its resynthesis (`make synth-twos`), the ECO on the routed partition and the top merged round it (`make twos-top`), and its sign-off runs |
| `make spare-report` | the spares of both routed levels against the units that they serve, and the delay that a spare adds at a distance (floorplan chapter, Spare cells) |
| `make survivor-proofs` | the equivalence proofs of the surviving mutants that are proved (verification chapter) |
| `make func` | the testbench with coverage and mutants |
| `make reset-settle` | the RTL with settle delays on the nets that a reset clears: writes caught by a register or core reset must land as written or not at all (verification chapter) |
| `make ci` | the test command that CI runs (`.ci/run`) |

`build/` holds every result and is never committed.
