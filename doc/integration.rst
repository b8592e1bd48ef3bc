Integration notes
=================

The block is delivered as ``ddm_top``, a hard macro of 3,228.00 x 1,915.20 um
with its four partitions already placed inside. The chip places it as one
block, drops its TopMetal2 supply grid onto the block's TopMetal1 straps,
routes its own nets over the block on the reserved Metal5 tracks, and connects
the clocks, resets, sample bus, register port, record stream and scan chains.

Figures in this chapter come from the build of commit 5bb68e4 (run 005) unless another run is
named. Figures that rest on the partition's timing view at the top (power and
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
``samp_*``                            west      Metal3           35       y 939.12-976.92
``rec_*``, ``reg_*``, ``core_clk``,   east      Metal3, Metal5   114      y 938.28-976.92
``core_rst_n``
``scan_*``, ``test_mode``             south     Metal4           78       x 1,620.48-1,742.40
===================================== ========= ================ ======== ================

The west and east pins stand at the mouths of the block's arm, the only part
of those edges that is not a partition. The south pins stand at the foot of
the hub column.

Supply pins
-----------

``VDD`` and ``VSS`` are full-height TopMetal1 straps, 2.20 um wide, on a pitch
of 75.84 um for each net, VDD at x = 21.36 + 75.84 k um and VSS 37.92 um on,
with one more VDD strap at x = 1,717.10 um in the hub. The chip drops onto them
from TopMetal2, which belongs to the chip. The block draws nothing on TopMetal2
or TopVia2.

====== ======== ================================ ==================================
net    straps   current, workload (estimate)     static drop share
====== ======== ================================ ==================================
VDD    44       36.4 mA (43.7 mW at 1.2 V)       2.0% in each partition, 1.0% in
VSS    42                                        the top, 3% in all
====== ======== ================================ ==================================

The current is the whole block's power on the workload run (sign-off's power
check of the top, run 005) over 1.2 V. The project's check of the combined drop
feeds the top from a TopMetal2 strap pattern of 160 um pitch, the landing pitch
that the drop figures assume. The measured drops are given in Design checks (Combined static IR drop). The
chip's own drop down to the TopMetal1 straps is not part of them.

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
core         ``core_clk``   2.86 to 3.40 ns        1.23 to 1.48 ns
sample       ``samp_clk``   1.23 ns at most        0.56 ns at most
register     ``reg_clk``    1.14 ns at most        0.51 ns at most
============ ============== ====================== ======================

These are from ``make clock-latency`` on the top built from the flow of commit
f3d9db6. The build of run 005 was not measured with it.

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
must therefore be held for about the core insertion delay (3.4 ns slow, 1.5 ns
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
