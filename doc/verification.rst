Verification
============

The top-level testbench ``ddm_tb`` (``tb/ddm_tb.sv``) places ``ddm_top`` once
as ``dut``, with no parameter override, and checks it against the reference
model (``model/ddm_model.py``) through the ports alone. It was written from
the interface specification. The expected records and
the stimulus tables are made in advance by ``tests/gen_cases.py``, which runs
the model, and the testbench reads them with ``$readmemh`` from the folder
that the ``+cases`` plusarg names (``tests/cases`` by default). The testbench writes no file and uses no DPI.

Testbench
---------

The three clocks run with independent periods and phase offsets. The core
period comes from the ``+period_ns`` plusarg (8.695 ns by default), the
register clock runs at 40 ns, and the sample clock at 24.437 ns for nominal
traffic, at 0.92 of the core period for bursts, or at 5 ns around resets.
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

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
sample bus             one word a cycle (nominal), 11 words in every 12 cycles at 0.92
                       of the core period (bursts), or one word in five cycles at 5 ns
                       around resets
register port          four-phase handshake: ``reg_we``, ``reg_addr`` and
                       ``reg_wdata`` are set one cycle before ``reg_req`` rises, and
                       the next request waits for ``reg_ack`` to fall
``rec_ready``          always 1, random (1 in 2), always 0, or random (3 in 4) with
                       low stretches of 64 to 4,159 cycles that start with a
                       probability of 1/256 in each cycle
====================== ==============================================================

In bursts a word arrives every 8.73 ns on average, a little slower than the
core pops it, so the core takes a sample pair in almost every cycle and the
input FIFO holds only a few words. The sample clock stays close to the core
period because every sample clock edge is a simulator time step of its own. A
5 ns clock, with bursts of 12 words in 25 cycles, made the traffic run about a
fifth slower for the same samples.

Checks
~~~~~~

======================= =====================================================================
check                   rule
======================= =====================================================================
record words            every word equals the expected record stream, in order
record length           ``rec_last`` is 1 on word 5 + 16 x ``LAGS`` - 1 of each record and 0
                        elsewhere, with ``LAGS`` taken from word 0
records file            the word count of ``NAME.rec`` is its record count times
                        5 + 16 x ``LAGS``, with its ``LAGS`` from 48 to 64
header                  word 0 holds 8'hDD, format 8'h01, the expected ``LAGS`` and zeros
CRC                     the last word equals the CRC-32C that the testbench computes bit by
                        bit over the words before it
stream handshake        once ``rec_valid`` is 1 it stays 1 with ``rec_data`` and
                        ``rec_last`` unchanged until the word moves, unless the core resets
record outputs          ``rec_valid``, ``rec_data`` and ``rec_last`` change only at a
                        ``core_clk`` edge or a core reset, so they cannot follow
                        ``rec_ready`` (driven on the falling edge) combinationally, and
                        ``rec_valid`` is 0 in a core reset
surplus                 ``rec_valid`` stays 0 once every expected word has been taken, and
                        is watched for 20 us after the last one
register handshake      one ``reg_ack`` rise per request and none without one;
                        ``reg_ack`` rises only if ``reg_req`` was 1 at the edge before;
                        ``reg_rdata`` is 0 while ``reg_ack`` is 0; ``reg_ack`` is 0 in a
                        register reset and from the fourth ``reg_clk`` edge after a core
                        reset is asserted
register values         ID, CONTROL, LENGTH, SCALE, STATUS, EPOCH, COUNT_LOW, COUNT_HIGH,
                        OVERRUNS, RECORDS and the steering registers, at the points listed
                        in the runs below
amount                  each run fails unless it compared at least its stated number of
                        record words, records or register values
watchdog                each run fails after 1.5 times its stream time plus 3 ms of
                        simulated time, and an access fails after 20 us without
                        ``reg_ack``
record deadline         each run fails 2 ms after its last sample (after the sweep, in the
                        reset sweep) unless it has ended, which leaves the last epoch's
                        Doppler pass (under 1 ms) and the readout of its records a wide
                        margin
======================= =====================================================================

The first failing check ends the run. It prints the reason and
``BENCH FAIL``, and then calls ``$error``. A run that passes ends with
``BENCH PASS``.

A workload run whose records never come now stops at about 12 ms of simulated
time instead of at the watchdog's 18 ms, which shortens the mutation check. With the
word count of the workload's expected records raised by one in a scratch copy
of ``tests/cases/``, the workload run fails at 12,010 us with 3,092 of 3,093
record words taken.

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

An epoch can also be marked for the strongest negative correlation on one
point. The direct nibble is then 0101 (3+3j), and the reflected nibble is 1110
(-3-1j) at even n and 1100 (-3+1j) at odd n. The steering word of that epoch
has phase 0 and rate 0, so the rotator passes the reflected samples unchanged.
Every product is -12-6j or -6-12j, and because the direct sample is constant,
all eight sums of every lag saturate at I = Q = -32,768. Bin 0 then has
I = Q = -2^18 and a power of 2^37, which wraps to 0 in a 37-bit power path.

=========== ============= ======= ==================================================
run         point, epoch  SCALE   bin 0 of every lag in the record
=========== ============= ======= ==================================================
workload    2, 6          5       2^37 / 2^5 = 2^32, saturated to 0xFFFFFFFF
traffic     3, 9          6       2^31 from that epoch, added to the other ten
=========== ============= ======= ==================================================

``gen_cases.py`` asserts that the model gives these sums and this power, and
the model test checks the bins of both records. With the power path cut to 37
bits in a scratch copy of the RTL, the workload run fails at record 2 word 4
(00029f3b, expected ffffffff) and the traffic run at record 3 word 4
(0007bd6a, expected 8007bd6a).

Runs
----

======================= ======================= ===================================================
plusargs                review findings         what the run does
======================= ======================= ===================================================
``+test=workload``      R1, R9, R10, R14, R15,  Nominal traffic: one word in every 24.437 ns
                        R20                     cycle for 409,328 samples, with enable 1,
                                                LENGTH 10 and SCALE 5. Steering changes in
                                                every epoch and is written one epoch ahead while
                                                samples flow. Point 2 has the strongest negative
                                                correlation in epoch 6. The 10 ms integration is
                                                read with random ``rec_ready`` and its four
                                                records are compared. Prints
                                                ``FIGURE input_msps``.
``+test=traffic``       R1 to R4, R7 to R12,    Bursts at one sample pair per core cycle for
                        R14 to R16, R20         1,309,568 samples: an integration of 11 epochs,
                                                one epoch with enable 0, and integrations of 10
                                                and 10 epochs, at different input levels. Point
                                                3 has the strongest negative correlation in
                                                epoch 9. ``rec_ready`` is 0 until the second
                                                integration has ended, so the first is held,
                                                the second is discarded at every point, and the
                                                third reports an overrun of 1. Then
                                                ``rec_ready`` is random with long low stretches.
                                                Settings, steering and resets are applied as
                                                listed below. A core reset 300 words into the
                                                eighth record ends the run, after which 2,000
                                                samples are sent.
``+test=reset_sweep``   R3, R4                  No integration. Register reset values and
                                                fields, accesses in the first cycle after each
                                                reset, the overflow flag, and resets at 400 ns
                                                swept over a register handshake and over a
                                                sample transfer.
======================= ======================= ===================================================

The traffic run carries the following cases. The first integration starts at
sample 0, the epoch with enable 0 at 450,120, the second integration at 491,040
and the third at 900,240.

============================================ ================================================
case                                         expected outcome
============================================ ================================================
LENGTH 11 at the start, 10 in epoch 3        the first integration lasts 11 epochs
SCALE 2 in epoch 5, 7 in epoch 15            no effect on the integration in progress
CONTROL 0 in epoch 6, 1 in epoch 8           the first integration accumulates all 11 epochs
CONTROL 0 in epoch 10, 1 in epoch 11         the first integration's last pass still runs
                                             after the marker that turns the enable off,
                                             and epoch 11 gives no map, record or overrun
SCALE 4, with ``reg_ack`` before sample      the third integration uses 4 in its header
900,240 is written                           and in its bins
SCALE 9 and LENGTH 500, 16 samples after     no effect on the third integration
sample 900,240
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

Words offered in the first four ``samp_clk`` cycles after a sample reset are
dropped (interface chapter, Resets). The testbench sends a word in the first
of them, reads the count to find out whether it was taken, prints which
happened, and checks that nothing else was lost or repeated.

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
request held through a register reset           a read of ID or a write of LENGTH held after
                                                its ``reg_ack``, a register reset 48.5 to
                                                96.2 ns after that ``reg_ack`` (four phases of
                                                the release), the request lowered 0 to 9
                                                cycles after the release and a write of 0xA to
                                                SCALE raised at the first edge with ``reg_ack``
                                                at 0 (80 cases): no second ``reg_ack`` for the
                                                held request, the write's ``reg_ack`` with
                                                ``reg_rdata`` 0, and SCALE and LENGTH read back
                                                as written
read cut by a core reset                        a read of ID with a core reset asserted 0.3 to
                                                247.8 ns after ``reg_req`` in 2.5 ns steps: any
                                                ``reg_ack`` for it comes with 0xDD300001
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
two files, each opening with a comment that names the command that made it.
``LAGS`` is read from the RTL package (48), and ``--lags`` and ``--out`` make
the cases of another value in another folder. The model test
``test_cases_are_up_to_date`` makes both folders again and compares them byte
for byte with the committed files.

========================== ============================================================
file                       content
========================== ============================================================
``NAME.stim``              words 0 to 15: format 0xDD5C0002, samples, pace, seed,
                           initial ``rec_ready`` pattern, final EPOCH, RECORDS, OVERRUNS,
                           event count, minimum words and records, watchdog in us, final
                           COUNT, first and last sample of the figure, minimum register
                           checks; 16 to 27: L_p, f_p, φ_p; 32 to 95: by epoch, the
                           levels in bits 7:0 and the strongest negative correlation of
                           points 0 to 3 in bits 8 to 11; from 128: events of 8 words
                           (kind, start sample, hold sample, five arguments)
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

Measured with Verilator 5.046 in the sign-off bench check
(``signoff run signoff/ddm_top.toml --only lock,design,bench -j 6``), which
builds with ``-O1`` and runs the three runs side by side, on the design with
``LAGS`` = 48 and the testbench of commit 7a3a723. The times are the
processor time that each run reports, and their sum is the bench time.

=============== =========== =========== ============ ============== =========================
run             samples     simulated   core cycles  processor time outcome
=============== =========== =========== ============ ============== =========================
workload        409,328     10.2 ms     1,169,681    51.7 s         pass, 4 records,
                                                                    ``input_msps`` 40.922
traffic         1,311,568   12.1 ms     1,386,394    106.5 s        pass, 7 records and 300
                                                                    words of the eighth
reset_sweep     1,846 sent  0.64 ms     73,097       3.5 s          pass, 745 checks
total                                                161.7 s
=============== =========== =========== ============ ============== =========================

In every sample reset of both runs, the word sent in the first ``samp_clk``
cycle after the release was dropped.

Bench time
~~~~~~~~~~

The three runs take about 160 to 190 s, four times the 40 s allowed for them
together, and the workload alone, which the 10 ms integration at 40.92 Msps
fixes at about 409,000 samples, takes 50 to 60 s. The same build varied by
a quarter from run to run on the shared machine, so the figures below that
compare testbenches are instruction counts.

======== ========================================= ==============================
commit   bench check alone (a), in turn            inside the mutation run (b)
======== ========================================= ==============================
ef53985  165 s, 170 s, 175 s                       134 s
7a3a723  162 s, 185 s                              202 s
======== ========================================= ==============================

(a) ``signoff run signoff/ddm_top.toml --only lock,design,bench -j 6``, with
the two commits run in turn. (b) ``signoff run signoff/ddm_top.toml --only
lock,design,bench,coverage,mutants -j 6``, where the bench runs beside the
coverage build and the first runs of the mutation check.

The time goes to the simulator's scheduling of the design, not to the
testbench. Between 200 and 600 us of the workload, the build of commit
ef53985 executes 6,579 million instructions in 144,727 time steps, about
45,000 a step. Every edge of any clock is a time step of its own, and each
one evaluates the 352 triggers of the active region four times and runs the
active region and the NBA region twice. 316 of the triggers are edges of the
design's clocks, most of them gated, and resets.

==================== ============== ==========================================
share                instructions   what
==================== ============== ==========================================
active region        37.1%          the clock gate latches and the logic
                                    that their enables depend on
triggers             27.0%          edge detection of every clock and reset
NBA region           25.5%          the registers and the logic behind them
process scheduling   7.2%           the testbench's processes and delays
other                3.3%           assertions and the rest
==================== ============== ==========================================

Measured with ``valgrind --tool=callgrind`` on scratch copies of the
testbench of commit ef53985 that stop the run with a plusarg, built with the
sign-off command's options, as the difference between stops at 200 and 600
us:

=========================================== ============== ==========
testbench                                   instructions   change
=========================================== ============== ==========
as committed                                6,579 million
waits woken by events, as in 7a3a723        6,464 million  -1.7%
sample words of one hash instead of 12      6,567 million  -0.2%
no check of record output changes           6,559 million  -0.3%
``reg_clk`` stopped after 120 us            5,811 million  -11.7%
=========================================== ============== ==========

Only the waits were changed. The register clock's edges cost 12%, but the
register port is clocked in every run as in the chip, and its synchronizers
and reset behaviour are part of what the runs check. The sample generator and
the monitors cost under 1% together.

The sign-off command sets the build options itself (``-O1``, unique X values,
its own cell and SRAM models) and takes only defines, the timescale and
include folders from ``design.json``. The RTL holds no define, and a coarser
timescale would only round the clock edges, each of which stays a time step. The runs are single-threaded, and running
them side by side on more cores changes only the wall time, not their sum.
The bench time therefore stays open with the frozen RTL, as
``signoff/pending`` lists it.

Mutation check time
~~~~~~~~~~~~~~~~~~~

The mutation check runs each mutant through the reset sweep, the workload and
the traffic run in that order, until one fails, on a build of the RTL as
Yosys reads it, which takes about one and a half times as long as the bench
(about 80 s for the workload). Of the 55 mutants that ran in both runs below, 8 failed in the
reset sweep, 35 in the workload and 6 in the traffic run, and 6 passed all
three (survived, proved equivalent, or set aside). The workload compares
records only at the end of its integration, so nearly every mutant that
reaches it costs a whole workload.

========================= ================= ============= ===============================
command (b), commit       mutation check    whole run     simulated time of all mutants
========================= ================= ============= ===============================
ef53985                   1,845 s           30.8 min      666 ms
7a3a723                   2,007 s           33.5 min      642 ms
========================= ================= ============= ===============================

The simulated time is summed over every run of every mutant, from the
failing line of each mutant's log or from the full length of a run that
passed. Both runs gave the same verdicts. The record deadline stopped the four
mutants that hung in the workload at 12.0 ms instead of 18.0 ms, so the
mutants needed 3.6% less simulated time. The wall times moved the other way
with the machine's load. CI runs the same check on 8 threads, and most of its
29 minutes (commit 839abfb) go to it, so CI stays above its aim of 20
minutes. No step of CI was changed.

Mutation check
--------------

The sign-off mutation check catches 29 of the 30 mutants drawn over all
modules and all 20 drawn in control logic (commits ef53985 and 7a3a723). The
mutants below change no output, so no test can catch them. The first one
survives, the check proved the second equivalent, set the other four aside
and drew others in their place.

=============================================== ==================================================
mutant                                          reason
=============================================== ==================================================
``setting_enable`` of a partition not reset     loaded at the first integration marker after the
                                                reset. Only ``closing_enable`` in epoch 0 takes
                                                the old value, and no pass can start in that
                                                epoch because the first sub-interval's dumps are
                                                not written.
``closed_parity`` of a correlator not reset     loaded at the first marker after the reset, and
                                                read only with the dumps of that sub-interval,
                                                which are not written
``read_source`` of a partition's map not reset  loaded in every cycle, and read only with
                                                ``read_valid``, which is reset
``setting_enable`` of the top not reset         loaded with the first sample popped after the
                                                reset, one cycle before the spine takes it
``held_valid`` of the Doppler multiplier not    clocked with ``enable`` at 0 in every cycle of a
reset                                           core reset, which lasts at least two cycles
``smp_int`` stuck at 1 in the enable of a       the settings then load with every sample, but the
partition's setting register                    spine changes them only at integration markers
=============================================== ==================================================

A core reset in mid-integration with the enable set does not catch the first
one either. In a scratch copy of the RTL without that reset, the traffic run
was carried on past its final core reset, which falls in an integration with
enable 1, with CONTROL 1, LENGTH 10 and 11 epochs of bursts. The mutant's
``closing_enable`` was 1 through epoch 0 after the release and the unmutated
design's was 0, both designs started their first Doppler pass at sample
40,979, and both gave the same 3,092 record words. The mutation check runs
every mutant from a start of all ones, which already holds the register at 1
through the first reset.

This survivor is mutant 4 of the top's runs 013 and 014 and mutant 5 of
run 019 (the draw on the top's changed RTL), in ``u_point0`` alone, and is
kept as ``tests/cases/mutants/point0_enable_unreset.patch``. It
cannot be proved on the partition, whose inputs are free there. Epoch markers
without an integration marker after a reset would keep the old enable in
``closing_enable``, and the next complete buffer would start a pass. The top's
timebase never sends them, because the first sample after a core reset
carries both markers. The equivalence check of the whole top and of two
smaller scopes ended undecided (Proof on the top), so the mutant stays a
survivor.

``closing_enable`` stuck at 1 in a partition survived until the traffic run
had an epoch with enable 0. That epoch now ends with a Doppler pass and a
finished map in the mutant, which is discarded under back-pressure and shows
as OVERRUNS 5 instead of 4.

Proof on the top
~~~~~~~~~~~~~~~~

``make top-survivor-proof`` applies the patch named in
``TOP_SURVIVOR_MUTANT`` (by default ``point0_enable_unreset``) to a copy of
``rtl/`` in ``build/ddm_top/survivors/NAME/``. It reads the released and the
mutated ``ddm_top`` from every file of the design, with all four copies of
``ddm_point`` and the package's ``LAGS`` of 48, into Yosys's gate cells in the
same way as the Doppler stage (Proofs), and compares the two with the
equivalence check from reset. In this form the released top has 270,532
cells, among them 19,451 flip-flops, 313 clock gate cells and 18 SRAM
macros.

======================= ==========================================================
setting                 value
======================= ==========================================================
start                   ``core_rst_n``, ``samp_rst_n`` and ``reg_rst_n`` at 0
                        together, with no clock tick during the reset. The reset
                        synchronizers then hold each domain for two ticks of its
                        own clock. Registers that no reset sets power up with any
                        value.
clocks                  ``core_clk``, ``samp_clk`` and ``reg_clk``, each of which
                        may tick or not in any step, so every ratio of the three
                        clocks is covered
compared                the 105 output bits of the top in every cycle after the
                        reset, and every input pin of every box; registers need
                        not pair
boxes                   the SRAM macros (18 in the whole top), and the instances
                        named in ``TOP_SURVIVOR_BOXES`` (none by default)
held                    ``scan_en`` and ``test_mode`` at 0, ``scan_in`` free
crossings               unpaired registers beside several clocks are refused
                        (``TOP_SURVIVOR_CROSSINGS``, ``refused`` by default).
                        ``best_effort`` takes them, and the crossings are then
                        guarded on a best-effort basis only.
x                       as for the Doppler stage
budget                  ``TOP_SURVIVOR_BUDGET`` seconds of wall time (1,800), of
                        which the search for a relation takes a share
======================= ==========================================================

A box has the same outputs in both designs, and its input pins are compared
like the top's outputs. It stands for the same instance of the same module in
both designs, so equal inputs in every cycle from the same reset give the real
instance equal outputs, and a pass with boxes is also a pass of the whole
top. This holds as long as the unreset state inside a box powers up alike in
both designs, as the SRAM contents already must. A box can make a pass harder,
since its outputs are free, but never easier. The target stops before the
check when the two netlists are the same, which is the case when a box holds
the mutant.

The smaller scope keeps the reset synchronizers, ``u_timebase``, ``u_spine0``
and ``u_point0`` and boxes the other twelve instances of the top:
``u_input_fifo``, ``u_reg_port``, ``u_registers``, ``u_steering``,
``u_spine1`` to ``u_spine3``, ``u_point1`` to ``u_point3``, ``u_readout`` and
``u_record_fifo``. Every output of ``u_point0`` is then compared at the pins
of ``u_readout`` and ``u_registers``, or at the top's ``scan_out``. The
timebase still makes the markers that the reason above rests on, since they
depend only on the count of pops. The scope of three copies boxes only
``u_point1`` to ``u_point3``.

The bad input is ``point0_ready_unreset``, which removes the reset of
``map_ready`` in ``u_point0`` alone. A ``map_ready`` that powers up at 1 stays
at 1 through the reset, and the readout starts a record right after it. Every
run below had ``TOP_SURVIVOR_BUDGET`` at its default. The jobs of commits
6bae82b and ccc02fa differ only in the crossings line, which the first leaves
at the check's default (refused).

=========== ============== ============ ======= ======== ================================
mutant      scope          crossings    commit  time     outcome
=========== ============== ============ ======= ======== ================================
mutant 4    whole top      refused      6bae82b 1,093 s  exit 2, the search's share of
                                                         the budget used up at
                                                         ``u_point0.closing_enable_reg``
mutant 4    smaller        refused      6bae82b 85 s     exit 2, a control hazard of the
                                                         golden's several clocks
mutant 4    smaller        best_effort  ccc02fa 738 s    exit 2, as on the whole top
mutant 4    three copies   best_effort  ccc02fa 788 s    exit 2, as on the whole top
bad input   whole top      refused      ccc02fa 11 s     exit 1, a difference at
                                                         ``u_rec_ram.u_macro.A_WEN``
bad input   smaller        best_effort  ccc02fa 2 s      exit 1, a difference at
                                                         ``u_readout.map_ready[0]``
=========== ============== ============ ======= ======== ================================

The times are the check's own wall time, and reading both designs adds 10 s
(smaller scope) to 30 s (whole top). The make output of the first and third
runs and of the bad input on the whole top, with the check's note on the
setting of its search share left out at ``[...]``::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1092 s [...]; difference-under-a-guessed-pairing
    u_point0.closing_enable_reg@1 differs under a pairing that names do not
    give
    point0_enable_unreset: not proved (exit 2) after 1092.56 s

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 737 s [...]; difference-under-a-guessed-pairing
    u_point0.closing_enable_reg@1 differs under a pairing that names do not
    give
    point0_enable_unreset: not proved (exit 2) after 737.83 s

    Found difference for PO: u_rec_ram.u_macro.A_WEN (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    point0_ready_unreset: not proved (exit 1) after 10.83 s

Every search that ran to its budget stopped at ``closing_enable``, which in
the mutant takes the old enable at the first epoch marker after the reset and
keeps it through epoch 0. A pass starts only when sub-interval 7 of a buffer
is written. The first marker after the reset closes a sub-interval that is
not written, and the next sub-interval 7 closes at the next epoch marker,
which has already loaded ``closing_enable`` with the enable of the released
design. That holds because the timebase's two position counts start at 0 with
the reset and every epoch holds exactly eight sub-intervals of 5,115 samples.
A proof therefore needs a relation between the correlator's sub-interval
index and the timebase's position count, which is one of counts (the position
divided by 5,115) and not an equality of registers. The search did not find
it within the budget, so the mutant stays a survivor, listed with its reason
from the RTL. The control hazard's other ways out, turning the control rule
off or letting registers that no reset sets take their values after the
reset, were not tried, and neither were hints to the search.

Survivors of the partition's run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's own sign-off run draws its mutants apart from the top's and
leaves four survivors, the same in runs 011, 013 and 014: one of the 30 drawn
over all modules and three of the 20 drawn in control logic. The check passes
with them (29 of 30 and 17 of 20). Each survivor, and the top's, is kept as a
patch of the RTL in ``tests/cases/mutants/`` that applies to a copy of the
repository with ``patch -p1``. The reasons below come from reading the RTL.

=============================================== ==================================================
mutant                                          reason, from the RTL
=============================================== ==================================================
27: ``low`` of a lag's accumulator not reset    ``restart`` replaces ``low`` by the addend and
(``ddm_point_accumulator.sv:20``)               clears ``upper``, and the sum is read only at a
                                                sub-interval's close, the first of which after a
                                                reset is not written
90: ``factor_power`` not reset                  a tag that travels with ``factor_valid``, which is
(``ddm_point_doppler.sv:371``)                  reset, to ``result_power``; every use of it is
                                                gated by ``product_valid`` or ``result_valid``
103: ``!result_power`` stuck at 1 in            a power slot then also writes its product into
``product_write``                               the working register of its own second index,
(``ddm_point_doppler.sv:550``)                  which that slot has already read. The power step
                                                is a lag's last, and the next lag's first stage
                                                writes all 16 working registers before its second
                                                stage reads any.
105: ``read_here[0]`` stuck at 1                the first dump SRAM then reads at the read
(``ddm_point_dump.sv:73``)                      address in every cycle that does not write, and
                                                its capture register follows. The Doppler stage
                                                takes the word three cycles after its request,
                                                and the capture then holds the word read at the
                                                request's address, since a write to the same
                                                buffer in the request's cycle is what the dump
                                                buffer's assertion forbids.
=============================================== ==================================================

All four change no output in these readings, so no test of the ports can
catch them. The equivalence check was tried on the first three, and the bench
check was run on the fourth.

=========== =========================== ==================================================
mutant      patch                       outcome
=========== =========================== ==================================================
27          ``accumulator_low_unreset`` survivor, proof undecided
90          ``factor_power_unreset``    proved: no output of the Doppler stage changes
                                        from reset (``make survivor-proofs``, commit
                                        2fa7e91)
103         ``power_product_write``     survivor, proof undecided
105         ``dump_read_stuck``         caught by the bench check through the dump
                                        buffer's assertion, survivor in the mutation check
=========== =========================== ==================================================

Proofs
^^^^^^

``make survivor-proofs`` proves each mutant named in ``SURVIVOR_MUTANTS``
(by default ``factor_power_unreset``) against the released RTL. It applies
the patch to a copy of ``rtl/`` in ``build/ddm_point/survivors/NAME/``, reads
the Doppler stage (``ddm_point_doppler`` with the partition's ``LAGS``) of
the released and the mutated copy into Yosys's gate cells in the same way,
and compares the two with the equivalence check from reset.

======================= ==========================================================
setting                 value
======================= ==========================================================
start                   two ``clk`` ticks with ``rst_n`` at 0, as the top's reset
                        synchronizer gives at least; registers that no reset sets
                        power up with any value
compared                every output of the stage in every cycle after the reset;
                        registers need not pair
held                    ``scan_en`` at 0
x                       the RTL holds none, and the reader's x for a selection that
                        no index reaches is read as 0 in both designs
budget                  ``SURVIVOR_BUDGET`` seconds of wall time (1,800)
======================= ==========================================================

The stage sits in the partition on the partition's clock and reset, and its
outputs are the only path from the mutated register to the partition's
outputs. A stage that gives the same outputs for every input sequence
therefore leaves the partition unchanged. The target fails unless every proof
ends with exit 0, so a difference (exit 1), a time-out and an undecided search
(exit 2) all fail it. Its bad input is ``partial_power_stuck``, mutant 93 of
the same run (``partial_power`` stuck at 1), which the workload catches.

The target was run three times on commit 2fa7e91, with ``SURVIVOR_MUTANTS``
set as below.

=========================== ======= =================================================
``SURVIVOR_MUTANTS``        time    outcome
=========================== ======= =================================================
default                     9 s     ``factor_power_unreset`` proved, exit 0
``partial_power_stuck``     3 s     exit 1, a difference at ``accumulate_read``, and
                                    the target fails
``power_product_write``     736 s   exit 2 with ``SURVIVOR_BUDGET=900``, and the
                                    target fails
=========================== ======= =================================================

The make output of the three runs, with lines from the check's log in each
mutant's folder::

    factor_power_unreset: proved
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode reset, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0; the run starts from a reset, 2 ticks of clk:
    rst_n=0
    0 of 1 not proved

    partial_power_stuck: not proved (exit 1)
    Found difference for PO: accumulate_read (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    1 of 1 not proved

    power_product_write: not proved (exit 2)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
    relation used up its share at 733 s; difference-under-a-guessed-pairing
    gen_work[10].u_work_gate.u_cell differs under a pairing that names do not
    give
    1 of 1 not proved

Mutant 103 stays a survivor. Its search ended undecided each time and named
the gate enables of the working registers as the points it could not relate:
after 631 s and 920 s in two scratch runs of the stage (the second with the
clock gate cells read as enables), and after 733 s in the run above.

Mutant 27 needs the whole partition. The stale ``low`` reaches the
correlator's dump registers, which load at every dump, also at the first
marker after a reset. Only ``closed_live`` keeps those dumps out of the
buffer, so the correlator's own outputs do change. In scratch runs on the partition,
with both copies read in the same way, the check decided neither mutant 90
in 612 s nor mutant 27 in 1,106 s. Both ended with
``difference-under-a-guessed-pairing``, at ``partial_power`` and at the
accumulator's ``carry``. Mutant 27 therefore stays listed with its reason from the RTL.

The dump buffer's assertion
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``read_here[0]`` stuck at 1, the assertion that no buffer reads and
writes in the same cycle fails at the first write into buffer 0. The bench
check of the partition on a scratch clone of commit 564781b with
``dump_read_stuck.patch`` applied failed two of its three runs, and the
released RTL passed it (commit 2fa7e91, 110 s of runs)::

    signoff run signoff/ddm_point.toml --only lock,design,bench -j 4

=================== ============ =========================================================
design              run          outcome
=================== ============ =========================================================
mutant 105          workload     fail at 132.8 us, ``Assertion failed in
                                 ddm_tb.dut.u_point0.u_dump.gen_buffer[0]``
mutant 105          traffic      fail, the same assertion
mutant 105          reset_sweep  pass (no dump is written)
released RTL        all three    pass, 4 records (workload), 7 records and 5,711 words
                                 (traffic)
=================== ============ =========================================================

Neither the bench nor the assertion is at fault. The mutation check builds
every mutant from its own netlist of the partition's RTL, which it reads
without the RTL's assertions, so no assertion runs in any mutant's bench run,
and the mutant's ports match the released design's. A proof is not possible
either, because the equivalence check compares the SRAM macros at their pins
and the mutant enables the first dump macro in every cycle. The mutant stays
listed by the mutation check and is caught by the bench check.

Settle delays at a reset
------------------------

The sign-off bench sees the design in two states at zero delay, where every
register that a reset clears changes in the same instant. ``make
reset-settle`` simulates the RTL of ``ddm_top`` in four states
(``scripts/reset_settle_tb.sv``) with a copy of the top in which the nets
that a reset may clear reach their loads late: ``access_write`` and
``access_address`` by 3 ns and ``access_data`` by 0.5 ns at ``u_registers``,
and the ``enable`` and ``write`` pins of ``u_steer_ram`` 1 ns after its
address and data pins. The delays are transport delays written into the
copy, since a force on a port can reach the net on its other side.

============================== ========================== ===========================================
case                           reset                      passes when
============================== ========================== ===========================================
second write of 1 to CONTROL   ``reg_rst_n``, 21 offsets  CONTROL reads 1
                               from 4 ns before to 1 ns
                               after the core edge that
                               takes the access
write of STEER_HIGH            ``reg_rst_n``, the same 21 the other settings keep their values, and
                               offsets                    STEER_HIGH and its SRAM slot hold the old
                                                          or the written word
commit to slot 0x37            ``core_rst_n``, 17 offsets every other slot keeps its word, and 0x37
                               from 3 ns before to 1 ns   holds the old word or the committed one
                               after the SRAM's write
                               edge
============================== ========================== ===========================================

An attempt with the reset after the edge must also find the access made, so
that a misplaced edge cannot pass. The host gives up a request caught by the
reset, so that no repeat after the reset can hide a corrupted write. The
test takes about 2 s and is a step of CI. It fails on a missing tool or
file, a simulation that stops early, or a line that it cannot parse.

On the RTL of release 1.3 it failed 3 of its 7 items: CONTROL read 0 with
the register reset 3.00 to 0.75 ns before the access edge, STEER_HIGH and
slot 0x5A took a cleared high word over the same offsets, and a commit to
0x37 wrote 0 into slot 0x00 with the core reset 1.00 to 0.25 ns before the
SRAM's write edge. With commit 99d7110 it passes all 59 attempts. All
address bits settle together, so the test cannot show a write that lands
on another register, which needs address bits that settle apart.

Two's complement variant
------------------------

The variant ``twos`` reads each 2-bit part of a beam nibble in two's
complement (interface specification, section "Alternative reading: two's
complement"). Its testbench is the release's with a change kept as
``eco/twos/tb.patch``, and ``scripts/variant.py twos`` applies it to a copy
together with the RTL change. The plusarg ``+sample_code=twos`` makes the
generator send every word in the two's complement code, by XORing bit 0 of
each 2-bit part with bit 1. This keeps the values, so the variant runs the
release's stimulus tables and expected records unchanged. Without the plusarg
the code is sign-magnitude (``+sample_code=sign_magnitude``), and any other
value fails the run.

=========================================== ==================================
plusargs                                    run
=========================================== ==================================
``+test=workload +sample_code=twos``        workload, 4 records
``+test=traffic +sample_code=twos``         traffic, 7 records and 300 words
``+test=reset_sweep +sample_code=twos``     reset sweep, no records
=========================================== ==================================

``gen_cases.py`` checks with the model that the workload and traffic streams
in the two's complement code, read with the two's complement option, give
exactly the records in ``tests/cases/``, and that the sign-magnitude reading
of the same words changes the compared records of every point. Within the
compared integrations, away from their first and last 64 samples, every one
of the 16 nibble codes of both beams of every point is sent at least 50,674
times. The workload alone misses 11 codes of point 2's direct beam, which
carries only parts of ±1 at level 0, so the traffic run's first integration
is needed. Each of the 48 single errors of the code table (one code of one
part of one beam read as one of the other three values) changes the compared
records of every point in at least one of the two runs. No directed case is
needed for the code.

The bench check was run on the variant's RTL, on the released partition RTL
with the variant's testbench and cases, and on the release as it stands, one
after the other with 4 jobs, each with a configuration that holds the top's
limits and settings and names the design file that ``make twos-sources``
writes (``build/twos/src/designs/ddm_top.json``), as
``signoff/ddm_top_twos.toml`` does. For the released RTL a copy of that design
file listed ``rtl/point/ddm_point.sv`` in place of the patched copy::

    make twos-sources
    signoff run signoff/ddm_top_twos.toml --only design,bench -j 4

=================== ================ ================================== ==========
design              run              outcome                            processor
                                                                        time
=================== ================ ================================== ==========
variant             workload         pass, 4 records, 3,092 words       30.3 s
variant             traffic          pass, 7 records, 5,711 words       76.1 s
variant             reset_sweep      pass, 745 checks                   3.9 s
released RTL        workload         fail at 10,094 us, record 0 word   stopped
                                     4 (000dc9fa, expected 0013b951)
released RTL        traffic          fail at 8,098 us, record 0 word 4  stopped
                                     (000f2d15, expected 000ed2c5)
released RTL        reset_sweep      pass, 745 checks                   3.1 s
release             all three        pass, with the variant's counts    100.6 s
=================== ================ ================================== ==========

The variant's bench check took 96 s (110.3 s of processor time over the three
runs), and the release's 81 s (100.6 s) in the same session. The reset sweep
compares no records, so it passes with either reading of the code. The
variant's whole sign-off runs its coverage and mutation checks on the
variant's RTL (run 012).

The same cases were run at gate level on the partition's netlists, with the
variant's configuration and the released layout in place of the changed one,
and in the variant's whole sign-off run (run 012)::

    signoff run signoff/ddm_point_twos.toml --only design,gatesim -D layout=build/ddm_point/final

================================ ============================================
netlist                          gate-level runs in the two's complement code
================================ ============================================
release 1.2 (before the ECO)     workload and traffic fail from every start
                                 state at record 0 word 4 (000dc9fa for
                                 0013b951, 000f2d15 for 000ed2c5), the reset
                                 sweep passes
after the ECO                    all three pass (run 012)
================================ ============================================

64-lag derivative
-----------------

The derivative ``l64`` is the released RTL with ``LAGS`` = 64 and every
module suffixed ``_l64``. ``scripts/derivative.py l64 --out build/l64/src``
writes its RTL, a copy of the testbench that places ``ddm_top_l64`` as
``dut``, and its design files, whose runs are the release's with
``+cases=tests/cases/l64``. The cases are made by::

    python3 tests/gen_cases.py --lags 64 --out tests/cases/l64

The schedules, samples and steering are the release's, so only what follows
the record length differs.

=============================== ====================== ======================
item                            48 lags                64 lags
=============================== ====================== ======================
record                          773 words              1,029 words
header word 0, bits 15:8        48                     64
workload, words compared        3,092 (4 records)      4,116 (4 records)
traffic, core reset after word  5,711 (7 x 773 + 300)  7,503 (7 x 1,029 + 300)
broadcast copies in a partition 6                      8
=============================== ====================== ======================

The steering puts every peak at lags 8 to 55, which all lie inside a map of
64 lags, while at 48 lags the peaks from lag 48 up fall outside the map. In
the epochs of the strongest negative correlation all 64 lags saturate, and
``gen_cases.py`` asserts it. A record is longer than the 512-word record FIFO
at either value, so with ``rec_ready`` at 0 the readout stops inside point
0's first record, no map is released, and the traffic run's second
integration is discarded at all four points as at 48 lags (OVERRUNS 4, and
an overrun count of 1 in the third integration's headers).

The testbench takes ``LAGS`` from the records file and checks the header's
``LAGS``, ``rec_last`` on word 1,028 and the CRC over words 0 to 1,027 of
each record. The design's own assertions run in every copy. One of them
(``gen_latency_check`` in ``ddm_point``) holds that the direct sample reaches
each of the eight broadcast copies exactly two cycles after the partition's
input register, and a failed assertion ends the run in both simulators.

Short run
~~~~~~~~~

``make l64-bench`` (``scripts/l64.mk``) writes the derivative's sources
again whenever the released RTL, testbench or design files are newer, and
runs the workload, traffic and reset sweep of ``tests/cases/l64`` on the
derivative's RTL and testbench in the project's four-state simulator (tools
chapter), each on 2 threads. It passes only if every run prints
``BENCH PASS`` and exits with 0, and the simulator stops a run at its first
error. From an empty build folder it took 14 s (commit 6cfe214).
``L64_DESIGN``, ``L64_TB`` and ``L64_CASES`` point it at other sources or
cases.

The runs below used them. The derivative and the released RTL ran on
``tests/cases/l64``. The flipped bit is bit 0 of record 2 word 700 in a copy
of the workload's ``.rec``, and the wrong ``LAGS`` is 48 in the header of
another copy. The late broadcast valid is a copy of the
derivative's correlator in which the eighth lag group takes its broadcast
valid one cycle late.

=========================== =====================================================
sources and cases           outcome of ``make l64-bench``
=========================== =====================================================
derivative                  pass, 4 records (4,116 words), 7 records and 300
                            words (7,503), 745 checks
released RTL and testbench  workload and traffic fail at 10,094 and 8,098 us,
                            record 0 word 0: LAGS 48, expected 64. The reset
                            sweep passes, since it compares no records.
flipped bit                 fail at record 2 word 700 (00028dc0, expected
                            00028dc1)
wrong ``LAGS``              fail at 0 ns, 4116 words are not 4 records at LAGS 48
late broadcast valid        fail at 7,809 ns on ``gen_latency_check[7]`` of
                            ``u_point0``
release on ``tests/cases``  pass, with the release's counts
=========================== =====================================================

The late broadcast valid leaves the workload's records unchanged. Without the
stop at the first error, that run compared all 4,116 words and printed
``BENCH PASS`` while the assertion failed in all four copies, so only the
assertion catches it. The sign-off bench check stopped the same scratch
derivative on the same assertion at 7,809 ns.

Sign-off bench check
~~~~~~~~~~~~~~~~~~~~

The derivative's bench was run through the sign-off command with a
configuration outside the repository that includes
``signoff/ddm_top_l64.limits.toml`` and ``signoff/ddm_top.settings.toml`` and
names ``build/l64/src/designs/ddm_top_l64.json``, and the release's with
``signoff/ddm_top.toml``, one after the other on commit 6cfe214::

    python3 scripts/derivative.py l64 --out build/l64/src
    signoff run CONFIG --only lock,design,bench -j 3

============ =========== ========== ============ ============== ==============================
design       run         simulated  core cycles  processor time outcome
============ =========== ========== ============ ============== ==============================
64 lags      workload    10.2 ms    1,175,082    41.6 s         pass, 4 records, 4,116 words,
                                                                ``input_msps`` 40.922
64 lags      traffic     12.2 ms    1,399,749    91.2 s         pass, 7 records and 300 words,
                                                                7,503 words
64 lags      reset_sweep 0.64 ms    73,097       4.2 s          pass, 745 checks
48 lags      workload    10.2 ms    1,169,681    42.7 s         pass, 4 records, 3,092 words,
                                                                ``input_msps`` 40.922
48 lags      traffic     12.1 ms    1,386,394    75.8 s         pass, 7 records and 300 words,
                                                                5,711 words
48 lags      reset_sweep 0.64 ms    73,097       3.4 s          pass, 745 checks
============ =========== ========== ============ ============== ==============================

Both runs passed the lock, design and bench checks. The bench check took
114 s at 64 lags (137 s of processor time) and 100 s at 48 lags (122 s), and
the sign-off command reported ``bench_input_msps`` 40.922 for both. The
traffic run took 15 s more processor time at 64 lags for 1% more core
cycles.

Sign-off runs of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off runs of ``ddm_point_l64`` and ``ddm_top_l64`` in run 016
(``make signoff-l64``, commit 57d9317) ran the bench, coverage, mutants and
the gate-level runs at 64 lags, each copy tested where it stands in the top.

=================== ================= ================= =====================================
level               coverage, lines   mutants, all /    survivors
                    and branches      control
=================== ================= ================= =====================================
``ddm_point_l64``   99.47%, 98.17%    100%, 85%         90, 103 and 105 (control)
``ddm_top_l64``     99.70%, 98.71%    96.7%, 100%       4 (``setting_enable`` of a copy)
=================== ================= ================= =====================================

Each of these survivors is also one of the released design's (verification
chapter, Survivors of the partition's run), read in the derivative's sources.
The bench runs took 153 s and 151 s in all, and ``bench_input_msps`` was
40.922 in both runs.

Limits
------

The following are not covered: scan shift and the test modes, an
integration longer than 11 epochs, a steering commit inside the uncertain
window around the prefetch, the use of a steering word 64 epochs after its
late commit, and the saturation of the overrun counts.

The input FIFO holds only a few words in the traffic bursts. Higher fill
levels are reached only in the overflow step of the reset sweep, where no
records are compared.

The testbench reads its cases folder when a run starts. A bench built from an
older testbench must not run on newer cases, and the format word of the
stimulus table changes whenever the meaning of the table does.
