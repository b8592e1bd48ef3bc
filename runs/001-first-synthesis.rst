Run 001: first synthesis and the choice of LAGS
===============================================

Both levels were synthesized from the full RTL at the slow corner (1.08 V,
125 C) with the flow constraints at 8.695 ns, registers kept by name, and the
SRAMs as macros. The partition was synthesized at three values of ``LAGS``.

=============== ====== ========= =============== ===================================
level           LAGS   cells     of which flops  standard-cell area
=============== ====== ========= =============== ===================================
``ddm_point``   64     24,933    4,973           431,877 um2
``ddm_point``   56     22,799    4,643           399,025 um2
``ddm_point``   48     20,746    4,334           367,704 um2
``ddm_top``     --     4,912     2,119           117,418 um2 (partitions as black boxes)
=============== ====== ========= =============== ===================================

Each lag costs about 260 cells: two accumulators split into 8-bit and 9-bit
halves with a registered carry, a 5-bit line stage carrying the dump token,
and the product terms. The rest of the partition, about 8,300 cells, is the
Doppler stage with its shared 20 x 20 multiplier and 16-entry working set,
the dump multiplexer, the map read-modify-write path and the front end.

``LAGS`` = 48 comes nearest the planned 18,000 cells and is now set in
``ddm_pkg``, which both levels read, so the top builds records of 16 x 48 bins
without overriding the partition's parameter. The partition still comes out
about 15% above its estimate, so the corrected estimate is 20,700 cells per
partition before scan, clock tree and repair. No function was cut and nothing
was added to reach a size.

The top's own logic is 4,912 cells, well under its estimate of 11,000,
because the CRC tables reduce to XOR networks and the input FIFO and
register file are small. Its cell area of 0.117 mm2 is below the 0.30 mm2
that a spine as high as the readout SRAM needs at 54% (design review R13), so
the top's arrangement must change before RTL freeze. The floorplan chapter
gives the arrangement that follows.

The synthesis estimate at LAGS = 48 met 8.695 ns by 0.13 ns, with the latest
path from the Doppler stage's operand register into the shared multiplier
(``u_doppler.factor_b`` to ``u_doppler.u_multiplier.held_high``). The
ideal-clock report, which uses fan-out wire loads, shows -0.71 ns on the same
path. It is the first place to look if placement misses.

Not run at this step: layout, scan, hold timing and the testbench.
