Interface
=========

This chapter gives what is seen at the ports and registers of ``ddm_top`` and
of the partition ``ddm_point``. It is complete enough to write a testbench and
a reference model from. Where two requests can meet on one address or
resource, the outcome is stated, or it is stated that the order is free.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. Bit 0 is the least
significant bit. A core cycle is one period of ``core_clk``. A sample is one
32-bit word of the sample bus, and sample n is the n-th word popped from the
input FIFO since the end of the last core reset, counting from 0.

Sample code
~~~~~~~~~~~

Each beam sample is a complex value I + jQ, and each part is a 2-bit
sign-magnitude code. Bit 1 is the sign and bit 0 selects the magnitude.

==== =====
code value
==== =====
00   +1
01   +3
10   -1
11   -3
==== =====

A beam nibble holds I in its upper two bits and Q in its lower two bits.
Beam b occupies ``samp_data[4b+3:4b]``, so beam 0 has I on bits 3:2 and Q on
bits 1:0. Point p takes its direct beam from beam 2p and its reflected beam
from beam 2p+1. The code table and bit order are the project's reading of the
beamformer interface, and must be confirmed against the beamformer's own
interface document before tape-out.

Alternative reading: two's complement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design is prepared for one other reading of the code, in which each 2-bit
part is a two's complement number x of -2 to 1 and stands for the value
2x + 1. The sign-magnitude reading above stays the design's default and that
of every release; the two's complement reading is a variant of the design,
named ``twos``, which is made on the released layout by a change of metal
alone (floorplan chapter, Spare cells; integration notes, Spare cells).

==== ============== ===============
code sign-magnitude two's complement
==== ============== ===============
00   +1             +1
01   +3             +3
10   -1             -3
11   -3             -1
==== ============== ===============

It is the likeliest other reading: a digital beamformer forms its beams in
two's complement arithmetic and requantizes each sum by keeping its upper
bits, and the half-step offset 2x + 1 gives the four levels of the
specification without a zero. The two readings agree on the sign bit (bit 1)
and on both positive codes. For the negative codes the magnitude bit is
inverted: the two's complement code b1 b0 is the sign-magnitude code
b1 (b1 xor b0). Read with the wrong table, every negative sample takes the
other magnitude, which weights the negative half of each correlation by the
wrong factor and leaves a bias in every lag and bin. The conversion needs one
exclusive-or gate for each 2-bit part, not a swap of wires.

Nothing else of the interface changes in the variant: the bit order within a
nibble, the beam numbering and the records are those of the default reading.
A stream of values sent in the two's complement code to the variant gives the
same records as the same values sent in the sign-magnitude code to the
default design.

Top-level ports
---------------

======================= ===== ========== ===========================================================
port                    dir   clock      function
======================= ===== ========== ===========================================================
``samp_clk``            in               sample clock, 40.92 MHz
``samp_rst_n``          in    async      sample domain reset
``samp_valid``          in    samp_clk   ``samp_data`` holds a sample in this cycle
``samp_data[31:0]``     in    samp_clk   eight beam nibbles
``core_clk``            in               core clock, 115 MHz
``core_rst_n``          in    async      core domain reset
``rec_valid``           out   core_clk   ``rec_data`` holds a record word
``rec_ready``           in    core_clk   the receiver takes the word in this cycle
``rec_data[31:0]``      out   core_clk   record word
``rec_last``            out   core_clk   the word is the last of its record (the CRC word)
``reg_clk``             in               register clock, 25 MHz
``reg_rst_n``           in    async      register domain reset
``reg_req``             in    reg_clk    request, four-phase level
``reg_we``              in    reg_clk    1 for a write, 0 for a read
``reg_addr[7:0]``       in    reg_clk    register address
``reg_wdata[31:0]``     in    reg_clk    write data
``reg_ack``             out   reg_clk    acknowledge, four-phase level
``reg_rdata[31:0]``     out   reg_clk    read data, valid while ``reg_ack`` is 1
``scan_en``             in    all        scan shift enable
``test_mode``           in    all        1 in every test mode, bypasses the reset synchronizers
``scan_in[37:0]``       in    all        scan chain inputs
``scan_out[37:0]``      out   all        scan chain outputs
======================= ===== ========== ===========================================================

Each clock may run at any frequency up to its rated one, in any phase to the
others. A reset then lasts at least 400 ns and ten cycles of the slowest
clock, and cycle counts in this chapter are given at the rated clocks.

In functional operation ``scan_en`` and ``test_mode`` are 0. Scan bits 0 to 5
belong to the top's own chains and bits 6+8p to 13+8p to the chains of
``u_point``\ p. Every chain holds flip-flops of one clock only.

Sample bus
~~~~~~~~~~

A word is written into the input FIFO on each rising edge of ``samp_clk`` at
which ``samp_valid`` is 1. There is no back-pressure. A word that arrives
while the FIFO is full, or while either the sample or the core domain is in
reset, is dropped. A drop while both domains are out of reset sets the sticky
flag ``STATUS.overflow``. The FIFO holds 16 words and the core side pops one
word in every core cycle in which it is not empty, so at the nominal rate of
one word in 2.8 core cycles the FIFO never holds more than a few words. A
burst of up to 16 words into an empty FIFO is kept.

Record stream
~~~~~~~~~~~~~

A word moves on each rising edge of ``core_clk`` at which ``rec_valid`` and
``rec_ready`` are both 1. Once ``rec_valid`` is 1 it stays 1, with
``rec_data`` and ``rec_last`` unchanged, until the word has moved. Only a core
reset can end it early. ``rec_valid`` never depends combinationally on
``rec_ready``.

A record is a header of four words, 16 x ``LAGS`` map bins and a CRC word:

====== ======================================================================
word   content
====== ======================================================================
0      [31:24] 8'hDD, [23:16] format 8'h01, [15:8] ``LAGS``, [7:2] 0, [1:0] point
1      time tag, bits 31:0
2      time tag, bits 63:32
3      [31:16] overrun count, [15:12] power scaling, [11:10] 0, [9:0] integration length in epochs
4 ...  map bins, lag 0 bins 0 to 15, then lag 1, up to lag ``LAGS``-1, one 32-bit bin a word
last   CRC-32C of words 0 to 3 + 16 x ``LAGS``, ``rec_last`` = 1
====== ======================================================================

A record is 5 + 16 x ``LAGS`` words long (1,029 words for ``LAGS`` = 64). The
time tag is the sample number of the integration's first sample. The overrun
count is the number of integrations of this point discarded since the map
before this one was handed to the readout. Scaling and length are the values
in force for the integration.

The CRC is CRC-32C (Castagnoli, polynomial 0x1EDC6F41, reflected as
0x82F63B78), with an initial value of 0xFFFFFFFF and a final inversion. Each
word enters as four bytes, bits 7:0 first. The standard check value, over the
ASCII string "123456789", is 0xE3069283. The readout computes it one word per
core cycle by slicing-by-4 with four 256-entry tables, as in "A Systematic
Approach to Building High Performance, Software-Based, CRC Generators",
section IV.

Finished maps are read out in point order. The readout serves the first point
after the one it served last that holds a finished map, starting with point 0
after a core reset. The four partitions finish each integration in the same
core cycle. A core reset in mid-record ends the record without a CRC
word. The receiver finds the next record by its word 0.

Register port
~~~~~~~~~~~~~

The port is a four-phase level handshake on ``reg_clk``, idle with
``reg_req`` and ``reg_ack`` both 0:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
   ``reg_req``. It keeps all four unchanged until ``reg_ack`` is 1.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the cycle in which ``reg_ack``
   rises until ``reg_ack`` falls.
3. The host lowers ``reg_req``, and the block then lowers ``reg_ack``. The
   host may raise ``reg_req`` again only after ``reg_ack`` is 0.

Every request performs exactly one access and receives exactly one
acknowledge. A request takes 4 to 5 ``reg_clk`` cycles from ``reg_req``
rising to ``reg_ack`` rising at the rated clocks. A request raised within
400 ns after a core or register reset ends may take up to 8 ``reg_clk``
cycles. ``reg_rdata`` is 0 while ``reg_ack`` is 0, and 0 for a write.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. A read of an unlisted address
returns 0 and a write to it has no effect. Writes to read-only fields have no
effect. Bits outside a register's fields read 0, and writes to them have no
effect.

======= =============== ==== ============ ================================================================================================================
address name            type reset        content
======= =============== ==== ============ ================================================================================================================
0x00    ``ID``          RO   0xDD300001   block identification
0x01    ``CONTROL``     RW   0            [0] enable
0x02    ``LENGTH``      RW   10           [9:0] integration length in epochs; the whole written word is clamped to 10 to 1,000
0x03    ``SCALE``       RW   0            [3:0] power scaling, a right shift of 0 to 15
0x04    ``STATUS``      RO   0            [0] overflow (sticky), [1] a record is being built or the record FIFO holds a word, [2] the record FIFO is empty
0x05    ``STEER_ADDR``  RW   0            [7:0] steering slot
0x06    ``STEER_LOW``   RW   0            steering word bits 31:0
0x07    ``STEER_HIGH``  RW   0            steering word bits 63:32; a write commits {``STEER_HIGH``, ``STEER_LOW``} to the slot
0x08    ``EPOCH``       RO   0            number of epoch markers since the core reset, bits 31:0
0x09    ``COUNT_LOW``   RO   0            sample count bits 31:0; a read also copies bits 63:32 to ``COUNT_HIGH``
0x0A    ``COUNT_HIGH``  RO   0            sample count bits 63:32 as copied by the last read of ``COUNT_LOW``
0x0B    ``OVERRUNS``    RO   0            integrations discarded by all points since the core reset, saturating
0x0C    ``RECORDS``     RO   0            records whose CRC word has been sent since the core reset
======= =============== ==== ============ ================================================================================================================

The sample count is the number of samples popped since the core reset. The
overflow flag is set as described under the sample bus and is cleared only by
a sample or core reset. ``STEER_ADDR`` does not advance after a commit, so
that a repeated write is harmless.

Settings and integrations
-------------------------

``CONTROL.enable``, ``LENGTH`` and ``SCALE`` are read by the top at each
integration marker and form the settings set of the new integration, together
with its time tag. The set is carried to the partitions through the same
register stages as the marker, so the top and all four partitions use one set
for each integration. A write between two markers takes effect at the next
marker, and the top never samples a register between markers. At the ports
this gives:

* a write whose ``reg_ack`` rises before the marker's sample is written on the
  sample bus is in force at that marker,
* a write whose ``reg_req`` rises more than 0.5 us after that sample is
  written is not, and
* a write in between takes effect at either.

The first sample after a core reset is an epoch marker and an integration
marker. An integration with enable 1 lasts ``LENGTH`` epochs in force at its
marker. While enable is 0 every epoch is an integration of its own, so a new
setting takes effect within one epoch, and nothing is accumulated.

Timebase
--------

====================== ========== =========================
item                   samples    time at 40.92 Msps
====================== ========== =========================
sub-interval           5,115      125 us
epoch                  40,920     1 ms
steering prefetch      20,460     sample index in the epoch
====================== ========== =========================

For sample n, the epoch position is q = n mod 40,920. The sample starts a
sub-interval when q mod 5,115 = 0, and an epoch when q = 0. Sub-interval j of
an epoch (0 to 7) starts at q = 5,115 j.

Steering
--------

The steering queue holds 256 words of 64 bits in a single-port SRAM. The word
for point p and epoch e is in slot 4 (e mod 64) + p:

======= ====================================================
bits    field
======= ====================================================
7:0     residual lag D, 0 to 63 (bits 7:6 are ignored)
31:8    carrier phase, 24 bits, in units of 2^-24 of a cycle
63:32   phase rate, signed, in units of 2^-32 of a cycle per sample
======= ====================================================

In epoch e, the top reads the four slots of epoch e+1 when it pops the
sample with q = 20,460, and loads them into the partitions' pending
registers. Each partition applies its pending word at the first sample of
epoch e+1. The pending registers are 0 after a core reset, so epoch 0 runs
with a lag, phase and rate of 0.

A commit and a prefetch can meet on the SRAM. The core handles a register
request only when no prefetch is in progress, and a prefetch waits for a
commit that is being written. A commit therefore lands before or after the
whole prefetch, never between its reads. At the ports this gives:

* a commit whose ``reg_ack`` rises before the sample with q = 20,460 of epoch
  e is written on the sample bus is used in epoch e+1,
* a commit whose ``reg_req`` rises more than 0.5 us after that sample is
  written is used 64 epochs later (epoch e+65), and
* a commit in between is used in one of the two.

Partition datapath
------------------

The following defines the map that the model and the RTL compute, bit for bit.

Residual delay
~~~~~~~~~~~~~~

The reflected sample used at sample n is R(n - D), where D is the residual
lag in force for sample n. A sample from before the core reset (n - D < 0)
reads as code 0000, which is 1 + 1j.

Carrier rotator
~~~~~~~~~~~~~~~

The NCO holds a 32-bit phase. At the first sample of each epoch it is loaded
with {carrier phase, 8'h00}; after each sample it advances by the phase rate,
modulo 2^32. Sample n is rotated with the phase before its own advance. Only
samples advance the NCO, so gaps in ``samp_valid`` do not move it.

With r the upper four bits of the phase, C = round(8 cos(2 pi r / 16)) and
S = round(8 sin(2 pi r / 16)):

== == == == == == == == == == == == == == == == ==
r  0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
C  8  7  6  3  0  -3 -6 -7 -8 -7 -6 -3 0  3  6  7
S  0  3  6  7  8  7  6  3  0  -3 -6 -7 -8 -7 -6 -3
== == == == == == == == == == == == == == == == ==

The product with e^(-j 2 pi r/16) is I' = I C + Q S and Q' = Q C - I S. Each
part is requantized to a 2-bit code: the sign bit is 1 when the value is
negative, and the magnitude bit is 1 when the absolute value is 16 or more.

Correlator
~~~~~~~~~~

Let R'(n) be the rotated, requantized reflected sample of sample n, with
R'(m) = 1 + 1j for m < 0, and d(n) the direct sample. Lag k (0 to ``LAGS``-1)
forms the product p_k(n) = d(n) conj(R'(n - k)), with real part
dI rI + dQ rQ and imaginary part dQ rI - dI rQ, each in -18 to +18.

Each lag has an 18-bit accumulator for each part. At the sample with
q mod 5,115 = k (the k-th sample after a sub-interval marker), lag k writes its
sums and restarts from p_k(n). At every other sample it adds p_k(n). Sum j of
epoch e at lag k therefore covers samples 5,115 j + k to 5,115 j + k + 5,114 of
epoch e, which are exactly the reflected samples of sub-interval j. The eighth
sum (j = 7) is written during the first ``LAGS`` samples of epoch e+1.

A written sum is saturated to 16 bits in each part and stored as
{I[15:0], Q[15:0]} at address {k[5:0], j[2:0]} of dump buffer e mod 2.

Doppler stage
~~~~~~~~~~~~~

Epoch e's buffer is finished when lag ``LAGS``-1 writes sum 7 of epoch e.
The Doppler pass of epoch e then runs, if the settings set in force at epoch
e's first sample has enable 1, and not for an epoch that began before the
core reset. For each lag the eight sums x[0..7] are zero-padded to 16 points
and transformed. The transform is a radix-2 decimation in frequency with
natural-order input a[i] = x[i] for i < 8 and 0 for i >= 8:

* for stage s = 0 to 3, with h = 8 >> s, and every i with bit h of i clear:
  u = a[i], v = a[i+h], t = (i mod h) << s, a[i] = u + v and
  a[i+h] = round((u - v) W[t]);
* W[t] = WC[t] - j WS[t], and round() adds 8192 to each part of the product
  and shifts it right arithmetically by 14;
* bin m is X[m] = a[bitreverse4(m)].

== ===== ===== ===== ===== ===== ====== ====== ======
t  0     1     2     3     4     5      6      7
WC 16384 15137 11585 6270  0     -6270  -11585 -15137
WS 0     6270  11585 15137 16384 15137  11585  6270
== ===== ===== ===== ===== ===== ====== ====== ======

Every value of the transform fits in 20 bits, signed. Bin m is at
m x 500 Hz for m < 8 and at (m - 16) x 500 Hz for m >= 8. The power of bin m
is XI^2 + XQ^2 as a 38-bit unsigned value. It is shifted right by the scaling
of the epoch's settings set and saturated to 2^32 - 1.

Map accumulation
~~~~~~~~~~~~~~~~

The first epoch of an integration writes its power into the accumulating map.
Every later epoch of the integration adds its power, saturating at
2^32 - 1. A map word holds bins 2i (bits 31:0) and 2i+1 (bits 63:32) of one
lag, at address {k[5:0], i[2:0]}.

When the last epoch of an integration has been accumulated, the partition
decides:

* If the readout holds no unreleased map of this point, the maps swap. The
  finished map is offered to the readout with the integration's time tag,
  length, scaling and the overrun count, and the overrun count restarts at 0.
* Otherwise the integration is discarded, the overrun count increases by one
  (saturating at 65,535), and the next integration's first epoch overwrites
  the accumulating map.

The settings set and time tag travel with each epoch through the Doppler pass
and are attached to a map only at this decision, so a record always carries
the values that its own epochs used.

Pipeline
~~~~~~~~

A direct sample reaches its accumulators 5 core cycles after it leaves the
input FIFO, in every partition. Direct and reflected samples move together
stage by stage.

===== ============================ =====================================================
edge  stage                        register
===== ============================ =====================================================
0     input FIFO read              sample register, with count and markers
1     spine                        one register for each partition
2     partition input              ``smp_`` port register
3     delay and rotation           rotated, requantized reflected sample; direct sample
4     broadcast                    direct sample, one copy for each group of 8 lags
5     accumulate                   lag accumulators
===== ============================ =====================================================

One cycle of the 6-cycle budget is spare. An assertion in ``ddm_top`` and in
``ddm_point`` holds this latency.

Partition ports
---------------

``ddm_point`` is entirely in the core domain.

=========================== ===== =============================================================
port                        dir   function
=========================== ===== =============================================================
``core_clk``                in    core clock
``core_rst_n``              in    reset from the top's core reset synchronizer
``smp_valid``               in    a sample pair is present
``smp_direct[3:0]``         in    direct sample, {I, Q}
``smp_reflected[3:0]``      in    reflected sample, {I, Q}
``smp_sub``                 in    the sample starts a sub-interval
``smp_epoch``               in    the sample starts an epoch (``smp_sub`` is also 1)
``smp_int``                 in    the sample starts an integration (``smp_epoch`` is also 1)
``smp_final``               in    with ``smp_epoch``: this epoch is the last of its integration
``cfg_enable``              in    settings set of the integration that ``smp_int`` starts
``cfg_scale[3:0]``          in    (all four ``cfg_`` inputs change only in the cycle in
``cfg_length[9:0]``         in    which ``smp_int`` is 1, and hold until the next)
``cfg_tag[63:0]``           in
``str_load``                in    ``str_word`` is the steering word for the next epoch
``str_word[63:0]``          in    steering word
``map_ready``               out   a finished map is held for the readout
``map_rd``                  in    read request
``map_addr[9:0]``           in    0 to 511: map word; 512: time tag; 513: header word 3 in bits 31:0; others read 0
``map_rdata[63:0]``         out   read data
``map_rvalid``              out   ``map_rdata`` holds the data of a read
``map_release``             in    the readout has read the whole map
``map_overrun``             out   one-cycle pulse when an integration is discarded
``scan_en``                 in    scan shift enable
``test_mode``               in    test mode
``scan_in[7:0]``            in    scan chain inputs
``scan_out[7:0]``           out   scan chain outputs
=========================== ===== =============================================================

``smp_sub``, ``smp_epoch``, ``smp_int`` and ``smp_final`` are only valid with
``smp_valid``. Reads return data in order, 4 core cycles after ``map_rd``
(``map_rvalid`` marks them), and one read can be issued in every cycle.
``map_rd`` and ``map_release`` are only allowed while ``map_ready`` is 1;
``map_ready`` falls in the cycle after ``map_release``. Every output is driven
by a register.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A domain also sees the other domains' resets, each through its
own two-stage synchronizer, and uses them as synchronous clears of the logic
that it shares with them. A crossing signal is delayed by two more stages than
the reset that clears it, so that the clear always acts first.

============== ========== ==========================================================================================
reset          minimum    effect when asserted alone
============== ========== ==========================================================================================
``core_rst_n`` 400 ns     Every core register and every partition's pipeline are cleared: settings, counts,
                          maps, the record FIFO and the steering pending registers. The steering SRAM keeps its
                          contents. The input FIFO is held empty and refuses writes. ``rec_valid`` is 0 and a
                          record in progress ends without its CRC word. From the fourth ``reg_clk`` edge after
                          the reset is asserted, ``reg_ack`` is 0 and requests wait. An access acknowledged
                          before that edge may be lost with the reset.
``samp_rst_n`` 400 ns     The input FIFO is held empty and refuses writes. Words written before the reset and
                          not yet popped (at most the last three while ``samp_clk`` is slower than ``core_clk``)
                          are dropped, and so are words offered in the first four ``samp_clk`` cycles after the
                          reset ends. The core keeps running, and the sample count continues from where it was
                          with the next sample taken.
``reg_rst_n``  400 ns     ``reg_ack`` and ``reg_rdata`` are 0 and requests are not taken. A request in flight
                          may or may not take effect, and is not acknowledged. Core registers keep their values.
============== ========== ==========================================================================================

400 ns is ten ``reg_clk`` cycles, which covers the two-stage synchronizers and
the extra crossing stages of every other domain at the rated clocks. No port
accepts a transfer while the logic behind it is in reset.

A request that the host holds through a reset is taken once the reset has
ended, even if its access was made before the reset. A request acknowledged
before a core or register reset is not performed again, even if ``reg_req``
is still 1 when the reset ends. The host may lower ``reg_req`` during a
register reset, and that request may or may not take effect and is not
acknowledged.

Words offered in the first three ``samp_clk`` cycles after a core reset ends
may be dropped, at the rated clocks, and the first word taken is sample 0.

In the scan modes ``test_mode`` = 1 makes every reset synchronizer pass its
reset port straight through, so the reset ports hold every flip-flop out of
reset during shift.
