.. ===========================================================================
.. S1.rst  First whole sign-off run
.. ===========================================================================

==============================
Run S1, first whole sign-off
==============================

``make signoff`` on commit 2b06c37 built the two-lane block from synthesis
to GDS and ran every check of the sign-off command. The layout has 55,211
placed cells (48,760 after synthesis), 8,833 um2 of cells in a 19,626 um2
core, 56.8% utilization, and 346 mm of signal wire on M2 to M7.

The verdict was SIGNOFF FAIL, with 25 checks passed and four failed::

    FAIL  structure    fail constant_output: 8 constant outputs not listed ...: hrdata[24] ...
    FAIL  crossings    fail unlisted/func: 327 crossings with no [[crossing]] entry ...
    FAIL  ir           fail drop/VDD: 9.2266 % (at most 3), 64.6 mV at
                       g_slice[1].u_slice.g_bank[3].u_bank.u_sram.u_macro
                       fail drop/VSS: 5.1536 % (at most 3), 36.1 mV
    ERROR record       runs/signoff.csv has no row for gse

The structure faults were the register bits above 23, which read as zero,
and the reserved particle bits, which are ignored, as the specification
says. Both are now listed with their reasons. The crossings were the reset
pins, the commit request and acknowledge, the two status bits and the held
configuration snapshot, now listed with their schemes. A run of those two
checks alone on the same layout passed them (structure 7 of 7, crossings
6 of 6) and wrote the record.

The IR drop is a real miss. The drop peaks at the SRAMs, whose 6 mW each
reach their M4 supply stripes through M5 straps 0.12 um wide and M7 straps
21.6 um apart. It stands in the pending list until the grid is widened.

.. table:: Main figures of run S1

   =====================================  =============
   Figure                                 Value
   =====================================  =============
   setup slack, SS, func                  +32.6 ps
   hold slack, FF, func                   +6.9 ps
   clock skew, core_clk                   20.9 ps
   clock latency, core_clk, SS            311 ps
   port skew                              11.9 ps
   router violations, DRC violations      0, 0
   power on the workload                  108.4 mW
   IR drop, VDD and VSS                   9.23%, 5.15%
   line and branch coverage               100%, 99.7%
   mutants caught, all and control        93.3%, 100%
   =====================================  =============

The equivalence check of the final netlist against the synthesized one
passed, and the RTL check passed with 1,928 of 30,940 compare points
resting on 20,000 random cycles. DRC ran on 46 of the die's 230 windows.
Power and IR drop are estimates, because the SRAM has only a typical view
and no power model beyond the 6 mW that the specification gives.
