.. ===========================================================================
.. cloning.rst  Registers cloned from placed timing
.. ===========================================================================

===============================
Registers cloned from placement
===============================

1 Record
========

Each register below was duplicated in the RTL because its fanout across the
placed lane made its paths late. The copies are named after the register
with ``_copy``, and each copy feeds a fixed part of the loads. The slack is
that of the worst path from the register or its copies, at SS with 5% OCV
and ideal clocks, placed at four lanes. The copies were made in two rounds.
The first round was measured against run P2 on a placement of its own RTL
before synthesis had its margin, and ">= 0" means that no path of the
register failed there. The second round runs from run P3 to run P4, whose
synthesis margin moved every figure, so its "before" is run P3's.

.. table:: Cloned registers

   ===============================  ==================  ===========  ==========  ==========
   Register                         Copies              Round        Before, ps  After, ps
   ===============================  ==================  ===========  ==========  ==========
   s5_moment                        12 (4 per axis)     P2 to P3     -79.6       -82.6
   s5 factor (potential or charge)  4, one per product  P2 to P3     -16.5       -55.5
   s5_weight                        2                   P2 to P3     -26.1       >= 0
   s4_weight                        3 and the original  P2 to P3     -15.5       -18.7
   s1_term                          4                   P2 to P3     -27.4       >= 0
   s5_moment                        as above            P3 to P4     -91.1       +100.0
   s5 factor digits (negate, once,  4 x 48 bits, in     P3 to P4     -108.8      +84.3
   twice), replacing the factor     place of the above
   s5_weight                        as above            P3 to P4     -14.6       +84.3
   s4_weight                        as above            P3 to P4     +28.9       +21.3
   s1_term                          as above            P3 to P4     -4.2        +15.2
   s1_square                        2                   P3 to P4     -55.2       +30.9
   s1 scale digits                  4, one per row of   P3 to P4     -45.0       +5.7
                                    r2
   bank select (hit)                4 per bank, one     P3 to P4     -44.6       +139.3
                                    per byte
   reduce total                     2, one per charge   P3 to P4     -9.1        +40.4
                                    part
   ===============================  ==================  ===========  ==========  ==========

2 Notes
=======

In the first round the factor's copies still drove sixteen digit
multipliers each, and the recoding that synthesis put behind them kept
them late. The second round recoded the factor into digits in the stage
before and gave each product its own copy of the digits, which is what
recovered the slack.

The record was made at four lanes. The same RTL at two lanes keeps every
copy, and its placement (run P6) had no failing path. The bank select
copies remain in the RTL at two lanes, where the loop takes the read
register alone and synthesis drops the unused select.

3 Transport fan-out at two lanes
================================

The particle fields and the sub-cube index were not cloned from placed
timing, because the RTL already splits their fan-out as the plan asks. The
particle register and the applied configuration each drive one stage-0
copy per lane, and each slice runs its own sequencer, whose sub-cube index
reaches only its own lane's address registers and, through them, the read
address register inside each of its four banks. No register of the south
strip therefore drives more than two lanes or more than four bank address
paths. The following table gives the worst routed path of each kind in run
S3, with extracted wires and ideal clocks.

.. table:: Transport paths in run S3

   =================================  ==========  ==========
   Path                               Lane 0, ps  Lane 1, ps
   =================================  ==========  ==========
   particle register to lane copy     372.3       375.5
   configuration to lane copy         180.5       288.0
   lane to reduction unit             583.7       586.4
   =================================  ==========  ==========

The longest of them takes 59% of the period, less than any lane stage, so
no copy was added for them.

3 Level gse4_fast
=================

Level gse4_fast (release 2.2) clones no register. Placement's repair at
0.909 ns may clone gates, and it cloned none in the clock tree stage or on
global routes (run P10), and the level has no timing patch. Its registers
and their copies are release 2.1's.
