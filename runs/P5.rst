.. ===========================================================================
.. P5.rst  Two lanes
.. ===========================================================================

==================
Run P5, two lanes
==================

After run P4 the RTL synthesized to 86,667 cells at four lanes, against a
plan of about 50,000. The same RTL gave 49,923 cells at two lanes and
154,777 at eight, so ``LANES`` was set to 2 (the specification, section 9).
The floorplan was changed to cut the core into one column for each pair of
banks and to give each slice the columns of its banks, so the macros keep
their places and orientations at every lane count.

Run P5 placed the two-lane netlist in a 225.3 x 88.6 um core at 52.98%
starting utilization, 54.6% after placement. Setup at SS missed by 4.7 ps
on one group::

       3     -4.7 u_lane.s1_scale_once_copy[3] -> u_lane.s2_scaled[3]

The floorplan check passed on every item (outline 2.544 to 1, macro
orientation, halos, pin order and layers, 17 chains of 582 or 583 flops and
one of 135). The stage-use script put every lane stage between 771 and
942 ps, above the 700 ps floor, with stages 2 and 3 above the 880 ps
ceiling. Hold with ideal clocks was +4.5 ps. The clock tree and routing
were not part of this run.
