DDM processor specification
===========================

The DDM processor turns the beamformer's sample stream into delay-Doppler maps
for the four specular points tracked by a spaceborne interferometric
GNSS-reflectometry receiver. For each point it correlates the reflected beam
against the direct beam over ``LAGS`` lags (48 in this build), transforms each lag's eight 125 us sums
into 16 Doppler bins of 500 Hz, accumulates power over 10 to 1,000 ms, and
sends each finished map as a record protected by a CRC-32C.

The design is built on IHP SG13G2 and closed at 115 MHz. It has two levels:
the top level ``ddm_top``, and the partition ``ddm_point``, which is hardened
once and placed four times (``u_point0`` to ``u_point3``). Ports, registers,
record format, resets and the exact arithmetic are given in the interface
chapter. The floorplan, power grid and clock tree are given in the floorplan
chapter.

Levels and clocks
-----------------

================ ============= ================================================
item             name          value
================ ============= ================================================
top module       ``ddm_top``   about 11,000 cells, 2 SRAMs
partition        ``ddm_point`` about 18,000 cells, 4 SRAMs, placed four times
core clock       ``core_clk``  115 MHz (8.695 ns), both levels
sample clock     ``samp_clk``  40.92 MHz (24.437 ns), top only
register clock   ``reg_clk``   25 MHz (40 ns), top only
modes            ``func``      functional
\                ``shift``     scan shift, every clock at 40 ns, ``scan_en`` = 1 and ``test_mode`` = 1
================ ============= ================================================

The three clocks are mutually asynchronous. The partition is entirely in the
core domain, and its reset comes from the top's core reset synchronizer.

Data flow
---------

The top receives one 32-bit word of eight beam samples per ``samp_clk`` cycle
into a 16-word asynchronous FIFO. The core side pops a word in every cycle in
which the FIFO is not empty. Each popped word is one sample and advances the
64-bit sample count, which is the time tag of the maps. The top marks the
first sample of each sub-interval (5,115 samples), epoch (40,920 samples) and
integration, and sends the sample pair of each point with the markers through
one spine register to the partition.

In the partition, the reflected sample passes a residual-delay buffer of 64
samples and a carrier rotator driven by a 32-bit NCO, and is requantized to 2
bits. A line of ``LAGS`` rotated reflected samples meets the direct sample,
which is broadcast to every lag through replicated registers so that no net
drives more than about eight lags. Each lag adds its complex product into 18-bit
accumulators. Dumps are staggered by lag, so at most one lag writes a sum in
any sample, and the sums go into a ping-pong pair of 512 x 32 dump buffers.
Once the last lag has written the eighth sum of an epoch, one butterfly unit
transforms each lag's eight sums, zero-padded to 16 points, and the power of
each bin is added into a ping-pong pair of 512 x 64 maps.

The top reads finished maps in point order, builds records of a header, the
bins and a CRC word, and sends them through a 512-word FIFO with valid/ready
handshaking. A register port on ``reg_clk`` sets the integration length, power
scaling and enable, and fills the 256 x 64 steering queue, from which the top
prefetches each point's residual lag, carrier phase and phase rate in the
middle of every epoch.

The partition accepts one sample pair in every core cycle. At the nominal rate
a pair arrives about once in 2.8 core cycles.

Pipeline and latency
--------------------

A direct sample reaches its accumulators 5 core cycles after it leaves the
input FIFO, within the budget of 6 cycles. The DDM time tag is the input sample
count, so the latency must be the same in all four partitions. The stage table
is in the interface chapter. The Doppler stage and the map accumulator are not
on this path. They start when an epoch's dump buffer is finished and have more
than 1 ms to complete a pass of 64 lags x 32 butterflies and 512
read-modify-write accesses, even when samples arrive in every core cycle.

Every SRAM output goes straight into a register beside the macro, because the
slow-corner clock-to-output of these SRAMs is 5.0 to 6.9 ns of the 8.695 ns
period. SRAM address and data inputs need up to 1.4 ns of hold at the slow
corner, which is repaired by the flow.

Widths
------

================================ ========= =========================================
quantity                         width     reason
================================ ========= =========================================
lag product, each part           6 bits    -18 to +18
lag accumulator, each part       18 bits   5,115 x 18 = 92,070
dump word, each part             16 bits   saturated
transform values                 20 bits   8 x 32,768 x sqrt(2) = 370,728
power                            38 bits   2^37 when I = Q = -2^18
map bin                          32 bits   shifted power, saturated sum
sample count                     64 bits   never wraps in service
NCO phase                        32 bits   24-bit carrier phase in the upper bits
================================ ========= =========================================

The 38th power bit is needed only for the strongest negative correlation
(every sum at -32,768), which would wrap to zero in 37 bits.

Memories
--------

Every SRAM is instantiated through a wrapper (``ddm_sram_*``) that ties the
BIST inputs off and the delay select high. There are 18 macros in all.

================================== ==================================== ========= =========================
instance                           macro                                level     use
================================== ==================================== ========= =========================
``u_steer_ram``                    ``RM_IHPSG13_1P_256x64_c2_bm_bist``  top       steering queue
``u_rec_ram``                      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  top       record FIFO
``u_dump_ram0``, ``u_dump_ram1``   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  partition dump ping-pong
``u_map_ram0``, ``u_map_ram1``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  partition map ping-pong
================================== ==================================== ========= =========================

The dump buffers hold 64 lags x 8 sums and the maps 64 lags x 16 bins, two
bins a word. The SRAMs keep these sizes for every value of ``LAGS``.

Sizing parameter
----------------

``LAGS`` is a parameter of ``ddm_point`` from 48 to 64, planned at 64. It is
set once after the first synthesis, to bring the partition nearest 18,000
cells, and the top instantiates the partition with no override. The record
length and header follow it. It is 48 (``ddm_pkg::LAGS``), which still gives
20,746 synthesized cells, as the first synthesis run records. The derivative
below sets it to 64.

Derivative of 64 lags
---------------------

A derivative of the design carries the 64 lags that were planned. It differs
from the released design only in ``LAGS``, which is 64, and in its names. Its
sources are written by ``scripts/derivative.py`` from the released ones into
the build folder: the package sets ``LAGS`` to 64, and every module and the
package take the suffix ``_l64``, so that a chip library can hold both builds.
The released files keep ``LAGS`` at 48.

==================== ======================== ============================
item                 released design          derivative
==================== ======================== ============================
``LAGS``             48                       64
partition            ``ddm_point``            ``ddm_point_l64``
top                  ``ddm_top``              ``ddm_top_l64``
record length        773 words                1,029 words
header ``LAGS``      48                       64
partition outline    at most 1.43 mm2         at most 1.65 mm2
top outline          at most 6.25 mm2         at most 7.25 mm2
bench cases          ``tests/cases``          ``tests/cases/l64``
==================== ======================== ============================

A record of the derivative is 5 + 16 x 64 words long. Clocks, modes, ports,
memories, pipeline and latencies, budgets, scan, the reserved tracks and the
manufacturability rules are those of the released design. The dump and map
SRAMs already hold 64 lags, so the memories do not change. Each partition
carries eight lag groups of eight accumulators, and the direct sample reaches
all 64 accumulators in the same cycle as in the released design. The outlines
are derived in the floorplan chapter.

Clock gating and scan
---------------------

Every register with an enable sits behind a clock gate, the cell
``sg13g2_slgcp_1`` behind the wrapper ``ddm_clock_gate``, with its test enable
on ``scan_en``. The lag accumulators, the reflected-sample line, the delay
buffer and the NCO are clocked only on valid samples.

The flow replaces every flip-flop with a scan flip-flop after the floorplan
and stitches the chains by location after a first global placement: eight
chains in each partition and six at the top. A chain holds flip-flops of one
clock only, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer. In the scan modes ``test_mode`` makes every reset
synchronizer pass its reset port straight through.

Budgets
-------

============================== =============== ===============
item                           partition       top
============================== =============== ===============
cells, estimated               18,000          11,000
SRAM area                      0.46 mm2        0.24 mm2
utilization                    52%             54%
static IR drop                 2.0%            1.0%
core insertion delay           5.1 ns at most, through both levels
core skew                      0.7 ns, through both levels
============================== =============== ===============

Insertion delay is the late arrival of the rising clock edge at each flip-flop
and SRAM clock pin, through both levels, with the sign-off constraints' OCV
derate, and skew is the latest of these arrivals less the earliest, at each
corner. OCV acts on the timing checks themselves through the same derates.

The static drop limit of 3% is shared out between the levels, because their
drops add. Utilization is the placed standard-cell area, fill and decap
excluded, over the core area less the footprints of macros and partitions,
measured on the routed database, and must lie within 2 points of the target.
The outlines follow from the measured cell area at that utilization.

Setup slack at the slow corner (1.08 V, 125 C) is the period of 8.695 ns less
the 0.26 ns uncertainty, 5% OCV and the path. Hold is checked at the slow and
fast corners with 50 ps of uncertainty.

Floorplan
---------

The top is a rectangle near 1.7:1 of at most 6.25 mm2, and each copy of the
partition at most 1.43 mm2. The copies stand in two rows and two columns around
a cross of top logic. A north-south hub column in the middle of the die holds
the top's logic and both top SRAMs, turned to stand along it, and every copy is
turned so that its pin edge faces the hub (R0 north-west, MY north-east, MX
south-west, R180 south-east). An east-west arm between the north and south
copies holds top logic as well: the input FIFO at its west end, beside the
sample bus pins, and the register port and the record output stage at its east
end, beside the record and register pins. The arm is part of the top's core
and is not a plain channel. A gap between copies that holds no top logic may
be at most 30 um wide.

The sample bus pins lie at the arm's west mouth, the record, register, clock
and reset pins at its east mouth, and the scan pins at the hub's south end.
The partition routes signals on Metal2 to Metal5 and the top on Metal2 to
TopMetal1. The sizes, pins and grids are derived in the floorplan chapter.

Timing at the boundaries
------------------------

======================== ============================== ======================
interface                budget                         clock
======================== ============================== ======================
sample bus               input 10 ns max, 0 ns min      ``samp_clk``
register port            16 ns in and out, 0 ns min     ``reg_clk``
records                  outputs 3.9 ns, ready 4.3 ns   ``core_clk``
partition ports          given in the constraints       ``core_clk``
======================== ============================== ======================

Budgets count from the mean clock arrival at the port registers. The record
interface is synchronous to the telemetry block, so the core tree's insertion
delay of at most 5.1 ns must balance with the telemetry block's tree.
