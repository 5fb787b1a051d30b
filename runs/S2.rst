.. ===========================================================================
.. S2.rst  Sign-off run with the wider grid and the split moment
.. ===========================================================================

=============================================
Run S2, wider supply grid and split moment
=============================================

Run S2 is ``make signoff SIGNOFF_FLAGS=--record`` on commit a6f146f. It was
the first run whose sign-off verdict was SIGNOFF PASS, with 28 checks passed
and none failed. The project's own accumulate loop check then failed on one
bank, which run S3 mended.

1 Static IR drop
================

Run S1 failed the drop limit of 3% with 9.23% on VDD and 5.15% on VSS. The
worst point was the east SRAM of slice 1, which lay beyond the last M7 and
M9 pair at a 21.6 um pitch, and every SRAM drew its 6 mW through one or two
0.12 um M5 straps onto its M4 stripes. The grid now has M7, M8 and M9 straps
at a 10.8 um pitch, and each SRAM a grid of its own with M5 straps 0.216 um
wide at 1.44 um and two M7 pairs, tied to the core's M6 and M8.

A partial sign-off run on the new grid, with the RTL before the stage-5
split, gave 1.45% on VDD and 1.56% on VSS. Run S2 gave::

    ir drop/VDD pass 0.99271 % (at most 3), 6.95 mV at sram_clock_buffer3331 (45.144, 88.83)
    ir drop/VSS pass 1.2793 % (at most 3), 8.96 mV at sram_clock_buffer3334 (127.17, 89.1)

The worst point moved from the SRAM to the clock buffers at the north edge.
The denser M7 straps cost no routing: the router finished with no violation
and DRC found none.

2 Equivalence of the netlists
=============================

The ten radix-4 rows of the stage-5 moment are now added as two halves of
five, and the halves then at their places. The function, registers and
cycle did not change, and the stage-5 path of the placed design kept
+57 ps. The proof of the placed netlist against the RTL decided all 1,670
compare points in about 40 s, where before it stopped after 900 s with 384
open. The sign-off command's checks of the final netlist against the
synthesized one and against the RTL passed as well.

3 Results
=========

The following table gives the main figures of run S2 against run S1.

.. table:: Runs S1 and S2

   =====================================  ============  ============
   Figure                                 S1            S2
   =====================================  ============  ============
   setup slack, SS, func                  +32.6 ps      +36.5 ps
   hold slack, FF, func                   +6.9 ps       +7.4 ps
   setup slack, SS, shift                 +440 ps       +360 ps
   clock skew, core_clk                   20.9 ps       20.1 ps
   clock latency, core_clk, SS            311 ps        299 ps
   placed cells (synthesized)             55,211        56,335
                                          (48,760)      (50,059)
   router violations, DRC violations      0, 0          0, 0
   power on the workload                  108.4 mW      108.8 mW
   IR drop, VDD and VSS                   9.23%, 5.15%  0.99%, 1.28%
   line and branch coverage               100%, 99.7%   100%, 99.7%
   mutants caught, all and control        93.3%, 100%   93.3%, 100%
   =====================================  ============  ============

Every lane stage lay between 830 and 910 ps on routed wires. Stage 2 is
above the plan's ceiling of 880 ps in both lanes, as in run S1.

4 Accumulate loop
=================

The loop check, new in this run, found every loop in one cycle with at
least +82 ps, but failed one bank on distance::

    slice 1 bank 0   hit_copy[0][2]   sum[31]   1160.9   94.6   1   22.9
    FAIL  slice 1 bank 0 sum register is 22.9 um from its macro

The plan keeps each bank's loop logic in a strip beside its macro's pins,
which the floorplan did not yet do. The sum registers of that bank had
followed the lane into the middle of the slice. Run S3 adds the strips.
Because make stopped at this check, the later own checks of run S2 did not
run.
