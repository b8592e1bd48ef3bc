Integration notes
=================

The block is delivered as ``ddm_top``, a hard macro with its four partitions
already placed inside. The chip places it as one block and connects its
supplies, clocks, sample bus, register port, record stream and scan chains.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``.

=============================== ============================================================
view                            content
=============================== ============================================================
``ddm_top.gds``                 layout, with the partitions and SRAMs merged in
``ddm_top.lef``                 abstract with pins, obstructions and the supply straps
``ddm_top_{slow,typ,fast}.lib`` timing views, one corner each, written in separate sessions
``ddm_top.v``                   final netlist
``ddm_top.spef``                extracted parasitics of the routed level
``ddm_top.sdc``                 the constraints that the layout was closed with
``ddm_top_{func,shift}.sdc``    sign-off constraints by mode
``ddm_top_rules.txt``           counts of the manufacturability rules on the routed database
=============================== ============================================================

The same views exist for ``ddm_point``, for a chip team that wants to time the
hierarchy flat.

Placement and power
-------------------

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``). The
chip drops onto them from TopMetal2, which belongs to the chip, and the block
draws nothing on TopMetal2 or TopVia2. One Metal5 track in four is kept empty
over the whole block, partitions included, for the chip's own routes. The
reserved tracks lie at y = 1.68 k um (k a whole number) from the block's origin, so the chip must
place the block with its origin on its own 1.68 um Metal5 period to use them.

The static IR drop limit of 3% is shared as 2.0% inside each partition and
1.0% in the top. The chip's own drop down to the TopMetal1 straps is not part
of these figures.

Clocks and resets
-----------------

``core_clk`` enters on the east edge. Its insertion delay to every flip-flop
and SRAM, through both levels, is at most 5.1 ns with a skew of at most 0.7 ns
at the slow and fast corners, so that the telemetry block's tree can balance
with it across the synchronous record interface. ``samp_clk`` enters on the
west edge and ``reg_clk`` on the east edge. The three clocks are asynchronous
to each other.

The three resets are asynchronous inputs and are released inside the block
through synchronizers. Each must be held for at least 400 ns, and the
interface chapter gives what each does alone.

Scan
----

The block has 38 scan chains: six in the top (``scan_in[5:0]`` to
``scan_out[5:0]``) and eight in each partition (``scan_in[6+8p+7:6+8p]`` for
``u_point``\ p). Shift runs at 25 MHz with ``scan_en`` = 1 and ``test_mode`` =
1 on every clock port. A chain never mixes clocks, so no lockup latch is needed
between chains of different clocks.
