Run 008: make signoff on the release commit, compared with the README
=====================================================================

``make -k signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of the release commit 187fb69 with an empty ``build/`` and an
empty ``HOME``, followed in the same clone by ``make handoff``,
``make integration-trial`` and ``make integration-trial-fault``. The command
ended with exit status 0 in 52 minutes (``real 51m52.010s``)::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  rule report: PASS            (ddm_point, and ddm_top with 4 copies of ddm_point)
  checks passed: flat-timing clock-latency utilization ir-drop scan-shift reset-xcheck
  trial: PASS in 126 s
  trial: FAIL ddm_top_blocked.lef obstructs 1 of the 96 reserved tracks ... track 570 (y = 957.60 um)

The release commit differs from run 007's commit 8939758 in the project's
checks (commits a874e15 and 49a9bb3) and in documents only, so the flow built
the same layouts: the routed DEFs of both levels are byte for byte those of
run 007.

Figure by figure against the README
-----------------------------------

Every figure of the README's targets table was read again from this run:

=========================================== ======================== ========
figure                                      run 008                  README
=========================================== ======================== ========
``runs/signoff.csv``, 33 recorded figures   equal to the committed    same
                                            file
partition / top setup, hold at sign-off     +1.020/+0.084,           same
                                            +0.552/+0.094 ns
power at sign-off                           10.13 mW, 43.54 mW       same
die areas                                   1.3909, 6.1823 mm2       same
utilization                                 52.6%, 54.5%             same
flow setup (``core_clk``), fast hold        +1.132/+0.106,           same
                                            +0.741/+0.111 ns
global-route overflow of the top            4,356 tracks             same
slews over 1 ns, top                        none (electrical pass)   same
flat timing, worst every path               +0.584 setup, +0.063     same
                                            hold
core insertion, slow / fast                 3.375 / 1.435 ns         same
core skew, slow / fast                      0.458 / 0.192 ns         same
late against early skew                     0.848 / 0.362 ns         same
combined IR drop VDD / VSS                  0.224% / 0.268%          same
rule reports                                zero at both levels      same
input rate                                  40.922 Msps              same
mutants                                     pass, survivor at        same
                                            ``ddm_point.sv:91``
trial                                       0 violations, 0 DRC,     same
                                            96 of 96, 227 of 227,
                                            +0.688/+0.012 ns
bench time, top's whole run                 95 s                     102 s
=========================================== ======================== ========

The bench time is the one difference: a wall-clock time of the simulator,
which varies from run to run with the other checks that share the cores. The
README now gives 95 to 102 s. The partition's bench runs took 111 s in this
run.

Not run or unchecked
--------------------

The trial's DRC covers a window of the merged layout, as in run 007. CI is
recorded in the README with its own time.
