.. ===========================================================================
.. P3.rst  Lane copies and the synthesis margin
.. ===========================================================================

=========================================
Run P3, lane copies and synthesis margin
=========================================

Run P2 left the worst paths in the product stage of the lane, where one
register drove sixteen digit multipliers across the placed lane. The copies
of the particle fields were moved from the slice into the lane (stage 0),
and the late registers were cloned. Placed, that RTL came out worse
(-287 ps). The reports showed why: synthesis spends all spare time on area,
so every stage left synthesis at 930 to 960 ps, and placement added up to
290 ps of wire to a stage-8 adder that synthesis had built as a ripple of
small full adders.

Synthesis was then given a margin of its own, a late derate of 1.10 and
130 ps of setup uncertainty on the core clock. Run P3 placed that netlist at
-108.8 ps. The worst groups were these (count, worst slack in ps)::

      14   -108.8 u_lane.s5_factor_copy[1] -> u_lane.s6_moment_digit[0][0]
       9    -55.2 u_lane.s1_square[0] -> u_lane.s2_scaled[1]
      12    -51.0 u_reduce.channel -> u_reduce.total
      14    -45.0 u_control.cfg_scale -> u_lane.s2_scaled[3]
       2    -44.6 g_bank[0].u_bank.hit -> g_bank[0].u_bank.sum

The margin grew the netlist from 65,772 to 75,343 cells at four lanes, with
26.1% SLVT cells. Run P4 took the remaining groups into the RTL.
