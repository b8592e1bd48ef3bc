Integration notes
=================

The block is delivered as ``ddm_top``, a hard macro of 3,216.96 x 1,921.92 um
with its four partitions already placed inside. The chip places it as one
block, drops its TopMetal2 supply grid onto the block's TopMetal1 straps,
routes its own nets over the block on the reserved Metal5 tracks, and connects
the clocks, resets, sample bus, register port, record stream and scan chains.

Figures in this chapter come from ``make signoff`` on a clean clone of commit
b90de03 (run 010) unless another run is named. Figures that rest on the partition's timing view at the top (power and
IR drop of the top) or on the kit's single set of extraction rules (the slow
and fast parasitics) are estimates, and are marked so.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/`` from
the routed databases. The views are built, not committed.

=================================== =======================================================================
view                                content
=================================== =======================================================================
``ddm_top.gds``                     layout, merged with the standard cells, the SRAMs and the four
                                    partition copies
``ddm_top.lef``                     abstract: every signal pin on its edge and layer, the TopMetal1
                                    supply straps as pins, obstructions on Metal1 to TopMetal1 that
                                    leave every reserved Metal5 track open (with its spacing) and a
                                    gap of 1.64 um beside each TopMetal1 supply pin
``ddm_top_{slow,typ,fast}.lib``     timing views, one corner each, written in separate sessions from
                                    the routed database and its parasitics, without the driving cell
``ddm_top.v``                       routed netlist, logic cells only
``ddm_top_physical.v``              routed netlist with supply connections, fill, tap and antenna
                                    cells
``ddm_top.spef``                    extracted parasitics, from the kit's only set of extraction rules
                                    (typical); sign-off takes the maximum and minimum RC as 1.12 and
                                    0.88 times its capacitance, which are estimates
``ddm_top.sdc``                     the constraints that the layout was closed with
``ddm_top_{func,shift}.sdc``        sign-off constraints by mode, with the port budgets of the
                                    specification
``ddm_top_rules.txt``               counts of the four manufacturability rules on the routed database,
                                    with all four partition copies
=================================== =======================================================================

The same views exist for ``ddm_point``, for a chip team that wants to time the
hierarchy flat. The partition's abstract drops its TopMetal1 obstruction,
because it has nothing but its supply straps on that layer.

Pins
----

The pin tables of both levels, with every pin's edge, layer and position, are
generated from the abstracts (Pins of ddm_top, Pins of ddm_point). In short:

===================================== ========= ================ ======== ================
ports                                 edge      layer            pins     span (um)
===================================== ========= ================ ======== ================
``samp_*``                            west      Metal3           35       y 939.12-983.64
``rec_*``, ``reg_*``, ``core_clk``,   east      Metal3, Metal5   114      y 938.28-983.64
``core_rst_n``
``scan_*``, ``test_mode``             south     Metal4           78       x 1,611.84-1,731.84
===================================== ========= ================ ======== ================

The west and east pins stand at the mouths of the block's arm, the only part
of those edges that is not a partition. The south pins stand at the foot of
the hub column.

Supply pins
-----------

``VDD`` and ``VSS`` are full-height TopMetal1 straps, 2.20 um wide, on a pitch
of 75.36 um for each net, VDD at x = 25.92 + 75.36 k um and VSS 37.68 um on,
with one more VDD strap at x = 1,729.78 um in the hub. The chip drops onto them
from TopMetal2, which belongs to the chip. The block draws nothing on TopMetal2
or TopVia2.

====== ======== ================================ ==================================
net    straps   current, workload (estimate)     static drop share
====== ======== ================================ ==================================
VDD    44       35.8 mA (43.0 mW at 1.2 V)       2.0% in each partition, 1.0% in
VSS    42                                        the top, 3% in all
====== ======== ================================ ==================================

The current is the whole block's power on the workload run (sign-off's power
check of the top, run 010, typical corner) over 1.2 V. The project's check of
the combined drop gives every instance its power on that workload and feeds
the top from a TopMetal2 strap pattern of 160 um pitch, the landing pitch that
the drop figures assume. On the layouts of release 1.2 (commit 1c0b7e5), the
check at commit fce8104 reads, at the typical corner:

====== ============== ============== ===============
net    partition      top, at a copy combined, worst
====== ============== ============== ===============
VDD    0.054%         0.006%         0.060%
VSS    0.056%         0.007%         0.063%
====== ============== ============== ===============

The block thus takes about 0.06% of the supply, against the 3% budget. In run 016, on the layouts of release 1.3, the combined drop is 0.080%
(VDD) and 0.068% (VSS) for ``ddm_top`` and 0.070% and 0.066% for
``ddm_top_l64``. The
figures of earlier runs (0.215% and 0.269% in run 010) also counted the
timing engine's default-activity power (Design checks, Results). The
chip's own drop down to the TopMetal1 straps is not part of these figures.
The top's share rests on each copy drawing the partition's whole workload
power as one instance through its supply pins (an estimate).

Reserved tracks
---------------

One Metal5 track in four is kept empty over the whole block, partitions
included, for the chip's own routes. The reserved tracks lie at y = 1.68 k um
(k a whole number) from the block's origin, each open for a wire of 0.20 um
with 0.21 um of space to the block's shapes on either side, so the chip must
place the block with its origin on its own 1.68 um Metal5 period to use them.

Clocks
------

============ ============== ====================== ======================
clock        pin            insertion, slow corner insertion, fast corner
============ ============== ====================== ======================
core         ``core_clk``   2.64 to 3.18 ns        1.14 to 1.37 ns
sample       ``samp_clk``   0.97 to 1.13 ns        0.45 to 0.51 ns
register     ``reg_clk``    0.81 to 0.85 ns        0.35 to 0.37 ns
============ ============== ====================== ======================

These are late arrivals from ``make clock-latency`` in run 010. The
``core_clk`` skew by the specification's reading is 0.535 ns slow and 0.231 ns
fast; the latest late arrival less the earliest early one is 0.891 and
0.397 ns.

The insertion runs from the clock pin to every flip-flop and SRAM clock pin,
through both levels. For ``core_clk`` it is at most 5.1 ns with a skew of at
most 0.7 ns, and it is the figure that the telemetry block's tree balances
against across the synchronous record interface. The three clocks are
asynchronous to each other.

Port timing
-----------

Budgets count from the clock port at the block's edge and include no
insertion delay. In shift mode every clock runs at 40 ns.

=================================== ====== ============================ ===================
ports                               mode   budget (ns)                  clock
=================================== ====== ============================ ===================
``samp_data``, ``samp_valid``       func   input 10 max, 0 min          ``samp_clk``
``reg_req``, ``reg_we``,            func   input 16 max, 0 min          ``reg_clk``
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``          func   output 16 max, 0 min         ``reg_clk``
``rec_data``, ``rec_valid``,        func   output 3.9 max, 0 min        ``core_clk``
``rec_last``
``rec_ready``                       func   input 4.3 max, 0 min         ``core_clk``
functional ports                    shift  as in func                   as in func
``scan_in``                         shift  input 16 max, 0 min          the chain's clock
``scan_out``                        shift  output 16 max, 0 min         the chain's clock
=================================== ====== ============================ ===================

The budgets of both modes count from the mean arrival of the block's own
clock tree at its port registers, as the specification has them. Referred to
the clock port, a scan input that the tester launches on the clock port's edge
must therefore be held for about the core insertion delay (3.2 ns slow, 1.4 ns
fast) more than the budget says, and the chip's scan path must provide that
hold. The scan outputs change at least that much after the clock port's edge.

Resets
------

The three resets (``core_rst_n``, ``samp_rst_n``, ``reg_rst_n``) are
asynchronous inputs, released inside the block through synchronizers of their
own domains. Each must be held for at least 400 ns. They may be asserted and
released in any order, and the interface chapter (Resets) gives what each one
does alone. In the scan modes ``test_mode`` = 1 passes every reset port
straight to its domain's flip-flops, so the reset ports must be held inactive
while the chains shift.

Scan
----

The block has 38 scan chains, each of one clock only, so no lockup latch is
needed. Shift runs at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1, every
clock port driven at 40 ns.

============== ====================== ============ =========================
chains         ports                  clock        flip-flops
============== ====================== ============ =========================
0 to 2         ``scan_in[2:0]``       ``core_clk`` 496 or 497
3, 4           ``scan_in[4:3]``       ``samp_clk`` 273 or 274
5              ``scan_in[5]``         ``reg_clk``  82
6 to 37        ``scan_in[37:6]``      ``core_clk`` 541 or 542, eight in each
                                                   partition, 6 + 8p to
                                                   13 + 8p for ``u_point``\ p
============== ====================== ============ =========================

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. A shift simulation
through every chain is part of the project's checks (Design checks, Scan
shift).

Spare cells
-----------

Both levels hold clusters of spare cells for a change of logic in metal
alone (floorplan chapter, Spare cells). Each cluster fills two neighbouring
rows and holds a scan flop with reset, two exclusive-or gates, an
exclusive-nor, a multiplexer, three and-or gates, two NAND, two NOR, two
inverters and a buffer, with every input tied low by the cluster's five tie
cells and every output open.

============= ======== ====================================================== ===========
level         clusters where                                                  cells
============= ======== ====================================================== ===========
``ddm_point`` 41       a 180 um grid over the rows, 90 um over the east       820 in each
                       column's lower half (sample input, rotator, steering)  copy
``ddm_top``   15       a 180 um grid over the hub's east part, 90 um over     300
                       its middle (readout, CRC, spines), one cluster at the
                       arm's east end (record output)
============= ======== ====================================================== ===========

Their instances and tie nets are named ``spare_*`` and stand in the routed
netlists (``.v`` and ``_physical.v``), the DEF and the GDS of the hand-off.
They have no port, so the abstracts and timing views do not show them. To
use a spare, a change takes its inputs off the tie net, connects them and its
output, and routes only the nets that it touched, as ``eco/twos/eco.tcl``
does for the two's complement sample code (interface chapter, Alternative
reading: two's complement). A spare flop takes its clock from a leaf of the
tree with fewer than eight sinks and its reset through the cluster's spare
buffer from the nearest reset leaf, and needs a new sign-off run for hold and
slew. The partition's change is
made once, in the partition's layout, and reaches all four copies.

Integration trial
-----------------

``make integration-trial`` does with the hand-off views what the chip will
do, and stops with an exit status of 1 on the first failure. It runs
``scripts/integration_trial.py`` and the OpenROAD script
``scripts/integration_trial.tcl`` on 4 threads and writes its results to
``build/trial/good``. Every position comes from the views. The block's outline
and pins are read from ``ddm_top.lef``, and the chip nets' tracks from the
1.68 um period within the block's height.

The trial places the block at (100.80, 100.80) um, a whole number of 3.36 um
steps so that it keeps the chip's Metal5 period and the 0.48 um grid of the
vertical layers, in a die 100.80 um larger on every side. It builds the
following and fails on the conditions given.

===================== ============================================= =================================================
step                  what is built                                 fails on
===================== ============================================= =================================================
reserved tracks       chip nets on three bands of 32 tracks, at a   a Metal5 obstruction of the LEF within 0.31 um of
                      quarter, a half and three quarters of the     a chip net's track
                      block's height
supply                TopMetal2 straps of 10 um at a 160 um pitch   a supply net without a TopVia2 onto the block
                      for each net, with die pins, and TopVia2
                      onto the block's TopMetal1 pins
signal pins           every block pin to a die pin on the same      an unrouted block pin
                      edge and layer, straight across the margin
routing               the detailed router, with a straight guide    a router violation, or a chip net that leaves its
                      for every net                                 track anywhere over the block
timing                the port paths with ``ddm_top_slow.lib`` and  negative slack, or an untimed block pin that has
                      ``ddm_top.sdc``, wires estimated              an input or output delay
merged GDS            the chip's DEF with the block's GDS           a cell of the DEF left empty
                      (``build/ddm_top/final/6_final.gds``)
shorts                chip shapes against the block's polygons      a chip shape on a block shape other than its own
                                                                    signal pin or a TopMetal1 supply pin, or a
                                                                    TopMetal2 strap on both supply nets
DRC                   the kit's ``run_drc.py`` on a window, 4       any marker, a missing report, or a run past 900 s
                      parts on one thread each
===================== ============================================= =================================================

The global router takes the block's Metal5 openings of 0.62 um for blocked
and sends the chip nets around the block, so its guides are replaced by
straight ones. The block's port budgets count from the clock's arrival at its
port registers, which its constraints name as pins inside the block. The trial
drops those reference pins and the constraints on the block's own cells, and
times the die pins against a virtual clock for each clock, late by the view's
shortest to longest clock tree path. The timing figures are therefore
estimates.

In run 016 the released views failed the trial by -0.038 ns of hold at
``reg_addr[5]``: the die pin was launched at 0.614 ns, the view's shortest
``reg_clk`` path, and the view asked for it to stay until 0.668 ns. Release
1.2's trial had +0.130 ns there. The top's tree of release 1.3 clocks the port
registers later against the others, and the top's own hold repair had left
the input paths at its margin of 0.1 ns. The top's flow constraints now pad
every input's hold path by 0.1 ns more than the sign-off modes ask (checks
chapter, Flat timing). In run 017 (commit b0d81a3) the trial passed, port
paths setup +0.868 ns and hold +0.088 ns at the register port (estimates).

The DRC window holds every shape of the chip and every whole polygon of the
block on the routing layers within 5 um of a chip shape on the same or a
neighbouring layer, with the metal on both sides of every via taken.
Polygons are taken whole rather than clipped at the window's edge, so the
window adds no marker of its own at a cut. The kit's main
and extra rule sets are run. Density and antenna rules are left out, and
FEOL and Metal1 of the block are not in the window.

``make integration-trial-fault`` runs the trial on a copy of the LEF with the
middle chip net's track obstructed, and passes only if the trial fails on that
track. The shorts and DRC steps were seen to fail on copies of the block's GDS
with a Metal5 box placed on a track and 0.05 um beside one. Run 010 records the
trial on its own views, at commit b90de03, which passed in 137 s, and the
fault run, which failed on the obstructed track as it must.

=================================== =============================
result                              run 010
=================================== =============================
router violations                   0
chip nets along their own tracks    96 of 96
block pins routed to die pins       227 of 227
TopVia2 onto the block              528 on VDD, 546 on VSS
shorts                              0
DRC markers (38 tables)             0
port paths, setup / hold            +1.876 / +0.114 ns (estimate)
chip net across the die             0.563 ns (estimate)
=================================== =============================

The trial does not time the 43 block inputs (resets, ``scan_en``,
``test_mode`` and scan inputs) that the block's constraints bound only by
8 ns, since the view carries no check for them.

The first trial (run 006) ran on the views of the first arrangement's
layouts.

For a derivative, ``TOP_DESIGN`` names its top and ``HANDOFF`` its hand-off
folder, for the 64-lag derivative ``TOP_DESIGN=ddm_top_l64
HANDOFF=build/l64/handoff``. The trial then reads ``ddm_top_l64.lef``,
``ddm_top_l64_slow.lib`` and ``ddm_top_l64.sdc`` from that folder and the
GDS from ``build/ddm_top_l64/final/``, and writes to
``build/trial-ddm_top_l64``.
