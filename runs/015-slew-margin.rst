Run 015: the top's worst slew and the design-rule margins
=========================================================

Release 1.2 signed off the top with a worst slew of 0.966 ns against the 1 ns
limit at the slow corner (run 014), up from 0.790 ns in release 1.1 (run 010).
Sign-off names the load pin, ``u_record_fifo.g_skid[3].entry[1]$_DFF_PP0_/D``,
and the net is the one that drives it.

Cause
-----

The net carries bit 1 of the record FIFO's read register
(``u_record_fifo.data``), which stands beside the record SRAM's outputs at
x = 1,712 um, to the four skid entries and the output multiplexer at x = 2,688
to 2,706 um. The resize stage drove all 1,273 um of it (half perimeter) from
one ``sg13g2_inv_4`` beside the register, with a placement estimate of
0.640 ns, under the 0.7 ns that the top's 30% margin aims at. The router took
it along the east arm in 1,431 um (Metal3 521, Metal5 492, Metal2 216, Metal4
202 um) through 85 vias, 62 of them on Via3 and Via4.

::

  parasitics                             resistance  wire cap   slew
  placement estimate (resize stage)      --          0.222 pF   0.640 ns
  global routes                          --          0.224 pF   0.436 ns
  flow's extraction, 2 ohm per via       0.80 kohm   0.326 pF   0.593 ns
  flow's extraction, 20 ohm per via      2.33 kohm   0.326 pF   0.863 ns
  sign-off, maximum RC                   2.34 kohm   0.363 pF   0.966 ns

The platform's RC script sets every via at 2 ohm per cut against the kit's
20, and the flow's extraction takes its via resistance from there. The hold
ECO's design-rule repair (margin 35%, so 0.65 ns) read 0.593 ns and left the
net alone. With the kit's resistance the same extraction reads 0.863 ns. On
release 1.2's top, the twelve nets that sign-off read at 1.4 to 1.6 times the
flow's extraction carry 54 to 99 vias, and the next worst slews at sign-off
were 0.778 ns (``rec_data[6]`` register input, an ``sg13g2_buf_1`` on
0.120 pF), 0.762 ns (a ``sg13g2_buf_4`` on 1.31 mm with 86 vias) and 0.761 ns
(``u_spine2.cfg_tag[3]``, 62 vias). The partition's worst against its own
limit was ``u_map_ram0`` pin ``A_DIN[40]`` at 0.369 of 0.595 ns, and 0.760 ns
on a cell input (a ``captured[18]`` scan input). Its nets are short, and
sign-off read them at most 1.17 times the flow's extraction.

Release 1.1's top was built again from commit 4e720e7 in a scratch clone
(``make route-top NUM_CORES=4``), and sign-off's electrical and timing groups
gave run 010's figures on it (worst slew 0.790 ns, setup +1.107, hold
+0.111). There the same bit ran in two legs, an ``sg13g2_inv_2`` beside the
register and an ``sg13g2_inv_4`` at x = 2,183 um, of 568 and 752 um with 16
and 22 vias, which sign-off read at 0.467 and 0.370 ns. The skid entries stood
at x = 2,844 to 2,871 um.

The spares changed little near the net. The top's one cluster at the arm's
east end (20 cells in two rows, x = 3,072 to 3,103 um) stands among the record
output registers, 370 um east of the skid entries, and the net does not pass
it. The skid entries' median moved west from 2,771 to 2,724 um and the driver
kept its size. What changed is the resize stage's split of the net, on a
placement that the spares and the changed partition views had moved, and the
router's jogs in an east arm whose overflow rose from 491 to 1,337 tracks
(run 012). The flow could see neither, since its vias had a tenth of their
resistance.

Fix
---

- Commit 19cf8e5: the project's copy of the platform takes the resistance
  per cut of each via layer from the kit's technology LEF (20 ohm on Via1 to
  Via4, 4 and 2.2 ohm on TopVia1 and TopVia2).
- Commit b05f434: the hold ECO repairs design rules on the extracted
  parasitics at both levels, to ``ECO_SLEW_MARGIN = 25`` and
  ``ECO_CAP_MARGIN = 20`` in each level's configuration. The top keeps its
  30% margin before routing, and the partition none.

The margins are derived in the floorplan chapter (Design-rule margins): with
the kit's via resistance, sign-off read slews at 1.10 times the flow's
extraction (median) and at most 1.15 (top) and 1.16 (partition), so a net left
at 0.75 ns reads at most 0.88 ns at sign-off.

The build
---------

``make route-point`` and ``make route-top`` ran with ``NUM_CORES=4`` on
commit b05f434 (106 s and 168 s), and a second time gave the same routed DEFs
byte for byte. Sign-off's electrical and timing groups were run on each level
(``signoff run signoff/ddm_top.toml --only electrical,timing -j 4``, and the
same for ``ddm_point``). The top's ECO found one net over 0.75 ns in the flow's
extraction, ``net1370`` from ``u_reg_port.reg_rdata[27]`` to its output buffer
(478 um, 0.788 ns), and split it with an ``sg13g2_buf_1``. The partition's
found none. The data bit of the cause runs in two legs again on this build,
read at 0.659 and 0.378 ns by sign-off.

The new partition views changed the top's synthesis, and the via resistance
changed the timing-driven placement at both levels, so these layouts differ
from release 1.2 throughout. To see the fix on the release's own layout, the
release's routed top was extracted again with the kit's via resistance and
only the new ECO was run on it (``make top-from FROM=eco``, on release 1.2's
partition). It split the net into three legs (0.537, 0.478 and 0.552 ns at
sign-off) and repaired 18 nets with 5 buffers and 14 resized cells.

Sign-off's figures, slow corner for slews and setup, fast for hold, in ns:

========================================== ================== ================== ==================
figure                                     release 1.2        commit b05f434     release 1.2 top,
                                           (run 014)                             new ECO
========================================== ================== ================== ==================
top, worst slew                            0.966              0.830              0.824
top, setup / hold                          +1.173 / +0.102    +1.085 / +0.094    +1.181 / +0.104
partition, worst slew on a cell input      0.760              0.747              as release 1.2
partition, worst against its limit         0.369 of 0.595     0.376 of 0.595     as release 1.2
partition, setup / hold                    +1.247 / +0.119    +1.281 / +0.121    as release 1.2
sign-off over flow's extraction, largest,  1.63 / 1.17        1.15 / 1.16        --
top / partition
cells, partition / top                     26,582 / 9,907     26,854 / 9,898     26,582 / 9,944
cell area, partition / top (um2)           487,954 / 208,184  489,159 / 207,783  487,954 / 208,533
global-route overflow, top                 1,878              2,528              1,878
========================================== ================== ================== ==================

The release's figures come from the same two groups run again on its layouts,
and agree with run 014. The top's worst pins after the change are
``rebuffer1980/A`` (commit b05f434) and ``_04449_/B`` (release 1.2 with the new
ECO). Detailed routing left no violation on any of the three tops.

The ratios of sign-off's slews to the flow's come from OpenSTA in the router,
reading each build's routed database with the flow's parasitics and with
sign-off's, outside any sign-off check.

What failed or went unchecked
-----------------------------

- Only the electrical and timing groups of sign-off ran. The whole sign-off,
  the rule, arm and spare reports, the floorplan check, the IR drop and the
  project's other checks were not run on these layouts.
- The top's overflow at global routing rose from 1,878 to 2,528 tracks on
  commit b05f434, with the changed placement.
- The top's hold at sign-off fell from +0.102 to +0.094 ns, under the 0.1 ns
  that the flow's hold repair aims at.
- The estimates before routing still read slews up to 2.3 times under
  sign-off's. The margin holds only where the ECO can repair a net, and not
  on a net driven from a partition's or SRAM's pin.
- The release 1.1 top was built in a scratch clone, outside a recorded run.
