.. ===========================================================================
.. P4.rst  Multiplier digits a stage ahead, four lanes
.. ===========================================================================

=============================================
Run P4, multiplier digits a stage ahead
=============================================

The groups left by run P3 were each mended in the RTL. The factor of the
interpolate products and the scale are recoded into radix-4 digits in the
stage before their multiply, one copy for each product. Scale and cutoff
are copied into the lane with the particle. The squares are written as the
diagonal plus the doubled cross products. The reduction unit reads each
lane's sums from a shift line, and the bank holds its one-hot select once
per byte.

Five placements of variants of this change gave WNS between -3.6 and
-52.0 ps, and the same placement of unchanged logic moved by up to 90 ps
between them, so the last variant was kept for its datapath margin. The
following table gives it against run P3.

.. table:: Before and after

   ============================  ========  ========
   Group                         P3        P4
   ============================  ========  ========
   s5 factor to s6               -108.8    +84.3
   s1 square to s2               -55.2     +30.9
   scale source to s2            -45.0     +5.7
   bank select to sum            -44.6     +139.3
   reduce channel to total       -51.0     +67.2
   WNS                           -108.8    -21.4
   standard cells                75,343    86,659
   ============================  ========  ========

The last failing path, at -21.4 ps, ran from the core reset synchronizer
through the reset buffer tree to the bank registers. The hand-written digit
rows cost 15% more cells than the multipliers of synthesis. Every lane stage
lay between 789 and 923 ps.
