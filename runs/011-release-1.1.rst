Run 011: release 1.1, make signoff on the release commit 4e720e7
================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12`` ran on a clean clone of the
release commit 4e720e7 with an empty ``build/`` and an empty ``HOME``, without
``--record``, so that the record check compared the run's figures with those
of run 010 in ``runs/signoff.csv``. It took 3,385 s (56 minutes) and exited
with 0. ``make handoff``, ``make integration-trial``,
``make integration-trial-fault`` and ``make floorplan-check`` then ran in the
same clone.

Since run 010 (commit b90de03) only the floorplan check, the documents, the
run records and the reports changed. Both routed DEFs are byte for byte those
of run 010, and every figure that the runs print is the same, except the
bench's wall-clock time.

::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ddm_point: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ddm_top: 31 passed; not applicable: frozen, rebuilt, faults
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

Both rule reports are zero, the top's with its four copies. The floorplan
check passed at both levels on the placed databases (0 of the checks failed
at either level). The integration trial passed in 178 s with the results of
run 010 (0 router violations, 0 DRC markers over 38 tables, 96 of 96 chip
nets, 227 of 227 pins, port paths +1.876 / +0.114 ns, estimate), and the fault
run failed on the obstructed track, as it must.

The bench's runs took 120 s in the top's run and 148 s in the partition's
(99 and 114 s in run 010). The figures of run 010's record stand for this
run. What is open is listed there and in ``signoff/pending``.
