Run 012: make signoff with spare cells and the two's complement ECO
==================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 0129b8f with an empty ``build/`` and an empty ``HOME``:
both levels from synthesis to GDS with the spare cells, the hold ECO and the
views, a whole sign-off run of each, then the two's complement variant (its
sources, its resynthesis, the metal-only ECO on the routed partition, the top
merged round it) and its two whole sign-off runs. It took 5,390 s (90
minutes) and exited with 2, because the variant's top failed its frozen
check. ``make rules-twos arm-report spare-report checks`` and the variant's
flat timing then ran in the same clone.

What changed since run 010
--------------------------

Both levels hold spare cells (commits 1dfd4c6 and 948d8b8, floorplan chapter,
Spare cells), placed before global placement by
``flow/scripts/spare_cells.tcl``. The trunk access keeps two sites from a
spare, since a fixed padded spare and a fixed trunk cell one site apart had
stopped the top's tree step on the padding check in a trial build. The
variant ``twos`` (commits 4867a16 and 5641184) is made on the routed
partition by ``eco/twos/eco.tcl`` and signed off by its own configurations.

Results
-------

::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF FAIL ddm_top-twos (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record
  ERROR frozen       0 of 1 items passed, 3 s
          error run: frozen.start is the final layout itself
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

The variant's change lies wholly inside the partition, so the variant's top
DEF is the release's byte for byte, and the frozen check refuses to compare
a layout with itself. The row ``ddm_top-twos:frozen`` now stands in
``signoff/pending`` with a ``tool:`` reason, and ``make twos-top-frozen``
compares the two DEFs in its place (commit 2f5348b, run 013).

The ECO::

  eco: sample_direct[2] through spare_c38a_xor2_1_1 at 33.8 um
  eco: sample_direct[0] through spare_c38a_xor2_1_0 at 49.9 um
  eco: sample_reflected[2] through spare_c39a_xor2_1_1 at 55.9 um
  eco: sample_reflected[0] through spare_c39a_xor2_1_0 at 63.1 um
  eco: 4 spares used, 16 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

and the partition's frozen check against the release's routed DEF::

  PASS  frozen       5 of 5 items passed
          pass base_layers: 0 changes
          pass netlist: 0 changes
          pass pins: 0 changes
          pass outline: 0 changes
          note: netlist: frozen.except allows 8 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=16

The eight changes are the four spares and the D pins of the four magnitude
bits of the sample input register. The variant's equivalence check passed
against the resynthesised variant (``make synth-twos``), and its gate-level
runs passed in the two's complement code. The same gate-level runs on the
release's partition netlist, with ``-D layout=build/ddm_point/final``, failed
(workload and traffic at record 0 word 4 from every start state, the reset
sweep passing, since it compares no records); that run was made on an
earlier build whose routed partition is byte for byte the one of this run.

Before is run 010 (commit b90de03). Setup is at the slow corner and hold at
the fast one, in ns.

======================================== ===================== =====================
figure                                   run 010               run 012
======================================== ===================== =====================
spare clusters, partition / top          0 / 0                 41 / 15
spare cells, partition / top             0 / 0                 820 / 300
spare area, partition / top (um2)        0 / 0                 9,968 / 3,647
cells, partition / top                   25,772 / 9,493        26,582 / 9,907
cell area, partition / top (um2)         476,278 / 202,710     487,954 / 208,184
utilization, partition / top             52.3% / 54.1%         53.6% / 55.6%
setup / hold, partition sign-off         +1.265 / +0.102       +1.247 / +0.119
setup / hold, top sign-off               +1.107 / +0.111       +1.173 / +0.102
recovery, top sign-off                   +5.913                +5.624
worst slew, top sign-off                 0.790                 0.966 (limit 1)
setup / hold, partition flow             +1.291 / +0.122       +1.263 / +0.127
setup / hold, top flow                   +1.105 / +0.127       +1.201 / +0.123
flat timing, func, setup / hold          +0.953 / +0.079       +0.928 / +0.091
flat timing, shift, setup / hold         +2.588 / +0.061       +2.690 / +0.091
core insertion, slow / fast              3.178 / 1.373         2.959 / 1.248
core skew, slow / fast                   0.535 / 0.231         0.487 / 0.162
late against early, slow / fast          0.891 / 0.397         0.855 / 0.318
combined IR drop, VDD / VSS              0.215% / 0.269%       0.335% / 0.474%
power, partition / top (mW)              10.00 / 42.98         10.15 / 43.54
global-route overflow, top               1,288                 1,878
overflow east arm / hub                  491 / 793             1,337 / 525
arm nets, extracted over estimate        median 1.14,          median 1.18,
                                         worst 2.38            worst 2.48
======================================== ===================== =====================

The variant's figures against the release's, from the same run:

======================================== ===================== =====================
figure                                   release               variant
======================================== ===================== =====================
setup / hold, partition sign-off         +1.247 / +0.119       +1.247 / +0.119
setup / hold, top sign-off               +1.173 / +0.102       +1.173 / +0.102
setup / hold, partition flow             +1.263 / +0.127       +1.263 / +0.127
flat timing, func and shift              as above              the same to 1 ps
setup at the four changed register       +5.40 to +5.48        +5.05 to +5.12
inputs, slow corner (estimate)
power, partition (mW)                    10.15                 10.16
======================================== ===================== =====================

The setup figures of the four register inputs come from OpenSTA on the flow's
own parasitics with the ``func`` constraints read outside sign-off, and are
estimates. Sign-off's hold check passed at every endpoint of the variant, and
its worst hold path is the release's.

Spares by type (``make spare-report``), the same in each cluster:

=========== ========= =========
cell        partition top
=========== ========= =========
sdfrbpq_1   41        15
xor2_1      82        30
xnor2_1     41        15
mux2_1      41        15
a22oi_1     41        15
a21oi_1     41        15
o21ai_1     41        15
nand2_1     82        30
nor2_1      82        30
inv_2       82        30
buf_2       41        15
tielo       205       75
=========== ========= =========

Pictures: ``runs/ddm_point_route.png``, ``runs/ddm_top_route.png`` and
``runs/ddm_top_congestion.png`` from this build.

What failed or went unchecked
-----------------------------

- The variant's top failed the frozen check, which can't compare an unchanged
  layout with itself (``tool:`` row, ``make twos-top-frozen`` in its place).
- Global routing of the top leaves 1,878 tracks over the adjusted capacity.
  A build with no spare at the top gave 2,901 (east arm 1,219, west arm 688),
  and builds with 7 and 14 top clusters gave 2,422 and 3,204, so the rise
  since run 010 follows the changed partition views and the placement's
  spread more than the spares themselves. Detailed routing closes with no
  violation.
- The top's worst slew is 0.966 ns against 1 ns, at
  ``u_record_fifo.g_skid[3].entry[1]`` at the arm's east end.
- The combined IR drop rose to 0.335% and 0.474%, in the partition's share;
  the cause was not looked into.
- Nine to eleven readout cells in the readout column beside the record SRAM
  stand 180 to 272 um from a spare, two record output registers about 650 um,
  and the register port (on ``reg_clk``) up to 668 um (floorplan chapter,
  Spare cells).
- The bench check took 101 to 159 s in the four whole runs, against the 40 s
  aim (``bench_seconds``).
