Run 007: make signoff from a clean clone, SIGNOFF PASS at both levels
=====================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 8939758 with an empty ``build/``: both levels from
synthesis to GDS with the hold ECO and the views, a whole sign-off run of
each, then the rule reports and the project's checks. It took 52 minutes
(``real 52m15.572s``). Both whole runs ended in ``SIGNOFF PASS``; two of the
project's six checks failed on a fault of their own, which was fixed and the
checks run again on the same layouts (below).

What changed since run 005
--------------------------

Run 005's top failed electrical on slews of the register port's long nets
(worst 1.31 ns at sign-off's maximum RC against 1 ns). Read on the rebuilt top
of commit 38ceea5's flow, the worst of them, ``net2419``, runs 1.19 mm along
the arm from an ``sg13g2_inv_4`` at x = 2005 um to an ``sg13g2_inv_1`` beside
the pins at x = 3192 um. The router took it east in short runs of Metal5 with
Metal4 jogs: sign-off's extraction gives it 91 resistor segments, 4.04 kohm and
0.34 pF, and a slew of 1.41 ns, where the global routes' estimate gave 0.19 pF
and 0.35 ns, and 0.30 pF and 0.51 ns with the kit's extraction rules loaded.
No slew margin on an estimate finds such a net. The stage's last step was a
timing repair, which had rebuffered these nets, and nothing repaired design
rules after it.

Commit 8939758 adds a hook after the global-routing stage's last repair
(``flow/scripts/grt_repair.tcl``, top only): design rules again on the global
routes, with the level's 30% slew margin and a limit of 600 um of unbuffered
wire, the clock nets held and the tree's cells firm, then the changed nets
routed again. At the arm's 3.4 ohm and 0.29 fF per um, 600 um from an
``sg13g2_inv_4`` gives about 0.5 ns of slew. On the top of this run it found
297 long wires and 22 slews, inserted 326 buffers in 303 nets and resized 283
cells. Setup at the global routes' estimate then read +0.14 ns; a trial build
of the same flow without the length limit had read +0.41 ns there, and failed
sign-off's electrical check again (5 pins over, worst 1.409 ns).

Partition
---------

The partition's whole run ended in ``SIGNOFF PASS`` with 29 checks, the die
area goal among them (``runs/signoff-ddm_point.txt``)::

  PASS  electrical   19 of 19 items passed, 70 s
  PASS  slack        42 of 42 items passed, 72 s
  PASS  ir           2 of 2 items passed, 761 s
  PASS  drc          3 of 3 items passed, 968 s
  PASS  mutants      2 of 2 items passed, 1346 s
  PASS  goals        1 of 1 items passed, 0 s
  figures: ... die_area_um2=1.3909e+06 ... cell_area_um2=4.7891e+05 ...
    power_mw=10.131 setup_slack_ns=1.0203 hold_slack_ns=0.083925
  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The partition's flow files did not change since run 005, and its figures are
the same.

Top
---

The top's whole run ended in ``SIGNOFF PASS`` with 30 checks
(``runs/signoff-ddm_top.txt``)::

  PASS  slack        45 of 45 items passed, 49 s
  PASS  electrical   19 of 19 items passed, 50 s
  PASS  crossings    13 of 13 items passed, 50 s
  PASS  power        5 of 5 items passed, 371 s
  PASS  ir           2 of 2 items passed, 401 s
  PASS  lvs          12 of 12 items passed, 440 s
  PASS  drc          3 of 3 items passed, 689 s
  PASS  mutants      2 of 2 items passed, 1260 s
          note: survivor 4 (all): rtl/point/ddm_point.sv:91: u_point0.setting_enable is never reset
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... die_area_um2=6.1823e+06 ... cell_area_um2=2.0379e+05 ...
    power_mw=43.543 setup_slack_ns=0.55244 hold_slack_ns=0.094073
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup at sign-off fell from +1.041 ns (run 005) to +0.552 ns. The worst path
is the recovery check of ``u_record_fifo.g_skid[2].entry[13]``, whose reset
comes from ``u_core_reset_sync.stage[1]`` through a chain of about twenty
buffers, most of them ``sg13g2_buf_1`` driving eight loads each. The bench's
runs took 102 s in all (sign-off's note).

Flow, rule reports and checks
-----------------------------

============== ============== ======== ====== ====== ======== ========= ===== ============
level          outline (um)   cells    setup  TNS    hold     overflow  DRC   utilization
============== ============== ======== ====== ====== ======== ========= ===== ============
``ddm_point``  1483.68 x      26,301   +1.132 0      +0.106   0         0     52.6%
               937.44
``ddm_top``    3228.00 x      10,006   +0.741 0      +0.111   4,356 (a) 0     54.5%
               1915.20
============== ============== ======== ====== ====== ======== ========= ===== ============

Setup is the ``core_clk`` group at the slow corner and hold the worst group at
the fast one, in ns, from the flow's final report after the hold ECO (the
partition's reset recovery group reads +1.092). Cells and utilization are from
``make utilization`` (cells less fill and taps, over the core less the blocks).
(a) Tracks over the derated capacity after global routing, all of them with
free tracks; detailed routing and the ECO's routing ended with no violation.

Both rule reports passed, the top's with the four copies::

  clock trunks off Metal4 and Metal5       0
  padded cells closer than one site        0
  shapes on reserved Metal5 tracks         0
  shapes on TopMetal2 or TopVia2           0
  rule report: PASS

``make checks`` in the run passed utilization (52.6%, 54.5%, aspect
1.685:1), IR drop (the earlier check, from an input activity of 0.1), scan
shift (48 items, 46 chains) and reset x-check (18 items), and failed flat
timing (4 of 156 items) and clock latency (2 of 42) on the same item::

  flat-timing func slow parasitic pins or nodes not found otherwise  1  0  FAIL  ANTENNA_20

The timer names a missed pin of the partition's SPEF without the copy's path,
and the check held such bare names against the top's physical cells only. The
partition's ``ANTENNA_20`` has no namesake among the top's cells. Commit 49a9bb3 holds every name from the partition's SPEF, or
under a copy's path, against the partition's cells. Both checks were then run
with that commit's scripts on this run's layouts and passed:

====================================== ============ ============
flat timing, worst of every path        slow         fast
====================================== ============ ============
func setup                              +0.584       +2.672
func hold                               +0.244       +0.068
shift setup                             +0.796       +5.048
shift hold                              +0.244       +0.063
====================================== ============ ============

====================================== ============ ============
clock latency (late arrivals)           slow         fast
====================================== ============ ============
``core_clk`` insertion, latest          3.375 ns     1.435 ns
``core_clk`` skew                       0.458 ns     0.192 ns
skew, late against early (information)  0.848 ns     0.362 ns
``samp_clk`` insertion                  1.392-1.640  0.599-0.705
``reg_clk`` insertion                   1.159-1.225  0.496-0.534
====================================== ============ ============

The IR drop check now takes each instance's power on the workload from the
sign-off runs' power tables (commit a874e15). Run with that commit's scripts
on this run's layouts and sign-off folders, it passed 28 items: partition
10.13 mW, top 43.54 mW with the four copies; combined drop ``VDD`` 0.224% and
``VSS`` 0.268% of 1.2 V against 3% (partition share 0.217% and 0.261%, top
share 0.007%); worst grid current 64.0% of its limit (a Metal1 rail of the
top).

Before and after
----------------

===================================== ============== ============== ==============
item                                  run 003        run 005        run 007
===================================== ============== ============== ==============
partition sign-off                    PASS           PASS           PASS
top sign-off                          PASS           FAIL 28 of 30  PASS, 30
partition outline                     1645.44 x      1483.68 x      1483.68 x
                                      846.72 um      937.44 um      937.44 um
top outline                           3308.64 x      3228.00 x      3228.00 x
                                      2041.20 um     1915.20 um     1915.20 um
top die area goal (6.25 mm2)          6.754, over    6.182          6.182
top utilization (54% +/- 2)           21.7%          53.9%          54.5%
partition setup / hold at sign-off    +1.276/+0.121  +1.020/+0.084  +1.020/+0.084
top setup / hold at sign-off          +1.092/+0.018  +1.041/+0.095  +0.552/+0.094
top power at sign-off                 43.0 mW        43.7 mW        43.5 mW
top slews over 1 ns                   0              2              0
===================================== ============== ============== ==============

Hand-off and trial placement
----------------------------

``make handoff``, ``make pin-tables``, ``make integration-trial`` and
``make integration-trial-fault`` then ran in the same clone on this run's
build. The trial placed ``ddm_top`` in a die of 3429.60 x 2116.80 um and passed
in 133 s::

  trial: block pins by edge east 114, south 78, west 35
  trial: router violations 0
  trial: TopVia2 onto the block VDD 528, VSS 504
  trial: port paths setup 0.688 ns (TNS 0.000), hold 0.012 ns, chip nets across the die 0.566 ns
  trial: chip nets on their own tracks across the block 96 of 96
  trial: block pins routed to die pins 227 of 227
  trial: block pins without an input or output delay, untimed 5
  trial: shorts between chip and block shapes 0
  trial: DRC 0 violations over 38 tables (.../drc/ddm_chip_window_ddm_chip_window_full.lyrdb)
  trial: PASS in 133 s

The fault run, on a copy of the LEF with reserved track 570 obstructed, failed
as it must::

  trial: FAIL ddm_top_blocked.lef obstructs 1 of the 96 reserved tracks of the chip nets within 0.31 um of their centre, such as track 570 (y = 957.60 um)

The trial's DRC covers a window of the merged layout up to y = 2016 um, not
the whole die. The pin tables in ``doc/`` were written from this run's
abstracts.

Not run or unchecked
--------------------

The fixed flat-timing and clock-latency scripts and the IR drop on the
workload ran on this run's layouts after the run, not inside it. The
whole command is repeated on the release commit (README, Release 1.0).
