Run 017: release 1.3, the released design's two hold misses mended
===================================================================

Run 016 left every level of both builds signed off, but the released design
failed two of the project's own checks by hold at its input ports: flat
timing by 0.013 ns (``scan_in[2]``, shift, fast corner) and the integration
trial by 0.038 ns (``reg_addr[5]``, estimate). This run is the release run of
the mended flow.

One clean clone of commit b0d81a3 with an empty ``build/`` and an empty
``HOME`` ran ``make -k signoff``, then ``make -k signoff-l64``, both with
``NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``, then ``make handoff``,
``make integration-trial``, ``make integration-trial-fault``,
``make handoff-l64``, ``make integration-trial-l64``,
``make integration-trial-fault-l64`` and ``make floorplan-check``, one after
the other. ``make signoff`` ended with 0 in 5,545 s and ``make signoff-l64``
with 2 in 3,250 s, on the derivative's utilization check alone.

A first release run on commit 5afb1f4, with an input hold margin of 0.15 ns,
was stopped by its own process group after the released top's sign-off run,
because the top's cells then filled 56.04% of its free core, over the
utilization band of 54 +/- 2 (``make utilization`` on that build). Commit
b0d81a3 sets the margin to 0.1 ns.

What changed since run 016
--------------------------

- The top's flow constraints pad every input's hold path by 0.1 ns more than
  the sign-off modes ask (``input_hold_margin`` in
  ``flow/constraints/ddm_top_flow.sdc``). The port budgets count from the
  mean clock arrival, so an input path gets no credit for the clock path that
  it shares with its capturing register, and flat timing reads the kit's
  input capacitance ranges on the tree (minimum on the early path, maximum on
  the late one), which put the capturing flop of ``scan_in[2]`` at 1.617 ns
  against 1.465 ns in the top's sign-off (checks chapter, Flat timing).
- The top's trunk cells that find no free site off a Metal4 strap may land on
  ordinary cells (``TRUNK_ACCESS_DISPLACE`` in the top's configuration), as
  the derivative's partition's already did. With the new margin, one leaf
  buffer in the arm was legalized back under its strap and left a 1.92 um
  Metal3 jog on its trunk, which failed the top's rule report on a build of
  50bbe83's constraints.
- The floorplan script takes the top's arm height in periods of 1.68 um
  (``--arm``, ``TOP_ARM``, ``L64_ARM``) and refuses a top whose last row
  would end on the die's north edge. The derivative's arm at 25 periods
  failed global routing (below) and the arm stays at 28 periods.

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
  checks failed (ddm_top_l64): utilization

Every level of both builds signs off. The released design passes all seven
of the project's checks, its rule reports, its integration trial and its
floorplan check. The derivative passes six of the seven checks, its rule
reports and its integration trial, and misses its top's utilization target
(50.6%, and 50.85% projected by the floorplan check on the placed top). Both
fault runs of the trial failed on their obstructed tracks (572 and 599), as
they must. The sign-off lines stand in ``runs/signoff-*.txt`` and the figures
in ``runs/signoff.csv``.

The variant's top frozen check stays open on its ``tool:`` row: sign-off 1.6d
again refused to compare the top's layout with itself ("frozen.start is the
final layout itself"), and ``make twos-top-frozen`` passed in its place.

Released design: run 012, run 016 and run 017
---------------------------------------------

=================================== ================= ================= =================
figure                              run 012 (1.2)     run 016           run 017
=================================== ================= ================= =================
combined IR drop, VDD / VSS         0.335% / 0.474%   0.080% / 0.068%   0.080% / 0.068%
worst slew, top                     0.966 ns          0.819 ns          0.825 ns
worst slew, partition (0.595 limit) 0.760 ns          0.376 ns          0.376 ns
setup / hold, partition (sign-off)  +1.247 / +0.119   +1.281 / +0.121   +1.281 / +0.121
setup / hold, top (sign-off)        +1.173 / +0.102   +1.075 / +0.093   +0.775 / +0.110
flat timing, func setup / hold      +0.928 / +0.091   +0.986 / +0.053   +0.602 / +0.088
flat timing, shift setup / hold     +2.690 / +0.091   +1.920 / -0.013   +1.882 / +0.088
flat timing, hold from inputs,      --                +0.053 / -0.013   +0.145 / +0.094
func / shift, fast
insertion, slow / fast              2.959 / 1.248 ns  3.897 / 1.798 ns  3.926 / 1.799 ns
skew, slow / fast                   0.487 / 0.162 ns  0.585 / 0.316 ns  0.592 / 0.313 ns
utilization, partition / top        53.6% / 55.6%     53.7% / 55.4%     53.7% / 55.9%
cells routed, top                   --                9,891             10,044
global-route overflow, top          1,878 tracks      2,565 tracks      2,870 tracks
integration trial, port hold        +0.130 ns (014)   -0.038 ns         +0.088 ns
integration trial, port setup       --                +1.291 ns         +0.868 ns
mutant survivors, partition / top   4 / 1             4 / 1             4 / 1
=================================== ================= ================= =================

Timing figures are in ns. The partition is the same as in run 016: its
sign-off figures and routed DEF are unchanged. The top's setup at sign-off
is now bound by ``rec_ready`` into the readout's skid gates (+0.775 ns),
whose path carries the new hold padding; it was +1.26 ns in run 016. Flat
timing's func setup of +0.602 ns is the same input. The top's own hold is
+0.110 ns at sign-off. The top's routed cells grew by 153 and 1,841 um2: hold buffers by
330 um2, while the ECO's slew buffers (+894 um2) and the setup repair's
buffers (+744 um2), which moved with the new placement, took most of the
rest (cell areas by name prefix against run 016's DEF). The east
arm's share of the overflow rose to 1,652 tracks (hub 1,190); detailed
routing closed with no violation.

Derivative against the released design
--------------------------------------

=================================== ======================= =======================
figure                              ``ddm_point_l64`` /     ``ddm_point`` /
                                    ``ddm_top_l64``         ``ddm_top``
=================================== ======================= =======================
cells, synthesized                  24,905 / 4,927          20,742 / 4,907
cells, routed                       31,281 / 10,092         26,854 / 10,044
cell area, routed                   566,203 / 209,367 um2   489,159 / 209,423 um2
utilization (52%, 54% +/- 2)        51.8% / 50.6% (missed)  53.7% / 55.9%
partition outline (1.65, 1.43 mm2)  1,602.24 x 982.80 um,   1,483.68 x 937.44 um,
                                    1.575 mm2               1.391 mm2
top outline (7.25, 6.25 mm2)        3,456.96 x 2,012.64 um, 3,216.96 x 1,921.92 um,
                                    6.958 mm2, 1.718:1      6.183 mm2, 1.674:1
setup / hold, partition             +1.328 / +0.100 ns      +1.281 / +0.121 ns
setup / hold, top                   +1.093 / +0.125 ns      +0.775 / +0.110 ns
flat timing, func setup / hold      +0.898 / +0.083 ns      +0.602 / +0.088 ns
flat timing, shift setup / hold     +2.585 / +0.083 ns      +1.882 / +0.088 ns
insertion, slow / fast (5.1 ns)     3.567 / 1.593 ns        3.926 / 1.799 ns
skew, slow / fast (0.7 ns)          0.458 / 0.189 ns        0.592 / 0.313 ns
combined IR drop (3%)               0.076% / 0.072%         0.080% / 0.068%
power, partition / top              12.73 / 54.01 mW        10.09 / 43.39 mW
worst slew against its limit,       0.811 of 1 /            0.376 of 0.595 /
partition / top                     0.819 of 1 ns           0.825 of 1 ns
global-route overflow, top          663 tracks              2,870 tracks
spares, partition / top             42 / 18 clusters,       41 / 15 clusters,
                                    10,211 / 4,376 um2      9,968 / 3,647 um2
input rate (40.9 Msps)              40.922 Msps             40.922 Msps
mutants, all / control              100% / 85% (partition), 96.7% / 85% (partition),
                                    96.7% / 100% (top)      96.7% / 100% (top)
rule reports                        zero at both levels     zero at both levels
integration trial                   pass in 136 s, port     pass in 140 s, port
                                    setup +1.129 ns, hold   setup +0.868 ns, hold
                                    +0.178 ns               +0.088 ns
bench runs, partition / top         111 / 131 s             104 / 100 s
=================================== ======================= =======================

Flat timing covers both levels in every mode at both corners (156 items,
all passing in both builds). Power, IR drop and insertion delay are at the
workload's activity with the kit's nominal extraction rules scaled for the
corners, and the trials' timing rests on the trial's own clock model
(estimates). The derivative's partition is the same as in run 016; its top
changed with the new margin and trunk rule (cells 10,074 to 10,092, setup
+1.114 to +1.093 ns, hold +0.105 to +0.125 ns, overflow 667 to 663 tracks).
Both trials ran with 0 router violations, 0 DRC markers over the kit's 38
tables, 96 of 96 chip nets on their tracks, 227 of 227 pins and 0 shorts.

The derivative's arm
--------------------

The derivative's top misses 52% by about 11,500 um2 of free core. Builds of
commit 5afb1f4's flow (margin 0.15 ns) on the same partition, with the arm as
the only difference, were judged at global routing:

=========== ============= =============================================================
arm         top outline   global routing
=========== ============= =============================================================
28 periods  3,456.96 x    667 tracks over, no gcell edge short of tracks, routed on
(47.04 um)  2,012.64 um
25 periods  3,456.96 x    failed: 4,371 tracks over, 33 gcell edges short, 308 nets
(42.00 um)  2,007.60 um   across the hub's edge for 244 tracks
=========== ============= =============================================================

At 25 periods the top would have held about 52.7%. 27 periods put the last
row on the north edge, which the floorplan script now refuses, and 26
periods projects 52.0%, at the band's edge. The arm stays at 28 periods and
the miss stays listed (floorplan chapter, Derivative of 64 lags).

What failed or went unchecked
-----------------------------

- The derivative's top misses its utilization target: 50.6% against
  54 +/- 2%.
- The variant's top frozen check stays open on its ``tool:`` row with the
  same refusal; ``make twos-top-frozen`` passed.
- Mutants 27, 90, 103 and 105 survive in the released partition's run, 90,
  103 and 105 in the derivative's, and 4 in both tops'. 90 is proved
  harmless from reset (``make survivor-proofs``), the proofs of 27 and 103
  ended undecided, and 105 is caught by the bench's assertion only
  (verification chapter).
- The bench runs took 100 to 131 s, against the 40 s aim.
- The top's global-route overflow rose again, to 2,870 tracks in the
  released top; detailed routing closed with no violation.
- The released top's utilization is 55.9%, 0.1 points inside its band, so a
  change that adds about 330 um2 of cells to the top takes it out.

CI (``.ci/run`` with an empty ``HOME``) passed on commit b0d81a3 in 1,338 s
while the release run shared the machine, and on commit bd842a7, which adds
this run's documents, in 1,074 s (12 steps passed, 0 failed).
