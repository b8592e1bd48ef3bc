Run 006: the top's hand-off views placed in a chip of their own
================================================================

This run used the layouts of the first arrangement (run 003), before the hub
arrangement of runs 004 and 005. The trial was repeated on the views of run
007 (hub arrangement) and passed; that repeat is recorded in run 007.

``make integration-trial`` was run at commit 2ed31f8 on the layouts of run 003
(the top's GDS from ``build/ddm_top/final/6_final.gds``) and its hand-off views
in ``build/handoff``, on 4 threads. It placed ``ddm_top`` in a die of
3510.24 x 2242.80 um, landed the chip's TopMetal2 grid on the top's supply
pins, routed 96 chip nets across the block on reserved Metal5 tracks and the
227 block pins to die pins, timed the port paths and ran the kit's DRC on a
window of the merged GDS. It passed in 329 s::

    trial: router violations 0
    trial: TopVia2 onto the block VDD 583, VSS 583
    trial: chip nets on their own tracks across the block 96 of 96
    trial: block pins routed to die pins 227 of 227
    trial: shorts between chip and block shapes 0
    trial: DRC 0 violations over 38 tables (.../drc/ddm_chip_window_ddm_chip_window_full.lyrdb)
    trial: PASS in 329 s

Cause and fix
-------------

The first run, on the hand-off LEF as ``make handoff`` had written it, failed
before routing::

    trial: FAIL ddm_top.lef obstructs 96 of the 96 reserved tracks of the chip nets within 0.31 um of their centre, such as track 288 (y = 483.84 um)

The abstracts of both levels carried one Metal5 obstruction over the whole
block, so no chip router could use the tracks that the block keeps empty. The
top's abstract also kept its TopMetal1 obstruction over the supply pins. The
hand-off step now cuts the Metal5 obstruction into bands that leave every
reserved track open (``flow/scripts/abstract_lef.py --reserved-tracks``,
commit 7f48a39) and drops the TopMetal1 obstruction. The step was run on the
two LEFs in ``build/handoff`` rather than through ``make handoff``, because
that target would have rebuilt both levels in this build. The top's GDS holds
no Metal5 within 0.31 um of a reserved track's centre, which is what the bands
claim.

============================================== =============== ==============
item                                           before          after
============================================== =============== ==============
reserved tracks of the chip nets open in LEF   0 of 96         96 of 96
Metal5 obstruction of ``ddm_top.lef``          1 rectangle     1,215 bands
TopMetal1 obstruction of ``ddm_top.lef``       whole block     none
trial                                          FAIL            PASS
============================================== =============== ==============

In an earlier form of the trial the router was left to find the blocked
tracks. It had not left its pin set-up after 64 minutes on the blanket LEF,
when it was stopped, nor after 15 minutes, the trial's time limit, on a copy
with one track obstructed.
The trial now reads the LEF's obstructions before routing, and every tool run
stops after 900 s.

Layout
------

================================ ===============================================================
item                             result
================================ ===============================================================
block origin                     100.80, 100.80 um, R0 (30 x 3.36 um)
die pins, by block edge          35 west, 192 east, each on its block pin's layer (Metal3)
chip nets on reserved tracks     96, tracks 288 to 319, 592 to 623 and 895 to 926, on Metal5
TopMetal2 grid                   10 um straps at a 160 um pitch for each net, die pins on TopMetal2
TopVia2 onto the block           583 on ``VDD``, 583 on ``VSS``
router violations                0
================================ ===============================================================

Timing
------

The port paths were timed with ``ddm_top_slow.lib`` and the block's
constraints, with parasitics estimated from the routes. The chip's registers
at the die pins are modelled by a virtual clock for each clock, whose latency
is the view's clock tree path (``core_clk`` 2.383 to 2.833 ns, ``samp_clk``
0.642 to 0.726 ns, ``reg_clk`` 0.663 to 0.752 ns). The figures are estimates.

=================== ============ ============
path group          setup (ns)   hold (ns)
=================== ============ ============
``core_clk``        +1.915       +0.198
``core_clk_io``     +3.044       +0.393
``samp_clk``        +12.144      +0.122
``reg_clk``         +22.052      +0.030
``reg_clk_io``      +21.296      +1.062
path delay bounds   +1.393       --
=================== ============ ============

The worst setup figure is the 8 ns bound on ``scan_out[22]``. The smallest
hold margin, 0.030 ns at ``reg_wdata[5]``, comes from a launch at the
shortest ``reg_clk`` tree path against a capture clock that arrives 0.207 ns
late at the block's pin, through the driving cell that the constraints give
the clock port. A chip net across the die (3.5 mm of Metal5, one
``sg13g2_buf_4`` and a 0.055 pF load) takes 0.584 ns.

Checks seen to fail
-------------------

================================================== ==========================================================
bad input                                          result
================================================== ==========================================================
LEF copy with track 608 obstructed                 ``obstructs 1 of the 96 reserved tracks``, exit 1
(``make integration-trial-fault``)                 (the target passes)
GDS copy with a Metal5 box on track 608            ``shorts between chip and block shapes 1``, exit 1
GDS copy with a Metal5 box 0.05 um from the wire   ``DRC M5.b 1``, exit 1
on track 610
================================================== ==========================================================

Both GDS copies were made with KLayout from ``6_final.gds`` and run with
``TRIAL_GDS`` pointing at them.

Unchecked
---------

* 43 block inputs, the three resets, ``scan_en``, ``test_mode`` and the 38
  scan inputs, have no input delay in the block's constraints, only 8 ns
  bounds, and no check in the view, so their chip nets are untimed.
* The DRC window holds FEOL and Metal1 of neither level, since the chip draws
  nothing there. Density and antenna rules were not run.
* The chip nets take three bands of 32 tracks, not all 1,216 reserved tracks.
* Only the slow Liberty was read, and the wires are estimates, not extracted.
