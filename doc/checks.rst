Design checks
=============

The sign-off command judges each level on its own. The checks here cover what
only shows with both levels together: timing through the hierarchy, the core
clock tree from the top's port to every sink in the partitions, the top's
arrangement of the partitions, the sum of the two grids' static drop, the scan
chains through the partitions, and the unknown states that the resets leave at
the top's ports. Each check prints a line for each item with its value, its limit
and ``pass`` or ``FAIL``, and a last line with the verdict. It exits with 1 on
any failure.

A check that cannot run fails. A missing file, a tool that is not installed,
a crash, a time-out, a report without the expected lines or a check that
measured nothing gives ``FAIL`` with the reason, never a pass.

Running
-------

Every check is a target of the top Makefile (``scripts/checks.mk``), and
``make checks`` runs all of them in turn. They read the routed databases in
``build/ddm_point/final/`` and ``build/ddm_top/final/`` and write only under
``build/checks/``.

================ ======================================================================
variable         use
================ ======================================================================
``CHECK_STAGE``  ``final`` (default) or ``placed``, which reads the placed DEFs and
                 estimates their parasitics, for trying a check before routing
``CHECK_ARGS``   options for one check, such as a tighter limit or a substitute input
``CHECK_WORK``   the output folder of one run, to keep a run on a bad input apart from
                 ``build/checks/STAGE/``
``CHECK_SEED``   seed of the simulations (1)
``POINT_DESIGN`` the partition's level name (``ddm_point``)
``TOP_DESIGN``   the top's level name (``ddm_top``)
``TOP_JSON``     the top's design file, whose RTL ``reset-xcheck`` simulates
                 (``design.json``)
================ ======================================================================

A derivative build is checked with its own level names, for the 64-lag
derivative ``POINT_DESIGN=ddm_point_l64 TOP_DESIGN=ddm_top_l64
TOP_JSON=build/l64/src/designs/ddm_top_l64.json``. The checks then read
``build/ddm_point_l64/final/`` and ``build/ddm_top_l64/final/`` and the
sign-off folders of those names, and write under
``build/checks/STAGE-ddm_top_l64/`` and ``build/checks/reset_xcheck-ddm_top_l64/``,
so that the released design's outputs are kept. The derivative keeps the
released constraints, clocks, ports, scan chains, instance names and SRAMs,
and the checks use them unchanged. The utilization targets and chain counts
are listed by level name, and a level without an entry fails.
``reset-xcheck`` fails if the top of ``TOP_JSON`` is not ``TOP_DESIGN``.

The timing sessions run in OpenSTA (``sta``), the grid analysis and the
parasitic estimates in OpenROAD (``openroad``), the cell models of the scan
shift are written by Yosys, and the simulations run in the project's
four-state simulator. The commands come from ``tools/checks_tools.mk``. No
check uses more than four threads.

The ``placed`` stage was tried once, for ``flat-timing`` in ``func`` at the slow
corner on the placed databases of both levels (1 min 29 s). It ran to the end
and failed on hold (-0.584 ns), as expected before the flow's hold repair.

Flat timing
-----------

``make flat-timing`` times both levels in one OpenSTA session for each mode
(``func``, ``shift``) and corner (slow, fast), four sessions side by side. Each
reads the standard cell and SRAM Liberty of its corner, both final netlists
and the mode's constraints (``flow/constraints/ddm_top_{func,shift}.sdc``) with
propagated clocks. The partition's netlist serves all four copies, and its
parasitics are read with ``read_spef -path`` once for each copy.

OpenSTA keeps one parasitic network for a net, under its highest net. A port
net of the partition read with ``-path`` is therefore dropped in favour of the
top's half of the same net, and the wire inside the partition would go untimed.
``scripts/stitch_spef.py`` avoids this: it writes the top's SPEF with each of
the 1,024 crossing nets (256 ports on four copies) joined into one network at
the partition pin, and the partition's other nets into a file of their own,
which is the one read with ``-path``. The flow extracts one SPEF for each
level, which serves both corners.

The flow's netlists leave out the antenna diodes that the layouts hold. Their
pins in the SPEF are counted and dropped (1,076 in the run below), and any other
pin or node that the session cannot find fails the check. So does a driver
without parasitics.

======================== ==========================================================
item                     limit
======================== ==========================================================
setup and hold, every    0 ns or more, in both modes at both corners, from and to
path                     the top's ports included
into and out of a copy   0 ns or more, at the first leaf pins past each copy's edge,
                         every path through them
======================== ==========================================================

The port budgets count from the mean clock arrival at the top's own
registers, as in the top's sign-off. The copies' clock inputs are disabled
while the constraints are read, so that the mean is not taken over the
partitions' registers too, and the session prints the register it takes as
the mean for each clock. Options: ``--margin NS`` raises the least slack that
passes, ``--modes`` and ``--corners`` run a subset, and ``--sdc MODE=SDC`` runs
a mode on other constraints. The worst paths go to
``build/checks/final/flat_timing/MODE_CORNER.paths``.

Judged with the ports, the layouts of commit e785a9e failed in ``shift`` at
the fast corner with -0.064 ns of hold from ``scan_in[0]`` into the first flop
of chain 0 (``u_spine2.cfg_tag[37]``), whose clock comes 0.24 ns after the mean.
The flow's constraints bounded the scan inputs for setup only, so the hold
repair never saw that path. They now keep each scan input's hold against its
chain's clock, as the shift mode times it, and the rebuilt layouts pass
(``make flat-timing`` on commit 5bb68e4: hold from inputs +0.045 ns in
``shift`` and +0.067 ns in ``func`` at the fast corner). That failing run is
also the check's failure on a bad input.

Run 016 (commit 57d9317) failed again, by -0.013 ns of hold in ``shift`` at
the fast corner from ``scan_in[2]`` to ``u_timebase.setting_tag[18]``, while
the top's sign-off gave the same path +0.112 ns. Both count from nearly the
same mean arrival (1.354 and 1.341 ns), but the flop's clock came at 1.617 ns
here and at 1.465 ns in sign-off. The late clock path reads the kit's input
capacitance ranges: the net after the tree's root, for one, carries 0.151 pF
on the early path and 0.174 pF on the late one here (pin capacitance 0.035 to
0.058 pF of an ``sg13g2_inv_16``), and one figure on both paths in the top's
sign-off report. An input path shares none of its clock path with the flop,
so no pessimism is given back. The top's flow constraints now pad every
input's hold path by 0.1 ns more than the sign-off modes ask
(``input_hold_margin``), since run 016's smallest setup slack from an input
was +1.26 ns (``rec_ready``). A margin of 0.15 ns was tried first: the check
passed (hold from inputs +0.153 ns in ``shift``), but the top's cells grew to
56.0% of its free core, over its utilization band. In run 017 (commit
b0d81a3) the check passes 156 of 156 items, hold from inputs +0.094 ns in
``shift`` and +0.145 ns in ``func`` at the fast corner, with the worst hold
+0.088 ns; the setup from ``rec_ready`` fell to +0.602 ns.

Core clock latency
------------------

``make clock-latency`` reads the design as above in the ``func`` mode, at the
slow and fast corners, and takes the late arrival of the rising ``core_clk``
edge, with the constraints' derates, at every flop and SRAM clock pin that the
clock reaches through both levels. Clock gates are not sinks. The check needs
every sink to have an arrival, all 19 SRAM clock pins (the two-port SRAM has
two) and every clocked pin of each copy. The insertion delay is the latest
arrival (5.1 ns at most), and the skew is the latest less the earliest (0.7 ns
at most), as the specification defines them. The latest late arrival less the
earliest early one, with both derates, is shown beside it, and so are the
earliest and latest arrivals of ``samp_clk`` and ``reg_clk`` for the
integration notes. Options: ``--insertion NS``, ``--skew NS`` and ``--corners``. Every
sink's arrival is written to ``build/checks/final/clock_latency/CORNER.sinks``.

Reset trees
-----------

``make reset-tree`` reads the design as above in the ``func`` mode, at the
slow and fast corners, and follows each reset from its root through buffers to
its loads: the output mux of each of the top's three reset synchronizers, and
each copy's ``core_rst_n`` pin. The top's core reset stops at the copies'
pins, which it counts as partition pins. For each tree it gives the depth (the
buffers from the root to the farthest load), the worst recovery and removal
slack and the late arrival of the rising edge at the reset pins, whose latest
less earliest is the arrival spread. Recovery and removal must be at least 0
(``--margin``), every net of the tree must drive at most 8 loads
(``--fanout``), every pin of the tree must see at most 1 ns of slew
(``--slew``), and every reset pin must have an arrival. A tree or a figure
missing from a session's results fails, and so does a result line that does
not parse. The worst pins and a table of the figures follow the items, and the
sessions' logs are kept in ``build/checks/final/reset_tree/``.

Utilization and outline
-----------------------

``make utilization`` reads both routed DEFs with the kit's cell and SRAM LEF
and the partition's abstract. Utilization is the placed standard cell area,
fill and decap excluded, over the core (the extent of the rows) less the
footprints of the SRAMs and partitions inside it. It must lie within 2 points
of 52% (partition) and 54% (top). Each gap between two copies (the hub across
each row, the arm down each column) must be wider than 0, and one wider than
30 um must be covered at least 5% by top cells, or it is a plain channel and
fails. The top's outline must lie within 5% of 1.7:1, as the floorplan check
has it. Options: ``--def LEVEL=DEF`` reads another DEF for one level, and
``--tolerance``, ``--channel-max``, ``--logic-share``, ``--aspect`` and
``--aspect-tolerance`` change the limits.

Combined static IR drop
-----------------------

``make ir-drop`` runs the OpenROAD grid analysis twice at the typical corner
(1.2 V), after the sign-off runs of both levels. Every instance draws the power
that the sign-off run's power check gave it on the simulated workload at the
typical corner (its table ``power/instances.tsv`` under each level's sign-off
folder, ``--power`` names another folder). An instance of a table that the
layout lacks stops the analysis, and a cell of the layout other than fill
that the table lacks fails the check. The partition is analysed alone, fed
along its TopMetal1 pins. The top is then analysed with each copy drawing the
partition's whole workload power, since its abstract has none, fed from a
TopMetal2 strap pattern of 160 um pitch, because the chip lands TopMetal2 on
the top's straps and its own pitch is not known yet. The combined drop at a
copy is the partition's worst drop plus the top's worst drop at that copy's
pins, for ``VDD`` and ``VSS``, and must stay within 3% of 1.2 V. The shares of
the levels are shown, since the sign-off command judges each against its
budget.

The analysis reads the LEFs and the DEF only. Once a Liberty library is
loaded, the solver adds the timing engine's own default-activity power to
the table's, which is five to six times the workload's. The current that
each level's grid carries down from its highest layer must therefore match
the table's power over 1.2 V within 2%. At the top that sum is taken in a
session of its own in which the copies draw nothing. They draw at their
TopMetal1 pins, on the top's highest layer, but where the top's lower grid
lies in parallel with TopMetal1 part of their current runs down and up again
through its vias, and the solver gives each via's current without its sign.
On the derivative's top of run 018 the copies alone put 0.472 mA (VSS) and
0.036 mA (VDD) through those vias with no top cell drawing, and the sum taken
with the copies drawing read 2.648 mA of VSS against 2.561 mA, which failed
the item. With the copies at zero it reads 2.586 and 2.595 mA.

The current of every grid segment and via of both levels is held against the
``DCCURRENTDENSITY AVERAGE`` limits of the kit's technology LEF, in mA/um of
width for the metals and in mA a cut for the vias. A segment that matches no
supply shape fails the check. Option: ``--limit PERCENT`` for the combined drop.

Scan shift
----------

``make scan-shift`` traces every chain through the final netlists
(``scripts/netlist.py``) through buffers, inverters and delay cells: the 8
chains of the partition, and the 38 of the top, of which bits 6 to 37 run
through the copies. It fails on a chain that does not run from ``scan_in[i]``
to ``scan_out[i]``, or on a scan flop in no chain. Each level is then
simulated in four states with ``scan_en`` and ``test_mode`` at 1 and every
clock in phase at 40 ns, from an unknown start. Each chain is given alternating
bits, a walking one and a walking zero, one cycle later than the chain before
so that crossed chains show, and every bit that leaves ``scan_out`` once the
chain is full is compared with what went in. The cells are modelled from their
Liberty functions, the clock gate ``sg13g2_slgcp_1`` (described by a state
table) by ``scripts/cells/sg13g2_slgcp_1.v``, and the SRAMs as empty shells.
Option: ``--netlist LEVEL=NETLIST`` for a substitute netlist.

Unknown states after reset
--------------------------

``make reset-xcheck`` simulates the RTL of ``ddm_top`` in four states
(``scripts/reset_xcheck_tb.sv``) with the SRAMs' functional models, from an
unknown start. All three resets are asserted together and released apart, and
register accesses, samples in every cycle at a 9 ns sample clock and records
with random stalls follow. A core reset in the middle of the first record and
then each other reset alone follow, each with traffic. Once all three resets
have been released, ``rec_valid``, ``rec_last`` and ``reg_ack`` must never be
unknown, nor ``rec_data`` while ``rec_valid`` is 1, ``reg_rdata`` while
``reg_ack`` is 1, or each copy's ``map_ready``, ``map_rvalid`` and
``map_overrun``. A bench that
does not finish within 6 ms fails. Option: ``--replace SOURCE=COPY`` simulates
a copy of one design file in its place.

Results
-------

``make checks`` ran inside ``make signoff`` on a clean clone of commit
b90de03 (run 010), on the layouts of that run, and all seven checks passed.
The figures below are from that run. Run 007's checks, on the outline of hub
260.64 um and arm 40.32 um, are recorded in its run record.

=============== ====== ============================================================
check           result figures
=============== ====== ============================================================
flat timing     pass   156 items
clock latency   pass   42 items
reset trees     pass   182 items, depth 5 at the top's core reset, 7 in the partition
utilization     pass   7 items: partition 52.3%, top 54.1%
IR drop         pass   28 items
scan shift      pass   48 items, 46 chains
reset x-check   pass   18 items
=============== ====== ============================================================

Worst slack in ns over both levels, each judged at 0:

====== ====== =========== ========= =========== ========= ======= =========
mode   corner setup,      setup,    setup, to   hold,     hold,   hold, to
              reg to reg  from      outputs     reg to    from    outputs
                          inputs                reg       inputs
====== ====== =========== ========= =========== ========= ======= =========
func   slow   0.953       1.588     2.995       0.272     0.307   0.698
func   fast   5.276       3.049     3.898       0.095     0.079   0.267
shift  slow   2.588       5.057     20.761      0.272     0.307   0.698
shift  fast   5.765       6.718     22.519      0.095     0.061   0.267
====== ====== =========== ========= =========== ========= ======= =========

The port paths count from the mean clock arrival at the top's port registers,
as the top's constraints have them.

======================== ============ ============
clock latency            slow         fast
======================== ============ ============
sinks                    18,845       18,845
earliest arrival         2.644 ns     1.142 ns
latest arrival           3.178 ns     1.373 ns
skew                     0.535 ns     0.231 ns
late against early       0.891 ns     0.397 ns
======================== ============ ============

================================ ============ ======================================
item                             value        limit
================================ ============ ======================================
partition utilization            52.3%        52% +/- 2 (476,278 um2 of cells)
top utilization                  54.1%        54% +/- 2 (202,710 um2 of cells)
hub, north and south             249.60 um    top logic (21.8% and 38.1% covered)
arm, west and east               47.04 um     top logic (39.8% and 39.5% covered)
top outline                      1.674:1      1.7:1 +/- 5% (3,216.96 x 1,921.92 um)
================================ ============ ======================================

IR drop at the typical corner, each instance at its workload power from the
sign-off runs (partition 10.00 mW, top 42.98 mW with the four copies):

=================== =========== =========== ==================
net                 partition   top, worst  combined, worst
=================== =========== =========== ==================
``VDD``             0.209%      0.007%      0.215%
``VSS``             0.262%      0.007%      0.269%
=================== =========== =========== ==================

The highest current against its limit is 58.5% of the Metal1 limit at the top
(0.152 mA in a 0.26 um wide ``VSS`` rail) and 24.7% in the partition.

These IR drop figures, and those of the runs up to 014, were taken with the
libraries loaded, so the solver drew the partition's default-activity power
besides the workload's 10 mW. With the check's inputs, ``report_power`` gives
49 mW for release 1.1 and 61 mW for release 1.2. In release 1.2 that
estimate doubled at the core's west end (4.7 to 9.1 mW within 300 um of the
west edge, from 150 to 500 um up), which raised the combined drop to 0.335%
and 0.474%, while the workload's power there and the grid stayed the same.
On the layouts of release 1.2 (commit 1c0b7e5), the check at commit fce8104
gives:

=================== =========== =========== ==================
net                 partition   top, worst  combined, worst
=================== =========== =========== ==================
``VDD``             0.054%      0.006%      0.060%
``VSS``             0.056%      0.007%      0.063%
=================== =========== =========== ==================

The partition's shares equal those of its sign-off run (0.642 mV and
0.674 mV). In run 016, on the layouts of release 1.3, the
combined drop is 0.080% (VDD) and 0.068% (VSS) for the released design and
0.070% and 0.066% for the 64-lag derivative. The highest current against its limit is then 8.3% in the
partition and 7.8% at the top, both in Metal1 rails.

The reset trees' figures by tree and corner are in the floorplan chapter
(Reset distribution).

The scan chains of the partition hold 541 or 542 flops. The top's own chains
hold 496, 497 and 497 (``core_clk``), 273 and 274 (``samp_clk``) and 82
(``reg_clk``) flops, and bits 6 to 37 pass through the copies with 541 or 542
flops each. No chain inverts, and every bit came out as it went in.

The bad inputs below were run on the layouts of an earlier build (partition
1622.40 x 831.60 um), with the scripts of that time, except the rows that name
run 007, which ran on that run's layouts with the scripts of commit a874e15.
The dropped-pin item of the flat sessions was seen to fail on the layouts of
run 007 itself (``ANTENNA_20``, before commit 49a9bb3), and, after that commit,
on a made-up log naming ``u_point1/_12345_`` and ``ANTENNA_999``.

Bad inputs
----------

Each check was run once on a bad input, with ``CHECK_WORK`` under
``build/checks/bad/``, against the same databases unless stated.

============== ============================================= ===================================================
check          bad input                                     what it printed
============== ============================================= ===================================================
flat timing    ``--modes func --corners slow --margin 1.0``  ``setup worst 0.791 >= 1.0 FAIL`` and eight hold
                                                             items, ``FAIL, 9 of 31 items failed``
clock latency  ``--corners slow --skew 0.3``                 ``slow skew 0.420 <= 0.3 FAIL``,
                                                             ``FAIL, 1 of 12 items failed``
utilization    top DEF with ``u_point1`` moved 20.16 um east ``north channel 45.12 um 0 < w <= 30 FAIL``
                                                             (and the two utilization failures)
IR drop        ``--limit 0.1``                               ``VDD u_point0 combined 0.163% <= 0.1% FAIL`` and
                                                             seven more, ``FAIL, 8 of 26 items failed``
IR drop        the analysis script reading the typical       ``ddm_point VDD current fed 53.290 mA 8.461 mA
               standard-cell library again (release 1.2's    +/- 2% FAIL``, the same for ``VSS`` and the top,
               layouts, commit fce8104)                      ``FAIL, 4 of 32 items failed``
IR drop        the same script reading the library, on the   ``ddm_top_l64 VSS current fed 21.449 mA 2.561 mA
               derivative's layouts of run 018, the top fed  +/- 2% FAIL``, the same for ``VDD`` and the
               with the copies at zero (commit 6ba42c1)      partition, ``FAIL, 4 of 32 items failed``
IR drop        ``--power`` naming a folder without the       ``FAIL, .../ddm_point/power/instances.tsv is
               sign-off runs' power tables (layouts of run   missing or empty``
               007)
IR drop        the top's power table without ``u_rec_ram.*`` ``ddm_top instances without workload power 258 0
               and ``clkbuf_0_core_clk`` (layouts of run     FAIL``, ``FAIL, 1 of 28 items failed``
               007)
scan shift     partition netlist with ``SCE`` of             ``ddm_point chain 5 of 542 flops 53 wrong FAIL``,
               ``closing_enable`` tied to 0                  and the four top chains through it, first wrong bit
                                                             at cycle 542 to 553
scan shift     partition netlist with the ``SCD`` of         ``FAIL, ddm_point chain 5: after 183 flops from
               ``closing_enable`` tied to 0                  scan_in[5], 0 next stages (none)``
reset tree     ``CHECK_INPUTS`` at a copy of run 007's       ``FAIL, .../ddm_top/final/6_final.v is missing or
               layouts without the top's netlist             empty``
reset tree     the same with the partition's SPEF cut at     ``FAIL, joining .../6_final.spef and
               12 MB                                         .../6_final.spef failed``
reset x-check  ``rtl/top/ddm_top_record_fifo.sv`` with the   ``rec_valid 689918 unknown FAIL``, also ``rec_last``,
               reset of ``rec_valid`` removed                ``reg_rdata`` and ``u_point0.map_rvalid``,
                                                             ``rec_data`` never sampled, and the bench stopped at
                                                             its 6 ms watchdog with no record
============== ============================================= ===================================================

A missing netlist or DEF (``CHECK_INPUTS`` pointing at an empty folder) fails
every check with the file's name, and a timer or simulator that is not
installed fails with ``... is not installed``.

On the layouts of release 1.2, with commit 491bb97, the copy moved east no
longer fails: the north hub grows to 269.76 um and is still 20.5% covered by
top cells. The rows below were run there, the last three with level names
other than the released ones.

============== ============================================= ===================================================
check          bad input                                     what it printed
============== ============================================= ===================================================
utilization    top DEF with ``u_point1`` moved 260.64 um     ``north hub -11.04 um 0 < w <= 30 or top logic
               west, onto ``u_point0``                       FAIL``, ``FAIL, 1 of 7 items failed``
utilization    ``POINT_DESIGN=ddm_point_l46                  ``FAIL, no utilization target for ddm_point_l46,
               TOP_DESIGN=ddm_top_l46``                      ddm_top_l46``
scan shift     the same                                      ``FAIL, no chain count for ddm_point_l46,
                                                             ddm_top_l46``
reset x-check  ``TOP_DESIGN=ddm_top_l64`` with the released  ``FAIL, design.json describes ddm_top, not
               ``design.json``                               ddm_top_l64``
============== ============================================= ===================================================

Not covered
-----------

The flat sessions time both corners with the one SPEF that the flow extracts
for each level, and leave out the antenna diodes' pins. Paths at the top's
ports are not judged. The IR drop is static, from the workload's average
power of each instance, and the chip's TopMetal2 is modelled
by the analysis's own strap pattern. The scan shift simulation has no delays,
so it proves the connections of the chains and leaves their timing to the
``shift`` sessions. The reset check runs on the RTL, not on the netlists.
