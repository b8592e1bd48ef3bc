Run 019: release 1.4, the register port and reset crossings mended
==================================================================

Release 1.3 had three faults at the top, found against the interface chapter.
A register reset in the acknowledge phase sent a held request to the core
again, and the acknowledge of the repeated access answered the host's next
request with the old read data. A register reset cleared the request fields
asynchronously while the core could still take an access from them, so a
write of 1 to ``CONTROL`` could land as 0. A core reset cleared the steering
SRAM's address register and staging words while the SRAM took a write, so a
commit could land in another slot. This run is the release run of the mend.

One clean clone of commit dd40fe9 with an empty ``build/`` and an empty
``HOME`` ran ``make -k signoff``, then ``make -k signoff-l64``, both with
``NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``, then ``make handoff``,
``make integration-trial``, ``make integration-trial-fault``,
``make handoff-l64``, ``make integration-trial-l64``,
``make integration-trial-fault-l64``, ``make floorplan-check`` and
``make reset-settle``, one after the other. ``make signoff`` ended with 0 in
5,278 s and ``make signoff-l64`` with 0 in 3,240 s. The trials, the floorplan check and
``make reset-settle`` passed.

A first attempt on commit b6c4e63 stopped in ``make signoff`` after both
released levels had passed: the two's complement variant's testbench patch
no longer applied without offset, since the bench had grown by 100 lines
ahead of its third hunk. It was stopped during the derivative's run, and
commit dd40fe9 moved the hunk. Nothing else differs between the two commits.

Cause and mend
--------------

============================================== ==================================================
release 1.3 (commit 506307e)                   release 1.4 (commit dd40fe9)
============================================== ==================================================
``answered`` cleared by the register reset,    ``answered`` set at the edge at which the host
so a request held through it was sent          sees ``reg_ack``, with no reset, so an answered
again                                          request is not sent again
``reg_ack`` followed the core's acknowledge    ``reg_ack`` rises only while ``reg_req`` is 1,
whether or not its request was still up        and the request to the core is held until its
                                               acknowledge is seen
request fields cleared by the register         no reset, captured only when a request goes
reset                                          out, which both resets hold off
read data cleared by the core reset            no reset
``ram_addr`` and the staging words cleared     ``ram_addr`` without reset, the staging words
by the core reset                              cleared at a clock edge through a two-stage
                                               synchronizer of the core reset
============================================== ==================================================

``ram_enable`` and ``ram_write`` keep their asynchronous reset, so a write
that a core reset catches is made with the committed word and slot or not
at all. The partition's sources are unchanged.

Tests that failed before the mend
---------------------------------

On the RTL of release 1.3 (commit ab76395 with each new test):

- the reset sweep failed at 621,371.2 ns: "ID read held through a register
  reset at 71.0 ns, lowered after 6 cycles: reg_rdata with the next write's
  reg_ack is dd300001, expected 00000000", and with that test taken out at
  650,601.5 ns: "ID read with a core reset 90.3 ns after the request is
  00000000, expected dd300001";
- ``make reset-settle`` failed 3 of its 7 items: ``CONTROL`` read 0 with the
  register reset 3.00 to 0.75 ns before the access edge, ``STEER_HIGH`` and
  its slot took a cleared high word over the same offsets, and a commit to
  slot 0x37 wrote 0 into slot 0x00 with the core reset 1.00 to 0.25 ns before
  the SRAM's write edge.

In this run the bench passed in every sign-off run, the reset sweep with
1,125 checks, and ``make reset-settle`` passed 59 of 59 attempts.

Results
-------

::

  SIGNOFF PASS ddm_point: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS ddm_point-twos: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ddm_top-twos (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
  twos-top-frozen: PASS, the variant's top DEF is the release's
  checks passed: flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck
  SIGNOFF PASS ddm_point_l64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS ddm_top_l64: 30 passed; not applicable: frozen, rebuilt, faults, record
  checks passed (ddm_top_l64): flat-timing clock-latency reset-tree utilization ir-drop scan-shift reset-xcheck

The partition's figures repeat run 018's (setup +1.281 ns, hold +0.121 ns,
10.09 mW, 26,854 cells), since its sources and flow are unchanged. The
variant's top frozen check refused again to compare a layout with itself,
with sign-off 1.6d, and ``make twos-top-frozen`` stood in. The sign-off
lines stand in ``runs/signoff-*.txt`` and the figures in
``runs/signoff.csv``.

========================================== ===================== =====================
released top (``ddm_top``)                 run 018 (1.3)         run 019 (1.4)
========================================== ===================== =====================
synthesized cells                          4,907                 4,970
routed cells, cell area                    10,044, 209,423 um2   9,988, 207,702 um2
utilization (54% +/- 2)                    55.9%                 55.5%
setup / hold at sign-off                   +0.775 / +0.110 ns    +1.026 / +0.112 ns
power                                      43.39 mW              43.38 mW
worst slew                                 0.825 ns              0.810 ns
flat timing, func setup / hold             +0.602 / +0.088 ns    +0.877 / +0.093 ns
hold from inputs, fast                     +0.094 ns (shift)     +0.149 ns (shift)
core insertion, slow / fast                3.926 / 1.799 ns      3.901 / 1.705 ns
core skew, slow / fast                     0.592 / 0.313 ns      0.623 / 0.245 ns
IR drop combined, VDD / VSS                0.080% / 0.068%       0.080% / 0.068%
global routing overflow                    2,870 tracks          2,199 tracks (east arm
                                                                 1,508, hub 689)
integration trial, port setup / hold       +0.868 / +0.088 ns    +1.052 / +0.133 ns
                                           (estimate)            (estimate)
========================================== ===================== =====================

Every level of both builds signs off, and both builds pass all seven of the
project's checks, their rule reports, their integration trials and their
floorplan checks. Both fault runs of the trial failed on their obstructed
tracks (572 and 598), as they must. The hold ECO's trunk-jog step found no
jog on any level, and the derivative's partition repeats run 018's figures.

========================================== ===================== =====================
derivative's top (``ddm_top_l64``)         run 018 (1.3)         run 019 (1.4)
========================================== ===================== =====================
synthesized cells                          4,917                 4,960
routed cells, cell area                    10,176, 209,687 um2   10,065, 208,710 um2
utilization (54% +/- 2)                    52.8%                 52.6%
setup / hold at sign-off                   +0.986 / +0.090 ns    +1.090 / +0.107 ns
power                                      54.79 mW              54.71 mW
flat timing, func setup / hold             +0.853 / +0.082 ns    +0.973 / +0.094 ns
core insertion, slow / fast                3.863 / 1.767 ns      3.644 / 1.651 ns
core skew, slow / fast                     0.525 / 0.273 ns      0.518 / 0.261 ns
IR drop combined, VDD / VSS                0.071% / 0.070%       0.071% / 0.070%
IR check, top's current items              VSS failed at the     pass, 2.518 / 2.509 mA
                                           release commit        against 2.482 mA
global routing overflow                    4,485 tracks          2,952 tracks (east arm
                                                                 2,774)
integration trial, port setup / hold       +0.777 / +0.400 ns    +1.173 / +0.407 ns
                                           (estimate)            (estimate)
========================================== ===================== =====================

CI (``.ci/run`` with an empty ``HOME``) passed all 13 steps on a clean clone
of dd40fe9 in 1,122 s, ``make reset-settle`` among them.

Open
----

The released top's utilization stays near its band's upper edge (55.5%
against 56%). Global routing of both tops still overflows along the east arm,
and detailed routing closes clean. The top's survivor of the mutation check
(``setting_enable`` of ``u_point0`` not reset) is now drawn as mutant 5. The
bench runs took 96 to 137 s in this run's six sign-off runs, against the
40 s aim.
