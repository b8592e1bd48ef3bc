Run 013: release 1.2 candidate, make signoff on commit 2f5348b
==============================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 2f5348b with an empty ``build/`` and an empty ``HOME``.
It took 5,831 s (97 minutes) and exited with 0.

Since run 012 (commit 0129b8f) the variant's top frozen check became the
pending row ``ddm_top-twos:frozen`` (reason starting with ``tool:``), and
``make twos-top-frozen`` compares the two top DEFs in its place. No input of
either layout changed: the four routed DEFs (both levels and the variant's)
are byte for byte those of run 012, and every figure of run 012's record came
out the same, except the bench's wall-clock time.

::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ddm_top-twos (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
  twos-top-frozen: PASS, the variant's top DEF is the release's
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

The rule reports of all four layouts were zero, the arm report gave 1,878
tracks over the adjusted capacity (east arm 1,337, hub 525, elsewhere 16),
and the bench check took 105 to 146 s in the four runs.

The commit did not land: CI on the same commit failed in the floorplan check
of the placed partition::

  FAIL utilization: 51.4% of the free core (468732 um2 of cells over 911073 um2), 54.0% once routed at a growth of 1.05, target 52 +/- 2

The check projects the placed design to the routed one by the growth that
the tree, the repairs and the hold buffers bring, and grew the spare cells
with the rest, though they are placed at their final size and held from every
repair. The placed partition, 9,968 um2 of it spares, then projected to
54.02%, against 53.6% measured on the routed database by the utilization
check of this run. Commit 1c0b7e5 grows only the other cells: 53.97% for the
partition and 55.76% for the top on this run's placement, and a growth of
1.06 still fails the partition (54.47%). The growth of those cells from
placed to routed was 1.042 in the partition and 1.095 at the top in this run.

The variant's top frozen check was tried again on this run's build with
``signoff run --only`` and its own ``--out``: the same refusal ("frozen.start
is the final layout itself"). With the release's routed database
``6_final.odb`` as the start, the check stopped in its own reader
("incompatible database schema revision 0.139 > 0.129"). The row stays open.

Run 014 is the release run on commit 1c0b7e5.
