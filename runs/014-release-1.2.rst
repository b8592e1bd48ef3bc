Run 014: release 1.2, make signoff on the release commit 1c0b7e5
================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of the release commit 1c0b7e5 with an empty ``build/`` and an
empty ``HOME``: both levels from the sources to GDS, a whole sign-off run of
each, the two's complement variant by its metal-only ECO and its two sign-off
runs, the rule reports, the arm and spare reports and the project's seven
checks. It took 6,523 s (109 minutes) and exited with 0. ``make handoff``,
``make integration-trial``, ``make integration-trial-fault``,
``make floorplan-check`` and the variant's flat timing
(``CHECK_INPUTS=$PWD/build/twos make flat-timing``) then ran in the same
clone.

Since run 013 (commit 2f5348b) only the floorplan check's projection, the
pending rows' text and the documents changed. The four routed DEFs (both
levels and the variant's) are byte for byte those of runs 012 and 013; the
two GDS files differ from run 013's only inside the date fields of their
library and structure records (1,332 and 2,568 bytes, none elsewhere).

::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ddm_top-twos (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
  twos-top-frozen: PASS, the variant's top DEF is the release's
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

The check lines of the four runs stand in ``runs/signoff-ddm_point.txt``,
``signoff-ddm_top.txt``, ``signoff-ddm_point-twos.txt`` and
``signoff-ddm_top-twos.txt``, and their figures in ``runs/signoff.csv``
(written by ``--record``, so the record check was not applicable).

- Rule reports: zero for the partition, for the top with its four copies and
  for the variant's partition.
- Arm report: 1,878 tracks over the adjusted capacity at global routing
  (east arm 1,337, west arm 0, hub 525, elsewhere 16), as in run 012.
- Floorplan check: every item passed at both levels on the placed databases,
  the utilization projected to 53.97% (partition) and 55.76% (top).
- Integration trial: passed in 146 s (0 router violations, 96 of 96 chip nets
  on their tracks, 227 of 227 pins, 0 shorts, 0 DRC markers over 38 tables,
  port paths setup +1.681 ns and hold +0.130 ns, estimate). The fault run
  failed on its obstructed track 572, as it must.
- The variant's flat timing passed, with the release's figures.
- The partition's timing views are written one corner a session. Read in
  this run's views, the clock-to-output of ``map_overrun`` from ``core_clk``
  (first entry of the rise table) is 1.736 ns slow, 1.102 ns typical and
  0.739 ns fast, so the fast view carries the fast corner's delays.
- The bench's runs took 107 to 122 s in the four sign-off runs (the bench
  check finished 104 to 171 s into each run), against the 40 s aim.

Every figure of run 012's record came out the same; its before-and-after
table against run 010 and its variant table stand for this run.

IR drop against release 1.1
---------------------------

The combined IR drop rose from 0.215% and 0.269% (run 010) to 0.335% and
0.474%, all in the partition's share. To look for the cause, release 1.1's
partition was rebuilt in a scratch clone of commit 4e720e7
(``make route-point NUM_CORES=4``), its workload power taken by
``signoff run signoff/ddm_point.toml --only power`` (9.997 mW, as in run
010), and the partition's part of ``scripts/ir_drop.py`` run on it. That gave
0.209% (VDD) and 0.262% (VSS), as in run 011. Against run 013's build:

- the worst drop moved to the core's west end: 3.94 mV at (6.7, 317.5) um
  against 1.69 mV at that point in release 1.1, whose worst was 2.50 mV at
  (884.9, 347.8) um (VDD), and 5.61 mV at (6.7, 321.3) um against 2.33 mV,
  whose worst was 3.14 mV at (1463.0, 858.1) um (VSS);
- the cells in the 300 x 300 um corner round it draw the same power in both
  (167 and 158 uW), and the grid (the same count of VDD vias on each layer
  pair, 1,628 to 1,764 from Metal1 to Metal5 and 620 onto TopMetal1) and the
  supply pins (60 and 57 TopMetal1 shapes, byte for byte the same in the
  DEFs) are the same;
- the via stacks from Metal4 up to the westmost TopMetal1 pin, at x = 25.92
  um, carry about twice the current (0.24 against 0.11 mA at y = 249.48 um).

Why the solver sends more current through that corner is not found. The
drop stays under a sixth of the 3% budget. These figures come from the
scratch build and the analysis' own files, outside any recorded run.

What failed or went unchecked
-----------------------------

- The variant's top frozen check stays open on its ``tool:`` row;
  ``make twos-top-frozen`` passed in its place.
- The four mutants that survive in the partition's run (the same since run
  011) were first written up for this release, from the RTL alone, with no
  test or proof (verification chapter, Survivors of the partition's run).
- The open items of run 012's record stand: the arm's overflow at global
  routing, the top's worst slew of 0.966 ns, the spares' distances in the
  readout column, at the record outputs and at the register port, and the
  bench time.
