Run 005: make signoff from a clean clone
========================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 5bb68e4 with an empty ``build/``: both levels from
synthesis to GDS with the hold ECO and the views, a whole sign-off run of
each, then the rule reports and the project's checks.

Partition
---------

The partition's whole run ended in ``SIGNOFF PASS`` with 29 checks, the die
area goal among them (``runs/signoff-ddm_point.txt``)::

  PASS  goals        1 of 1 items passed, 0 s
  figures: ... die_area_um2=1.3909e+06 ... cell_area_um2=4.7891e+05 ...
    power_mw=10.131 period_ns=8.695 setup_slack_ns=1.0203 hold_slack_ns=0.083925
  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, first run
--------------

The top's whole run failed two checks of 30 and passed the rest, the die area
goal, levels, DRC, LVS, IR and mutants (29 of 30, 20 of 20) among them::

  FAIL  electrical   17 of 19 items passed, 80 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst input1225/A 1.151 ns (at most 1), rebuffer2393/A 1.115 ns (at most 1)
  FAIL  crossings    12 of 13 items passed, 82 s
        fail synchroniser/u_input_fifo.write_gray: ... stage 2 of 4 (u_input_fifo.u_read_gray_sync.g_bit[3].u_sync.stage[1])
        must feed one flip-flop of its own clock and nothing else, and feeds scan_out[3], u_input_fifo
  SIGNOFF FAIL ddm_top (not signed off): 28 passed; failed: crossings, electrical

The crossing failure is a scan chain that ends on the second stage of the input
FIFO's four-stage pointer synchronizer. The stitch script moves a chain's last
flop when it matches a pattern of synchronizer stages, but it read the
patterns as a Tcl list, which took the backslashes of ``\[`` away and left a
bracket expression that matched no stage at all. With the Hilbert order at the
top, chain 3 happened to end on such a stage. The patterns are now split on
spaces, and the top excludes every synchronizer stage (commit ae1e6fa).

The two slews lie on long nets of the register port: ``reg_wdata[25]`` runs
1.12 mm from its pin at the arm's east mouth to its input buffer, and
``reg_rdata[15]`` is driven through an ``sg13g2_inv_1`` over a long wire. The
flow's repairs, on estimated and then extracted parasitics, saw them under
0.9 ns, while sign-off reads them at its maximum RC. A design-rule repair in the
hold ECO on the extracted parasitics (margin 35%) mended them but moved a
clock leaf net off Metal4 and Metal5 (rule report: 4 trunk shapes), both with
and without the clock nets held, so it was taken out again.

Top, second and later runs
--------------------------

The top was rebuilt on the same build three more times, the partition's
build and whole run kept (its files untouched), each with ``make route-top``
and then the top's whole run with ``--record``.

From commit ae1e6fa the chains ended on no synchronizer stage, but the rule
report failed on ``clknet_leaf_0_core_clk``, the net to the first delay
buffers in front of the copies' clock pins::

  clock trunks off Metal4 and Metal5       4

One of those buffers (``clock_delay3798``, beside the west hub edge at the
arm) had its input beside a Metal4 strap, and the router reached it with a
Metal2 and Metal3 jog of 1.7 um. The hook that moves trunk cells off the straps
found no free site within twelve sites of it. The top now looks 40 sites
either side (commit 38ceea5), and the rule report passed again.

The whole run from commit 38ceea5 passed crossings and failed electrical on
six slews at the slow corner, the worst 1.32 ns on ``rebuffer2425/A``. These are
nets of the register port's outputs that the timing repair buffered with an
``sg13g2_inv_4`` 1.07 mm from an ``sg13g2_inv_1`` at the ``reg_rdata`` pins.
A design-rule repair in the hold ECO on the extracted parasitics (commit
1a9c2d2, margin 35%, clock nets held) inserted 16 buffers and resized 45 cells
but left these nets as they were, and sign-off read them again at its maximum
RC::

  FAIL  electrical   15 of 19 items passed, 155 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer2425/A 1.314 ns (at most 1),
        rebuffer2431/A 1.179 ns (at most 1)

The same run ended LVS in an error, not a failure of the layout::

  ERROR lvs          12 of 13 items passed, 1010 s
        error inside/ddm_point: nothing shows that this macro is clean: give its SPICE
        as netlist, or give its gds and sign that off first

The build from commit ae1e6fa had rebuilt the partition, because a hook that
both levels share had changed, and its GDS is no longer the one that the
partition's whole run of run 005 passed on. The partition's own files were
then left untouched by the later runs, but its whole run was not repeated on
the rebuilt GDS, so the top's LVS and levels checks can't pass on this build.
In that run mutants passed again (29 of 30, 20 of 20), and slack, crossings,
clocks, power, IR, routing, gate-level simulation and coverage passed. Its
macros and DRC checks, and the project's checks on that build, had not
finished when this record was written, so they are unchecked here.

Not run or unchecked
--------------------

``make signoff`` ran once from the clean clone. The later runs of the top used
the same build after each fix (``make route-top``, then the top's whole run
with ``--record``, the rule reports and ``make checks``), not a second clean
clone, because a whole rerun of both levels would not have finished within
the session. The slews of the register port's outputs are open: the next step
is a design-rule repair after the timing repair at global routing, or weak
cells kept out of the output buffering, and neither was tried.
