.. ===========================================================================
.. P1.rst  First full-size placement
.. ===========================================================================

=====================================
Run P1, first full-size placement
=====================================

The first synthesis of the full RTL at four lanes gave 60,730 standard
cells and 8,325 flops (9,311 um2 with the flops as scan flops, 2,202 um2 of
SRAM). The floorplan took a 234.8 x 92.9 um core at 53% utilization, and
detailed placement ended at 55.3%.

Setup at SS missed by 239 ps. The failing paths, grouped by start and end
register, were these (count, worst slack in ps)::

      33   -238.8 u_lane.s7_energy -> u_lane.s7_energy
      23   -230.9 u_lane.s6_weight_high -> u_lane.s7_energy
      34   -197.2 g_bank[0].u_bank.u_sram.u_macro/rdata_out -> g_bank[0].u_bank.sum
       6   -165.7 g_bank[0].u_bank.hit_newest -> g_bank[0].u_bank.sum
      24   -159.9 g_bank[1].u_bank.u_sram.u_macro/rdata_out -> g_bank[1].u_bank.sum
      16    -68.8 g_bank[1].u_bank.read_value -> u_lane.s6_moment_low[0]
      15    -84.7 u_lane.s5_moment[2] -> u_lane.s6_moment_low[2]

Two causes stood out. The lane added the halves of its split product and
accumulated the sum over the particle in one stage, a 38-bit carry chain
behind a 32-bit one. The accumulate loop took the SRAM's read data straight
into its forwarding select and adder, so the macro's 240 ps clock-to-output
(218 ps in its typical view, derated by 10%) and the wire from its pins sat
inside the one-cycle loop.

The fix, taken into run P2, registered the charge half of the read data in
the bank, so the loop runs from the sum register through a one-hot select
among three writes in flight and the read register to the 32-bit adder. The
lane now adds its product digits in one stage and accumulates in the next,
and registers the potential before it multiplies. The interpolate latency
grew from 33 to 34 cycles.

.. table:: Before and after

   ====================  ========  ========
   Figure                P1        P2
   ====================  ========  ========
   WNS, ps               -238.8    -79.6
   TNS, ps               -18,850   -1,700
   standard cells        60,730    65,772
   interpolate latency   33        34
   ====================  ========  ========

The stage-use script showed every lane stage between 913 and 1,178 ps in
P1, above the 880 ps ceiling that leaves room for routing. Routing, the
clock tree and hold were not reached.
