Run 009: routing along the arm, three attempts judged at global routing
========================================================================

Global routing of run 007's top left 4,223 tracks over the adjusted capacity,
and 4,356 after the wire-length repair, 3,443 of them in the east arm
(``make arm-report`` on run 007's layouts). Detailed routing closed the arm by
detours: 515 nets run 300 um or more along an arm, and sign-off extracted a
median of 1.17 and up to 2.61 times the wire capacitance that the global
routes estimated for them. The arm of 40.32 um has 125 horizontal tracks
after the layer adjustments (Metal3 0.25, Metal5 0.15), and 121 to 146 routed
nets crossed cuts across the east arm. The derivation is in the floorplan
chapter (Routing along the arm).

Each build below is the flow of the named commit with the change on top, from
the placed partition's views onward, judged at global routing with the
congestion report and the placement read before any detailed routing. The
layer adjustments are run 007's throughout. Overflow is in tracks over the
adjusted capacity after the stage's last repair; "arm" is the east arm's
horizontal share and "hub" the hub's vertical share.

Attempt 1: a taller arm against a narrower hub
----------------------------------------------

The arm moves in 1.68 um steps and the hub only in strap-pitch steps, so the
candidates are few. Each was placed and globally routed on the flow of commit
257d151.

================================== ========= ====== ====== ============= ==========================
outline                            overflow  arm    hub    top (routed)  note
================================== ========= ====== ====== ============= ==========================
run 007: hub 260.64, arm 40.32     4,356     3,443  414    54.5%
hub 260.64, arm 43.68              2,187     1,810  176    52.9% (est.)  not routed
hub 255.84, arm 47.04              1,456     880    448    52.3%         P 72.48 um, routed, DRC 0
hub 254.88, arm 48.72              1,101     698    293    52.2%         partition 1,507.68 x 922.32
hub 249.60, arm 47.04              1,305     729    522    53.7%         P 75.36 um, SRAMs 2.40 um
                                                                         from the copies, DRC 0
================================== ========= ====== ====== ============= ==========================

Two steps of 1.68 um halved the overflow, and four took two thirds off it. The
narrower hubs added vertical overflow at the steering SRAM's north end. Only
the last outline keeps the top near 54% with the partition's outline
unchanged, and it became commit 4d0c4b4. A reading of it against the
requirements found that its readout column held 11.04 um of rows, less than a
scan flop, so the 32 record capture registers were placed up to 797 um from
their SRAM pins (design review R31). Commit b90de03 gives the top's SRAMs a
6 um pin halo and cuts the rows 2.40 um from the copies, which leaves 19.03 um
of rows beside the readout SRAM.

Attempt 2: regions for the arm's own stages
-------------------------------------------

The records' skid and output registers were held in an inclusive region at
the hub's end of the east arm and the register port's registers at the east
mouth, sized to their cells at the placement density, on the outline of hub
255.84 um and arm 47.04 um. The placer kept every other cell out of the
regions and drew the stages' own gates outside them: global routing failed
with 16,499 tracks of overflow, and with 7,791 when each region also took the
gates that feed its registers. The horizontal wire length at detailed
placement rose from 0.51 to 0.96 m. The attempt was dropped.

Attempt 3: a lower density in the east arm
------------------------------------------

A partial placement blockage held the east arm to at most 30, 38 or 45% of
cells, on the outline of hub 249.60 um and arm 47.04 um. The east arm's
overflow fell to 0 to 5 tracks, but its cells moved into the hub, whose
vertical overflow rose to 2,039 to 4,710 tracks, and the global-routing
stage's repair then stopped with 14,021 to 17,202 tracks over. The attempt was
dropped.

With the reset trees
--------------------

The planned reset trees (commit 418fbd4) changed the placement of both
levels. On the outline of attempt 1 they raised the overflow to 2,298 tracks
(1,226 in the east arm, 1,033 vertical in the hub). Sign-off's timing group,
run alone on the top, then decided the wire-length repair:

========================================= ========= ========= ============ ========
build                                     setup     hold      worst slew   repair
========================================= ========= ========= ============ ========
attempt 1's outline, no repair            +0.893    +0.094    0.865 ns     --
the same with reset trees, repair         +0.650    +0.097    0.754 ns     95
the same, no repair                       +0.727    +0.100    0.748 ns     --
commit b90de03, no repair                 +1.107    +0.111    0.790 ns     --
========================================= ========= ========= ============ ========

Without the repair no slew came near the 1 ns limit, so commit 4d0c4b4 turns it
off (``GRT_REPAIR_DESIGN = 0``); it inserted 326 buffers in run 007 and 252 on
attempt 1's outline. The build of commit b90de03 left 1,288 tracks of
overflow (488 in the east arm, 705 vertical in the hub), placed the capture
registers at x = 1,712 to 1,714 um beside their pins, and routed with no
violation. Its top is at 54.1%.

What was not cleared
--------------------

No attempt cleared the overflow within the utilization band. The east arm's
demand at the hub's end is set by the 114 east pins, and 158 routed nets
crossed there on attempt 1's outline, against 147 tracks after adjustment;
detailed routing closes on the tracks that the adjustments hold back. The
overflow stands in ``signoff/pending`` (``arm_overflow``), and the final
figures are those of run 010.
