.. ===========================================================================
.. P9.rst  Level gse4_lp: synthesis and trial through global route
.. ===========================================================================

================================================================
Run P9, level gse4_lp: synthesis and trial to global route
================================================================

Run P9 is the first run of level gse4_lp, release 2.0 with each SRAM clock
pin behind a clock gate of its own. Make writes the level's sources as level
gse4's copy (``gse4/lanes.patch``) with ``gse4_lp/sram_gates.patch`` on top,
and runs release 1.0's synthesis and layout rules on it in
``build/gse4_lp/`` with the settings ``flow/levels/gse4_lp.tcl``, which take
release 2.0's outline, spare grid and chain plan and turn on the gated SRAM
clock branches. Eight threads throughout, on the content of commit
0cc331b.

1 Synthesis
===========

The following table gives ``make gse4_lp-synth`` beside release 2.0's
synthesis (run P8).

.. table:: Synthesized cells

   ==================================  ==============  ==============
   Figure                              gse4_lp (P9)    gse4 (P8)
   ==================================  ==============  ==============
   cells, macros included              85,972          85,827
   cell area with scan, um2            13,824.9        13,816.7
   registers                           13,821          13,821
   clock gates                         554             524
   SLVT share of standard cells        25.5%           26.9%
   ==================================  ==============  ==============

Of the 30 extra clock gates, 16 are the SRAM gates of the patch. Most of
the other 14 clock the particle input unit's registers (17 gates where
release 2.0 has 4), whose enables synthesis grouped differently on the
changed netlist, although the patch does not touch that unit. Each SRAM gate's enable is the inverted QN of the bank's
``read_enable`` or ``write_enable`` flop, the same net that drives
``ren_in`` or ``wen_in``.

2 Placement
===========

``make gse4_lp-place`` took 86 s. The floorplan check passed on the placed
layout with release 2.0's outline (275.184 x 110.160 um core, 53.02% at
the start, 54.63% after placement), macro places, pins, 850 spare cells in
50 clusters (reach 19.6 um) and 17 chains of 854 or 855 flops and 147,
every one of the 554 clock gates with the scan enable.

3 Clock branches
================

Each SRAM pin's gate leaves the tree while it is built and then joins it
(``flow/sram_gates.tcl``): the tap is the ungated branch closest to the pin
among those that reach it at least 45 ps before the target, which is the
mean early arrival of the bank's flops at FF less 20 ps. The gate moves
beside the pin and drives a BUFx12f driver of its own, and BUFx2 buffers
ahead of the gate make up the delay. All 16 taps are leaf nets of the
ungated tree, 21.3 to 23.6 um from their pins. The branches hold 16 gates,
16 BUFx12f drivers and 18 BUFx2 (release 2.0: 8 drivers, 16 BUFx2).

The following table gives the clock report on the global-route database
(``make gse4_lp-clock_report CLOCK_DB=build/gse4_lp/pnr/7_global_route.odb``),
each pin's arrival and its lead over the mean arrival at its bank's 296
flops, late at SS and early at FF.

.. table:: Gated SRAM clock pins at global route (ps)

   ======================  ========  =======  ========  =======
   Pins                    SRAM SS   Lead SS  SRAM FF   Lead FF
   ======================  ========  =======  ========  =======
   slice 0, banks 0 and 1  346.4     32.2     176.2     15.1
                           to 351.5  to 35.6  to 178.6  to 16.6
   slice 1, banks 0 and 1  339.1     36.7     174.0     17.8
                           to 341.5  to 39.2  to 175.3  to 18.9
   slice 2, banks 0 and 1  333.5     38.3     167.4     18.7
                           to 344.3  to 41.9  to 173.7  to 20.0
   slice 3, bank 0         326.0     53.4     163.7     26.2
                           to 326.4  to 53.8
   slice 3, bank 1         346.4     36.9     175.5     17.6
                           to 347.3  to 37.7  to 176.1  to 18.2
   ======================  ========  =======  ========  =======

The pins lead their flops by 15.1 to 26.3 ps at FF, as release 2.0's did
(17 to 20 ps in run S6). Slice 3's bank 0 leads by 26 ps, because its tap
is early and one more BUFx2 would overshoot. Paths at the SRAM pins:

.. table:: Worst slack at the SRAM pins at global route (ps)

   ===================  ======  ======
   Path                 SS      FF
   ===================  ======  ======
   setup into macros    +199.9  +582.5
   hold into macros     +87.4   +19.6
   setup out of macros  +634.6  +688.3
   hold out of macros   +105.4  +145.1
   ===================  ======  ======

The gate enables are timed as clock gating checks. Their worst setup slack
is +551.5 ps at SS and +771.9 ps at FF, their worst hold slack +270.2 ps at
SS and +131.5 ps at FF, over all 16 gates, since the enable is a full-cycle
path from a bank flop whose clock arrives after the gate's.

4 Timing and congestion
=======================

``make gse4_lp-global_route`` ran the clock trees, the branches, both
repairs and global route in 70 s.

.. table:: Trial stages (ps)

   ==================  ==========  ==========  ==========  ===========================================
   Stage               Setup SS    Hold SS     Hold FF     Note
   ==================  ==========  ==========  ==========  ===========================================
   clock tree          +22.8       +15.2       +5.6        after repair
   global route        +14.0       +17.2       +6.7        12 gcell edges over the adjusted capacity,
                                                           each with free tracks, none short
   ==================  ==========  ==========  ==========  ===========================================

Run P8 gave +5.4 ps setup and +7.0 ps hold at FF at global route, with 5
gcell edges over the adjusted capacity. The worst setup path is a reduction
product register (``u_reduce.product_low``), as in release 2.0, and no
path at an SRAM gate or pin is near the worst.

5 Outcome
=========

The branches and timing are as release 2.0's, so the full pass (run S7)
goes on from this global route with nothing changed.
