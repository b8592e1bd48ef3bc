Floorplan, power grid and clock tree
====================================

The top level ``ddm_top`` is a rectangle of 1.62:1, against a target of
1.7:1, that holds four copies of the partition ``ddm_point`` in two rows. The
north row (``u_point0``, ``u_point1``) is placed upright (R0) and the south row
(``u_point2``, ``u_point3``) mirrored about the x axis (MX), so that the pin
edge of every copy faces the east-west spine between the rows. The spine
holds the top's own logic, with the input FIFO beside the sample bus pins at
its west end, the readout SRAM, the readout and the register port beside the
other pins at its east end, and the steering SRAM in the middle. A plain
vertical channel of 17.76 um separates the west and east copies of each row.

All sizes are derived by ``flow/scripts/floorplan.py`` from the synthesized
netlists in every run, so they follow the RTL until it is frozen. The figures
below come from the build of commit bc4099a (``build/ddm_point`` and
``build/ddm_top``) unless another run is named.

Grids
-----

====================== ================================================
item                   value
====================== ================================================
placement site         0.48 um by 3.78 um
tracks, Metal1-Metal5  0.48 um in x and 0.42 um in y, from the die origin
tracks, TopMetal1      2.28 um
reserved Metal5 tracks every fourth, at y = 1.68 k um from the die origin
signal layers          Metal2 to Metal5
supply layers          Metal1, Metal4, Metal5 and TopMetal1
====================== ================================================

A cell row is nine Metal5 tracks high. TopMetal2 and TopVia2 carry nothing at
either level.

Reserved tracks and the partition height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fourth Metal5 track is kept empty for the chip's own routes by a routing
blockage as wide as a Metal5 wire (0.20 um) across the whole die. The period is
4 x 0.42 = 1.68 um, and the phase is 0, so the tracks lie at y = 1.68 k at both
levels.

A copy placed upright at origin Y keeps its tracks on the top's when Y is a
multiple of 1.68 um. A copy mirrored about the x axis at origin Y with height H
takes a partition track at y = p + 1.68 k to Y + H - p - 1.68 k, which is one of
the top's tracks p + 1.68 j for every k only if Y + H - 2p is a multiple of
1.68 um. With the phase p = 0, Y and H must both be multiples of 1.68 um. H must
also be a whole number of rows, so it is a multiple of the least common
multiple of 1.68 um and 3.78 um, which is 15.12 um. A height of 223 rows
(842.94 um), for example, would put the mirrored copies' tracks 0.42 um, one
Metal5 track, off the top's. Every partition origin therefore lies on the
1.68 um period and the partition height is rounded to 15.12 um.

Partition
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's width comes from the top's aspect ratio and its height from
the area that the routed cells need at 52%.

================================== ============== =====================================================
quantity                           value          derivation
================================== ============== =====================================================
cells, synthesized                 20,742         4,334 of them flip-flops
cell area, synthesized             367,583 um2
cell area with scan flip-flops     430,492 um2    each flip-flop replaced by its scan twin
routed cell area, estimate         473,541 um2    x 1.10 (``POINT_GROWTH`` in ``flow/flow.mk``)
free core area at 52%              910,656 um2
SRAM area                          459,645 um2    2 x 784.48 x 191.34 + 2 x 416.64 x 191.34
core area                          1,370,300 um2  free area plus SRAMs
die width                          1,645.44 um    top at 1.7:1 with the spine at its floor, on the site
die height                         846.72 um      56 x 15.12 um, the nearest to the core area
core inset, x and y                4.80, 3.78 um
utilization, estimate              51.9%          473,541 um2 over the 913,087 um2 of free core
placed utilization                 50.3%          458,933 um2 of cells, ``3_place.def``
routed utilization                 51.8%          473,270 um2 of cells without fill, ``6_final.def``
================================== ============== =====================================================

The growth factor is the routed cell area over that of the scan netlist, since
the clock tree, the timing repairs and the hold buffers add their cells after
placement. In this build the placed cells are 1.066 times the scan netlist's
area and the routed cells 1.099 times. The earlier outline of 1,622.40 x
831.60 um, sized with the placed growth of 1.05, placed at 52.5% and routed at
54.5%, outside the band of the floorplan check (Design checks, Results).

The width W solves (2W + c) / (2H + S) = 1.7, where H is the height that the
core area gives at that width, c is 20 um (the middle of the allowed channel)
and S is the spine floor of 257.04 um (see the top below). The solution is
W = 1,645.41 um, which rounds up to 1,645.44 um on the site, and there
H = 845.23 um, which rounds to 846.72 um. W must be at least the map SRAM pair
with the core inset and side halos, 1,590.56 um. The top builds a taller spine
than S (347.76 um), so it comes out at 1.621:1 instead of 1.7:1.

SRAMs
~~~~~

================ ===================================== ===== ================== ===============
instance         macro                                 place lower left (um)    pins face
================ ===================================== ===== ================== ===============
``u_map_ram0``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   R0    4.80, 650.16       south, the core
``u_map_ram1``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   R0    855.84, 650.16     south, the core
``u_dump_ram0``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``   MX    4.80, 5.04         north, the core
``u_dump_ram1``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``   MX    1,224.00, 5.04     north, the core
================ ===================================== ===== ================== ===============

The map pair lies against the core's north edge, away from the spine, and the
dump pair at the two ends of the spine edge. The SRAMs' pins are all on one long
edge, which faces the core. Their y origins lie on the 1.68 um period, so that
their own grids keep the die's Metal5 phase. The 66.56 um between the map
SRAMs holds logic. The correlator's flops fill the middle band, and those of the
Doppler stage and map accumulator settle between it and the map SRAMs.

Each SRAM has a halo of 12 um on its pin side and 6 um on the others. The halo
is written as the instance's halo and as a hard placement blockage, and the rows
are cut 6 um around each SRAM.

The SRAMs' clock-to-output at the slow corner is 5.0 to 7.0 ns, so every
register whose D input is an SRAM output must sit at the pins. After global
placement each one is moved to the row just beyond the pin-side halo, under its
own pin, and the buffers that timing-driven placement put on its net are taken
out. Left to the placer, map capture registers ended up to 620 um from their
pins with 0.41 ns of slack in an earlier build. In this build the 182 capture
registers are moved and lie within 47 um of their pins (pin to cell centre, x
plus y).

Pins
~~~~

All signal pins lie on the south edge, the spine edge, between the dump SRAMs
and their side halos. They are on Metal4, at least two tracks apart. Distances
are from the partition's west corner.

=============================== ================== =========================================
ports                           x (um)             reason
=============================== ================== =========================================
``smp_*``, ``str_*``, ``cfg_*`` 427.68 to 812.64   fed from the spine's west and middle
``core_clk``                    822.72, fixed      the middle, facing the branch point
``core_rst_n``                  827.52, fixed      beside the clock, to halve the reset tree
``map_*``, ``scan_*``,          832.80 to 1,217.76 read out toward the spine's east end
``test_mode``
=============================== ================== =========================================

The ranges run from the dump SRAMs' side halos to 10 um short of the clock
pin, and the middle is the midpoint between the halos.

Top
---

Top outline
~~~~~~~~~~~

========================= ========================================= =================
quantity                  derivation                                value
========================= ========================================= =================
channel                   W + c a whole number of strap pitches     17.76 um
width                     2 x 1,645.44 + 17.76                      3,308.64 um
spine                     readout SRAM and its two channels         347.76 um
height                    2 x 846.72 + 347.76                       2,041.20 um
aspect ratio                                                        1.621
========================= ========================================= =================

The channel is chosen between 10 and 30 um so that the partition width plus the
channel is a whole number of TopMetal1 strap pitches near 75.6 um, with the
pitch a multiple of 0.08 um. Here 1,645.44 + 17.76 = 22 x 75.60 um, so the
east copies see the same strap phase as the west ones.

The spine is the tallest of three heights, rounded up to a whole number of
15.12 um stacks so that the north copies' origin stays on the rows and on the
reserved-track period.

=================== ============ ====================================================================
height              value        derivation
=================== ============ ====================================================================
area                174.83 um    196,939 um2 of placed cells (estimate, x 1.2) at 54% plus the SRAMs,
                                 less the two channels between the copies, over the width
floor               257.04 um    readout SRAM (219.77 um), 6 um halo and a 30 um pin channel, on the
                                 1.68 um period
routed floor        345.77 um    readout SRAM with a 48 um channel above and a 78 um channel below
spine               347.76 um    23 x 15.12 um
=================== ============ ====================================================================

The readout SRAM lies under the pins of the east copies (x from 2,090.88 to
2,880.96 um), so it must leave room on both sides for the routes to them. The
north channel carries the routes to the north copy's pins. The wider south
channel carries those to the south copy's pins and also holds the SRAM's own
pins, its capture registers and their hold buffers behind the 10 um pin-side
halo. With the SRAM's origin rounded down to the 1.68 um period, the channels
come out at 49.03 um above and 78.96 um below it. The floor alone is still
what the partition's width is solved against.

A halo over the whole pin channel sent the capture registers 430 to 770 um
away in an earlier build, and the read path kept only 0.11 ns. In this build
the channel is open, the 96 capture registers of both top SRAMs are moved to
their pins and lie within 33 um of them, and the read path keeps 1.20 ns.

================ =================================== ===== =================== ==================
instance         cell                                place lower left (um)     pins face
================ =================================== ===== =================== ==================
``u_point0``     ``ddm_point``                       R0    0, 1,194.48         south, the spine
``u_point1``     ``ddm_point``                       R0    1,663.20, 1,194.48  south, the spine
``u_point2``     ``ddm_point``                       MX    0, 0                north, the spine
``u_point3``     ``ddm_point``                       MX    1,663.20, 0         north, the spine
``u_steer_ram``  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` R0    1,261.92, 1,026.48  south, spine logic
``u_rec_ram``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` R0    2,502.72, 925.68    south, south channel
================ =================================== ===== =================== ==================

The readout SRAM ends 120.43 um short of the east edge, which leaves a column
for the record and register logic beside their pins. The steering SRAM faces
no copy's pins. It is centred between the end of the west copies' pin range
(1,217.76 um) and the start of the east copies' (2,090.88 um), which puts it on
the die's centre line with 44.16 um clear of each range, and it keeps the same
48 um north channel as the readout SRAM. Its pins face the 179.76 um of spine
logic below it.

The sample bus pins (``samp_*``) lie on the west edge and all others on the east
edge, each within the spine (y from 848.40 to 1,192.80 um), on Metal3.

Utilization
~~~~~~~~~~~

The top's placed cells cover 187,763 um2 of 936,857 um2 of free core, 20.0%
against the target of 54%. The routed floor that the readout SRAM sets leaves
about 0.94 mm2 free whatever the top's logic, so 54% needs about 0.51 mm2 of
placed cells, 2.7 times what the top has. This is the case of finding R13 of
the design review, and the arrangement or the top's share of the logic must be
settled before the RTL is frozen. Until then the floorplan check fails the top
on utilization.

Power grid
----------

================ ========================= ======== ===================== =================================================
layer            shape                     width    pitch, one net        place
================ ========================= ======== ===================== =================================================
Metal1           rails along the rows      0.44 um  3.78 um               the cell rows
Metal4           vertical straps           1.20 um  P; P/4 at the top     under the TopMetal1 straps, VSS half a pitch on
Metal5           horizontal straps         0.96 um  30.24 um              VDD centres at 7.56 + 30.24 k um, VSS 15.12 um up
TopMetal1        vertical straps, pins     2.20 um  P = 75.60 um          VDD centres at 10.02 + k P um, VSS P/2 on
================ ========================= ======== ===================== =================================================

Vias join Metal1 to Metal4 at every rail crossing, and Metal4 to Metal5 and
Metal5 to TopMetal1 where the straps cross. The first VDD strap lies 10.02 um
from the partition's west edge, the offset that spreads the straps of both nets
evenly over its width. The partition holds 44 straps, 37.80 um apart, and the
last one lies 10.02 um from the east edge, so no rail at either edge runs more
than 43.02 um to a strap of its net. With the straps at P/4 and 3P/4 instead,
the VSS rails at the east edge ran 64 um in an earlier build and the estimated
drop on VSS reached 1.94%. TopMetal1 offsets count from each level's own
origin, and the partition origins lie on the pitch P (the east copies at
22 P), so the top's straps and the partitions' straps share one set of
positions.

Metal5 straps
~~~~~~~~~~~~~

A wire of the chip on a reserved track is 0.20 um wide. A supply strap wider than
0.39 um that runs beside it needs 0.24 um of space, so its edges must stay
0.34 um from the track centre on either side. The free band between two reserved
tracks therefore allows a strap of at most 1.68 - 2 x 0.34 = 1.00 um, centred
0.84 um above a reserved track. The straps are 0.96 um wide, which leaves
0.02 um on each side and still lands a TopVia1, which needs 0.62 um of Metal5.
Their centres, 7.56 + 15.12 j um, are all 0.84 um above a reserved track.

Rails and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

A rail at y = 3.78 n um lies 0.42 x (9n mod 4) um above a reserved track: on it
for n = 4m, one track above it for 4m + 1, in the middle of the free band for
4m + 2 and one track below the next for 4m + 3. A via stack needs at least
0.62 um of Metal5 centred on its rail, so only one rail in four could take one.
No rail therefore has a via to Metal5. Every rail climbs to the Metal4 straps,
which run upright to the Metal5 straps in the free bands. This is the jog on
Metal4 to a landing in the free band that finding R5 of the design review asks
for, applied to every rail. The grid step stops the run if any supply shape
touches a reserved track, and stops it if a supply net is in more than one
piece.

SRAM grids
~~~~~~~~~~

Each SRAM has a grid of its own with Metal5 straps at the same die-relative
positions as the core's. They cross its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above. The grid's
halo is 2 um, inside the placement halo, so that the core's Metal4 straps reach
every rail that the cut rows leave beside a macro.

Straps over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid stops at each partition, so a full-height TopMetal1 strap of the
top is laid over each supply strap of every copy, at the same place and width.
These straps join the partitions to the spine's straps and are supply pins of
the top, on which the chip's TopMetal2 lands. The partition's only shapes on
TopMetal1 are its supply pins, so its abstract carries no TopMetal1
obstruction. The top's channels are narrower than half the pitch, so its
Metal4 straps repeat every P/4 (18.90 um), with VSS 9.45 um after VDD.

With the current pitch the P/4 pattern does not give the rows of a channel
both nets. Between x = 1,645.44 and 1,663.20 um it has a VDD strap at
1,654.32 um, while its VSS straps fall at 1,644.87 and 1,663.77 um, on the
copies' edges. In this build the grid builder adds straps of its own in both
channels (Metal4 VSS at 1,652.16 um, TopMetal1 VDD at 1,652.18 um and VSS at
1,656.74 um), and those give the channel rows VSS. Every supply shape of the
top is connected after the grid step.

The drop limit is shared as 2.0% inside a partition and 1.0% at the top. An
estimate on the placed partition of an earlier build (1,622.40 x 831.60 um),
with the typical library, the flow's default activity (42 mW) and every
TopMetal1 strap as a feed, gave a worst static drop of 0.83% on VDD and 0.90%
on VSS. The drop and the current limits of the routed levels are given in
Design checks (Combined static IR drop).

Clock tree
----------

``core_clk`` enters on the top's east edge inside the spine. Each copy's clock
pin sits at the middle of its spine edge, 822.72 um from its west corner, so the
four pins lie at x = 822.72 um and 2,485.92 um on the two edges of the spine,
and the branch point midway between them is the die centre (1,654.32 um,
1,020.60 um). That point lies 5.88 um below the steering SRAM, inside its
10 um pin-side halo. The partition's tree reaches its four SRAMs and all its
flops. ``samp_clk`` and ``reg_clk`` enter at the west and east ends of the
spine.

The tree is built after placement at both levels. Every clock net from the
root to the last buffer level, the nets to the copies' clock pins included,
is a trunk and is routed on Metal4 and Metal5 only. Each SRAM clock pin, and at
the top each copy's ``core_clk``, gets one ``sg13g2_buf_2`` in front of it,
because the tree clocks those pins early against the level's flops. The
partition's tree is built for a skew of 0.2 ns. The insertion delay (at most
5.1 ns to every flop and SRAM through both levels) and the skew (0.7 ns) are
given in Design checks (Core clock latency).

Manufacturability rules
-----------------------

The rules are applied at build time to a run-time copy of the platform
(``flow/scripts/platform.py``) and by the flow's hooks.

==================================== ============================================================ ======================================
rule                                 implementation                                               status
==================================== ============================================================ ======================================
clock trunks on Metal4 and Metal5    layer restriction of the trunk nets at the clock tree,       counted by the rule report
                                     listed again before routing
one site of padding                  ``set_placement_padding`` by master before every placement,  26 masters, no short gap among
                                     resize, tree and route step; every core cell with five or    15,014 padded neighbours at the
                                     more signal pins or a setup check (flops, latches, clock     two placed levels
                                     gates), listed from the libraries
one Metal5 track in four empty       blockages on every track at y = 1.68 k um after the grid,    held by the floorplan check
                                     supply straps only in the free bands
TopMetal2 belongs to the chip        grid up to TopMetal1, signals up to Metal5                   held by the floorplan check
==================================== ============================================================ ======================================

Scan chains
-----------

The flow replaces every flip-flop by its scan twin after the floorplan and before
the grid, and stitches the chains after a first global placement. Each clock
gets one chain, and each further chain goes to the clock whose chains are
longest. The clocks are stitched one after another in the order in which the
constraints create them (``core_clk``, ``samp_clk``, ``reg_clk``), so the chain
numbers follow that order, which the shift constraints rely on. Within a clock
the flops are cut into strips of equal count, and each chain runs as a
serpentine over bands of two rows in its strip. The first stage of a
synchronizer never ends a chain, because the last other flop of the strip is
moved to the end instead. The repair gives ``scan_en`` a buffer tree.

============ ======== ======================================= ========================
level        chains   flops a chain                           ports
============ ======== ======================================= ========================
partition    8        541 (chains 0 and 4) or 542             ``scan_in[7:0]``, ``scan_out[7:0]``
                      (``core_clk``)
top          6        496, 497, 497 (``core_clk``), 273, 274  bits 0 to 5; bits 6 to 37
                      (``samp_clk``), 82 (``reg_clk``)        pass to the partitions
============ ======== ======================================= ========================

Flow
----

The flow runs the stock flow with the project's settings in
``flow/point/config.mk`` and ``flow/top/config.mk`` and the hooks in
``flow/scripts``. The partition is placed and routed first, and the top is
placed with the partition as a block, through the LEF and timing views of the
routed partition (``build/ddm_point/final``). The views are written one corner
a session and without the driving cell on the inputs. ``make abstract-point``
writes the same views from the placed partition (``build/ddm_point/abstract``)
for a top that must be placed before the partition is routed.

============================== ===========================================================
target                         action
============================== ===========================================================
``make place-point``           synthesis if needed, floorplan to detailed placement, slow
                               corner report, DEF and picture of the partition
``make place-top``             the same for the top, with the routed partition's views
``make pictures``              pictures of both placed levels
``make floorplan-check``       the floorplan check on every placed level
``make point-stage STAGE=..``  one stage of the partition again from the saved databases
``make top-stage STAGE=..``    the same for the top
============================== ===========================================================

In the build of commit bc4099a, on 8 threads, the run from the floorplan to
the placed DEF took about 25 s for each level.

Floorplan check
~~~~~~~~~~~~~~~

``flow/scripts/check_floorplan.py`` reads a placed or routed DEF with the
run's ``floorplan.json`` and the level's ``config.mk``, and fails on any of
these:

* utilization more than 2 points from 52% (partition) or 54% (top),
* an SRAM without a halo, with its widest halo away from its pins, or without a
  placement blockage over the halo,
* an SRAM whose pins face away from the logic, or a partition SRAM off the
  core's north or south edge,
* at the top, a partition height that is not a multiple of 15.12 um, an
  origin off the 1.68 um period, a north copy not R0 or a south copy not MX,
  a channel wider than 30 um, or an outline more than 5% from 1.7:1,
* a signal pin off its edge or range, or ``core_clk`` off the middle,
* a flop without scan, a chain that does not run from ``scan_in[i]`` to
  ``scan_out[i]``, a scan flop in no chain, a chain count other than 8 or 6,
  or a partition chain port of the top that does not reach its copy,
* a signal layer, pin or supply shape on TopMetal2 or TopVia2,
* a reserved Metal5 track without a blockage across the die, or a supply or
  signal wire on one.

A copy of the placed partition DEF of an earlier build with ``u_map_ram0``
turned to MX and three reserved-track blockages deleted failed three checks
(keep-outs, macro orientation and reserved tracks) and exited with 1. A missing
or cut-short DEF fails with a message naming the file.

Rule report
~~~~~~~~~~~

``flow/scripts/rule_report.py`` counts the violations of the manufacturability
rules on a routed DEF, and ``make rules-point`` and ``make rules-top`` write
them to ``rule_report.txt`` beside the level's final files. At the top each
of the four partition copies is read from the partition's routed DEF and
moved to its place and orientation, so that its shapes are counted against
the top's reserved tracks too. Every count must be zero.

============================== ==============================================================
count                          what is counted
============================== ==============================================================
clock trunks off Metal4/5      wire of a clock net from the root to the last buffer level on
                               another layer, more than 1.5 um from a pin of the net
padded cells closer than a     a cell with five or more signal pins, or a flop or clock gate,
site                           less than one site from its neighbour in the row
reserved Metal5 tracks         a shape on Metal5 that touches one of the tracks at
                               y = 1.68 k um (every fourth Metal5 track)
TopMetal2 or TopVia2           any shape on those layers
============================== ==============================================================

The report exits with 1 when any count is above zero or when a file can't be
read. Three altered copies of the routed partition DEF of an earlier build
(1,622.40 x 831.60 um) were each seen to fail: one with a trunk segment moved
to Metal3 and another to TopMetal2 (counts 2 and 1), one with a Metal5 signal
wire moved onto a reserved track (count 1), and one with a scan flop placed
against another (count 3).

Placed results
--------------

Both levels are timed at the slow corner (1.08 V, 125 C) with 5% OCV, 0.26 ns
of setup uncertainty, ideal clocks and placement parasitics, in the placement
report of each level (``place_report.log`` and ``timing_paths.rpt`` beside
``3_place.def``). The top is timed with the timing view of the routed
partition, but its own wires are still estimates.

=========== ================================ =========== ========= ========= =====================================================
level       cells                            utilization WNS       TNS       worst path
=========== ================================ =========== ========= ========= =====================================================
partition   24,454 and 4 SRAMs               50.3%       +0.37 ns  0         ``core_rst_n`` to the map capture registers' resets
top         8,059, 2 SRAMs and 4 partitions  20.0%       +1.20 ns  0         ``u_rec_ram`` read to ``u_record_fifo``
=========== ================================ =========== ========= ========= =====================================================

The partition's worst path is the reset's recovery check at
``u_map.gen_map[0].captured[0]``. Of the period, 4.5 ns lie outside the port
and 3.33 ns go to a chain of 16 buffers, which leaves 0.37 ns before the clock
tree. The worst register path, in the Doppler stage's multiplier
(``factor_a[0]`` to ``held_low[29]``), keeps 1.23 ns, and the SRAM read paths
keep 1.25 ns (``u_map_ram0``) and 1.27 ns (``u_dump_ram0``).

The top's worst path is the readout SRAM's read into its capture register
``u_record_fifo.data[31]``, with 6.91 ns of clock to output and 1.20 ns of
slack. The path from the ``test_mode`` port through the core reset
synchronizer's bypass to each copy's ``core_rst_n`` is bounded at 8 ns and is
not among the report's 20 worst of its group. An OpenROAD estimate on the
placed DEF with the same libraries and constraints gives it 3.25 ns. The
routed partition's view asks 1.30 ns of setup at ``core_rst_n``, which leaves
6.70 ns, and the top spends 3.46 ns. The partition pins have a reset branch of
their own (hook ``partition_inputs.tcl``). In an earlier build, buffered for
fanout alone, they sat behind some 25 buffers and the path from
``core_rst_n`` missed by 0.63 ns.
