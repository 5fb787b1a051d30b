.. ===========================================================================
.. R5.rst  Release run of release 2.1
.. ===========================================================================

=============================================
Run R5, release 2.1 with releases 1.0 to 2.0
=============================================

Run R5 is the release run of release 2.1, level ``gse4_lp``. It ran on a
fresh clone of commit d63566c, placed beside the locked limits so that the
lock check compares them, with an empty build folder, an empty home folder
and only the tool paths in the environment, all at eight threads, one step
after the other: ``.ci/run``; the layouts and views of all four levels
(``make final views rev1_final rev1_views gse4-final gse4-views
gse4_lp-final gse4_lp-views``), with the four final DEFs' MD5s taken and
each level's five rebuilt views compared with the committed ones; ``make
signoff_gse4_lp`` (the level's sign-off and its own checks); and ``make
release_check_gse4_lp`` (the release bars). It started at 08:08:42 UTC and
ended at 09:47:20 UTC, 1 h 38 min 38 s. Nothing was recorded, and the
clone stayed clean.

.. table:: Run R5

   ================================  ========  ==========================================================================
   Step                              Time      Result
   ================================  ========  ==========================================================================
   ``.ci/run``                       724 s     every CI check of the three makes passed (exit codes 0, 0 and 0)
   layouts and views of four levels  779 s     four final DEFs with their recorded MD5s, 20 rebuilt views equal
   ``make signoff_gse4_lp``          2,361 s   SIGNOFF PASS, then every own check of the level passed
   ``make release_check_gse4_lp``    2,054 s   SIGNOFF PASS with the release bars
   ================================  ========  ==========================================================================

The verdicts::

    make signoff_gse4_lp:          SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_gse4_lp:    SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults

1 Layouts and views
===================

CI had built levels gse, gse4 and gse4_lp through placement. The layout
step carried on from there to the final layout and views of each, and
made release 1.1's metal-only change on release 1.0's routed layout, at
eight threads.
The four final DEFs came out with their recorded MD5s, and every view that
a sign-off configuration names as rebuilt equals its committed copy byte
for byte (``views/``, ``views_rev1/``, ``views_gse4/`` and
``views_gse4_lp/``, five files each).

.. table:: Final DEFs of run R5

   =====================  ==================================  ==============================
   Configuration          MD5                                 Equal to
   =====================  ==================================  ==============================
   release 1.0            6a7033e92c81b9d35808fb07be63e4d0    runs S5, R1 to R4, S6b and S7
   release 1.1            30d2c3a15ca427aef27460f20e51ff92    runs E1, R2 to R4, S6b and S7
   release 2.0            b5b0d94a55b3f98a9ce95bf2b677e9f7    runs S6, S6a, S6b, R4 and S7
   release 2.1            46a0dba01cbb471af47f94237a316f8b    runs S7, S7a and C8
   =====================  ==================================  ==============================

2 Level gse4_lp
===============

The sign-off held every own check of the level and gse4's extra benches.
Of its 98 figures, all but the simulation time equal those of run S7a on
the main build: 86.8 mW on the workload run (goal at most 92), setup
+33.8 ps at SS in functional mode and +421.2 ps in shift mode, hold +5.7
ps at FF, die 31,998 um2, 94,399 placed cells, 85,964 synthesized cells,
mutants 28 of 30 and control mutants 19 of 20 with the extra benches. The
record check compared the level's 17 recorded figures with
``runs/signoff.csv``, 19 of 19 items passed.

Its own checks gave run S7's figures again: lane stages up to 893.4 ps
(nine above the plan's 880 ps ceiling, every stage over 700 ps), the
accumulate loops, the clock report (gated SRAM pins leading their bank
flops by 16.2 to 26.4 ps at FF and 33.8 to 52.8 ps at SS, pin edges at
most 27.1 ps; hold into the macros +18.3 ps at FF; clock gating checks at
the 16 gates at least +559.2 ps setup and +264.0 ps hold at SS, +775.4
and +130.1 ps at FF), the SLVT share, the floorplan and scan check (17
chains of 854 or 855 and 147), the four-state check, the scan shift
through all 17 chains with chain 5 failing when cut, the views check with
its failure on the damaged copies, ``gse4_lp-forward_bit24`` (all 16 stuck
cases fail), and the comparison of the abstract's pins with release 2.0's
(915 pins and 984 shapes equal) with its failure on ``hsel`` moved in a
copy. ``make gse4_lp-sram_gate_timing`` and ``make
gse4_lp-sram_access_counts`` had run and passed in this build's CI step,
so the own checks found them done.

The release bars judge the mutant check on the locked bench alone, since
extra benches do not count at ``--release``: 26 of 30 mutants and 19 of
20 control mutants, with survivors 9, 16, 30, 32 and 91, as in release
2.0. Every other figure of the release run equals the sign-off's.

The check lines of ``make release_check_gse4_lp``, its notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  macros       7 of 7 items passed, 225 s
   PASS  bench        16 of 16 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  slack        42 of 42 items passed, 442 s
   PASS  corners      11 of 11 items passed, 450 s
   PASS  crossings    6 of 6 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 1022 s
   PASS  routing      6 of 6 items passed, 1091 s
   PASS  power        4 of 4 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  gatesim      24 of 24 items passed, 1697 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  mutants      2 of 2 items passed, 1844 s
   PASS  clocks       16 of 16 items passed, 2039 s
   PASS  constrained  19 of 19 items passed, 2039 s
   PASS  exceptions   3 of 3 items passed, 2039 s
   PASS  sdc          21 of 21 items passed, 2040 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults

3 Earlier configurations
========================

The sign-offs of releases 1.0, 1.1 and 2.0 were not repeated. From commit
c9b9fcd (release 2.0) to the release commit d63566c, ``git diff --stat
c9b9fcd d63566c`` changes none of the files that their sign-off
configurations read: ``signoff/gse.toml``, ``signoff/gse_rev1.toml``,
``signoff/gse4.toml``, the locked ``signoff/gse.limits.toml`` and
``signoff/gse4.limits.toml``, the bench and macro model under ``tb/``,
``model/gse_model.sv``, ``tests/gse_directed_tb.sv``, the constraints, the
RTL under ``rtl/``, the metal-only change under ``eco/``, gse4's patch and
rules under ``gse4/``, and the committed views under ``views/``,
``views_rev1/`` and ``views_gse4/`` are all unchanged. Of the files that
the sign-off command reads beside them:

- ``runs/signoff.csv`` gained 17 rows, each keyed ``gse4_lp``; the record
  check of a configuration compares only its own level's rows, and no
  other row changed.
- ``signoff/pending`` gained one row, ``gse4_lp_mutant_91``, whose key
  names no configuration, so it is the project's own; the row
  ``gse4_mutant_91`` is unchanged.

The files built from the flow are the layouts, GDS and views, which run R5
rebuilt with the released final DEFs and byte-equal views (section 1). Of
the flow's scripts, ``flow/cts.tcl`` and ``flow/flow.mk`` changed for the
gated branches, which run only under level gse4_lp's settings: the final
DEFs of the three earlier levels prove the layouts unchanged.
``flow/clock_report.tcl``, which the own checks of levels gse and gse4
run, gained a section that runs only under the same settings. After run
R5's steps, on its build and with the command line of ``make
clock_report_routed`` and ``make gse4-clock_report_routed``, the clock
report of release 1.0's and release 2.0's routed layouts was made once
with release 2.0's copy of the script (from commit c9b9fcd) and once with
the release commit's: the two reports of each level are equal, line for
line, but for the line giving the time taken to read the parasitics. ``tools/sim.mk`` gained two targets of level
gse4_lp's own checks and changed no rule of the others, and the Makefile's
``signoff`` target gained the call of ``signoff_gse4_lp`` after the three
earlier sign-offs.

4 CI
====

CI ran its three makes side by side in 724 s, under the 20 minutes
allowed: release 1.0's and 1.1's checks, level gse4's, and level
gse4_lp's with its function checks, the mistimed gate runs, synthesis,
placement, early sign-off, floorplan check and equivalence proof.

5 Run S8: the whole sign-off as one command
===========================================

After run R5, run S8 ran ``make signoff`` once in the main build on
commit 3acb05f (run R5's record added to the release commit d63566c;
nothing that a sign-off reads changed), at eight threads, with nothing
else on the machine: the sign-offs of releases 1.0 and 1.1 with their own
checks, then ``make signoff_gse4`` and ``make signoff_gse4_lp``, one after
the other. It took 9,383 s (2 h 36 min), exit 0, and left the checkout
clean::

    release 1.0:    SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    release 1.1:    SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    level gse4:     SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults
    level gse4_lp:  SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Every record check passed (21 of 21 items for releases 1.0 and 1.1, 19 of
19 for levels gse4 and gse4_lp), and every own check of the four passed,
the floorplan and views checks included. The recorded figures are those
of runs S5, E1, S6a and S7a: setup +34.8, +34.8, +27.5 and +33.8 ps,
hold +6.5, +6.5, +5.5 and +5.7 ps, power 108.4, 108.4, 121.7 and 86.8 mW.
This is the first run of the whole ``make signoff`` with all four
configurations; its FAIL lines are the own checks' damaged copies (views,
spare list, arrivals, loops at 400 ps, moved pin), each failing as it
must. It signs off releases 1.0, 1.1 and 2.0 again on the
release 2.1 sources, beside the history argument of section 3. Run S8 is
not a release run: it ran on the main build, not on a fresh clone.

6 Not run
=========

Run R5 recorded no figures. It did not repeat the sign-offs of releases
1.0, 1.1 and 2.0 (section 3; run S8 made them afterwards in the main
build); the trial placement of run P9 and the baseline power run B1 are
not part of the release run. Mutant 91 of levels gse4 and gse4_lp stays
open in ``signoff/pending``.
