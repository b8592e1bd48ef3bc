Verification
============

The top-level testbench ``ddm_tb`` (``tb/ddm_tb.sv``) places ``ddm_top`` once
as ``dut``, with no parameter override, and checks it against the reference
model (``model/ddm_model.py``) through the ports alone. It was written from
the interface specification (``doc/interface.rst``). The expected records and
the stimulus tables are made in advance by ``tests/gen_cases.py``, which runs
the model, and the testbench reads them from ``tests/cases/`` with
``$readmemh``. The testbench writes no file and uses no DPI.

Testbench
---------

The three clocks run with independent periods and phase offsets. The core
period comes from the ``+period_ns`` plusarg (8.695 ns by default), the
register clock runs at 40 ns, and the sample clock at 24.437 ns for nominal
traffic or 5 ns for bursts. ``scan_en``, ``test_mode`` and ``scan_in`` are
held at 0.

Every run starts with the three resets released, asserts them together
100 ns later for exactly 400 ns, and judges no output before that reset has
ended. Starting released gives every reset synchronizer output a falling
edge, which a two-state simulation would otherwise miss. The design's
assertions are turned off (``$assertoff``) until that first reset ends, so
that they never judge the random start state of a gate-level run.

Inputs are driven on the falling edge of their clock and outputs are sampled
on the rising edge.

====================== ==============================================================
interface              driver
====================== ==============================================================
sample bus             one word a cycle (nominal), bursts of 12 words at 5 ns, or one
                       word in five cycles at 5 ns around resets
register port          four-phase handshake: ``reg_we``, ``reg_addr`` and
                       ``reg_wdata`` are set one cycle before ``reg_req`` rises, and
                       the next request waits for ``reg_ack`` to fall
``rec_ready``          always 1, random (1 in 2), always 0, or random (3 in 4) with
                       low stretches of 64 to 4,159 cycles that start with a
                       probability of 1/256 in each cycle
====================== ==============================================================

A burst at 5 ns keeps the input FIFO within 10 words, below the 15-word limit
of the interface, and the core pops a word in every cycle while the burst
lasts. Bursts start at least 14 core cycles apart, a spacing that the
testbench derives from the core period.

Checks
~~~~~~

======================= =====================================================================
check                   rule
======================= =====================================================================
record words            every word equals the expected record stream, in order
record length           ``rec_last`` is 1 on word 5 + 16 x ``LAGS`` - 1 of each record and 0
                        elsewhere, with ``LAGS`` taken from word 0
header                  word 0 holds 8'hDD, format 8'h01, the expected ``LAGS`` and zeros
CRC                     the last word equals the CRC-32C that the testbench computes bit by
                        bit over the words before it
stream handshake        once ``rec_valid`` is 1 it stays 1 with ``rec_data`` and
                        ``rec_last`` unchanged until the word moves, unless the core resets
record outputs          ``rec_valid``, ``rec_data`` and ``rec_last`` change only at a
                        ``core_clk`` edge or a core reset, so they cannot follow
                        ``rec_ready`` (driven on the falling edge) combinationally, and
                        ``rec_valid`` is 0 in a core reset
surplus                 no record word after the expected ones, watched for 20 us at the end
register handshake      one ``reg_ack`` rise per request and none without one;
                        ``reg_rdata`` is 0 while ``reg_ack`` is 0; ``reg_ack`` is 0 in a
                        register reset and from the fourth ``reg_clk`` cycle of a core reset
register values         ID, CONTROL, LENGTH, SCALE, STATUS, EPOCH, COUNT_LOW, COUNT_HIGH,
                        OVERRUNS, RECORDS and the steering registers, at the points listed
                        in the runs below
amount                  each run fails unless it compared at least its stated number of
                        record words, records or register values
watchdog                each run fails after 1.5 times its stream time plus 3 ms of
                        simulated time, and an access fails after 20 us without
                        ``reg_ack``
======================= =====================================================================

The first failing check ends the run. It prints the reason and
``BENCH FAIL``, and then calls ``$error``. A run that passes ends with
``BENCH PASS``.

Stimulus generator
------------------

Sample n is a function of n alone, so the testbench can rewind to any index
after a sample reset. For point p, the direct beam is beam 2p and the
reflected beam is beam 2p+1. All arithmetic is on 32-bit unsigned values
modulo 2^32.

::

    mix(x):  x ^= x >> 16;  x *= 0x85EBCA6B;  x ^= x >> 13;
             x *= 0xC2B2AE35;  x ^= x >> 16
    hash(i, b) = mix(seed + 8 i + b)

The run's table gives the seed, and for each point a delay L_p, a rate f_p
and a phase φ_p, and for each epoch e (taken modulo 64) a level λ_p(e) of 0
to 3. With λ = λ_p(n div 40,920):

1. The direct nibble is ``hash(n, 2p)[3:0]``, and the delayed one is
   ``hash(n + L_p, 2p)[3:0]``. At level 0 both are ANDed with 4'b1010, which
   leaves every part at ±1.
2. The delayed nibble is decoded with the interface's code table into
   (I, Q). With r the upper four bits of φ_p + f_p n, and C and S the
   rotator's tables, it is rotated forward: I' = I C - Q S and
   Q' = Q C + I S.
3. Noise w = hash(n, 2p+1) is added. Level 0 adds w[5:0] - 32 to I' and
   w[13:8] - 32 to Q'. Level 1 adds w[4:0] - 16 and w[12:8] - 16. Level 2
   adds nothing.
4. Each part is requantized as the rotator does: the sign bit is 1 below 0,
   and the magnitude bit is 1 from 16 up. At level 3 the reflected nibble is
   w[19:16] instead, with no correlation.

The reflected beam therefore leads the direct beam by L_p samples and turns
at f_p. With a steering word of lag D and rate ρ, the epoch's map peaks at lag
L_p - D and at bin (ρ - f_p) / 500 Hz. The cases use L_p = 60 + p and rates of
1.7, -2.3, 0.9 and 3.1 kHz. The steering of each epoch puts the peak at lag
8 + (7e + 13p) mod 48 and bin (3e + p) mod 11 - 5, with up to ±30 Hz of
offset. Levels 0 to 2 raise the correlation step by step, and level 2 drives
the correlator sums into their 16-bit saturation.

Runs
----

======================= ======================= ===================================================
plusargs                review findings         what the run does
======================= ======================= ===================================================
``+test=workload``      R1, R9, R10, R14, R15   Nominal traffic: one word in every 24.437 ns
                                                cycle for 409,328 samples, with enable 1,
                                                LENGTH 10 and SCALE 5. Steering changes in
                                                every epoch and is written one epoch ahead while
                                                samples flow. The 10 ms integration is read with
                                                random ``rec_ready`` and its four records are
                                                compared. Prints ``FIGURE input_msps``.
``+test=traffic``       R1 to R4, R7 to R12,    Bursts at one sample pair per core cycle for
                        R14, R15                1,268,648 samples in three integrations: 11, 10
                                                and 10 epochs at different input levels.
                                                ``rec_ready`` is 0 until the second integration
                                                has ended, so the first is held, the second is
                                                discarded at every point, and the third reports
                                                an overrun of 1. Then ``rec_ready`` is random
                                                with long low stretches. Settings, steering and
                                                resets are applied as listed below. A core reset
                                                300 words into the eighth record ends the run,
                                                after which 2,000 samples are sent.
``+test=reset_sweep``   R3, R4                  No integration. Register reset values and
                                                fields, accesses in the first cycle after each
                                                reset, the overflow flag, and resets at 400 ns
                                                swept over a register handshake and over a
                                                sample transfer.
======================= ======================= ===================================================

The traffic run carries the following cases. The first integration starts at
sample 0, the second at 450,120 and the third at 859,320.

============================================ ================================================
case                                         expected outcome
============================================ ================================================
LENGTH 11 at the start, 10 in epoch 3        the first integration lasts 11 epochs
SCALE 2 in epoch 5, 7 in epoch 15            no effect on the integration in progress
CONTROL 0 in epoch 6, 1 in epoch 8           the first integration accumulates all 11 epochs
SCALE 4, with ``reg_ack`` before sample      the third integration uses 4 in its header
859,320 is written                           and in its bins
SCALE 9 and LENGTH 500, 16 samples after     no effect on the third integration
sample 859,320
commit for epoch 5 point 1 (and epoch 25     used in epoch 5 (25)
point 3), ``reg_ack`` before the prefetch
sample is written
commit for epoch 5 point 2 (and epoch 25     not used in epoch 5 (25), which keeps the word
point 0), ``reg_req`` 600 ns after the       written earlier
prefetch sample is written
``rec_ready`` 0 through the second           OVERRUNS 4, STATUS 3'b010 while held, overrun
integration                                  count 1 in the third integration's headers
third integration accumulated over the       bins of the third integration alone (the
map that the discarded second one left       first one starts on the SRAM's initial
                                             contents, random in gate simulation)
24 sample resets in the first and third      the count shows at most 3 words lost from the
integrations of at least 400 ns, asserted    end, and the records still match: the
0.25 to 39.35 ns after the last word in      testbench reads COUNT_LOW in the reset and
1.7 ns steps, at epoch, sub-interval and     resumes at that index
prefetch samples among others
16 register resets over a COUNT_LOW read,    settings unchanged, one ``reg_ack`` at most,
1.1 to 406 ns after ``reg_req``, host        none in the reset
holding or dropping its request
core reset in mid-record                     the record ends without CRC, no word follows,
                                             registers return to their reset values, and
                                             RECORDS is read in the first ``reg_clk`` cycle
                                             after the release
============================================ ================================================

The sample word sent in the first ``samp_clk`` cycle after a sample reset
may be taken or dropped, since the logic behind the port is still in reset
for its synchronizer's two cycles. The testbench reads the count to find out,
prints which happened, and checks that nothing else was lost or repeated.

The reset sweep run covers the following.

=============================================== ==============================================
step                                            checks
=============================================== ==============================================
register map after reset                        reset values of every register, unlisted
                                                addresses read 0, field widths, LENGTH
                                                clamped at 10 and 1,000, writes to read-only
                                                registers ignored, STEER_ADDR kept after a
                                                commit
first cycle after a reset                       a read and a write whose ``reg_req`` rises in
                                                the first ``reg_clk`` cycle after
                                                ``reg_rst_n``, after ``core_rst_n``, and after
                                                all three; a sample in the first ``samp_clk``
                                                cycle after ``samp_rst_n``
overflow                                        48 words at 2 ns set STATUS bit 0, which stays
                                                set until a sample reset, and again until a
                                                core reset
handshake sweep                                 register reset (host dropping or holding
                                                ``reg_req``), core reset, and both, asserted
                                                1.1 to 406 ns after ``reg_req`` of a write in
                                                21.3 ns steps: settings and the written
                                                register end at the outcome stated for each
                                                reset
sample transfer sweep                           sample reset, core reset, both, and all three,
                                                asserted 0.25 to 45.35 ns after a word in
                                                4.1 ns steps with traffic running: no phantom
                                                word in the count, at most three lost, and
                                                the count restarts at 0 after a core reset
=============================================== ==============================================

For a write cut by a core reset with ``reg_req`` held, the register keeps the
written value if ``reg_ack`` came after the release, and its reset value if
``reg_ack`` came before it.

Throughput figure
-----------------

The workload run prints ``FIGURE input_msps``, the number of sample intervals
between the first and the last sample of the 10 ms integration (samples 0 and
409,199) divided by the time between their rising ``samp_clk`` edges in
microseconds. It also prints ``FIGURE first_sample_ns`` and
``FIGURE last_sample_ns``, the window for the power activity. The figure
counts only when the records match the model, which shows that every sample
was integrated, and the run fails if it is below 40.9.

Expected results
----------------

``python3 tests/gen_cases.py`` rewrites every file in ``tests/cases/``. It
builds each run's schedule, generates its samples, runs the model, and writes
two files, each opening with a comment that names the generator. ``LAGS`` is
set in ``gen_cases.py`` to the value in force (48), and a change of ``LAGS``
needs the files made again.

========================== ============================================================
file                       content
========================== ============================================================
``NAME.stim``              words 0 to 15: format 0xDD5C0001, samples, pace, seed,
                           initial ``rec_ready`` pattern, final EPOCH, RECORDS, OVERRUNS,
                           event count, minimum words and records, watchdog in us, final
                           COUNT, first and last sample of the figure, minimum register
                           checks; 16 to 27: L_p, f_p, φ_p; 32 to 95: levels by epoch;
                           from 128: events of 8 words (kind, start sample, hold sample,
                           five arguments)
``NAME.rec``               format 0xDD5E0001, record count, ``LAGS``, word count, then the
                           records' words in readout order
========================== ============================================================

An event starts once the testbench has presented its start sample. A hold
sample stops the stream before that sample until the event is done, which
places a register write exactly between two samples for the model. An event
without a hold must land at least 4,000 samples away from the marker or
prefetch that it could race, which ``gen_cases.py`` checks.

Running
-------

The testbench is built with Verilator 5 from the repository root::

    verilator --binary --timing -j 4 --top-module ddm_tb tb/ddm_tb.sv \
        tb/cells/sg13g2_slgcp_1.sv rtl/common/*.sv rtl/point/*.sv rtl/top/*.sv \
        -DFUNCTIONAL SRAM_MODELS -o ddm_tb

``SRAM_MODELS`` stands for the kit's behavioural models of the four macros
and their two core files. ``tb/cells/sg13g2_slgcp_1.sv`` models the clock
gate cell for the project's own runs (a latch open while ``CLK`` is low, and
``GCLK`` = ``CLK`` AND latch). Sign-off supplies its own cell models, so the
file is kept out of the testbench file list.

Results
-------

Measured with Verilator 5.046 on the design with ``LAGS`` = 48, each run
alone and one after the other, with the build command above.

=============== =========== =========== ============ ========= =========================
run             samples     simulated   core cycles  wall time outcome
=============== =========== =========== ============ ========= =========================
workload        409,328     10.2 ms     1,169,681    30.8 s    pass, 4 records,
                                                               ``input_msps`` 40.922
traffic         1,270,648   14.0 ms     1,570,858    76.1 s    pass, 7 records and 300
                                                               words of the eighth
reset_sweep     1,846 sent  0.64 ms     73,097       3.6 s     pass, 745 checks
total                                                110.6 s
=============== =========== =========== ============ ========= =========================

The three runs take 111 s, above the 40 s allowed for them together. The
design simulates at 60 to 75 us of wall time per sample, at the nominal rate
and in bursts alike, and most of that time goes to the simulator's scheduling
of the gated clocks (about 350 clock and reset events in the active region).
The workload alone, which the 10 ms integration at 40.92 Msps fixes at about
409,000 samples, takes 31 s. The testbench's own share is about 7%, measured
with the design replaced by a stub that only answers the register port.

In every sample reset of both runs, the word sent in the first ``samp_clk``
cycle after the release was dropped.

Limits
------

The following are not covered: scan shift and the test modes, an
integration longer than 11 epochs, a steering commit inside the uncertain
window around the prefetch, the use of a steering word 64 epochs after its
late commit, and the saturation of the overrun counts.
