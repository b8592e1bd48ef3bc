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

Top, second run
---------------

The top was rebuilt from commit ae1e6fa on the same build. Its chains now end
on no synchronizer stage, but its rule report failed, so its whole run did not
start::

  clock trunks off Metal4 and Metal5       4
  rule report: FAIL

The four shapes belong to ``clknet_leaf_0_core_clk``, the net to the first
delay buffers in front of the copies' clock pins. One of them
(``clock_delay3798`` at 1,489.92, 937.44 um, beside the west hub edge and the
arm) has its input beside a Metal4 strap, and the router reaches it with a
Metal2 and Metal3 jog of 1.7 um. The hook that moves trunk cells off the
straps found no free site for it within twelve sites. The changed chain end
moved the placement enough to put it there, and the layout of commit 5bb68e4
had no such jog. This is open.

Not run or unchecked
--------------------

``make signoff`` ran once from the clean clone. The second run of the top used
the same build after the fix (``make route-top``, then the top's whole run with
``--record``, the rule reports and ``make checks``), not a second clean clone,
because a whole rerun of both levels would not have finished within the
session.
