Run 018: release 1.3, the derivative's top within its utilization band
======================================================================

Run 017 left every level of both builds signed off, but the derivative's top
held 50.6% of its free core against 54 +/- 2. This run is the release run of
a floorplan that brings it into the band, with the released design unchanged.

One clean clone of commit 506307e with an empty ``build/`` and an empty
``HOME`` ran ``make -k signoff``, then ``make -k signoff-l64``, both with
``NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``, then ``make handoff``,
``make integration-trial``, ``make integration-trial-fault``,
``make handoff-l64``, ``make integration-trial-l64``,
``make integration-trial-fault-l64`` and ``make floorplan-check``, one after
the other. ``make signoff`` ended with 0 in 5,063 s and ``make signoff-l64``
with 2 in 2,800 s, on one item of the derivative's IR drop check (below).

What changed since run 017
--------------------------

- The floorplan script widens a partition whose hub would come out over its
  250 um aim by whole sites until it no longer does. The derivative's
  partition grows from 1,602.24 to 1,605.12 um and its hub narrows from
  252.48 to 249.60 um, the released width. The top grows by one site for each
  site the hub loses, since the hub runs the whole height and the arm only
  the copies' width. The released partition already gives 249.60 um.
- The derivative's arm is 26 periods of 1.68 um (43.68 um) in place of 28.
- Trunk access keeps the sites of a clock cell that it moved onto ordinary
  cells. On the lower arm two leaf buffers had been placed over each other
  and the tree step stopped at legalization (DPL-0033).
- The hold ECO looks for trunk jogs on the routed database and routes each
  jogged trunk again with the nets in its way, then, if a jog stays, with the
  cell moved (floorplan chapter, Arm and clock tree). On the derivative's top
  the first step cleared the jog of ``clock_delay4125`` at the hub's east
  edge, which had failed the rule report with 4 shapes.

Both levels of the released design came out byte for byte as in run 017
(routed DEFs compared), so its sign-off figures repeat run 017's.

Results
-------

::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ddm_top-twos (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
  twos-top-frozen: PASS, the variant's top DEF is the release's
  SIGNOFF PASS ddm_point_l64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top_l64: 30 passed; not applicable: frozen, rebuilt, faults, record
  checks failed (ddm_top_l64): ir-drop

Every level of both builds signs off. The released design passes all seven
of the project's checks, its rule reports, its integration trial and its
floorplan check. The derivative passes its rule reports, its integration
trial, its floorplan check and six of the seven checks, utilization now
included. Both fault runs of the trial failed on their obstructed tracks
(572 and 598), as they must. The sign-off lines stand in
``runs/signoff-*.txt`` and the figures in ``runs/signoff.csv``.

The derivative's IR drop check failed one of 32 items::

  ir-drop ddm_top_l64 VDD current fed     2.595 mA  2.561 mA +/- 2% pass  from TopMetal1
  ir-drop ddm_top_l64 VSS current fed     2.648 mA  2.561 mA +/- 2% FAIL  from TopMetal1

The item holds the current that the top's grid carries down from TopMetal1
to the top's own cells' power. The solver writes each via's current without
its sign, and a session with the four copies drawing and no top cell
drawing put 0.472 mA of VSS and 0.036 mA of VDD through those vias: where the
top's lower grid lies in parallel with TopMetal1, part of the copies' current
runs down and up again. The item had read 2.623 mA of VSS in run 017, within
its 2%. Commit 6ba42c1 takes the item from a session of its own in which the
copies draw nothing, and ``make ir-drop`` of that commit on this run's build
passes on both builds (derivative's top 2.595 mA VDD and 2.586 mA VSS, 32 of
32 items); its bad input, the script reading the library, still fails (checks
chapter, Bad inputs). The drops themselves are unchanged.

The variant's top frozen check stays open on its ``tool:`` row: sign-off 1.6d
again refused to compare the top's layout with itself ("frozen.start is the
final layout itself"), also in a run of the frozen group alone on run 017's
build, and ``make twos-top-frozen`` passed in its place.

Derivative: run 017 and run 018
-------------------------------

=================================== ======================= =======================
figure                              run 017                 run 018
=================================== ======================= =======================
partition outline                   1,602.24 x 982.80 um    1,605.12 x 982.80 um
                                    1.575 mm2               1.578 mm2
hub / arm                           252.48 / 47.04 um       249.60 / 43.68 um
top outline                         3,456.96 x 2,012.64 um  3,459.84 x 2,009.28 um
                                    6.958 mm2, 1.718:1      6.952 mm2, 1.722:1
utilization, partition / top        51.8% / 50.6%           51.8% / 52.8%
cells routed, top                   10,092                  10,176
setup / hold, partition             +1.328 / +0.100 ns      +1.281 / +0.115 ns
setup / hold, top                   +1.093 / +0.125 ns      +0.986 / +0.090 ns
flat timing, func setup / hold      +0.898 / +0.083 ns      +0.853 / +0.082 ns
insertion, slow / fast              3.567 / 1.593 ns        3.863 / 1.767 ns
skew, slow / fast                   0.458 / 0.189 ns        0.525 / 0.273 ns
global-route overflow, top          663 tracks              4,485 tracks
worst slew, top                     0.819 ns                0.840 ns
=================================== ======================= =======================

The lower arm costs the top 4,485 tracks of global-route overflow, 4,259 of
them in the east arm, where up to 161 routed nets cross a cut
(``make arm-report``). Detailed routing closes with no violation, as it did
for the released top's arm of 40.32 um (4,356 tracks, run 007), and 479 nets
run 300 um or more along an arm, extracted at a median 1.18 and at most 2.49
times their global-route estimate. The core skew rose to 0.525 ns at the
slow corner, within 0.7 ns.

Derivative against the released design
--------------------------------------

=================================== ======================= =======================
figure                              ``ddm_point_l64`` /     ``ddm_point`` /
                                    ``ddm_top_l64``         ``ddm_top``
=================================== ======================= =======================
cells, synthesized                  24,905 / 4,917          20,742 / 4,907
cells, routed                       31,382 / 10,176         26,854 / 10,044
cell area, routed                   568,040 / 209,687 um2   489,159 / 209,423 um2
utilization (52%, 54% +/- 2)        51.8% / 52.8%           53.7% / 55.9%
partition outline (1.65, 1.43 mm2)  1,605.12 x 982.80 um,   1,483.68 x 937.44 um,
                                    1.578 mm2               1.391 mm2
top outline (7.25, 6.25 mm2)        3,459.84 x 2,009.28 um, 3,216.96 x 1,921.92 um,
                                    6.952 mm2, 1.722:1      6.183 mm2, 1.674:1
setup / hold, partition             +1.281 / +0.115 ns      +1.281 / +0.121 ns
setup / hold, top                   +0.986 / +0.090 ns      +0.775 / +0.110 ns
flat timing, func setup / hold      +0.853 / +0.082 ns      +0.602 / +0.088 ns
flat timing, shift setup / hold     +2.096 / +0.082 ns      +1.882 / +0.088 ns
insertion, slow / fast (5.1 ns)     3.863 / 1.767 ns        3.926 / 1.799 ns
skew, slow / fast (0.7 ns)          0.525 / 0.273 ns        0.592 / 0.313 ns
combined IR drop (3%)               0.071% / 0.070%         0.080% / 0.068%
power, partition / top              12.93 / 54.79 mW        10.09 / 43.39 mW
worst slew against its limit,       0.414 of 0.595 /        0.376 of 0.595 /
partition / top                     0.840 of 1 ns           0.825 of 1 ns
global-route overflow, top          4,485 tracks            2,870 tracks
spares, partition / top             42 / 18 clusters,       41 / 15 clusters,
                                    10,211 / 4,376 um2      9,968 / 3,647 um2
input rate (40.9 Msps)              40.922 Msps             40.922 Msps
mutants, all / control              100% / 85% (partition), 96.7% / 85% (partition),
                                    96.7% / 100% (top)      96.7% / 100% (top)
rule reports                        zero at both levels     zero at both levels
integration trial                   pass in 116 s, port     pass in 113 s, port
                                    setup +0.777 ns, hold   setup +0.868 ns, hold
                                    +0.400 ns               +0.088 ns
bench runs, partition / top         113 / 101 s             101 / 98 s
=================================== ======================= =======================

Flat timing covers both levels in every mode at both corners (156 items,
all passing in both builds). Power, IR drop and insertion delay are at the
workload's activity with the kit's nominal extraction rules scaled for the
corners, and the trials' timing rests on the trial's own clock model
(estimates). The combined IR drop is that of ``make ir-drop``, whose drops
the correction of the current item leaves as they were. Both trials ran
with 0 router violations, 0 DRC markers over the kit's 38 tables, 96 of 96
chip nets on their tracks, 227 of 227 pins and 0 shorts.

The derivative's arm
--------------------

=========== ======= ============== ======================================================
arm         hub     top utiliz.    global routing of the top
=========== ======= ============== ======================================================
28 periods  252.48  50.6%          663 tracks over, no gcell edge short (run 017)
28 periods  249.60  51.3%          1,738 tracks over (east arm 1,478), no gcell edge
                                   short (commit 2f56639, ``L64_ARM=28``, not a release run)
26 periods  249.60  52.8%          4,485 tracks over (east arm 4,259), no gcell edge
                                   short, detailed routing clean (this run)
25 periods  252.48  52.7%,         failed: 4,371 tracks over, 33 gcell edges short
                    projected      (commit 5afb1f4)
=========== ======= ============== ======================================================

Only the arm of 26 periods reaches the band and routes. 27 periods put the
last row's rail on the die's north edge, which the floorplan script refuses.

What failed or went unchecked
-----------------------------

- The derivative's IR drop check failed its top's VSS current item at the
  release commit (2.648 mA against 2.561 mA +/- 2%). The cause is the item's
  reading of unsigned via currents, and the corrected item of commit 6ba42c1
  passes on this run's layouts; the release commit's own check failed.
- The derivative's global-route overflow is over twice release 1.2's 1,878
  tracks, and the released top's is 2,870; detailed routing closed with no
  violation in both.
- The trunk-jog ECO's second step, which moves a cell, has run only on a
  copy of the jogged DEF outside the flow, where it found a place one site
  west; no build has needed it.
- The variant's top frozen check stays open on its ``tool:`` row with the
  same refusal; ``make twos-top-frozen`` passed.
- Mutants 27, 90, 103 and 105 survive in the released partition's run, 90,
  103 and 105 in the derivative's, and 4 in both tops'. 90 is proved
  harmless from reset, the proofs of 27 and 103 and the new proof of 4 on
  the whole top (``make top-survivor-proof``) ended undecided, and 105 is
  caught by the bench's assertion only (verification chapter).
- The bench runs took 84 to 113 s, against the 40 s aim.
- The released top's utilization is 55.9%, 0.1 points inside its band.

CI (``.ci/run`` with an empty ``HOME``) passed on commit b7f16b1 in 1,032 s
while the release run shared the machine, and on commit 697c3f2, which adds
this run's documents, in 1,010 s (12 steps passed, 0 failed).
