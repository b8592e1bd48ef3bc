Run 002: both levels through placement
======================================

The partition and the top were placed from the synthesized netlists at
``LAGS`` = 48, with scan flops swapped in after the floorplan and the chains
stitched by location after global placement. Timing is at the slow corner
with 5% OCV, 0.26 ns of setup uncertainty, ideal clocks and placement
parasitics. Each level takes about 25 s on 4 threads.

============== ============ =========== ======= ====== ======================= =========
level          cells        utilization WNS     TNS    outline (um)            chains
============== ============ =========== ======= ====== ======================= =========
``ddm_point``  24,438       52.5%       +0.03   0      1622.40 x 831.60        8 x 541
``ddm_top``    8,606        30.2%       +0.48   0      3269.76 x 1920.24       6
============== ============ =========== ======= ====== ======================= =========

The partition height is 55 x 15.12 um, so the mirrored south row keeps the
reserved Metal5 tracks on the top's. The channels between the west and east
copies are 24.96 um. The floorplan check passes on the partition and fails on
the top's utilization alone::

    FAIL utilization: 30.2% of the free core (192755 um2 of cells over 638142 um2), target 54 +/- 2
    PASS partitions: 4 partitions, rows N and FS, origins on the 1.68 um period, channels 24.96, 24.96 um
    PASS outline: 3269.76 x 1920.24 um, 1.703:1 against 1.7:1

Two faults of the first placements were fixed before these figures. The scan
swap replaced every flop and with it the exceptions that named flops, so the
crossings were timed as synchronous paths and the top read -1.64 ns. The swap
now reads the constraints again, and the top went to +0.36 ns. The placer
also left the SRAM capture registers 420 to 770 um from the SRAM pins, which
cut the read path of ``u_rec_ram`` to 0.11 ns. The registers are now moved
under their pins after global placement and keep 0.56 ns in the partition and
1.19 ns at the top.

The worst partition path is the reset: 4.5 ns of the period lies outside the
port and 3.0 ns goes to the buffers that spread ``core_rst_n`` to 4,334
flops::

    4.500    4.500 ^ input external delay
    ...
    7.539 ^ u_correlator.gen_group[5]...u_accumulator_q.low[5]/RESET_B (sg13g2_sdfrbpq_1)
    0.578   slack (MET)

The worst register path, from ``u_dump_ram0`` to its capture register, has
+0.56 ns.

Top utilization
---------------

The top misses its 54% by far, which is the case that design review R13
foresaw. The spine can be no lower than the readout SRAM with its halo and
pin channel (257.04 um), and it runs the full width of the partition rows
(3269.76 um), which follows from two map SRAMs side by side in each
partition and the 1.7:1 outline. That leaves 0.64 mm2 of free core whatever
the top holds, and 54% would need 0.345 mm2 of placed cells, 1.8 times the
top's 0.193 mm2. A shorter spine needs narrower partitions, which stack the
map SRAMs and break the 1.7:1 outline, and moving the top SRAMs out of the
spine only adds free area beside them. No arrangement within the other
targets was found, and no logic was added to fill the spine. The miss stays
open with its figure.

Not run at this step: clock tree, routing, hold, drop and the sign-off checks
that need a routed database.
