Run 010: make signoff on the taller arm and the planned reset trees
===================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit b90de03 with an empty ``build/`` and an empty ``HOME``:
both levels from synthesis to GDS with the hold ECO and the views, a whole
sign-off run of each, the rule reports, ``make arm-report`` and the project's
seven checks. It took 3,207 s (53 minutes) and exited with 0. ``make handoff``,
``make integration-trial`` (137 s) and ``make integration-trial-fault`` then ran
in the same clone.

What changed since run 007
--------------------------

The top's arm is 47.04 um high and its hub 249.60 um wide (strap pitch
75.36 um), the top's SRAMs stand 2.40 um from the west copies with a 6 um pin
halo, and the top's rows stop 2.40 um short of the copies (commits 4d0c4b4
and b90de03, run 009). The partition's outline is unchanged and its height is
now held. Every asynchronous reset of both levels is a planned buffer tree
(commit 418fbd4, floorplan chapter, Reset distribution), checked by
``make reset-tree``. The wire-length repair at global routing is off.

Results
-------

Both whole runs ended in ``SIGNOFF PASS`` (``runs/signoff-ddm_point.txt``,
``runs/signoff-ddm_top.txt``)::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

Both rule reports are zero, the top's with all four copies. The arm report::

  overflow global: whole 1288, east arm 491, west arm 4, hub 793, elsewhere 0; 843 gcell edges
  routed nets across the arm: ... 1900 um 136, 2100 um 130, 2300 um 131, 2500 um 142, 2700 um 142, 2900 um 140, 3100 um 121
  nets along an arm: 400 with at least 300 um of wire there, 27 of them new after global routing
  extracted over estimated wire capacitance: median 1.14, worst 2.38 (reg_rdata[24])

Before is run 007 (commit 8939758), whose layouts run 008 rebuilt byte for
byte; the checks' figures of that column come from run 008's checks on those
layouts. Setup is at the slow corner and hold at the fast one, in ns.

======================================== ===================== =====================
figure                                   run 007               run 010
======================================== ===================== =====================
global-route overflow, top               4,223 (4,356 after    1,288
                                         the repair)
global-route overflow, east arm          3,404 (3,443)         491
routed nets across the east arm's cuts   121 to 146            121 to 142
arm nets, extracted over estimate        median 1.17,          median 1.14,
                                         worst 2.61 (515)      worst 2.38 (400)
buffers of the wire-length repair        326                   0 (off)
setup / hold, partition sign-off         +1.020 / +0.084       +1.265 / +0.102
setup / hold, top sign-off               +0.552 / +0.094       +1.107 / +0.111
recovery, top sign-off                   +0.839                +5.913
setup / hold, partition flow             +1.132 / +0.106       +1.291 / +0.122
setup / hold, top flow                   +0.741 / +0.111       +1.105 / +0.127
flat timing, func, setup / hold          +0.584 / +0.068       +0.953 / +0.079
flat timing, shift, setup / hold         +0.796 / +0.063       +2.588 / +0.061
utilization, partition / top             52.6% / 54.5%         52.3% / 54.1%
cells, partition / top                   26,301 / 10,006       25,772 / 9,493
cell area, partition / top (um2)         478,911 / 203,790     476,278 / 202,710
core insertion, slow / fast              3.375 / 1.435         3.178 / 1.373
core skew, slow / fast                   0.458 / 0.192         0.535 / 0.231
late against early, slow / fast          0.848 / 0.362         0.891 / 0.397
combined IR drop, VDD / VSS              0.224% / 0.268%       0.215% / 0.269%
power, partition / top (mW)              10.13 / 43.54         10.00 / 42.98
top core reset tree depth                18                    5
top core reset recovery / removal        +1.008 / +0.950       +6.188 / +0.463
(slow / fast, reset check)
partition reset tree depth               20                    7
bench, top's whole run                   102 s                 99 s
======================================== ===================== =====================

Flat timing gives the worst of every check in each mode. Insertion and skew
are ``make clock-latency``'s late arrivals through both levels; the skew rose
by 0.08 ns at the slow corner and stays inside 0.7 ns, and the late-against-
early reading (information) is 0.891 ns. The reset figures are the reset
check's (floorplan chapter, Reset distribution, for every tree). The IR drop
is static, at the typical corner, with each copy drawing the partition's
workload power as one instance (estimate).

The integration trial on run 010's views passed in 137 s: no router
violation, 0 DRC markers over 38 tables on the window, 96 of 96 chip nets on
their tracks, 227 of 227 pins routed, port paths +1.876 / +0.114 ns (estimate).
The fault run failed on the obstructed track, as it must.

Pictures: ``runs/ddm_top_route.png`` and ``runs/ddm_top_congestion.png``
(``make congestion-map``) against run 007's ``runs/ddm_top_route_007.png`` and
``runs/ddm_top_congestion_007.png``, written by the same script from run 007's
report after the repair.

What failed or went unchecked
-----------------------------

- The overflow is not cleared (``signoff/pending``, ``arm_overflow``): detailed
  routing closes the east arm and the hub's steering column on the tracks
  that the layer adjustments hold back. The worst arm nets are still
  extracted at over twice their estimate.
- The reset check reads the flow's own parasitics and the ``func`` mode only.
- Only the integration trial's window of the merged chip layout went through
  the kit's DRC, without density and antenna rules.
- The bench took 99 s against the 40 s aim (``bench_seconds``).
