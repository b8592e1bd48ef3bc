Run 016: release 1.3, the 64-lag derivative and the findings on release 1.2
===========================================================================

One clean clone with an empty ``build/`` and an empty ``HOME`` ran
``make -k signoff-l64`` and then ``make -k signoff`` (both with
``NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``), then
``make handoff``, the integration trials of both builds and
``make floorplan-check``. ``make signoff-l64`` took 3,740 s and ended with 2,
because the derivative's top misses its utilization target. ``make signoff``
built and signed off both released levels in 2,885 s and then stopped with 2,
because the two's complement variant's bench patch no longer applied to the
bench that reads its cases folder from ``+cases``. The patch was made again
(commit d106247), the clone moved to that commit, and
``make -k signoff-twos`` and the rule report of the variant ran in the same
build. The released design's checks, arm and spare reports, hand-off and
trials ran in the same clone.

The clone started on commit f1f3728. While the derivative's partition was in
its sign-off run, the clone was moved to commit 57d9317, which sets the top
tree's skew bound (0.15 ns) and the third delay buffer at the copies' clock
pins in the top's configuration for both builds. The derivative had been
given exactly these values on make's command line by f1f3728, and its top was
built after the move, so its results are those of 57d9317. The released
design was built wholly on 57d9317. The release commit d106247 differs from
it only in the variant's bench patch and in documents, so it builds the same
layouts.

Results
-------

::

  SIGNOFF PASS ddm_point_l64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top_l64: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ddm_top-twos (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
  twos-top-frozen: PASS, the variant's top DEF is the release's
  checks failed (ddm_top_l64): utilization
  checks failed (ddm_top): flat-timing

Every level of both builds signs off. Of the project's own checks, the
derivative's top fails utilization at 50.5% against 54 +/- 2% (its floorplan
check projects 50.85% on the placed top), and the released design fails flat
timing by 0.013 ns of hold on one scan input and its integration trial by
0.038 ns of hold at the register port (below). Every other check, rule report
and trial passed. The sign-off lines stand in ``runs/signoff-*.txt`` and the
figures in ``runs/signoff.csv``.

Findings on release 1.2
-----------------------

IR drop. The project's IR check read the cell libraries, so the grid solver
drew the timing engine's default-activity power besides the workload's. The
grids of releases 1.1 and 1.2 are the same shape for shape (vias by layer
under every strap and pin, rails reached, no floating strap), and every spare
and tie cell is on both supplies. The check now reads only the LEFs and the
DEF, and a new item holds the current fed at each level to the table's power
within 2%, which fails when a library is read. On release 1.2's layouts the
combined drop falls from 0.335% and 0.474% to 0.060% and 0.063%. The worst
via stack carries 0.045 mA against 2.8 mA (TopVia1) and 1.6 mA (Via4), under
3% of the technology LEF's DC current limits (sign-off ``ir`` current files).

Slew. The top's 0.966 ns came from a net of 1,431 um through 85 vias, which
the flow extracted with a tenth of the kit's via resistance (run 015). The
platform copy now takes the kit's resistances, and the hold ECO repairs
design rules at both levels to margins of 25% on slew and 20% on
capacitance, from the measured ratio of sign-off's slew to the flow's
extraction (at most 1.15 at the top and 1.16 in the partition). The ECO's
slew margin at the top was 35% on the old resistance; 25% on the kit's is
the tighter of the two on long nets.

Clock skew. With the kit's via resistance the released top's tree spread the
top's own flops over 0.61 ns, and the skew through both levels read 0.889 ns
on a build of commit 37ac06e, against 0.7 ns (review finding R45). The top's
tree is now built for 0.15 ns with three delay buffers at each copy's clock
pin.

Survivors. Mutant 90 (``factor_power`` not reset) is proved unable to change
an output from reset (``make survivor-proofs``). The proofs of 27 and 103
ended undecided, so both stay survivors. Mutant 105 is caught by the bench
through the dump's assertion, but the mutation check builds its mutants
without assertions and still lists it. No test was added for the top's
survivor 4 (``setting_enable`` of a copy). Verification chapter, Survivors
of the partition's run.

Released design, before and after
---------------------------------

=================================== ======================= =======================
figure                              run 012 (release 1.2)   run 016 (release 1.3)
=================================== ======================= =======================
combined IR drop, VDD / VSS         0.335% / 0.474%         0.080% / 0.068%
worst slew, top                     0.966 ns                0.819 ns
worst slew, partition               0.760 ns                0.376 ns (0.595 limit)
setup / hold, partition (sign-off)  +1.247 / +0.119 ns      +1.281 / +0.121 ns
setup / hold, top (sign-off)        +1.173 / +0.102 ns      +1.075 / +0.093 ns
flat timing, func setup / hold      +0.928 / +0.091 ns      +0.986 / +0.053 ns
flat timing, shift setup / hold     +2.690 / +0.091 ns      +1.920 / -0.013 ns
insertion, slow / fast              2.959 / 1.248 ns        3.897 / 1.798 ns
skew, slow / fast                   0.487 / 0.162 ns        0.585 / 0.316 ns
utilization, partition / top        53.6% / 55.6%           53.7% / 55.4%
global-route overflow, top          1,878 tracks            2,565 tracks
mutant survivors, partition / top   4 / 1                   4 / 1
=================================== ======================= =======================

Derivative against the released design
--------------------------------------

=================================== ======================= =======================
figure                              ``ddm_point_l64`` /     ``ddm_point`` /
                                    ``ddm_top_l64``         ``ddm_top``
=================================== ======================= =======================
cells, synthesized                  24,905 / 4,927          20,742 / 4,907
cells, routed                       31,281 / 10,074         26,854 / 9,891
cell area, routed                   566,203 / 209,220 um2   489,159 / 207,582 um2
utilization (52%, 54% +/- 2)        51.8% / 50.5%           53.7% / 55.4%
partition outline (1.65, 1.43 mm2)  1,602.24 x 982.80 um,   1,483.68 x 937.44 um,
                                    1.575 mm2               1.391 mm2
top outline (7.25, 6.25 mm2)        3,456.96 x 2,012.64 um, 3,216.96 x 1,921.92 um,
                                    6.958 mm2, 1.718:1      6.183 mm2, 1.674:1
setup / hold, partition             +1.328 / +0.100 ns      +1.281 / +0.121 ns
setup / hold, top                   +1.114 / +0.105 ns      +1.075 / +0.093 ns
flat timing, func setup / hold      +0.980 / +0.059 ns      +0.986 / +0.053 ns
flat timing, shift setup / hold     +2.750 / +0.059 ns      +1.920 / -0.013 ns
insertion, slow / fast (5.1 ns)     3.658 / 1.627 ns        3.897 / 1.798 ns
skew, slow / fast (0.7 ns)          0.497 / 0.196 ns        0.585 / 0.316 ns
combined IR drop (3%)               0.070% / 0.066%         0.080% / 0.068%
power, partition / top              12.73 / 54.00 mW        10.09 / 43.39 mW
worst slew against its limit,       0.811 of 1 /            0.376 of 0.595 /
partition / top                     0.817 of 1 ns           0.819 of 1 ns
global-route overflow, top          667 tracks              2,565 tracks
spares, partition / top             42 / 18 clusters,       41 / 15 clusters,
                                    10,211 / 4,376 um2      9,968 / 3,647 um2
input rate (40.9 Msps)              40.922 Msps             40.922 Msps
mutants, all / control              100% / 85% (partition), 96.7% / 85% (partition),
                                    96.7% / 100% (top)      96.7% / 100% (top)
rule reports                        zero at both levels     zero at both levels
=================================== ======================= =======================

Flat timing covers both levels in every mode at both corners (156 items).
Power, IR drop and insertion delay are at the workload's activity with the
kit's nominal extraction rules scaled for the corners (estimates).

The derivative's partition signs off with the broadcast of the direct sample
to its 64 accumulators: the placement's worst setup slack was +1.31 ns, and
sign-off gives +1.328 ns. Its bench runs every case at 64 lags, and the
design's assertion that the direct sample reaches every lag group two cycles
after the input register holds in all four copies. The hand-off views of the
derivative stand in ``build/l64/handoff/`` under its own names.

Integration trials. ``make integration-trial-l64`` passed in 157 s (0 router
violations, 0 DRC markers over 38 tables, 96 of 96 chip nets on their tracks,
227 of 227 pins, 0 shorts), and ``make integration-trial-fault-l64`` failed on
its obstructed track 599, as it must. The released design's trial failed on
hold at the register port: the chip's register launches ``reg_addr[5]`` at
0.614 ns and the block's view asks for it to stay until 0.668 ns, so the
slack is -0.038 ns (estimate, the trial's own clock model); setup passed at
+1.291 ns, and its fault run failed on its track as it must. Release 1.2's
trial had +0.130 ns there (run 014).

Flat timing of the released design failed two of 156 items: in the shift
mode at the fast corner, ``scan_in[2]`` reaches the first flop of its chain
(``u_timebase.setting_tag[18]``) 0.013 ns too early, against the mean clock
arrival of 1.354 ns that the input counts from and the flop's own of
1.617 ns. Every other item passed (func setup +0.986 ns and hold +0.053 ns).
Both misses come with the top's later and tighter tree, which moved the
port registers' clocks against the means that the port budgets count from;
the top's own sign-off, which counts from its own mean, passed.

What failed or went unchecked
-----------------------------

- The derivative's top misses its utilization target: 50.5% against
  54 +/- 2% (floorplan chapter, Derivative of 64 lags).
- The variant's top frozen check stays open on its ``tool:`` row with the
  same refusal ("frozen.start is the final layout itself"), as sign-off 1.6d
  also gave on release 1.2's build earlier in this session.
  ``make signoff-twos`` took 2,643 s, ``make twos-top-frozen`` passed and the
  variant's rule report is zero.
- Mutants 27, 90, 103 and 105 survive in the released partition's run, 90,
  103 and 105 in the derivative's, and 4 in both tops' (verification
  chapter).
- The bench runs took 121 to 153 s in this run's whole runs, against the
  40 s aim.
- The released design misses flat timing by 0.013 ns (shift hold at
  ``scan_in[2]``) and its integration trial by 0.038 ns (hold at
  ``reg_addr[5]``, estimate). Both are new with this release's clock tree
  and neither is mended here.
- The partition's survivor 90 is proved, but the mutation check still lists
  it, since the check knows nothing of the proof. 27 and 103 have undecided
  proofs, and no test was found for any of the four.
- The released top's overflow at global routing rose to 2,565 tracks from
  1,878 with the kit's via resistance and the new tree. Detailed routing
  closed with no violation.

CI (``.ci/run`` with an empty ``HOME``) passed on the release commit d106247,
12 steps, in 37 minutes while the sign-off runs shared the machine.
