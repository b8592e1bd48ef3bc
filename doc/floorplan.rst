Floorplan, power grid and clock tree
====================================

The top level ``ddm_top`` is a rectangle of 3,216.96 x 1,921.92 um (1.674:1,
6.183 mm2) that holds four copies of the partition ``ddm_point`` around a
cross of top logic. A north-south hub column of 249.60 um runs through the
middle of the die and holds the top's logic and both top SRAMs, turned so that
they stand along the column. The copies stand on either side of it, turned so
that the pin edge of every copy faces the hub: ``u_point0`` north-west (R0),
``u_point1`` north-east (MY), ``u_point2`` south-west (MX) and ``u_point3``
south-east (R180). An east-west arm of 47.04 um separates the north copies from
the south ones. The arm is part of the top's core and holds top logic, with the
input FIFO's write side beside the sample bus pins at its west mouth and the
register port beside the other pins at its east mouth. It is not a plain
channel. The placer spreads the rest of the top's logic over the arm and the
hub as timing and wire length pull it.

All sizes are derived by ``flow/scripts/floorplan.py`` from the synthesized
netlists in every run. Figures name the run that measured them (runs folder).

Grids
-----

====================== ================================================
item                   value
====================== ================================================
placement site         0.48 um by 3.78 um
tracks, Metal1-Metal5  0.48 um in x and 0.42 um in y, from the die origin
tracks, TopMetal1      2.28 um
reserved Metal5 tracks every fourth, at y = 1.68 k um from the die origin
signal layers          Metal2 to Metal5 in the partition, Metal2 to
                       TopMetal1 at the top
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

A copy placed upright (R0) or mirrored about the y axis (MY) at origin Y keeps
its tracks on the top's when Y is a multiple of 1.68 um, because both leave y
unchanged. A copy mirrored about the x axis (MX) or turned through 180 degrees
(R180) at origin Y with height H takes a partition track at y = 1.68 k to
Y + H - 1.68 k, which is one of the top's tracks only if Y + H is a multiple of
1.68 um. Y and H must therefore both be multiples of 1.68 um. H must also be a
whole number of rows, so it is a multiple of 15.12 um, the least common
multiple of 1.68 um and 3.78 um. The partition height is 62 x 15.12 =
937.44 um (558 x 1.68 um), the south copies stand at Y = 0, and the arm of
28 x 1.68 = 47.04 um puts the north copies at Y = 984.48 um (586 x 1.68 um).
The rule report counts the shapes of all four copies, read from the
partition's routed database and moved to their places, against the top's
reserved tracks.

Candidates
----------

The outline follows from four limits: the top's utilization of 54 +/- 2%, the
die area of at most 6.25 mm2, the aspect ratio of 1.7:1 within 5%, and the
horizontal tracks that the arm must give the signals between the east mouth
and the hub (Routing along the arm). The four copies take 5.56 mm2, the two
top SRAMs 0.244 mm2 and the top's routed cells about 0.20 mm2, so 54% leaves
the top only about 0.37 mm2 of free core. A full-width spine, as in the first
arrangement, can be no lower than the readout SRAM with its halos, which
leaves at least 0.79 mm2 free and caps the top near 37%. The hub turns the
spine through 90 degrees and stands both SRAMs along it.

The hub width is set by the TopMetal1 strap pitch P (Hub and strap pitch). The
east copies' origin must lie a whole number of pitches from the west copies',
and P must be a multiple of the 0.48 um site, so near 255 um the hub can only
be 249.60 um (23 x 75.36 um less the partition width), 255.84 um
(24 x 72.48 um less it) or 260.64 um (23 x 75.84 um less it). The arm moves in
steps of 1.68 um, the reserved-track period. Each step gives the arm 4 Metal3
and 3 Metal5 tracks, 5.6 after the global router's layer adjustments, and adds
about 5,400 um2 of free core, 0.8 points of the top's utilization.

With the partition fixed at 1,483.68 x 937.44 um, the hub width w and the arm
height a give these outlines. Utilization is that of the routed cells, by
``make utilization``, where the candidate was routed, and otherwise run 007's
203,790 um2 of cells over the candidate's free core (estimate). The readout
rows are the width of the rows that the turned readout SRAM leaves beside its
pins for its capture registers, which need a padded scan flop of 17.76 um.
Overflow is the global router's, in tracks over the adjusted capacity after
its last repair (runs 007, 009 and 010).

========= ======= =================== ======= ============== ======== ==========
hub (um)  arm     die (um), area      aspect  top            readout  overflow
                                                             rows
========= ======= =================== ======= ============== ======== ==========
260.64    40.32   3,228.00 x 1,915.20 1.685   54.5%          18.63    4,356
                  6.182 mm2
260.64    43.68   3,228.00 x 1,918.56 1.683   52.9% estimate 18.63    2,187
                  6.193 mm2
255.84    47.04   3,223.20 x 1,921.92 1.677   52.3%          13.83    1,456
                  6.195 mm2
249.60    47.04   3,216.96 x 1,921.92 1.674   53.7%          11.04    1,305
                  6.183 mm2
249.60    47.04   3,216.96 x 1,921.92 1.674   54.1%          19.03    1,288
(run 010)         6.183 mm2
========= ======= =================== ======= ============== ======== ==========

A hub of 249.60 um with an arm of 47.04 um gives the arm 16 more tracks on
each horizontal layer than run 007's outline and keeps the top's utilization
near 54%. Its readout column holds a padded scan flop only because three
sizes shrink at the top. Both top SRAMs stand 2.40 um from the west copies
rather than a halo's 6 um, their pin-side halo is 6 um rather than 10 um, and
the rows stop 2.40 um short of the copies' sides rather than 6 um. The gap
beside the SRAMs holds no rows, and the SRAMs' own grids reach 2 um past their
edges. The first build of this outline kept the old halo and row cut, and its
32 record capture registers were placed up to 797 um from their pins (design
review R31).

A taller arm with a hub of 254.88 um takes the partition to another outline
when its height is chosen for the top's aspect ratio: an arm of 48.72 um made
it 1,507.68 x 922.32 um, with 1,101 tracks of overflow at 52.2% (run 009).
The partition's height is therefore held at 62 stacks, and its outline is
unchanged.

Partition
---------

Partition outline
~~~~~~~~~~~~~~~~~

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
die height                         937.44 um      62 x 15.12 um, held (``stacks`` in the
                                                  floorplan script), the height that brought
                                                  the top nearest 1.7:1 with its first hub
                                                  and arm
die width                          1,483.68 um    core area over the core height, on the site
die area                           1.391 mm2      at most 1.43 mm2 (goal ``die_area_um2``)
core inset, x and y                4.80, 3.78 um
utilization, estimate              52.0%
placed utilization                 50.3%          458,717 um2 of cells, ``3_place.def``, run 010
routed utilization                 52.3%          476,278 um2 of cells without fill, ``6_final.def``,
                                                  run 010
================================== ============== =====================================================

SRAMs
~~~~~

The map SRAM pair (784.48 um each) no longer fits side by side across the
width, so each long edge holds one map SRAM at its west end and one dump SRAM
beside it. The south-east corner, 255 um wide, is left to the pins and the
front end, and the partition's data flow runs from its hub edge (front end,
correlator) toward its far edge (Doppler stage, map accumulator).

================ ===================================== ===== ================== ===============
instance         macro                                 place lower left (um)    pins face
================ ===================================== ===== ================== ===============
``u_map_ram0``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   R0    4.80, 740.88       south, the core
``u_map_ram1``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   MX    4.80, 5.04         north, the core
``u_dump_ram0``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``   R0    801.60, 740.88     south, the core
``u_dump_ram1``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``   MX    801.60, 5.04       north, the core
================ ===================================== ===== ================== ===============

The SRAMs stay upright, so their Metal4 supply pins cross the Metal5 straps.
Their y origins lie on the 1.68 um period, so that their own grids keep the
die's Metal5 phase. Each SRAM has a halo of 12 um on its pin side and 6 um on
the others, written as the instance's halo and as a hard placement blockage.

The SRAMs' clock-to-output at the slow corner is 5.0 to 7.0 ns, so every
register whose D input is an SRAM output is moved after global placement just
beyond the pin-side halo, beside its own pin, and the buffers that
timing-driven placement put on its net are taken out. In run 010, 192
capture registers are moved in the partition and 89 at the top.

Pins
~~~~

All signal pins lie on the east edge, the hub edge, at its south end beside the
arm. They are on Metal3, at least one track apart. Distances are from the
partition's south-east corner.

=============================== ================== =========================================
ports                           y (um)             reason
=============================== ================== =========================================
``core_clk``                    3.36, fixed        nearest the arm, so that the four copies'
                                                   clock pins stand around the branch point
``core_rst_n``                  5.04, fixed        beside the clock
all others (254)                8.40 to 142.80     320 tracks for 254 pins, placed by the pin
                                                   placer
=============================== ================== =========================================

The range ends where the mirrored south copies' pins would reach the steering
SRAM's halo in the hub (784.48 + 6 + 4 um from the die's south edge), since
every pin must face the hub's free centre. Two tracks apart, the 256 pins
would need 215 um and 86 of the south copies' pins would face the steering
SRAM.

Top
---

Hub and strap pitch
~~~~~~~~~~~~~~~~~~~

The east copies are mirrored about the y axis. Their TopMetal1 straps keep the
die's phase and their nets only if two conditions hold. Each copy holds an even
number of half pitches between its outer straps, so that the first and last
straps are both VDD and the mirror maps VDD onto VDD. The partition width plus
the hub is a whole number of pitches, so that the east copies' origin lies on
the pitch. The pitch is a multiple of the site, so that the east copies' origin
also lies on the site grid.

========================= ========================================= =================
quantity                  derivation                                value
========================= ========================================= =================
strap pitch P             multiple of 0.48 um near 75.6 um with the   75.36 um
                          hub nearest 250 um
hub                       23 P - 1,483.68                           249.60 um
first strap               (1,483.68 - 19 P) / 2                     25.92 um
straps in a copy          20 VDD, 19 VSS, the last 25.92 um from     39
                          the east edge
width                     2 x 1,483.68 + 249.60                     3,216.96 um
arm                       28 x 1.68 um                              47.04 um
height                    2 x 937.44 + 47.04                        1,921.92 um
aspect ratio                                                        1.674
die area                  at most 6.25 mm2 (goal ``die_area_um2``)  6.183 mm2
========================= ========================================= =================

Utilization
~~~~~~~~~~~

The core is the die less its bottom row (3.78 um), so that no rail of the
hub's lowest row reaches past the die's south edge. The free core is the core
less the four copies and the two SRAMs, and holds the hub and the arm. Rows are
cut 6 um above and below every macro and copy and 2.40 um beside them, so only
304,044 um2 of it carries rows (the arm has nine), and the routed cells cover
67% of the rows' area. In run 010 the top's cells cover 186,586 um2 placed
(49.8%) and 202,710 um2 of 9,493 cells routed, 54.1% against 54 +/- 2%
(run 007, on the outline of hub 260.64 um and arm 40.32 um: 203,790 um2 of
10,006 cells, 54.5%).

Instances
~~~~~~~~~

================ =================================== ===== =================== ==================
instance         cell                                place lower left (um)     pins face
================ =================================== ===== =================== ==================
``u_point0``     ``ddm_point``                       R0    0, 984.48           east, the hub
``u_point1``     ``ddm_point``                       MY    1,733.28, 984.48    west, the hub
``u_point2``     ``ddm_point``                       MX    0, 0                east, the hub
``u_point3``     ``ddm_point``                       R180  1,733.28, 0         west, the hub
``u_steer_ram``  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` R90   1,486.08, 0         east, the steering column
``u_rec_ram``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` R90   1,486.08, 1,234.80  east, the readout column
================ =================================== ===== =================== ==================

Both SRAMs are turned (their LEFs allow R90) and stand against the hub's west
side, 2.40 um from the west copies, the steering SRAM at the south end (0 to
784.48 um) and the readout SRAM at the north end (1,234.80 to 1,920.29 um).
Their pins run along the whole long edge, which faces east into a column of
118.4 um beside the steering SRAM and 17.4 um beside the readout SRAM,
measured from the SRAM to the copies. At the top the pin-side halo is 6 um and
the rows stop 2.40 um short of the copies' sides, so the readout column holds
19.03 um of rows for its capture registers. The
hub's centre, from 790.48 to 1,228.80 um, faces the copies' pins and holds
most of the top's logic.

Pins
~~~~

The sample bus pins (``samp_*``) lie at the arm's west mouth on Metal3, two
tracks apart, and the scan pins (``scan_*``, ``test_mode``) at the hub's south
end on Metal4, two tracks apart, in the steering column. Every other pin lies
at the arm's east mouth, one pin a free track on Metal3 and Metal5. Metal5 loses
every fourth track to the chip and three tracks under each of the grid's Metal5
straps.

============= ============= ============================ ======== ===========
mouth or end  span (um)     free places                  pins     layers
============= ============= ============================ ======== ===========
arm, west     938.28-983.64 55 on Metal3 at two tracks   35       Metal3
arm, east     938.28-983.64 109 on Metal3, 73 on Metal5  114      68 Metal3,
                                                                  46 Metal5
hub, south    1,616.16-     122 on Metal4 at two tracks  78       Metal4
              1,732.32
============= ============= ============================ ======== ===========

Routing along the arm
~~~~~~~~~~~~~~~~~~~~~

Every signal between the east mouth and the hub runs along the east arm,
because the copies fill Metal2 to Metal5 on either side and TopMetal1 runs
upright. The arm's horizontal layers are Metal3 and Metal5. The global router
derates Metal3 by 0.25 and Metal5 by 0.15, which keeps room for the pin access
of the cells in the arm and for the router's detours.

================================== ================ ================
horizontal tracks                  arm of 40.32 um  arm of 47.04 um
================================== ================ ================
Metal3                             96               112
Metal5                             96               112
Metal5, reserved for the chip      24               28
Metal5, under three supply straps  9                9
free                               159              187
after the layer adjustments        125              147
================================== ================ ================

The demand at the hub's end of the east arm is set by the pins, since every
east pin's signal must reach the hub whatever the stages in the arm do with
it. The clock trunks of the gated registers that the placer puts in the arm
come on top, because the trunk rule keeps them on Metal4 and Metal5.

======================================================== =========
signals past the hub's end of the east arm               tracks
======================================================== =========
register port (``reg_req``, ``reg_we``, ``reg_addr``,    75
``reg_wdata``, ``reg_ack``, ``reg_rdata``)
records (``rec_valid``, ``rec_ready``, ``rec_last``,     35
``rec_data``)
clocks and resets (``core_clk``, ``core_rst_n``,         4
``reg_clk``, ``reg_rst_n``)
gated clock trunks of the records and the register port  about 15
total                                                    about 130
======================================================== =========

A net that runs the whole arm needs a repeater about every 600 um to stay
well inside the slew limit, so each of the 114 needs two, about 230 cells of
7 to 15 um2 in the arm's rows. Repeaters stand in series on their nets and add
no track to a cut across the arm, but the cells that the placer puts there
add their own local wires. In run 007 the placer covered 40% of the east arm
with cells, and 121 to 146 routed nets crossed cuts across the east arm
(``make arm-report``) against 125 tracks after adjustment. Global routing then
left 3,443 tracks over the adjusted capacity in the east arm and 4,356 in all,
and the router closed the arm by detours.

The arm of 47.04 um gives 147 tracks after adjustment. That is not enough for
the measured demand either: on the new outline 158 routed nets crossed the
east arm beside the hub (design review R32), and in run 010 121 to 142
crossed the east arm's cuts. Three changes were tried at global routing
(run 009): the taller arm
against the narrower hub, regions that held the records' output stage and the
register port at the two ends of the east arm, and a lower placement density
in the east arm. Only the first lowered the overflow. The regions kept other
cells out of their area and drew the stages' own logic outside them (16,499
tracks of overflow), and a density of at most 30 to 45% in the east arm
cleared it but moved its cells into the hub, whose vertical overflow rose to
2,039 to 4,710 tracks. With the taller arm, global routing of run 010 leaves
1,288 tracks over the adjusted capacity (491 in the east arm and 793 in the
hub, most of them vertical at the steering SRAM's north end), against 4,223
in run 007, and detailed routing closes with no violation. The overflow is
not cleared, since no arm height within the utilization band gives the east
arm a margin over its demand, so the router still closes the arm on the
tracks that the layer adjustments hold back. It stands in
``signoff/pending``. The nets that run 300 um or more along an arm (400 in
run 010, 515 in run 007) were extracted at a median of 1.14 times their
global-route estimate and at most 2.38 times (1.17 and 2.61 in run 007).

Signals at the top route on TopMetal1 as well, because the readout column is
too narrow for the readout SRAM's own buses on Metal2 and Metal4.

Power grid
----------

================ ========================= ======== ===================== =================================================
layer            shape                     width    pitch, one net        place
================ ========================= ======== ===================== =================================================
Metal1           rails along the rows      0.44 um  3.78 um               the cell rows
Metal4           vertical straps           1.20 um  P; P/4 at the top     VDD under the TopMetal1 VDD straps, VSS half a pitch on
Metal5           horizontal straps         0.96 um  30.24 um              VDD centres at 7.56 + 30.24 k um, VSS 15.12 um up
TopMetal1        vertical straps, pins     2.20 um  P = 75.36 um          VDD centres at 25.92 + k P um, VSS P/2 on
================ ========================= ======== ===================== =================================================

Vias join Metal1 to Metal4 at every rail crossing, and Metal4 to Metal5 and
Metal5 to TopMetal1 where the straps cross. TopMetal1 offsets count from each
level's own origin. The west copies' origins lie at x = 0 and the east copies'
at 23 P, so with the even count of half pitches the top's straps and all four
copies' straps share one set of positions and nets. The top's Metal4 straps
repeat every P/4 (18.84 um) so that every row of the hub and arm reaches both
nets.

Metal5 straps
~~~~~~~~~~~~~

A wire of the chip on a reserved track is 0.20 um wide. A supply strap wider
than 0.39 um beside it needs 0.24 um of space, so its edges must stay 0.34 um
from the track centre on either side. The free band between two reserved tracks
therefore allows a strap of at most 1.68 - 2 x 0.34 = 1.00 um, centred 0.84 um
above a reserved track. The straps are 0.96 um wide and their centres,
7.56 + 15.12 j um, all lie 0.84 um above a reserved track.

Rails and reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

A rail at y = 3.78 n um lies 0.42 x (9n mod 4) um above a reserved track, so
only one rail in four could take a via stack to Metal5. No rail therefore has a
via to Metal5. Every rail climbs to the Metal4 straps, which run upright to the
Metal5 straps in the free bands. The grid step stops the run if any supply
shape touches a reserved track, and if a supply net is in more than one piece.

SRAM grids
~~~~~~~~~~

Each SRAM has a grid of its own with a halo of 2 um. An upright SRAM's Metal5
straps lie at the same die-relative positions as the core's and cross its
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``).

Turned, an SRAM's Metal4 supply stripes run along the Metal5 straps, and for
origins on the 1.68 um period only a few of them would overlap a strap of their
own net. The grid script therefore reads every Metal4 supply stripe of each
turned SRAM from its LEF, moves it to the die, and lays one Metal5 strap of the
stripe's net along it, centred 0.84 um above the lowest reserved track that
leaves the whole strap inside the stripe. The stripes are 2.81 um or 4.42 um
wide, so the free band always fits. The readout SRAM has 80 stripes and the
steering SRAM 136, and each gets its strap, which crosses the TopMetal1 straps
above the SRAM. The grid step stops the run when a stripe has no room for a
strap or ends without a via to it. A copy of the grid script that left out the
strap of one readout SRAM stripe stopped the grid step of this build with that
message (FLW-0953, the VDD stripe at 1,814.61 um).

Straps over the partitions and rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid stops at each partition, so a full-height TopMetal1 strap of the
top is laid over each supply strap of every copy, at the place and width that
the copy's orientation gives it. These straps join the partitions to the arm's
straps and are supply pins of the top, on which the chip's TopMetal2 lands. The
partition's only shapes on TopMetal1 are its supply pins, so its abstract
carries no TopMetal1 obstruction.

A row cut short by macros takes its supply only from TopMetal1 straps that
cross it, because its Metal5 straps end at the macros beside it. The grid
script queries every row and, where the regular pitch gives a row only one net,
adds a TopMetal1 strap of the other net over the row, as far from the regular
straps as the row allows. At the top that is one VDD strap at x = 1,729.78 um
over the readout column, where the regular straps give VSS at 1,721.52 um and
VDD only over the SRAM (run 010). Without such a strap
the grid builder added a strap of its own, which touched a reserved track at
the die's north edge.

The drop limit is shared as 2.0% inside a partition and 1.0% at the top. The
drop and the current limits of the routed levels are given in Design checks
(Combined static IR drop).

Clock tree
----------

``core_clk`` enters at the arm's east mouth (3,216.96, 938.28 um). Each copy's
clock pin lies 3.36 um from the arm on its hub edge, so the four pins stand at
x = 1,483.68 and 1,733.28 um and y = 934.08 and 987.84 um, and the branch point
midway between them is the hub's centre on the arm (1,608.48, 960.96 um). The
root runs 1,608 um along the arm to the branch point, 125 um across and 27 um
up or down to each clock pin, and inside a copy up to about 1,480 + 930 um to
its far corner, about
4.2 mm in all. The partition's tree reaches its four SRAMs and all its flops.
``samp_clk`` enters at the arm's west mouth and ``reg_clk`` at its east mouth.

The tree is built after placement at both levels. Every clock net from the
root to the last buffer level, the nets to the copies' clock pins included,
is a trunk and is routed on Metal4 and Metal5 only. Each SRAM clock pin gets one
``sg13g2_buf_2`` in front of it, and at the top each copy's ``core_clk``
three, because the tree clocks those pins early against the level's flops.
With one buffer the copies' flops came 0.69 ns before the top's latest flop at
the slow corner, with two 0.50 ns. Once the flow took the kit's via
resistance (run 015), the top's tree, built for a skew of 0.2 ns, spread the
top's own flops over 0.61 ns, and the skew through both levels read 0.889 ns.
The top's tree is now built for 0.15 ns with the third buffer, which gave
0.585 ns (``make clock-latency`` on commit 57d9317). The
partition's tree is built for a skew of 0.2 ns. The insertion delay (at most
5.1 ns to every flop and SRAM through both levels) and the skew (0.7 ns) are
given in Design checks (Core clock latency).

Reset distribution
~~~~~~~~~~~~~~~~~~

Every asynchronous reset is distributed by a planned buffer tree, built before
the resize stage by ``flow/scripts/reset_tree.tcl`` at both levels. The roots
are listed in ``RESET_TREE_ROOTS``: in the partition the input port
``core_rst_n``, since the partition has no synchronizer of its own, and at the
top the output mux of each of ``u_core_reset_sync``, ``u_samp_reset_sync`` and
``u_reg_reset_sync``, which the last stage ``stage[1]`` drives. The loads are
found from the root through the buffers that timing-driven placement put on
the net, and those buffers are taken out. The loads are cut into clusters of
at most 8 (the kit's fanout limit) by halving the set across the longer side
of its box, each half keeping its share of clusters, and a buffer is placed at
the centre of each cluster, moved to the nearest row when the centre falls on
a macro or a partition. The buffers are clustered again, level by level, until
at most 8 remain, and these are driven by one root buffer. The root buffer
stands beside the port in the partition, so that the top sees one buffer input
on the pin. At the top it stands at the centre of the level below, and both
stage flops, the tie cell and the mux of the synchronizer are moved beside it.
The four partition pins of the core reset have a branch buffer of their own
on the root buffer. A load more than 600 um (Manhattan) from its driver is
reached through repeaters of the driver's cell, the same bound as
``GRT_MAX_WIRE_LENGTH``. The tree's nets and buffers are held
(``set_dont_touch``), so the later repairs leave them alone, and the antenna
hook lifts the hold while it connects its diode to the branch.

======================= ======= ============ ======= ======== =========
reset                   loads   partition    levels  buffers  depth
                                pins
======================= ======= ============ ======= ======== =========
``core_rst_n``          4,334   --           5       625      7
(partition)
``u_core_reset_sync``   1,490   4            4       221      5
``u_samp_reset_sync``   34      --           2       6        2
``u_reg_reset_sync``    81      --           3       14       3
======================= ======= ============ ======= ======== =========

Loads are flop reset pins, except two ``D`` pins at the top's core reset and
one each at the sample and register resets, which are the inputs of the other
domains' reset synchronizers. Levels count the root buffer, and buffers count
repeaters too. Depth is the number of buffers from the root to the farthest
load, root buffer and repeaters included. The partition's pin lies in its
south-east corner, 2,390 um (Manhattan) from the far corner, so its far
buffers are reached through repeaters. Counts are from run 010.

The cell of each level follows from its load at the slow corner, where the
limit is 1 ns of slew. Every level is held to half of that, 0.5 ns, at the far
end of its longest wire. Wire lengths are the star lengths (buffer to each load)
of the clusters on the sink positions of run 007, at the flow's 0.173 fF/um,
and slews are read from the kit's slow tables at 0.3 ns input slew.

=================== ================= ==================== ============== ========== ==========
level               cell              pins driven          wire           load       slew
=================== ================= ==================== ============== ========== ==========
1                   ``sg13g2_buf_4``  8 reset pins, 38 fF  160 to 430 um  66 to      0.13 to
                                                                          113 fF     0.20 ns
2                   ``sg13g2_buf_8``  8 level 1 inputs,    460 to 660 um  107 to     0.11 to
                                      28 fF                               143 fF     0.14 ns
3, 4, root, branch  ``sg13g2_buf_16`` 8 level 2 inputs,    up to          up to      0.17 ns
and repeaters                         64 fF, or 5 level 3  1,700 um       0.37 pF
above level 2                         inputs, 80 fF
=================== ================= ==================== ============== ========== ==========

The wires are the partition's, from its mean cluster to its widest. The top's
clusters are sparser, and their far loads are reached through repeaters. An
``sg13g2_buf_2`` at level 1 would reach 0.37 ns on the widest clusters, and an
``sg13g2_buf_4`` at level 2 0.25 ns. The wire adds its own ramp: 600 um at the
arm's extracted 3.4 ohm and 0.29 fF per um (run 007) is 2.0 kohm and 0.17 pF, a
time constant of 0.35 ns, which adds about 0.32 ns at the far end (0.9 RC),
so a load at the bound sees at most about 0.5 ns with the driver's own slew.
At the flow's estimate of 2.07 ohm/um the same run adds 0.12 ns.

The reset check (Design checks, Reset trees) gave these figures, in ns, on the
flat design in the ``func`` mode with the flow's own parasitics. Before is the
layout of run 007 (commit 8939758), after that of run 010. The four copies
differ by at most 0.33 ns in recovery before and 0.03 ns after, and the worst
copy is shown. The worst slew in any tree in run 010 is 0.189 ns (the top's
core reset, slow corner).

Each pair gives the figure before and after the change.

===================== ====== ============ =============== ============= ==============
reset                 corner depth        recovery        removal       arrival spread
===================== ====== ============ =============== ============= ==============
``u_core_reset_sync`` slow   18 / 5       1.008 / 6.188   2.407 / 1.237 4.514 / 0.398
``u_core_reset_sync`` fast   18 / 5       5.363 / 7.441   0.950 / 0.463 1.867 / 0.221
``u_samp_reset_sync`` slow   1 / 2        22.291 / 22.944 1.362 / 0.860 0.029 / 0.020
``u_samp_reset_sync`` fast   1 / 2        23.409 / 23.673 0.516 / 0.309 0.014 / 0.009
``u_reg_reset_sync``  slow   11 / 3       35.522 / 38.307 0.971 / 0.924 2.675 / 0.021
``u_reg_reset_sync``  fast   11 / 3       37.998 / 39.152 0.353 / 0.339 1.120 / 0.010
partition, worst copy slow   20 / 7       2.093 / 5.356   3.351 / 1.826 1.565 / 0.280
partition, worst copy fast   20 / 7       5.769 / 7.118   1.334 / 0.710 0.673 / 0.135
===================== ====== ============ =============== ============= ==============

Removal slack falls because the shorter trees deliver the reset earlier, and
it stays above 0.3 ns everywhere. The partition's recovery in its own final
report, against the 4.5 ns that its constraints leave outside, rose from
+1.092 to +2.249 ns (run 010), so 2.2 ns of the 3.9 ns left to its tree is
spare. In sign-off's runs of run 010 the worst recovery slack is +2.169 ns in
the partition and +5.913 ns at the top, both at the slow corner, where run 007
had +0.839 ns at the top on a record FIFO register behind about twenty
buffers.

Manufacturability rules
-----------------------

The rules are applied at build time to a run-time copy of the platform
(``flow/scripts/platform.py``) and by the flow's hooks.

==================================== ============================================================ ======================================
rule                                 implementation                                               status
==================================== ============================================================ ======================================
clock trunks on Metal4 and Metal5    layer restriction of the trunk nets at the clock tree,       counted by the rule report
                                     listed again before routing
one site of padding                  ``set_placement_padding`` by master before every placement,  counted by the rule report
                                     resize, tree and route step; every core cell with five or
                                     more signal pins or a setup check (flops, latches, clock
                                     gates), listed from the libraries
one Metal5 track in four empty       blockages on every track at y = 1.68 k um after the grid,    held by the floorplan check and
                                     supply straps only in the free bands                         counted by the rule report
TopMetal2 belongs to the chip        grid up to TopMetal1, signals up to Metal5 in the partition  held by the floorplan check and
                                     and up to TopMetal1 at the top                               counted by the rule report
==================================== ============================================================ ======================================

Scan chains
-----------

The flow replaces every flip-flop by its scan twin after the floorplan and
before the grid, and stitches the chains after a first global placement. Each
clock gets one chain, and each further chain goes to the clock whose chains are
longest. The clocks are stitched one after another in the order in which the
constraints create them (``core_clk``, ``samp_clk``, ``reg_clk``), so the chain
numbers follow that order, which the shift constraints rely on. In the
partition the flops of a clock are cut into vertical strips of equal count,
and each chain runs as a serpentine over bands of two rows in its strip. At
the top the strips would run each chain the whole height of the hub and along
the arm, so the flops are taken in the order of a Hilbert curve over the die
and cut into chains of equal count. The first stage of a synchronizer never
ends a chain, because the last other flop of the chain is moved to the end
instead. The repair gives ``scan_en`` a buffer tree.

============ ======== ======================================= ========================
level        chains   flops a chain                           ports
============ ======== ======================================= ========================
partition    8        541 or 542 (``core_clk``)               ``scan_in[7:0]``, ``scan_out[7:0]``
top          6        496 or 497 (``core_clk``), 273 or 274   bits 0 to 5; bits 6 to 37
                      (``samp_clk``), 82 (``reg_clk``)        pass to the partitions
============ ======== ======================================= ========================

Spare cells
-----------

Both levels carry spare cells, so that a change of logic after the masks are
cut can be made in metal alone. ``flow/scripts/spare_cells.tcl`` places them
before global placement, in clusters that each fill two neighbouring rows
near a point of a square grid. The cells of a cluster are named
``spare_cNN``\ ``a_`` or ``b_`` (the row), the master without its prefix and a
count, such as ``spare_c38a_xor2_1_1``. They are fixed in place and marked
do-not-touch, with their tie nets, so that no repair, resize or buffer
removal changes them, and the scan stitch leaves the spare flops out of the
chains. Every input is tied low and every output is left open.

Mix
~~~

The mix covers the changes that the design is most likely to need: the
sample decode and the sign of the product terms and of the rotator (the
exclusive-or gates), the steering load and the register read path (the
multiplexer, the and-or gates), the readout and its CRC (exclusive-or and
and-or gates), enables and polarities (NAND, NOR, inverters), and a
register with reset of the design's own scan type. A buffer serves as a
repeater or as delay for a hold repair.

==================== ========= ======== =========================================
cell                 a cluster inputs   row
==================== ========= ======== =========================================
``sg13g2_sdfrbpq_1`` 1         5        a
``sg13g2_xor2_1``    2         2        a
``sg13g2_xnor2_1``   1         2        a
``sg13g2_mux2_1``    1         3        b
``sg13g2_a22oi_1``   1         4        b
``sg13g2_a21oi_1``   1         3        b
``sg13g2_o21ai_1``   1         3        b
``sg13g2_nand2_1``   2         2        b
``sg13g2_nor2_1``    2         2        b
``sg13g2_inv_2``     2         1        b
``sg13g2_buf_2``     1         1        b
``sg13g2_tielo``     5                  2 in row a, 3 in row b
==================== ========= ======== =========================================

A cluster holds 15 spare gates and flops with 35 inputs and five tie cells,
243.1 um2 and 66.24 um of row in all. Each tie cell drives at most eight
inputs of its own row, the fanout limit of the kit's Liberty. The flop and
``sg13g2_a22oi_1`` keep one free site on each side, as every cell with five
signal pins or a setup check does (rule table above).

Pitch
~~~~~

A spare is used where its logic is, so the distance to the nearest cluster
sets the delay that an ECO adds to a path. A gate taken into a path at a
Manhattan distance d adds its own delay into a wire of d and a pin, and the
driver before it takes another wire of d and the spare's input. The table
gives that added delay at the slow corner from the kit's slow Liberty
(input slew 0.15 ns, a ``sg13g2_buf_1`` driver, 5 fF loads) and the
platform's wire RC of 2.07 ohm/um and 0.173 fF/um. It is an estimate, made by
``make spare-report``.

================ ======== ======== ======== ======== ========
spare            45 um    90 um    135 um   180 um   225 um
================ ======== ======== ======== ======== ========
``xor2_1``       0.322 ns 0.432 ns 0.541 ns 0.649 ns 0.759 ns
``mux2_1``       0.368 ns 0.442 ns 0.511 ns 0.579 ns 0.647 ns
``a21oi_1``      0.282 ns 0.394 ns 0.503 ns 0.612 ns 0.721 ns
``nand2_1``      0.226 ns 0.324 ns 0.416 ns 0.507 ns 0.599 ns
================ ======== ======== ======== ======== ========

A spare may add at most 0.7 ns to a ``core_clk`` path, about half the
partition's worst setup slack at sign-off in run 010 (+1.265 ns) and 8% of
the period. The weakest gate, ``xor2_1``, stays within that up to about
190 um, and a square grid of pitch P leaves no place farther than P from its
nearest point (P/2 in each direction), so the grid pitch is 180 um. Where the
likeliest changes lie, a second grid of 90 um keeps the exclusive-or at
0.43 ns. Points of the two grids that fall within 45 um of each other in both
directions are taken once. A cluster stands in a pair of rows within 45 um of
its point's height, and its centre within 45 um of the point's x, so it can
lie up to 90 um from the point, and a point with no room within that is
dropped. The register port runs on ``reg_clk`` at 40 ns, where a spare
several hundred micrometres away still fits.

Places
~~~~~~

============= =============================================== ============================= ==========
level         coarse grid (180 um)                            fine grid (90 um)             clusters
============= =============================================== ============================= ==========
partition     the whole core (the SRAMs leave the band        the east column's lower 45%   41
              between them and the east column)               (the sample input register,
                                                              the rotator and the steering
                                                              registers)
top           the hub's east part beside both SRAMs, x        the hub's middle, y 0.46 to   15
              1,611 to 1,733 um (the registers, the           0.62 of the core (the
              steering and the readout column)                readout, its CRC and the
                                                              spines), and the east end
                                                              of the arm (the record
                                                              output registers)
============= =============================================== ============================= ==========

Apart from one cluster at its east end, the arm holds no spares. Its
47.04 um carry the partitions' traffic to the hub, and its horizontal tracks
are the top's scarcest (section Routing along the arm).

=========== ======== ====== ========== =========== =================
level       clusters cells  area       share of    utilization with
                                       cell area   the spares
=========== ======== ====== ========== =========== =================
partition   41       820    9,968 um2  2.0%        53.6%
top         15       300    3,647 um2  1.8%        55.6%
=========== ======== ====== ========== =========== =================

``make spare-report`` measures, on each routed level, the distance from
every cell of the units above to the nearest spare of each kind. In run
012 every cell of the sample input register, the rotator and the steering
registers has each kind within 87 um, and the product stage within 186 um.
At the top the registers, the steering and the spines have each kind within
169 um. Two places lie farther: the readout's capture registers in the
readout column beside the record SRAM, where the column is too narrow for a
cluster (9 to 11 of them beyond 180 um, the farthest 272 um), and the
register port in the east arm (on ``reg_clk``, up to 668 um).

Clocking a spare flop
~~~~~~~~~~~~~~~~~~~~~

A spare flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low,
so it is held in reset and never switches, and the tree builder does not see
it. An ECO connects ``CLK`` to a leaf net of the tree that drives fewer than
eight sinks, gated or not as the change needs. In run 012 324 of the 662 of the
partition's leaf nets have room, and the nearest pin of one lies at most
96.5 um from a spare flop (233 of 356 at the top, at most 22.0 um). The new sink
lengthens its leaf by that distance, so hold at the fast corner and the
leaf's slew must be checked again by the sign-off run.

The reset trees are built with eight loads on almost every leaf (14 of 625 of the
partition's leaves have room), so ``RESET_B`` is taken from the cluster's
spare buffer instead: its input joins the nearest reset leaf and one of that
leaf's flops moves onto its output with the spare flop, which keeps every
leaf at eight loads. ``SCE`` stays low, so the flop stays out of the chains,
which keeps the chains and the scan-shift check as they are.

Flow
----

The flow runs the stock flow with the project's settings in
``flow/point/config.mk`` and ``flow/top/config.mk`` and the hooks in
``flow/scripts``. The partition is placed and routed first, and the top is
placed with the partition as a block, through the LEF and timing views of the
routed partition (``build/ddm_point/final``). The views are written one corner
a session and without the driving cell on the inputs.

============================== ===========================================================
target                         action
============================== ===========================================================
``make route-point``           the partition from synthesis to GDS, the hold ECO, its
                               views and the rule report
``make route-top``             the same for the top, on the routed partition's views
``make place-point``,          floorplan to detailed placement, slow corner report, DEF and
``make place-top``             picture of a level
``make floorplan-check``       the floorplan check on every placed level
``make point-stage STAGE=..``  one stage of the partition again from the saved databases
``make top-stage STAGE=..``    the same for the top
============================== ===========================================================

On 8 threads the partition took about 2 minutes from synthesis to its views,
and the top about 5 minutes.

Design-rule margins
~~~~~~~~~~~~~~~~~~~

The constraints limit every slew to 1 ns, and the SRAMs' Liberty limits some
of their inputs to 0.595 ns at the slow corner. Sign-off extracts each routed
level with the kit's rules and via resistance (20 ohm per cut on Via1 to
Via4), and reads its maximum RC as 1.12 times the extracted capacitance. The
flow repairs design rules on three kinds of parasitics, which read slews
differently from sign-off:

========================== ================ ======================= =============================
parasitics                 repair           top: median, p99, max   partition: median, p99, max
========================== ================ ======================= =============================
placement estimates        before and after 1.39, 1.89, 2.06        1.07, 1.48, 1.54
                           the tree
global routes              global routing   1.14, 1.98, 2.18        1.14, 2.17, 2.32
the flow's extraction      hold ECO         1.10, 1.13, 1.15        1.10, 1.15, 1.16
========================== ================ ======================= =============================

Each figure is sign-off's slew over the flow's on the same net, for the nets
that sign-off reads at 0.5 ns or more (top) and 0.4 ns or more (partition)
with the same driver in both, from the build of commit b05f434 (run 015).

The estimates can't see detours, pin access or coupling, so only the
extraction agrees closely enough to carry a margin. The ECO on each level's
extracted parasitics repairs to 25% under every slew limit and 20% under
every capacitance limit (``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN``). A net
that the ECO leaves at 0.75 ns reads at most 0.88 ns at sign-off, 12% under
the limit, and a load at 80% of its capacitance limit stays under it at 1.12
times. The top's repairs before routing aim 30% under the limits
(``SLEW_MARGIN``) to keep the ECO's work small, and the partition's aim at
the limits.

The stock platform's RC script gives each via a tenth of the kit's
resistance (2 ohm per cut on Via1 to Via4). Long nets of the top's arm cross
up to 99 vias, and with those values sign-off read their slews at up to 1.63
times the flow's extraction (run 015). The project's copy of the platform
takes the resistance per cut from the kit's technology LEF instead
(``flow/scripts/platform.py``).

Floorplan check
~~~~~~~~~~~~~~~

``flow/scripts/check_floorplan.py`` reads a placed or routed DEF with the
run's ``floorplan.json`` and the level's ``config.mk``, and fails on any of
these:

* utilization, projected to the routed design by the growth from placed to
  routed cells (1.05 for the partition and 1.10 for the top, from this build,
  ``POINT_ROUTE_GROWTH`` and ``TOP_ROUTE_GROWTH`` in ``flow/flow.mk``), more
  than 2 points from 52% (partition) or 54% (top). The growth applies to the
  cells other than the spares, which are placed at their final size and held
  from every repair. Run 013 measured a growth of 1.042 (partition) and 1.095
  (top) for those cells; the placed partition projects to 53.97% and the top
  to 55.76%, against 53.6% and 55.6% routed (the utilization check of run
  013). Growing the spares too took the partition's projection to 54.02% and
  failed the check on the release's placement,
* an SRAM without a halo, with its widest halo away from its pins, or without a
  placement blockage over the halo,
* an SRAM whose pins face away from the logic, a partition SRAM turned or off
  the core's north or south edge, or a top SRAM outside the hub or not turned,
* at the top, a partition height that is not a multiple of 15.12 um, an
  origin off the 1.68 um period, a copy in the wrong orientation for its
  quarter (R0 north-west, MY north-east, MX south-west, R180 south-east), a gap
  between copies wider than 30 um that top cells cover less than 5% of (a plain
  channel), or an outline more than 5% from 1.7:1,
* a signal pin off its edge or range, ``core_clk`` off its place, two east pins
  on one track, or an east pin on a reserved track,
* a row rail with no via on its Metal1 shape (which the grid may run past the
  row's ends to the nearest strap), a row with no TopMetal1 strap of one of
  the nets over it, or a supply stripe of a turned SRAM with no via to a
  Metal5 strap,
* a flop without scan, a chain that does not run from ``scan_in[i]`` to
  ``scan_out[i]``, a scan flop in no chain, a chain count other than 8 or 6,
  or a partition chain port of the top that does not reach its copy,
* a signal layer, pin or supply shape on TopMetal2 or TopVia2,
* a reserved Metal5 track without a blockage across the die, or a supply or
  signal wire on one.

On run 010's placed top the check first failed on 183 rails of the readout
column, whose ``VSS`` vias stand 0.06 um beyond the rows' ends on the rails'
extensions, and passed once the rails' own shapes were read. A copy of that
DEF with the two ``VSS`` vias of the rail at y = 1,236.06 um deleted failed
the supply check. Two altered copies of the placed top DEF of run 007's
outline failed the supply check
and exited with 1: one with the added VDD strap at x = 1,717.10 um deleted
(183 row and net pairs without a strap) and one with the Metal4-to-Metal5 via
of one readout SRAM stripe deleted. An earlier copy of the placed partition
with ``u_map_ram0`` turned to MX and three reserved-track blockages deleted
failed three checks. A missing or cut-short DEF fails with a message naming
the file.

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
were each seen to fail: one with a trunk segment moved to Metal3 and another
to TopMetal2 (counts 2 and 1), one with a Metal5 signal wire moved onto a
reserved track (count 1), and one with a scan flop placed against another
(count 3). In this build every count is zero at both levels, the top with all
four copies.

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
partition   4 SRAMs                          50.3%       +1.14 ns  0         ``scan_en`` to a map header register
top         2 SRAMs and 4 partitions         49.8%       +1.11 ns  0         ``u_rec_ram`` read to ``u_record_fifo``
=========== ================================ =========== ========= ========= =====================================================

These are the placement reports of run 010. The routed results of both
levels, and the runs that led to this arrangement, are recorded in the runs
folder (runs 004, 009 and 010).

Derivative of 64 lags
---------------------

The derivative ``ddm_top_l64`` keeps the released arrangement: four copies of
``ddm_point_l64`` around the hub column and the arm, the same SRAM rows in the
partition, the same pins and the same grids. Only the copies are larger, and
the top follows from them. The floorplan script derives both outlines from the
derivative's synthesized netlists, with the partition height and growth given
by ``make signoff-l64`` (``L64_STACKS`` and ``L64_GROWTH`` in the Makefile).

Partition outline
~~~~~~~~~~~~~~~~~

================================== ============== =====================================================
quantity                           value          derivation
================================== ============== =====================================================
cells, synthesized                 24,905         5,000 of them flip-flops
cell area, synthesized             432,747 um2
cell area with scan flip-flops     505,323 um2
routed cell area, estimate         568,488 um2    x 1.125, the released 1.10 with 2% for the spares,
                                                  which the released outline left to its margin
free core area at 52%              1,093,247 um2
SRAM area                          459,645 um2    as released
die height                         982.80 um      65 x 15.12 um (585 x 1.68 um)
die width                          1,605.12 um    core area over the core height, on the site
                                                  (1,602.24 um), and 6 sites more for the hub
die area                           1.578 mm2      at most 1.65 mm2 (goal ``die_area_um2``)
================================== ============== =====================================================

The SRAMs keep their order along the data flow. The map SRAMs stand at the
west end of both long edges and the dump SRAMs beside them, at x = 4.80 and
801.60 um, the north pair now at y = 786.24 um. The logic band between the
rows grows by 45.36 um in height and the east column by 118.56 um in width.
The signal pins keep the released reach of 8.40 to 142.80 um from the edge
beside the arm (``pin_end`` in the floorplan script), so that they stand at the
same places relative to the hub, with ``core_clk`` and ``core_rst_n`` at 3.36
and 5.04 um as before. Because the height is a multiple of 1.68 um, the mirrored
south copies keep the reserved Metal5 tracks on the top's period, and the
TopMetal1 straps take the pitch of 77.28 um that the hub rule below gives for
this width.

Top outline
~~~~~~~~~~~

========================= ========================================= =================
quantity                  derivation                                value
========================= ========================================= =================
strap pitch P             multiple of 0.48 um near 75.6 um with the 77.28 um
                          hub nearest 250 um and not over it
hub                       24 P - 1,605.12                           249.60 um
width                     2 x 1,605.12 + 249.60                      3,459.84 um
arm                       26 x 1.68 um                              43.68 um
height                    2 x 982.80 + 43.68                        2,009.28 um
aspect ratio                                                        1.722
die area                  at most 7.25 mm2 (goal ``die_area_um2``)  6.952 mm2
========================= ========================================= =================

The hub can't be narrower than 248.81 um. It holds the turned readout SRAM
(219.77 um), the 2.40 um gap and one site on its west side, the 6 um pin-side
halo and the capture column of 17.76 um on its east side, and the 2.40 um row
gap to the east copies. The floorplan script rejects any narrower hub.

The partition's area gives a width of 1,602.24 um, for which the nearest
pitch leaves a hub of 252.48 um. The top's width is the partition's plus a
whole number of pitches, so a site that the copies gain is a site that the hub
loses, and the top grows by one site, not two. The hub runs the top's whole
height and the arm only the copies' width, so the floorplan script widens a
partition whose hub comes out over 250 um by whole sites until it no longer
does. Six sites (2.88 um) give the released hub of 249.60 um and take about
5,500 um2 from the top's free core. The released partition already gives a
hub of 249.60 um and keeps its outline.

The top's free core is the hub column over the whole height and the arm over
both copies, less the two SRAMs, 397,000 um2 here against 374,000 um2
in the released top, while the top's own cells stay at about 209,000 um2
routed with spares. In run 018 the routed top holds 209,687 um2 of cells,
52.8% of its free core, and the partition 568,040 um2, 51.8% of its own.
The taller copies lengthen the hub column, and the wider
ones the arm. The table gives the outline for each partition height at the
same partition area, with the hub that the pitch gives before any widening
and the arm of 47.04 um, and the top's utilization projected from the
released top's routed cell area.

=========== ==================== ======= ============== ================
stacks      copy (um)            hub     top            top utilization
=========== ==================== ======= ============== ================
62          1,680.00 x 937.44    252.00  1.879:1        52.2%
63          1,653.12 x 952.56    254.88  1.824:1        50.9%
64          1,627.20 x 967.68    250.56  1.768:1        51.3%
65          1,602.24 x 982.80    252.48  1.718:1        50.2%
=========== ==================== ======= ============== ================

Only the released height reaches 52% there, and only at 1.88:1. The
derivative keeps the required shape of about 1.7:1 with 65 stacks, and
reaches the band by the narrower hub and a lower arm. The plan's top of
3,440 um assumed a hub of 240 um, which the readout SRAM and its capture
column don't leave room for.

Each period of 1.68 um that the arm gives up takes about 5,800 um2 from the
free core. The floorplan script takes the arm's height in periods
(``--arm``; ``TOP_ARM`` in the flow, 28 by default, and ``L64_ARM`` for the
derivative, 26) and refuses a top whose last row would end on the die's north
edge, where its rail reaches past the die. The copies' height is a whole
number of rows, so that happens at every ninth period.

=========== ======= ============= ================= =================================================
arm         hub     die height    top utilization   outcome
=========== ======= ============= ================= =================================================
28 periods  252.48  2,012.64 um   50.6%             global routing 663 tracks over, no gcell edge
(47.04 um)                                          short (run 017, commit b0d81a3)
28 periods  249.60  2,012.64 um   51.3%             global routing 1,738 tracks over (east arm 1,478),
(47.04 um)                                          no gcell edge short (commit 2f56639, built with
                                                    ``L64_ARM=28``)
27 periods  249.60  2,010.96 um   51.9%, projected  refused: the last row ends on the north edge
(45.36 um)
26 periods  249.60  2,009.28 um   52.8%             global routing 4,485 tracks over (east arm
(43.68 um)                                          4,259), no gcell edge short; detailed routing
                                                    clean (run 018, commit 506307e)
25 periods  252.48  2,007.60 um   52.7%, projected  global routing failed: 4,371 tracks over, 33 gcell
(42.00 um)                                          edges short of tracks, 308 nets across the hub's
                                                    edge for 244 tracks (commit 5afb1f4)
=========== ======= ============= ================= =================================================

The utilization is ``make utilization`` on the routed top, and the projected
figures take run 017's 209,367 um2 of top cells over the outline's free core.
The derivative takes the arm of 26 periods, the one height that reaches the
band and routes. Its overflow is over twice release 1.2's 1,878 tracks, all
of it in the east arm, where the 114 east pins and the arm's own cells ask
for more horizontal tracks than 43.68 um give. The router closes it by
detours, as it did the released top's arm of 40.32 um (4,356 tracks, run 007).

Arm and clock tree
~~~~~~~~~~~~~~~~~~

The lower arm carries the same 114 east pins. At global routing the
derivative's top leaves 4,485 tracks over the adjusted capacity (east arm
4,259, west arm 11, hub 215), against 1,878 in release 1.2 (run 012) and
2,870 in the released top, and up to 161 routed nets cross the east arm
(``make arm-report``, run 018). Detailed routing closes with no violation.

The top's own registers at the arm's east end are the last to be clocked, and
the copies the first. The top's tree is built with a skew bound of 0.15 ns,
and three delay buffers stand in front of each copy's clock pin. Through both
levels the insertion delay is 3.339 to 3.863 ns at the slow corner and 1.494
to 1.767 ns at the fast one, so the skew is 0.525 and 0.273 ns against the
limit of 0.7 ns (``make clock-latency``, run 018; 0.458 and 0.189 ns in run
017 with the arm of 47.04 um). The partition's trunk cells that find no free site off a Metal4 strap
are placed over ordinary cells, which legalization then moves aside
(``TRUNK_ACCESS_DISPLACE``), because one of them otherwise left a Metal3 jog
on its trunk. Both tops do the same since release 1.3's second release run
(run 017), after the input ports' hold margin left one leaf buffer in the
released top's arm with such a jog. A cell moved so now keeps its new sites,
so that no later trunk cell lands on it: on the lower arm two leaf buffers had
been placed over each other, and legalization stopped (DPL-0033).

Where another net takes the Metal4 track above a trunk pin, the router gives
the trunk a jog on Metal2 and Metal3 even off the straps. The hold ECO looks
for such jogs on the routed database (``flow/scripts/trunk_jogs.py``, with the
rule report's pin-access distance of 1.5 um) and routes each jogged trunk
again together with the nets on its pin's way up, and, if a jog stays, once
more with the cell moved to the nearest free place whose column holds no
other trunk. On the derivative's top one delay buffer in front of a copy's
clock pin (``clock_delay4132``, at the hub's east edge on the arm's south
row) had such a jog, which the first step cleared together with ten other
nets, and the top's rule report went from 4 shapes to 0. The second step has
not been needed on a build. Neither level of the released design has a jog,
and its routed layouts are the same as run 017's.
