Run 004: the top in the hub arrangement
=======================================

The locked limits now bound the die area at 1.43 mm2 for the partition and
6.25 mm2 for the top. The first full pass had the top at 6.754 mm2 and 21.7%
utilization, because a full-width spine can be no lower than the readout SRAM.
This run rebuilt both levels in the hub arrangement of the floorplan chapter:
the partition reshaped to 1,483.68 x 937.44 um with its pins on the hub edge,
and the top as a hub column of 260.64 um with both SRAMs turned in it, the
copies turned toward it and an arm of 40.32 um between the rows. The RTL is
unchanged (as at f9e3a64). All runs used ``make route-point`` and ``make
route-top`` with ``NUM_CORES=8``.

Attempt 1, first global route
-----------------------------

The partition routed at once with no violation. The top's global routing did
not converge: 48,434 tracks of overflow in the first routes and 32,873 after
the congestion iterations, with 9.6% of the die over capacity and the worst
gcell at 422%.

::

  [INFO GRT-9011] Tightest area (1742.4, 1209.6) (1771.2, 1238.4) um: 422% of
  what detailed routing can fill; 9.6% of the die is above 100%.

The congestion map put the overflow in the north half, in the 24.6 um readout
column and over both north copies, where the copies' blockages leave no
capacity. The nets there were the spine registers' ``cfg_tag`` and
``cfg_length`` nets, whose drivers and partition pins lie side by side at the
hub's centre. Their routes ran to the die's north edge and back, to antenna
diodes. The hook that puts a diode beside each partition input placed it
below or above the copy's pin edge, as the spine arrangement had it, which for
pins on the east edge put the diode at the copy's north corner. The placer
then legalized the diodes of all four copies into the readout column. The hook
now places each diode beside its pin on whichever edge the pin lies.

Two other changes went in with it. Signals at the top route on TopMetal1 as
well, because the readout column is too narrow for the readout SRAM's own
buses on Metal2 and Metal4 (its 64 data and 18 address pins run along its
whole 685 um edge). The top's scan chains follow a Hilbert curve, because
strips of the hub would run every chain the whole height of the die and the
arm. The Hilbert order first stopped the tree step with two clock buffers off
the rows: the hook that moves trunk cells off the Metal4 straps had moved them
into the steering SRAM's pin halo and off the row's site grid, and it now
checks both.

=========================================== ============== ============== ==============
top, global routing                          first routes   after          worst gcell
=========================================== ============== ============== ==============
Metal2 to Metal5                            48,434         32,873         422%
with TopMetal1                              43,013         22,914         359%
with the Hilbert scan order                 43,268         22,355         344%
with the diodes beside their pins           19,059         4,852          147%
=========================================== ============== ============== ==============

Routed result
-------------

With the diodes in place the top routed to GDS. Of the 4,852 tracks of
overflow left after global routing, 4,118 lie along the east arm, where the
114 east signals and the cells that the placer spread along the arm meet the
derated Metal3 and Metal5 capacity. Detailed routing finished with no
violation at both levels::

  [INFO DRT-0199]   Number of violations = 0.

Setup and hold are from the flow's final report after the hold ECO, on its
own parasitics, hold at the fast corner.

=================== ================ ================== ===================
item                first full pass  this run           target
=================== ================ ================== ===================
partition outline   1,645.44 x       1,483.68 x 937.44  at most 1.43 mm2
                    846.72 um        um, 1.391 mm2
partition cells     473,270 um2,     478,911 um2,       52 +/- 2%
                    51.8%            52.6%
partition setup     +1.301 ns        +1.132 ns          0 or more
partition hold      +0.129 ns        +0.106 ns          0 or more
top outline         3,308.64 x       3,228.00 x         at most 6.25 mm2,
                    2,041.20 um      1,915.20 um        1.7:1 +/- 5%
                    (6.754 mm2),     (6.182 mm2),
                    1.621:1          1.685:1
top cells           203,196 um2,     201,974 um2,       54 +/- 2%
                    21.7%            53.9%
top setup           +1.107 ns        +1.160 ns          0 or more
top hold            +0.111 ns        +0.104 ns          0 or more
DRC, router         0 and 0          0 and 0            0
rule report         all zero         all zero, top      all zero
                                     with four copies
=================== ================ ================== ===================

The utilization figures are from ``make utilization`` on the routed DEFs, and
the outline, orientations, pins, rows and stripes pass the floorplan check at
both levels (``make floorplan-check``).

Pictures: ``ddm_point_route.png`` and ``ddm_top_route.png``.

Unchecked in this run: the whole sign-off runs, the project's own checks on
the new layouts and the hand-off views, which the runs that follow record.
