.. ===========================================================================
.. S3.rst  Sign-off run with the bank strips
.. ===========================================================================

=================================
Run S3, bank strips, signed off
=================================

Run S3 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 565a7ff. The
sign-off command passed every check that applies, and every own check
passed after it::

    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not-applicable checks have nothing to judge here: no frozen or rebuilt
view and no planted fault is listed, ASAP7 has no antenna rules, no macro
is a hardened block, and a recording run compares no figures.

1 Cause and fix
===============

In run S2 the sum registers of slice 1 bank 0 sat 22.9 um from their macro,
against the loop check's 20 um, because they followed the lane into the
middle of the slice. The floorplan now gives each bank a region 10 um wide
beside its macro's pin edge, from 8 um below the macro to the north core
edge, and cuts the strips out of the slices' regions. Every bank's 680 or so
cells went to its strip. A first try that left the strips inside the slice
regions, open to the lane as well, placed with a WNS of -71.6 ps against
-13.5 ps before, and was dropped. The strips cut out of the slices placed
and routed as well as before, and the loop report reads::

    slice 0 bank 2    hit_copy[0][0]    sum[31]    1159.3    77.6    1    7.0
    slice 1 bank 2    sum_older[0][1]   sum[31]    1155.1    87.7    1    9.6
    PASS  every bank's accumulate loop closes in one cycle beside its macro

Every sum register now sits 6.6 to 9.6 um from its macro, every loop closes
in one cycle with +77.6 to +137.8 ps at SS, and every macro read into the
loop's read register has about 700 ps to spare.

2 Results
=========

The following table gives the main figures of run S3 against run S2.

.. table:: Runs S2 and S3

   =====================================  ============  ============
   Figure                                 S2            S3
   =====================================  ============  ============
   setup slack, SS, func                  +36.5 ps      +31.6 ps
   hold slack, FF, func                   +7.4 ps       +6.9 ps
   hold slack, SS, func                   +12.5 ps      +16.9 ps
   setup slack, SS, shift                 +360 ps       +469 ps
   clock skew, core_clk                   20.1 ps       22.1 ps
   clock latency, core_clk, SS            299 ps        292 ps
   port skew                              11.8 ps       15.4 ps
   placed cells                           56,335        56,048
   cell area, utilization                 8,966 um2,    8,937 um2,
                                          56.9%         56.7%
   signal wire                            350 mm        357 mm
   router violations, DRC violations      0, 0          0, 0
   power on the workload                  108.8 mW      108.6 mW
   IR drop, VDD and VSS                   0.99%, 1.28%  1.02%, 1.42%
   line and branch coverage               100%, 99.7%   100%, 99.7%
   mutants caught, all and control        93.3%, 100%   93.3%, 100%
   =====================================  ============  ============

The RTL check proved 7,855 of 9,778 register next states and every output,
clock, reset and macro input, and found no difference in 64 random runs of
20,000 cycles. The final netlist proved equal to the synthesized one.

3 Own checks
============

The own checks ran after the sign-off run, on the same layout, and all
passed:

- Lane stages on routed wires with ideal clocks: 809 to 890 ps, so every
  stage is above the floor of 700 ps. Stage 2 of both lanes (883 and 885 ps)
  and stage 6 of lane 0 (890 ps) are above the plan's ceiling of 880 ps.
  Transport paths: port to copy 372 to 376 ps, configuration to copy 181 to
  288 ps, lane to reduction 584 to 586 ps.
- Accumulate loop: as above.
- Clock tree: the SRAM clock pins arrive 40 to 66 ps ahead of their bank
  flops at SS and 17 to 27 ps ahead at FF, against the plan's 20 ps.
- SLVT share: 3,310 of 56,048 cells (5.9%), against at most 28%.
- Floorplan and scan: start utilization 53.02%, core 223.99 x 88.56 um
  (2.53 to 1), pins, macros, 17 chains of 575 to 576 flops and one of 135,
  every clock gate on the scan enable.
- Scan shift on the final netlist: all 17 chains shift 1,216 cycles with no
  wrong and no unknown bit, and the copy with chain 5 cut fails on chain 5
  alone with 303 wrong bits.
- Four-state reset check: no control output unknown after either reset.

The SRAM clock lead is set for FF, where hold into the SRAM binds. At SS it
grows with the tree's delay, as it did before the strips (36 to 48 ps on a
layout of the wider grid without them).
