.. ===========================================================================
.. S4.rst  Sign-off run after the second review
.. ===========================================================================

=======================================
Run S4, second review cases, signed off
=======================================

Run S4 is ``make ci SIGNOFF_FLAGS=--record`` on a fresh checkout of commit
d24fbdb. It built the block from synthesis to GDS, proved the placed
netlist equal to the RTL, ran the early sign-off, the whole sign-off and
the own checks, and took 36 minutes on eight cores::

    SIGNOFF PASS gse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout, and a recording run
compares no figures. The other four have nothing to judge, as in run S3.

1 Cause and fix
===============

A second review of the plan raised five cases, of which four failed on the
RTL of run S3, each shown by a directed bench run:

- An unload was requested by ``grid_unload_ready``, so a sink that held it
  high got one unload after another and no particle was taken. Unloads are
  now requested by CTRL.UNLOAD through the commit handshake.
- Stencil points beyond 255 were masked, so charge at the periodic faces of
  the box was lost. Points now wrap modulo 256 before the in-grid test.
- After a core reset alone the load port opened at once, took a station's
  leftover beats, and the next commit never applied. Both grid ports now
  stay closed until a commit is applied.
- An AHB access whose address phase ended while the synchronized bus reset
  still lasted was dropped and later acknowledged. It is now held and
  performed once the reset ends, and ``hreadyout`` is high in reset.

The fifth case, a particle and a grid load offered in the same cycle, held
already: the load wins. The design review document lists the five cases.

2 Results
=========

The following table gives the main figures of run S4 against run S3.

.. table:: Runs S3 and S4

   =====================================  ============  ============
   Figure                                 S3            S4
   =====================================  ============  ============
   setup slack, SS, func                  +31.6 ps      +33.8 ps
   hold slack, FF, func                   +6.9 ps       +6.1 ps
   hold slack, SS, func                   +16.9 ps      +14.7 ps
   setup slack, SS, shift                 +469 ps       +460 ps
   clock skew, core_clk                   22.1 ps       24.6 ps
   clock latency, core_clk, SS            292 ps        298 ps
   port skew                              15.4 ps       12.9 ps
   synthesized cells                      50,059        49,482
   placed cells                           56,048        55,442
   cell area, utilization                 8,937 um2,    8,878 um2,
                                          56.7%         56.7%
   signal wire                            357 mm        344 mm
   router violations, DRC violations      0, 0          0, 0
   power on the workload                  108.6 mW      108.5 mW
   IR drop, VDD and VSS                   1.02%, 1.42%  1.18%, 1.18%
   line and branch coverage               100%, 99.7%   99.5%, 99.0%
   mutants caught, all and control        93.3%, 100%   93.3%, 95%
   =====================================  ============  ============

The core is 223.13 x 88.56 um (2.52 to 1) at a start utilization of
52.99%. The RTL check proved 7,840 of 9,774 register next states and every
output, clock, reset and macro input, and found no difference in 64 random
runs of 20,000 cycles.

The lines and branches not reached are the held access's ERROR and
wait-state decode in the register slave (an access that is both held across
the end of the bus reset and in error, or a CTRL write while a commit is
pending) and one branch of the control. One control mutant survives that
run S3 did not have: ``delivering`` in the grid port stuck low, which lets a
second unload start its reads before the first one's last beat has left.
The unload FIFO's slots still throttle those reads, so by a reading of the
RTL the beats at the port and the cycle in which particles are taken again
do not change. No test was found that tells it apart.

3 Own checks
============

Every own check passed on the layout of run S4:

- Lane stages on routed wires: 809 to 908 ps, every stage above 700 ps.
  Stages 2 and 6 of both lanes and stage 5 of lane 1 lie above the plan's
  880 ps. Transports: port to copy 358 to 397 ps,
  configuration to copy 218 to 372 ps, lane to reduction 509 to 653 ps.
- Accumulate loop: one cycle in every bank, +91.1 ps or more at SS, sum
  registers 7.2 to 8.7 um from their macro.
- SRAM clock lead: 17 to 27 ps at FF and 41 to 67 ps at SS.
- SLVT share: 3,676 of 55,442 cells (6.6%).
- Floorplan and scan: 16 core chains of 574 or 575 flops and a register
  chain of 147, every one of 434 clock gates on the scan enable.
- Scan shift on the final netlist passes on all 17 chains, and the copy with
  chain 5 cut fails on chain 5 alone.
- Four-state reset check: no control output unknown after either reset.
