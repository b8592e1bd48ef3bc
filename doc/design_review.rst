Design review
=============

The plan was worked through case by case for ordinary operation, for limits,
errors and mode changes, and for budgets. Each finding below has a failing
case, and the specification now carries the fix. Findings R16 to R20 came from
a second reading of the plan, and R21 to R24 from a reading of the second
arrangement of the top (the hub and the arm). R25 to R30 came from a reading
of the built hub arrangement against the requirements and the changed
specification, worked on the layouts of commit 771c5d4. R31 to R34 came from
a reading of the taller arm and the narrower hub (commit 4d0c4b4) against the
requirements and the changed specification, worked on a build of that
commit. R35 to R44 came from a reading of the spare cells and of the
metal-only change to the two's complement sample code against the
requirements and the changed specification, worked on a build of commit
5641184 and its routed variant. R45 to R53 came from a reading of the
64-lag derivative and of the three fixes of release 1.3 (the IR drop drawn at
the workload's power, the kit's via resistance with the ECO's design-rule
margins, and the mutants that survive), worked on builds of commit 37ac06e
whose derivative make call also set ``CLOCK_DELAY_MORE=2`` and
``TRUNK_ACCESS_SITES=40``, and on the released design built on the same flow.
The last column names the testbench run, assertion or flow run that covers
the finding. The runs are described in the verification chapter.

Some cases of that reading gave no finding. The direct sample's broadcast
keeps eight registered copies in the derivative's partition, each driving at
most eight loads and none farther than 152 um. OpenSTA on the routed
partition with the flow's parasitics gives setup slack of at least +3.370 ns
on every path from them and +2.209 ns on every path into them at the slow
corner (released partition +3.418 and +1.996 ns), and no padded cell stands
closer than a site. The six-cycle limit is kept by construction in all four copies, since each has
its own spine register and the same partition, and the assertions
``g_latency`` in the top and ``gen_latency_check`` in each copy run in
``make l64-bench`` and in the sign-off bench of both builds. ``make
flat-timing`` on the derivative passed 156 items (setup +0.980 ns, hold
+0.052 ns, setup into the copies at least +3.918 ns). A record of 1,029 words
fits the readout's 11-bit counters and the record FIFO's position count, and
the bench checks ``rec_last`` on word 1,028 and the CRC. The rule reports of
both derivative levels, the top with its four copies, count no shape on a
reserved Metal5 track (585 periods of 1.68 um in the partition, north copies
at 613). Both outlines meet their goals (1.575 and 6.958 mm2), and sign-off's
electrical group read worst slews of 0.814 ns (top) and 0.811 ns (partition).

.. list-table::
   :header-rows: 1
   :widths: 5 7 38 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - The eighth sum of epoch n closes during the first ``LAGS`` samples of
       epoch n+1. Written to the current epoch's buffer, it lands in the next
       epoch's transform, 1 ms late and under the old steering. A pass started
       at the epoch marker also reads a dump buffer that lags are still writing.
     - Each dump word carries the epoch parity and sum index of its
       sub-interval. A buffer is read only after lag ``LAGS``-1 has written sum 7.
     - ``workload`` (steering new every epoch) and ``traffic`` (one pair per
       core cycle), records compared with the model; assertion in
       ``ddm_point_dump`` that no dump SRAM sees a read and a write in one cycle.
   * - R2
     - high
     - Maps are only added to, so a new integration lands on the previous
       finished map, and the first map after power-up adds onto random SRAM
       contents.
     - The first epoch of an integration writes its power, later epochs add.
     - ``traffic``: three integrations at different input levels, the third
       accumulated over the map that the discarded second one left, and the
       first over the SRAM's initial contents. Gate-level runs from random
       SRAM contents are part of the sign-off run and have not run yet.
   * - R3
     - high
     - ``samp_rst_n`` alone in mid-traffic clears only the write pointer, and
       the core reads phantom words that shift every later time tag.
       ``core_rst_n`` alone lets the FIFO fill and replay stale words.
     - The FIFO is held empty, both pointers at zero and writes refused, while
       either domain is in reset. Each domain sees the other's reset through
       its own synchronizer.
     - ``traffic``: 24 sample resets in mid-traffic at 400 ns, swept over a
       sample transfer, records and tags compared with the model;
       ``reset_sweep``: sample, core and all resets swept over a transfer.
   * - R4
     - high
     - A toggle handshake loses parity when one side resets: a core reset after
       an odd number of accesses replays the last write and gives a spurious
       acknowledge.
     - Four-phase level handshake, idle at zero. Each half is held idle while
       the other domain's reset is asserted, and ``reg_ack`` is never given
       while the core is in reset.
     - ``traffic`` and ``reset_sweep``: register and core resets swept over a
       handshake, accesses in the first cycle after each reset; assertion
       ``one_ack_per_request`` in ``ddm_top_reg_port``.
   * - R5
     - high
     - Metal1 rails and Metal5 straps both run east-west and a row is nine
       Metal5 tracks high, so some rails lie under a reserved Metal5 track, and
       a via stack there needs a Metal5 pad on that track.
     - Via stacks of those rails jog on Metal4 to a Metal5 landing in the free
       band.
     - Rule count on the routed partition (reserved tracks at zero); grid,
       drop and LVS checks of the sign-off run.
   * - R6
     - high
     - With the south row mirrored, a partition height that is not matched to
       the 1.68 um reserved-track period puts ordinary tracks on the top's
       reserved tracks (0.18 um off at a height of 870 um).
     - Partition height a multiple of 15.12 um (the least common multiple of
       the track period and the row height) with the reserved phase at zero.
     - Rule count on the top with all four instances flattened.
   * - R7
     - medium
     - Back-pressure on ``rec_ready`` longer than an integration swaps the maps
       under a half-read map, and a record then mixes two maps under a valid CRC.
     - Maps never swap onto an unreleased map. The finished integration is
       discarded and counted as an overrun in the next header.
     - ``traffic``: ``rec_ready`` low through the second integration, records,
       OVERRUNS and the header's overrun count compared with the model.
   * - R8
     - medium
     - Settings written in mid-integration take effect at once and give maps
       with mixed length or scaling under a wrong header.
     - Settings are shadowed and applied together, in the top and all
       partitions, at the next integration marker.
     - ``traffic``: LENGTH, SCALE and CONTROL written in mid-integration,
       headers and bins compared with the model.
   * - R9
     - medium
     - With ``LAGS`` below 64, a fixed 1,024-bin record carries map words that
       were never written.
     - The record holds 16 x ``LAGS`` bins, and ``LAGS`` is in the header.
     - Every run checks the record length and the ``rec_last`` position
       against ``LAGS`` in word 0 (``LAGS`` = 48).
   * - R10
     - medium
     - A 48-bit tag wraps after about 80 days in orbit, and a single tag
       register already holds the next integration's start when a header is
       built.
     - 64-bit sample count, and one tag kept with each map buffer.
     - ``workload`` and ``traffic``: header tags compared with the model.
   * - R11
     - medium
     - Map reads in flight are not covered when reads stop only on a full
       FIFO, so bins are lost when ``rec_ready`` falls mid-record.
     - Reads are issued against a credit count of free FIFO space.
     - ``workload`` and ``traffic``: random ``rec_ready`` with low stretches of
       up to 4,159 cycles; assertion ``credit_never_negative`` in
       ``ddm_top_readout``.
   * - R12
     - medium
     - A steering write just after its epoch's prefetch is used 64 epochs
       later, and with the prefetch at the epoch tick the order is undefined.
     - Prefetch at a fixed mid-epoch sample into pending registers, applied at
       the next epoch. The interface chapter states which epoch a write lands in.
     - ``traffic``: commits acknowledged before the prefetch sample and
       requested 600 ns after it, checked by the epoch that uses each word.
   * - R13
     - medium
     - A spine no lower than the readout SRAM leaves the top at least about
       0.55 mm2 of free area, so 54% needs at least 0.30 mm2 of routed top
       cells, which an estimate of 11,000 cells may not reach.
     - Outlines derived from the measured cell area at the first synthesis and
       again at RTL freeze.
     - Floorplan check on the placed levels. The partition reaches 52.5%; the
       top reaches 30.2% against 54% and is listed as open (run 002).
   * - R14
     - low
     - Unstated widths overflow in the obvious choice: transform bin 1 reaches
       329,390, and an NCO advanced every core cycle runs 2.8 times too fast.
     - Widths stated: 20-bit transform, NCO advanced per valid sample.
     - Model tests at saturation; ``workload`` with a sample in every 2.8
       core cycles and ``traffic`` at level 2, which saturates the dump sums.
   * - R15
     - low
     - Throughput measured from time zero includes reset and pipeline fill and
       can never show one pair per core cycle.
     - Measured between the first and last integrated sample. A separate burst
       run takes one pair per core cycle.
     - ``workload`` prints ``FIGURE input_msps`` (40.922); ``traffic`` takes
       one pair per core cycle, compared with the model.
   * - R16
     - high
     - The last epoch of an integration finishes 63 to 180 cycles after the next
       integration's marker, so its Doppler pass ran with the next
       integration's scaling or enable, and its header took the next length
       and tag.
     - The settings set and time tag are captured per epoch, travel with it
       through the Doppler pass, and are attached to a map only at the swap or
       discard decision.
     - ``traffic``: SCALE written in epoch 5, before the first integration's
       last pass, which must still use the old value, and the enable turned
       off at the next marker, where that pass must still run and the disabled
       epoch must give no map; records and OVERRUNS compared with the model.
   * - R17
     - high
     - A sample or register reset alone reaches the core through separate
       synchronizers for the pointer and the reset, so a changed pointer can
       arrive first and pop a stale word. A request level cleared by a reset
       can look like a new request.
     - The core uses the other domain's synchronized reset as a synchronous
       clear that blocks pops and requests, and the incoming Gray pointer and
       request level pass two more stages than that reset.
     - ``traffic`` and ``reset_sweep``: resets swept over a sample transfer and
       a register handshake, records and counts compared with the model.
   * - R18
     - medium
     - The 2-bit sample code and the I/Q bit order were undefined. A wrong
       reading conjugates every product, mirrors the Doppler axis and turns the
       rotator the wrong way, while RTL, model and testbench still agree.
     - The interface chapter fixes a sign-magnitude code and I in the upper
       bits of each nibble, with the conjugated operand and the sign of the
       rotation. It must still be confirmed against the beamformer's interface.
     - Open until the beamformer's interface is confirmed. The model and
       testbench follow the stated reading.
   * - R19
     - medium
     - A configuration write one cycle after an integration marker reaches the
       partitions, which sample their settings two stages later, but not the
       top, so maps end at the wrong epoch or carry wrong headers.
     - Only the top latches the settings, at the marker, and sends that copy
       through the same register stages as the marker.
     - ``traffic``: SCALE acknowledged before the third integration's marker
       and SCALE and LENGTH written 16 samples after it, headers and bins
       compared with the model.
   * - R20
     - medium
     - With every sum at -32,768, bin 0 has I = Q = -2^18 and a power of 2^37,
       which wraps to zero in 37 bits.
     - Power is 38 bits wide up to the shift and saturation.
     - Model tests with all eight sums at -32,768. ``workload`` (point 2,
       epoch 6, SCALE 5, bin 0 saturated) and ``traffic`` (point 3, epoch 9,
       SCALE 6, 2^31 in bin 0) drive every sum of one epoch to -32,768, and
       their records are compared with the model. Both runs fail with a
       37-bit power path.
   * - R21
     - critical
     - Copies on both sides of a plain channel keep their reserved tracks only
       if its height is a multiple of 1.68 um, so the widest one is 28.56 um,
       with 112 horizontal tracks for the 114 east signals before any
       repeater or the clock.
     - An arm of 40.32 um (159 horizontal tracks) that holds top logic at
       both ends, counted as the top's core.
     - Global routing of the top (run 004): 4,118 tracks of overflow on the
       east arm against the derated capacity, then detailed routing with no
       violation. Rule report of the top with all four copies: no shape on a
       reserved track. Floorplan check: the arm is covered 40 to 44% by top
       cells, and a gap over 30 um with under 5% fails as a plain channel.
       Run 007: 4,356 tracks over the derated capacity, no violation after
       detailed routing, rule report zero, top SIGNOFF PASS. Long nets along
       the arm come out of the router with many jogs, which a 600 um limit on
       unbuffered wire after the last timing repair accounts for.
   * - R22
     - critical
     - The east copies cover the east edge outside the arm, so all 114 east
       pins must fit in the arm's mouth. Two tracks apart on Metal3 and Metal5
       that gives 64 places.
     - One pin a free track on Metal3 and Metal5 at the east mouth.
     - Floorplan check (pin sides): 114 east pins on 68 Metal3 and 46 Metal5
       tracks of 154 free ones, no track shared and none reserved.
   * - R23
     - high
     - Counting the arm as free core while only the hub holds logic, a hub of
       270 um gives 57.3%, and one of 280 um leaves 258,178 um2 of placeable
       area for 203,298 um2 of cells.
     - A hub of 260.64 um with the arm of 40.32 um, the only pair of the
       candidates that lands within 52 to 56%.
     - Utilization script on the routed top: 53.9% (201,974 um2 of cells),
       and 54.5% (203,790 um2) in run 007. Placed density of the hub's centre
       and steering column about 62%.
   * - R24
     - medium
     - Turned, an SRAM's Metal4 supply stripes run along the Metal5 straps,
       and only 3 to 7 of the readout SRAM's 40 stripes a net overlap a strap
       of their net.
     - The grid script lays one Metal5 strap in the free band inside each
       stripe, read from the SRAM's LEF (216 stripes), and stops when a
       stripe has no room or no via.
     - Grid step of the top and the floorplan check (supply), each seen to
       fail on a stripe without its via. Sign-off grid and ir of the top in
       its whole run.
   * - R25
     - medium
     - The top's lowest row stood at y = 0, so its VSS rail, seven Metal4
       straps and the Metal1 pins of 41 cells reached 0.22 um past the south
       edge, across the scan pins, and the abstract's obstructions started at
       y = -0.22 um.
     - The top's core starts one row up (3.78 um). The floorplan check fails a
       rail past the die's edge and the abstract script fails a shape past the
       outline.
     - Both checks failed on the layouts of commit 771c5d4 and pass on the
       rebuilt top (run 005).
   * - R26
     - medium
     - The free core of 374,991 um2 counts 77,420 um2 that carries no rows (6 um
       strips cut around every copy, the arm's top and bottom), so over the
       rows' area the top is at 68%.
     - None to the definition: utilization is the specification's, over the
       core less the macros' footprints. The row-based figure is given in the
       floorplan chapter, and it accounts for the arm's congestion.
     - ``make utilization`` (specification's figure), floorplan chapter (rows).
   * - R27
     - medium
     - Read as the latest late arrival against the earliest early one, the
       core skew at the slow corner is 0.90 ns against 0.7 ns.
     - The specification states its reading: late arrivals with the OCV derate
       at every sink, latest less earliest, at each corner. The late against
       early figure is reported beside it.
     - ``make clock-latency`` reports both: 0.55 ns and 0.90 ns slow, 0.25 ns
       and 0.39 ns fast (run 005); 0.458 and 0.848 ns slow, 0.192 and 0.362 ns
       fast on run 007's layouts. Listed as a weakness.
   * - R28
     - low
     - The clock and drop figures that the floorplan chapter points to were
       those of the first arrangement.
     - The project's checks run again on the hub layouts.
     - ``make checks`` in run 005, and in run 007 with flat timing, clock
       latency and IR drop run again on its layouts after their scripts'
       fixes (commits 49a9bb3, a874e15).
   * - R29
     - low
     - The top's drop share rests on a TopMetal2 landing pitch that the
       integration notes do not give. Fed from one end only, a partition's
       TopMetal1 strap drops about 0.59%.
     - The integration notes give the landing pitch that the drop was
       computed with.
     - ``make ir-drop``.
   * - R30
     - low
     - ``test_mode``, ``str_word[6]`` and ``str_word[7]`` of every copy connect
       to nothing inside it, and the text put the whole input FIFO and record
       stage at the arm's mouths and one clock buffer before each copy.
     - The ports stay (the RTL is frozen and they are listed as unread inputs
       in the partition's sign-off); the text now says where the placer put
       the logic and that each copy's clock pin has two buffers.
     - Partition sign-off, structure (three listed unread inputs).
   * - R31
     - high
     - The readout column of the 249.60 um hub held 11.04 um of rows
       (1,712.16 to 1,727.04 um once the 10 um pin halo and the 6 um row cut
       at the copies are taken off), less than an ``sg13g2_sdfrbpq_1``
       (16.80 um, 17.76 um padded). All 32 record capture registers were
       placed in the hub's centre, 64 to 797 um from their ``B_DOUT`` pins, and
       the worst core path in the flow became ``u_rec_ram`` to
       ``u_record_fifo.data[22]`` at +0.244 ns.
     - The top's SRAMs get a 6 um pin halo and the top's rows stop 2.40 um
       short of the copies, which leaves 19.03 um of rows. The floorplan
       script now holds those rows, not the SRAM's distance to the copy, to a
       padded scan flop (commit b90de03).
     - Run 009 (capture registers at x = 1,712 to 1,714 um, setup +1.107 ns at
       sign-off's timing) and run 010.
   * - R32
     - medium
     - The arm's derivation set the demand at about 130 tracks, but 158 routed
       nets crossed the east arm at x = 1,760 um against 147 tracks after the
       layer adjustments, so the arm closes on the tracks that the
       adjustments hold back.
     - The floorplan chapter gives the measured crossings and says that the
       overflow is not cleared. It stands in ``signoff/pending``.
     - ``make arm-report`` in run 010.
   * - R33
     - medium
     - The floorplan script chose the partition's height as the one that
       brings the top nearest 1.7:1. With the new hub and arm, 62 stacks won
       over 61 by 0.0002 in aspect, so a loss of about 250 um2 of estimated
       partition area would have changed the partition's outline, pitch and
       pin range unnoticed.
     - The partition's height is held at 62 stacks (commit b90de03).
     - The floorplan of run 010 (1,483.68 x 937.44 um).
   * - R34
     - medium
     - The integration notes gave run 007's outline, strap positions
       (21.36 + 75.84 k um) and pin spans. A TopMetal2 landing placed from the
       notes misses the VDD straps by 4.56 um at the first strap.
     - The integration notes are brought to run 010.
     - ``make integration-trial`` on run 010's views.
   * - R35
     - high
     - ``make signoff`` signed off both levels but left the two's complement
       variant out: nothing built its layout or ran its sign-off, rule report
       or checks, so the prepared ECO had no verdict.
     - ``make signoff`` runs ``signoff-twos`` and the variant's rule report
       after both levels (commit 948d8b8).
     - Run 012.
   * - R36
     - medium
     - The top's record output registers (``u_record_fifo.rec_*``, on
       ``core_clk`` with a 3.9 ns output budget) stand at the east end of the
       arm, and every top spare stood in the hub, 1,349 um (median) to
       1,476 um from them, where the wire alone adds about 0.8 ns.
     - One cluster stands at the arm's east end (fine grid, commit 948d8b8).
       Two of the 34 registers stay about 650 um from it.
     - ``make spare-report`` in run 012.
   * - R37
     - medium
     - Fourteen of the readout's cells stood farther than 180 um from an
       ``xor2_1`` (``u_readout.credit[8]`` at 235.7 um), beyond the 0.7 ns
       that the pitch allows. The readout reaches the readout column beside
       the record SRAM, where no coarse point had room.
     - The coarse column moves to the hub's east part (commit 948d8b8). The
       readout column is too narrow for a cluster, so nine readout cells stay
       beyond 180 um (up to 254.5 um, 0.76 ns by the table). Listed in the
       floorplan chapter.
     - ``make spare-report`` in run 012.
   * - R38
     - medium
     - The floorplan chapter put the registers on ``reg_clk``. They run on
       ``core_clk``, and their farthest cell stood 347.8 um from an
       ``xor2_1``.
     - Text corrected. The coarse column beside the steering SRAM brings
       every register cell within 148 um of each kind (commit 948d8b8).
     - ``make spare-report`` in run 012.
   * - R39
     - medium
     - 611 of the partition's 625 reset leaves already drive eight loads, so
       a spare flop's ``RESET_B`` on the nearest leaf with room can be 295 um
       away, and on a full leaf it breaks the fanout limit.
     - ``RESET_B`` is taken through the cluster's spare buffer, which joins the
       nearest reset leaf and takes one of its flops with it (floorplan
       chapter, Clocking a spare flop).
     - ``make spare-report`` reports the leaves with room (run 012).
   * - R40
     - medium
     - The variant's equivalence with its resynthesised RTL had not been
       run, and the new synthesis differs broadly from the one that the
       layout came from.
     - The variant's sign-off runs the equivalence check against the new
       synthesis (``make synth-twos``).
     - ``equiv`` in the variant's sign-off, run 012.
   * - R41
     - low
     - The ECO took the nearest spare at any distance, so without clusters 38
       and 39 it would have used spares 95 to 117 um away, beyond the fine
       grid, and its printed slacks after the change came from estimates.
     - The ECO stops when a spare lies beyond 90 um (``ECO_SPARE_REACH``),
       and the slacks after the change are read from the final report and
       sign-off.
     - Seen to fail at a reach of 40 um (49.9 um for ``sample_direct[0]``).
   * - R42
     - low
     - Four product-stage cells stood 181 to 186 um from a ``mux2_1``, and
       the chapter said that a cluster lies within 45 um of its point, where
       it can lie up to 90 um away.
     - Text corrected. 0.58 ns at 186 um for ``mux2_1`` stays within the
       0.7 ns.
     - ``make spare-report`` in run 012.
   * - R43
     - low
     - The added-delay table and the clock leaf figures had no generator, and
       the figures did not reproduce on the next build.
     - ``make spare-report`` writes both, and the chapter takes its figures.
     - Run 012.
   * - R44
     - low
     - The variant keeps the ID register's value, so software can't tell from
       the chip which sample code it reads.
     - Open. The reading must be known from the part, until the beamformer's
       interface settles it (R18).
     - None.
   * - R45
     - high
     - The released design built on the flow of commit 37ac06e misses the core
       skew at the slow corner: 0.889 ns against 0.7 ns, insertion 2.998 to
       3.886 ns (``make clock-latency``), where release 1.2 gave 0.487 ns
       (run 012). The top's own sinks span 0.606 ns (3.280 to 3.886 ns) and
       the copies come 0.28 ns before the top's earliest. Run 015 ran only
       sign-off's electrical and timing groups, so no check of the project
       saw the layouts of the slew fix.
     - Run ``make checks`` on both levels built at the commit of a flow
       change before the change is taken. Find whether the rise comes from
       the tree built against the kit's via resistance or from the check now
       reading the flow's parasitics with it (release 1.2's clock figures were
       read with a tenth of it), and repair the top's tree (R46).
     - ``make clock-latency`` failed on these layouts. Commit 57d9317 bounds
       the top tree's skew at 0.15 ns and puts a third delay buffer in front
       of the copies' clock pins: 0.585 ns slow on ``make route-top`` of that
       commit, and the release run's figure in run 016.
   * - R46
     - high
     - The derivative's core skew at the slow corner is 0.691 ns against
       0.7 ns, 9 ps inside the limit (insertion 3.177 to 3.868 ns, fast
       0.244 ns). The top's own sinks span 0.650 ns, from
       ``u_registers.control_enable`` (3.218 ns) in the hub's south to
       ``u_record_fifo.rec_last`` (3.868 ns) in the east arm, 770 um from the
       clock pin, and the copies' sinks lie at 3.177 to 3.399 ns. A delay
       buffer in front of the copies only moves the copies, so no number of
       them brings the skew under 0.650 ns, and the 9 ps that the third one
       leaves can go with the next placement. The clock tree section still
       gives two buffers.
     - Shorten the top's own spread first: the record output and skid
       registers at the arm's east end are clocked last, so take them from
       the root before the trunk to the hub or bound the top tree's skew, and
       then choose the copies' buffers at both corners. The floorplan
       chapter gives the derivative's buffers with the measured reason.
     - ``make clock-latency`` on the derivative (pass, 0.691 ns). With the
       top tree's skew bounded at 0.15 ns (commit 57d9317) the top's own
       sinks close up and the derivative reads 0.497 ns slow and 0.196 ns
       fast on ``make route-l64``. Run 016 gives the release run's figures.
   * - R47
     - medium
     - The floorplan chapter trades the top's utilization against the aspect
       ratio on the partition's height alone and keeps 65 stacks, the height
       with the lowest projected utilization of the four (50.2%). The checks
       accept 1.7:1 within 5%, so 64 stacks (1.768:1, 51.3%) also holds the
       shape. With the arm one period lower (45.36 um), 64 stacks projects to
       52.2% at 1.770:1, and 65 stacks with an arm of 42.00 um to 52.5% at
       1.722:1 (estimates from the derivative's 208,186 um2 of top cells).
       These cost the arm 5.6 or 16.8 tracks after the layer adjustments and
       some of its rows. Measured: 50.3% (208,186 um2 over 414,141 um2),
       ``make utilization`` fails.
     - The chapter gives the aspect band and the arm height beside the
       stacks. A top of 64 stacks with an arm of 45.36 um is taken to global
       routing before the miss is accepted, and a miss that stays is listed
       with its figure where the open items stand.
     - ``make utilization`` (fails at 50.3%). A placement of 64 stacks with
       an arm of 45.36 um (scratch build of commit 57d9317) projects the top
       to 52.89% routed at 1.770:1 and the partition to 52.50%, but its top
       row then ends on the die's north edge and fails the floorplan check's
       supply item, so the core needs an inset first. Not taken to global
       routing, and the miss stayed listed until release 1.3's third release
       run (run 018, commit 506307e): the floorplan script now widens the
       partition by six sites to bring the hub to 249.60 um, and the arm is
       26 periods (43.68 um), which gives 52.8% at 1.722:1 with 65 stacks
       (``make utilization`` passes) and 4,485 tracks of global-route
       overflow (floorplan chapter, Top outline).
   * - R48
     - medium
     - The verification chapter holds nothing new on the surviving mutants
       since the section on the partition's run: reasons read from the RTL,
       with no run, proof or test. Mutant 105 (``read_here[0]`` stuck at 1)
       contradicts its own reason: ``ddm_point_dump`` asserts
       ``!(write_here[r] && read_here[r])``, which fails at the first write to
       buffer 0 of any workload, yet the mutant's runs passed. Either the
       mutation check runs without the design's assertions or the mutant is
       not the one described. In the first case no assertion kills a mutant,
       not even ``gen_latency_check``, which alone catches a late broadcast in
       the derivative.
     - Run mutant 105 in a scratch copy of the RTL with the bench and record
       whether the assertion stops it. The verification chapter states
       whether the mutation check evaluates assertions. Each survivor gets a
       run, a proof on the outputs or a written waiver.
     - The verification chapter's Proofs and The dump buffer's assertion
       (commit faa40ed): the mutation check builds each mutant without the
       design's assertions, so 105 is caught by the bench check and not by
       the mutation check. Mutant 90 is proved from reset
       (``make survivor-proofs``); 27 and 103 stay survivors with undecided
       proofs.
   * - R49
     - medium
     - ``make signoff-l64`` at commit 37ac06e does not rebuild the reviewed
       derivative. Its make call lacks ``CLOCK_DELAY_MORE=2``, so the copies
       get two delay buffers (R46), and ``TRUNK_ACCESS_SITES=40``. A partition build of the derivative made
       before the final one failed its rule report on two Metal3 shapes of
       the trunk ``clknet_2_1__f__00218_`` near (298.5, 587.5) um.
     - Both settings go into the Makefile's derivative block with their
       measured reasons, and the derivative's rule reports and checks are
       run on a build of that commit.
     - Rule reports of the final derivative builds: zero at both levels.
       Commits aae316c and 57d9317 put the settings into the Makefile and the
       top's configuration, and run 016 builds the derivative from them.
   * - R50
     - low
     - The ECO's slew margin at the top went from 35% to 25% (0.65 to
       0.75 ns). Run 015 lists it as part of the fix without saying that it
       loosens the top. With the kit's vias alone at 35%, the 0.966 ns net
       reads 0.863 ns and would be repaired. The margin rests on the largest
       ratio of one build (1.15 top, 1.16 partition, nets over 0.5 and
       0.4 ns with the same driver), and the top's configuration gives 1.17.
       The fix also left hold at sign-off at +0.094 ns under the flow's
       0.1 ns aim and the overflow at 2,528 tracks (R45 for the clock).
     - The run record says that the top's margin was lowered and what it
       gained. Config and chapter give one ratio. The ratio is measured again
       on the derivative and on the next release build before the margin is
       kept.
     - Sign-off electrical on the derivative: worst 0.814 ns (top,
       ``rebuffer4267/A``) and 0.811 ns (partition), within the 0.88 ns that
       the margin allows. Run 015.
   * - R51
     - low
     - The IR drop check's new item holds the current fed at each level to
       the table's power within 2%, but at the top it leaves out the four
       copies, about 40 of the top's 43.5 mW, so a copy whose current the
       solver lost would still pass. The cause is worded as the default
       activity added on top of the table, but the figure shown does not add
       up to it: 53.29 mA is 63.9 mW, not the 71 mW (10.15 + 61 mW) that
       adding gives. No underestimate was found, since the partition's shares equal
       sign-off's own (0.642 and 0.674 mV).
     - Add an item that the top's total current, copies included, equals the
       tables' total within 2%, and see it fail with one copy's power left
       out. Word the cause as the library's power drawn besides or instead of
       the table's unless a run shows which.
     - ``make ir-drop`` with the library loaded fails (4 of 32 items). None
       for a lost copy.
   * - R52
     - low
     - The derivative's arm is not described. Its global routing leaves 670
       tracks over the adjusted capacity (506 in the east arm, 77 in the
       west, 87 in the hub) against 1,878 in release 1.2, and up to 149
       routed nets cross the east arm against 147 tracks after adjustment.
       464 nets run 300 um or more along an arm, extracted at a median 1.08
       and at most 2.06 times their estimate. The open item names release
       1.2's figures only.
     - The floorplan chapter's derivative section and the open item give the
       derivative's figures from ``make arm-report`` on its sign-off
       parasitics.
     - The arm report on the derivative with the flow's parasitics.
       ``make arm-report`` with sign-off's has not run.
   * - R53
     - low
     - The derivative's partition outline has two derivations. The floorplan
       chapter grows the cells by 1.125 (568,488 um2), and the limits file by
       the synthesized ratio, 2% of spares and 3% for the deeper broadcast
       (about 584,000 um2). The routed cells came to 566,203 um2 (51.8%).
     - The floorplan chapter cites the limits file's figure or says why the
       two differ.
     - ``make utilization`` on the derivative (51.8%, pass).
