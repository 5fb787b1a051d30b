.. ===========================================================================
.. S6.rst  Level gse4: first full pass
.. ===========================================================================

=====================================
Run S6, level gse4: first full pass
=====================================

Run S6 took level gse4 from run P8's placement through scan, the clock
trees, routing, GDS and the hand-off views, then ran the whole sign-off
(``signoff run signoff/gse4.toml``) in both modes and every own check on
the routed layout. It ran in the main build folder on the flow of commit
63773fa, at eight threads. Nothing in the RTL, the constraints or the flow
scripts was changed between run P8 and this run, and the outline of run P8
is frozen with it.

1 Layout
========

``make gse4-final gse4-views`` routed the layout and wrote its views in
about 4 minutes after the global route stage.

.. table:: Layout stages (ps, flow timing)

   ===============  ==========  ==========  ==========  =============================================
   Stage            Setup SS    Hold SS     Hold FF     Note
   ===============  ==========  ==========  ==========  =============================================
   global route     +5.4        +12.6       +7.0        57% utilization
   detailed route   +22.8       +9.1        +5.7        6,023 router violations at the first pass,
                                                        0 at the end, 0 antenna violations, 79 s
   ECO stage        +22.8       +9.1        +5.7        nothing left to repair
   ===============  ==========  ==========  ==========  =============================================

The layout holds 94,582 standard cells (850 of them spare cells in 50
clusters) and the 8 macros, with 545,010 um of signal wire.

2 Sign-off
==========

The sign-off run took 43 min 48 s and ended::

    SIGNOFF FAIL gse4 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check that judges the design passed. ``record`` failed because
``runs/signoff.csv`` had no row of level gse4 yet ("run once with --record,
and commit it"); run S6a, ``make signoff_gse4 SIGNOFF_FLAGS=--record`` on
the same layout, wrote them (section 5).

.. table:: Sign-off figures of run S6

   =========================================  =====================================================
   Figure                                     Run S6
   =========================================  =====================================================
   setup, SS, func                            +27.5 ps (slice 3 lane, s1_square_copy to s2_masked)
   setup, SS, shift                           +456.5 ps
   hold, FF                                   +5.5 ps (slice 3 lane, a scan shift path into SI)
   hold, SS                                   +8.6 ps (the same path)
   output hold, FF                            +53.7 ps
   port skew, SS, core_clk / hclk             10.0 ps of 50 / 2.9 ps of 100
   clock slew, TT                             23.6 ps of 60
   power, TT, workload                        121.7 mW (release 1.0: 108.4 mW)
   static IR drop, VDD / VSS                  1.10% / 1.22% (at most 3%)
   cells, buffers and ties aside              85,672 (ceiling 200,000)
   synthesized cells                          85,819 standard cells
   cell area, placed                          14,796 um2
   core / die                                 30,314 um2 / 31,998 um2
   routing                                    0 opens, 0 shorts, 0 violations, nothing above M7
   DRC                                        258 rules on 68 of 336 windows, 0 judged markers
   bench goals                                4 lanes, 16 cycles a particle, 34 cycles latency
                                              in every run (spread 0)
   =========================================  =====================================================

Notes of the run: the equivalence of the final netlist to the RTL rests,
for 3,792 of 45,697 compare points (lane stage 2 registers), on 20,000
random cycles rather than a proof, and the placed netlist's own
equivalence proof (``make gse4-equivalence``) stands beside it; the DRC
deck ran on 68 of the die's 336 windows; power and IR drop are estimates,
since the SRAM has only a typical view.

Mutants: the run caught enough of them to pass, and five survived:

* 9, the grid port's busy term without ``grid_write``: release 1.0's
  survivor 9, in the window that the bench asserts.
* 32, the lane's recoding flag (``factor_window[5]`` stuck at 0 in
  ``negate``): release 1.0's survivor 25, in slice 1's lane. ``make
  gse4-lane_negate_equiv`` proves it changes no output at four lanes too.
* 16, bit 24 of ``sum_older[0]`` stuck at 0 in slice 1's bank 0. The value
  reaches the sum only when a read takes the write of age 1 or 2, which
  happens only from four lanes on; no such forwarded sum in the bench's
  sign-off runs has bit 24 set in that bank.
* 30, bit 0 of one row's scale negate flag inverted in slice 2's lane.
  A negate flag changes nothing while its digit's magnitude is 0, which is
  the likely cause; it was not analysed further.
* 91 (control), the core reset held off in the reset branch of
  ``read_out`` in slice 2's bank 0. By reasoning, not by a proof: its next
  value, ``point_request & cfg_interp | grid_read``, is 0 while the core
  is in reset if both requests are low then, so the reset branch would
  change nothing that the ports see.

The bench is locked, so none of these gets a test in ``tb/``. Survivors 16,
30 and 91 are listed in ``signoff/pending`` with their cause.

3 Own checks
============

``make gse4-own_checks`` ran every own check on the routed layout, and
each passed:

* lane stage use: the worst path of every lane stage between 804.0 and
  894.7 ps (at least 700 ps); stage 2 of lanes 0, 2 and 3, stage 4 of lane
  0 and stage 6 of lane 1 are above the plan's ceiling of 880 ps, as at two
  lanes;
* accumulate loop with the select: every bank's loop in one cycle beside
  its macro, and each select (``hit_copy``) in one cycle; and, after run
  S6a, the check's failure on every loop (-468.9 to -527.6 ps) and every
  select (-67.5 to -83.3 ps) with the core clock at 400 ps (``make
  gse4_accumulate_loop_broken``, 7.7 minutes);
* clock report: SRAM clock lead 40.3 to 46.7 ps at SS and 16.6 to 19.5 ps
  at FF; worst slack into the SRAMs 149.1 ps setup at SS and 11.9 ps hold
  at FF, out of them 642.8 and 119.4 ps at SS;
* SLVT share 8.2% of 94,582 cells (at most 28%);
* floorplan check: start utilization 52.99%, 2.498 to 1, the frozen
  outline, 8 macros MY west and R0 east in each slice, flush north, pins
  in order on M5/M7 (792 south) and M4/M6 (121 west), supply pins on M8 and
  M9, 850 spare cells in 50 clusters, every core point within 19.7 um of
  one, 13,817 scan flops on 17 chains of 854 or 855 flops and one of 147;
* scan shift through all 17 chains of the final netlist, and chain 5 alone
  failing when cut;
* four-state reset check;
* views check on ``views_gse4/``: pins, arcs at every connected port
  (456 inputs, 455 outputs), port budgets at both corners; the bus group's
  smallest budget slack is the input hold, 15.2 ps at SS and 7.4 ps at FF;
  it failed on both damaged copies, as it must.

The mean clock arrivals at the registers are core_clk 301.8 ps at SS and
180.9 ps at FF, hclk 71.8 and 43.6 ps (the committed arrival files).

4 Views and pictures
====================

``make gse4-update_views`` committed the abstract, both timing models and
the arrival files under ``views_gse4/``, which the [[rebuilt]] entries of
``signoff/gse4.toml`` compare. ``make gse4_images`` drew
``doc/gse4_layout.png``.

5 Recorded figures
==================

Run S6a is ``make signoff_gse4 SIGNOFF_FLAGS=--record`` on the same build,
on commit 2cd5cbb: the whole sign-off run again, which wrote the level's 17
figures into ``runs/signoff.csv`` under the name gse4, then the own checks.
It took 53.9 minutes and ended::

    SIGNOFF PASS gse4: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run S6's, and every own check passed again. Later
sign-off runs compare their figures with the recorded ones.

6 CI
====

CI adds the level's function checks (lock, design, bench, coverage and
mutants at four lanes), its synthesis from the copy, the flow through
detailed placement, the early sign-off of that placement, the floorplan
check and the equivalence proof of the placed netlist. Each run below was
``.ci/run`` on a fresh checkout with an empty home folder, at eight
threads.

.. table:: CI on fresh checkouts

   ========  =========  ===================================================================
   Commit    Time       Parts
   ========  =========  ===================================================================
   4f9f020   1,430 s    one make after the other: releases 1.0 and 1.1 in 11.9 min (with
                        run S6's sign-off still on the machine for most of it), then level
                        gse4 in 12.0 min: function checks 4.9 (mutants 4.2), synthesis
                        0.4, placement 1.0, early sign-off 4.2, floorplan check and
                        equivalence 1.5
   8b5864b   733 s      the level's checks in a make of their own beside the rest; both
                        passed
   ========  =========  ===================================================================

The first layout of CI was over the aim of 20 minutes. The two parts share
no target or folder, so they now run at once: 12.2 minutes in all. The
simulator's four-lane runs that the level's bench repeats stay in CI,
since all of them take about 15 s.

7 Rebuild from a fresh checkout
===============================

On the fresh checkout of commit 8b5864b that CI had just placed, ``make
gse4-final gse4-views THREADS=8`` built the level's final layout and views
again. The final DEF has run S6's MD5, b5b0d94a55b3f98a9ce95bf2b677e9f7,
the synthesized netlist and the placed DEF are equal as well, and the abstract,
both timing models and both arrival files equal the committed ones under
``views_gse4/`` byte for byte.

8 Whole sign-off from a fresh checkout (run S6b)
================================================

Run S6b is ``.ci/run`` and then ``make signoff``, which now signs off
release 1.0, release 1.1 and level gse4 in one run with the own checks of
each, on a fresh checkout of commit a65bcd0 beside the locked limits, with
an empty home folder and at eight threads. Every sign-off run compared its
figures with ``runs/signoff.csv`` (the record check), and the checkout
stayed clean.

.. table:: Run S6b

   ==================  ========  ==============================================================
   Step                Time      Result
   ==================  ========  ==============================================================
   ``.ci/run``         704 s     every CI check of both levels passed
   ``make signoff``    7,215 s   SIGNOFF PASS for each of the three, every own check passed
   ==================  ========  ==============================================================

The verdicts::

    SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEFs are release 1.0's 6a7033e92c81b9d35808fb07be63e4d0, release
1.1's 30d2c3a15ca427aef27460f20e51ff92 and level gse4's
b5b0d94a55b3f98a9ce95bf2b677e9f7, each as before. The loop check's failure
at 400 ps was added to ``make signoff_gse4`` after this run's commit and
ran on its own (section 3).
