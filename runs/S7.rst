.. ===========================================================================
.. S7.rst  Level gse4_lp: first full pass, sign-off and power
.. ===========================================================================

====================================================================
Run S7, level gse4_lp: first full pass, sign-off and power
====================================================================

Run S7 is level gse4_lp's first full pass, from run P9's global route to
the signed-off layout, with the power comparison against release 2.0 on
the same workload run, corner and extraction. The layout and sign-off ran
on the content of commit 0cc331b in the main build, eight threads; the
figures were recorded in commit c57d84b. Run B1, the baseline, and the
rebuild of the earlier releases ran in the same build before it.

1 Baseline of release 2.0
=========================

Before any change took effect, run B1 judged release 2.0's power with
``signoff run signoff/gse4.toml --only power`` on its routed layout (final
DEF MD5 b5b0d94a55b3f98a9ce95bf2b677e9f7), 9.5 minutes. It gave 121.7 mW,
run S6's figure. The groups are sign-off's: the SRAM group holds each
macro's own Liberty power and the 6 mW that the specification adds to each.
Leakage is counted inside the other groups.

``make gse4-sram_access_counts`` counted each macro's accesses on the same
workload run with a counting copy of the macro model
(``tests/sram_counts/fakeregfile_128x64.sv``). The run takes 4,798 core
cycles. Each bank reads in 1,229 to 1,279 cycles and writes in 629 to 690,
against the plan's estimate of about 1,270 and 670. In release 2.0 every
macro's ``rclk`` and ``wclk`` see all 4,798 rising edges.

2 Layout
========

``make gse4_lp-final gse4_lp-views`` routed the design from run P9's
global route in 5 min 43 s. The following table gives each stage's timing
from the flow.

.. table:: Layout stages (ps, flow timing)

   ==============  ==========  ==========  ==========  ==============================
   Stage           Setup SS    Hold SS     Hold FF     Note
   ==============  ==========  ==========  ==========  ==============================
   global route    +14.0       +17.2       +6.7        run P9
   detailed route  +25.8       +15.4       +6.2        0 violations, 0 antenna
   ECO             +25.8       +15.4       +6.2        nothing left to repair
   ==============  ==========  ==========  ==========  ==============================

The layout holds 94,399 standard cells, 850 of them spare cells, at 57%
utilization. Its final DEF has the MD5 46a0dba01cbb471af47f94237a316f8b. ``make gse4_lp-update_views`` committed its views under
``views_gse4_lp/``.

3 Sign-off
==========

``make signoff_gse4_lp SIGNOFF_FLAGS=--record`` took 48 min 29 s, the
sign-off run 40 minutes of it, alone on the machine but for layout
builds of the earlier releases and CI's run C8. It ended::

    SIGNOFF PASS gse4_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the level's 17 figures to ``runs/signoff.csv`` and did not
compare them, as a first run does. The goals check gave ``power_mw``
86.8 (at most 92) and ``die_area_um2`` 31,998 (at most 32,000). The mutant
check with gse4's extra benches caught 28 of 30 mutants and 19 of 20
control mutants (26 and 19 by the locked bench alone), with survivors 9,
32 and 91, which are release 2.0's: the gate patch does not touch their
lines, and ``signoff/pending`` gives 91 a row with gse4's analysis. Line
and branch coverage are 99.7% and 99.3%. The rtl check rests 3,784 of
45,713 compare points on random cycles (lane stage 2), as release 2.0's
rested 3,792, and the placed netlist's own equivalence proof passed in CI.

Run S7a then ran ``make signoff_gse4_lp`` without ``--record`` on the same
build, started on commit aa3f4ed (the specification's edit of commit
7f2d698 was made in its first seconds; nothing else that it reads
changed), 48 min 38 s. It compared the recorded figures and ended::

    SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 19 of 19 items passed and every figure as in run S7. Its
own checks, the stuck-bit sweep, the mistimed gates, the access counts and
the pin comparison with its failure on the moved pin all passed again.

4 Release 2.1 against release 2.0
=================================

The following table compares the signed-off figures of both levels, release
2.0's from runs S6 and B1 and release 2.1's from this run, each on the
bench's workload run at TT with extracted parasitics.

.. table:: Release 2.1 against release 2.0

   ===========================================  =====================  =====================
   Figure                                       Release 2.0            Release 2.1
   ===========================================  =====================  =====================
   power, total                                 121.7 mW               86.8 mW
   SRAMs, sign-off's group (6 mW each added)    92.2 mW                57.8 mW
   SRAMs, own Liberty power                     44.2 mW                9.8 mW
   clock tree                                   7.0 mW                 6.6 mW
   sequential                                   13.2 mW                13.2 mW
   combinational                                9.3 mW                 9.3 mW
   leakage, inside the groups above             1.17 mW                1.15 mW
   workload energy                              584.0 nJ               416.6 nJ
   static IR drop, VDD / VSS                    1.10% / 1.22%          0.65% / 0.55%
   lanes, cycles a particle                     4, 16                  4, 16
   interpolate latency, spread                  34 cycles, 0           34 cycles, 0
   setup, SS, func / shift                      +27.5 / +456.5 ps      +33.8 / +421.2 ps
   hold, FF / SS                                +5.5 / +8.6 ps         +5.7 / +14.9 ps
   hold into the SRAMs, FF (clock report)       +11.9 ps               +18.3 ps
   accumulate loops, worst / selects, worst     +72.4 / +516.7 ps      +92.3 / +523.1 ps
   lane stages, routed                          804.0 to 894.7 ps      795.6 to 893.4 ps
   SLVT share                                   8.2%                   6.2%
   placed standard cells                        94,582                 94,399
   die                                          31,998 um2             31,998 um2
   ===========================================  =====================  =====================

The SRAMs' own power fell by 34.4 mW, as the plan estimated. The clock tree
group fell by 0.45 mW, because the eight BUFx12f drivers and 16 BUFx2 that
ran every cycle became 16 drivers and 18 BUFx2 that run only with their
gate (0.27 mW against 0.09 mW, the 16 gates 0.02 mW). Sequential and
combinational power moved by less than 0.1 mW, since the logic is
release 2.0's.

Each macro's Liberty power against its clock edges on the workload run
(4,798.5 ns) is given in the following table. The view charges 1.345 pJ on
each rising and each falling clock edge and draws 0.129 mW of leakage, so
a macro with R read edges and W write edges draws 2.69 pJ x (R + W) /
4,798.5 ns + 0.129 mW, which the measured figures follow within 0.01 mW.

.. table:: SRAM clock edges and Liberty power on the workload run

   =========================  =====  ======  ==============  ==============  =======  =======
   Bank (slice, bank)         Reads  Writes  2.0 rclk, wclk  2.1 rclk, wclk  2.0, mW  2.1, mW
   =========================  =====  ======  ==============  ==============  =======  =======
   0, 0                       1,230  629     4,798, 4,798    1,230, 629      5.52     1.18
   0, 1                       1,229  648     4,798, 4,798    1,229, 648      5.52     1.22
   1, 0                       1,258  654     4,798, 4,798    1,258, 654      5.52     1.20
   1, 1                       1,247  668     4,798, 4,798    1,247, 668      5.52     1.24
   2, 0                       1,253  649     4,798, 4,798    1,253, 649      5.52     1.22
   2, 1                       1,250  664     4,798, 4,798    1,250, 664      5.52     1.24
   3, 0                       1,279  671     4,798, 4,798    1,279, 671      5.53     1.21
   3, 1                       1,276  690     4,798, 4,798    1,276, 690      5.52     1.25
   =========================  =====  ======  ==============  ==============  =======  =======

Every gated edge is a read or a write, and every read and write has its
edge: ``make gse4_lp-sram_access_counts`` requires both counts to be equal
on every pin, and fails on a copy with the read gate's enable a cycle
early ("386 rclk edges for 12 reads, 374 without the enable") and on one
with both gates stuck open, whose bench runs all pass.

5 Clock branches and own checks
===============================

The routed clock report (``make gse4_lp-clock_report_routed``) gives each
gated pin's lead over its bank's flops and its slowest rising edge.

.. table:: Gated SRAM clock pins, routed (ps)

   =====================  ==============  ==============  ==============
   Figure                 Release 2.0     Release 2.1     Note
   =====================  ==============  ==============  ==============
   lead at FF             16.6 to 19.5    16.2 to 26.4    slice 3 bank 0
                                                          26.0 and 26.4
   lead at SS             40.3 to 46.7    33.8 to 52.8
   slew at the pin, SS    n/a             25.9 to 27.1    limit 60 at TT
   =====================  ==============  ==============  ==============

The gate enables' clock gating checks have at least +559.2 ps setup and
+264.0 ps hold at SS, +775.4 ps and +130.1 ps at FF. The worst slack at
the SRAM pins is +200.9 ps setup and +84.5 ps hold into them at SS,
+18.3 ps hold into them at FF, and +640.6 ps setup and +106.9 ps hold out of
them at SS. Sign-off's clock slew figure is 27.3 ps at TT over the
registers' clock pins, and no pin is over any slew limit.

Every own check passed on the routed layout (``make
gse4_lp-own_checks``): lane stage use (the worst of every stage 795.6 to
893.4 ps, nine stages above the plan's 880 ps ceiling), the accumulate
loops and selects, the clock report, the SLVT share, the floorplan and
scan check (17 chains of 854 or 855 and 147), the scan shift through all
17 chains of the final netlist with the SRAM gates in test mode (919 or
920 bits compared on each core chain and 1,627 on chain 16, no mismatch)
and chain 5 failing when cut, the four-state
reset check, and the views check on the built views with its failure on
both damaged copies. ``make gse4_lp-forward_bit24`` failed in all 16
stuck cases and passed unchanged. ``make gse4_lp-sram_gate_timing`` gave:

.. code-block:: text

   on_time      workload     PASS
   on_time      load_unload  PASS
   read_early   workload     FAIL  ERROR cycle 2465: unload beat 0 mismatch
   read_early   load_unload  FAIL  ERROR cycle 890: unload beat 0 mismatch
   read_late    workload     FAIL  ERROR cycle 2465: unload beat 0 mismatch
   read_late    load_unload  FAIL  ERROR cycle 890: unload beat 0 mismatch
   write_early  workload     FAIL  ERROR cycle 2465: unload beat 0 mismatch
   write_early  load_unload  FAIL  ERROR cycle 890: unload beat 0 mismatch
   write_late   workload     FAIL  ERROR cycle 2465: unload beat 0 mismatch
   write_late   load_unload  FAIL  ERROR cycle 890: unload beat 0 mismatch

All 17 locked bench runs also failed on each of the four copies when run by
hand. A gate stuck open passed all 17: it changes no output, and only the
power figure and the access counts show it.

The abstract's pins equal release 2.0's (``make gse4_lp_lef_pins``): "915
pins and 984 shapes ... equal those of views_gse4/gse.lef (size 279.504 x
114.48 um)". With ``hsel`` moved by one site in a copy, the comparison
failed on that pin alone (``make gse4_lp_lef_pins_broken``). The views
check gave the mean clock arrivals core_clk 305.4 ps at SS and 182.7 ps at
FF, hclk 72.1 and 43.9 ps, and the bus input hold budget slack 19.0 ps at
SS and 8.7 ps at FF (release 2.0: 15.2 and 7.4 ps).

6 Earlier releases
==================

The branch script and the clock report changed for this level, and every
level's clock tree stage reads them, so the main build rebuilt releases
2.0, 1.0 and 1.1 from their clock tree stage on (``make gse4-final
gse4-views``, 5 min 37 s; ``make final views rev1_final rev1_views``,
4 min 15 s). Their final DEFs came out as released,
6a7033e92c81b9d35808fb07be63e4d0 (1.0),
30d2c3a15ca427aef27460f20e51ff92 (1.1) and
b5b0d94a55b3f98a9ce95bf2b677e9f7 (2.0), and every committed view of the
three equals the rebuilt one.

7 CI
====

Run C8 ran ``.ci/run`` on a fresh clone of commit e767a74 beside the locked
limits, with an empty build folder and home: 748 s, all three makes exit
0. The level's make (function checks, mistimed gates, synthesis,
placement, early sign-off, floorplan check and equivalence proof) ran
beside the other two. The last three minutes of this run's sign-off and
then the level's own checks ran at the same time, so the figure errs
high. Its build, carried on from the clone's placement with ``make
gse4_lp-final``, gave the final DEF MD5 46a0dba01cbb471af47f94237a316f8b,
the main build's, in 5 min 12 s.

8 Not done
==========

Survivor 91 has no project proof. The release run of release 2.1 is still
to be made.
