.. ===========================================================================
.. R6.rst  Release run of release 2.2
.. ===========================================================================

=============================================
Run R6, release 2.2 with releases 1.0 to 2.1
=============================================

Run R6 is the release run of release 2.2, level ``gse4_fast``. It ran on a
fresh clone of commit ad52b75, placed beside the locked limits so that the
lock check compares them, with an empty build folder, an empty home folder
and only the tool paths in the environment, all at eight threads, one step
after the other: ``.ci/run``; the layouts and views of all five levels
(``make final views rev1_final rev1_views gse4-final gse4-views
gse4_lp-final gse4_lp-views gse4_fast-final gse4_fast-views``), with the
five final DEFs' MD5s taken and each level's five rebuilt views compared
with the committed ones; ``make signoff_gse4_fast`` (the level's sign-off
and its own checks); and ``make release_check_gse4_fast`` (the release
bars). It started at 15:45:02 UTC and ended at 17:03:40 UTC, 1 h 18 min
38 s. Nothing was recorded, and the clone stayed clean.

.. table:: Run R6

   ================================  ========  ==========================================================================
   Step                              Time      Result
   ================================  ========  ==========================================================================
   ``.ci/run``                       620 s     every CI check of the four makes passed (exit codes 0, 0, 0 and 0)
   layouts and views of five levels  751 s     five final DEFs with their recorded MD5s, 25 rebuilt views equal
   ``make signoff_gse4_fast``        1,892 s   SIGNOFF PASS, then every own check of the level passed
   ``make release_check_gse4_fast``  1,454 s   SIGNOFF PASS with the release bars
   ================================  ========  ==========================================================================

The verdicts::

    make signoff_gse4_fast:        SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_gse4_fast:  SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults

1 Layouts and views
===================

CI had built levels gse, gse4, gse4_lp and gse4_fast through placement.
The layout step carried on from there to the final layout and views of
each, and made release 1.1's metal-only change on release 1.0's routed
layout, at eight threads. The five final DEFs came out with their
recorded MD5s, and every view that a sign-off configuration names as
rebuilt equals its committed copy byte for byte (``views/``,
``views_rev1/``, ``views_gse4/``, ``views_gse4_lp/`` and
``views_gse4_fast/``, five files each).

.. table:: Final DEFs of run R6

   =====================  ==================================  ==============================
   Configuration          MD5                                 Equal to
   =====================  ==================================  ==============================
   release 1.0            6a7033e92c81b9d35808fb07be63e4d0    runs S5, R1 to R5 and S9
   release 1.1            30d2c3a15ca427aef27460f20e51ff92    runs E1, R2 to R5 and S9
   release 2.0            b5b0d94a55b3f98a9ce95bf2b677e9f7    runs S6, R4, R5 and S9
   release 2.1            46a0dba01cbb471af47f94237a316f8b    runs S7, R5 and S9
   release 2.2            5148e7cdddeee012c3ff1bf7ffa8f596    runs S9, S9a and S9b
   =====================  ==================================  ==============================

Run S9's figures for the four earlier releases are those of its section 7,
the rebuild after the level's flow changes.

2 Level gse4_fast
=================

The sign-off held every own check of the level and gse4's extra benches
at 0.909 ns. Its figures line, the same in both steps, equals that of
runs S9a and S9b on the main build, and the record check compared the level's 17 recorded figures with
``runs/signoff.csv``, 19 of 19 items passed: setup +12.5 ps at SS in
functional mode, hold +5.5 ps at FF, 90.9 mW on the workload run (goal at
most 96), die 31,998 um2, cell area 15,158 um2, 87,906 synthesized cells,
interpolate latency 34 with a spread of 0, one particle each 16 cycles.

Every own check ran afresh on the empty build, the mistimed gate runs and
the SRAM access counts included, which had been up to date in run S9a.
The lane stage report, the accumulate loop report and the workload run's
SRAM access counts equal the main build's, from runs S9 and S9a, line for
line, and the clock report differs from the main build's only in the line
giving the time taken to read the parasitics. The figures of run S9 came out again:

- lane stages 748.8 to 822.6 ps, all at least the 636 ps floor, ten above
  800 ps;
- the accumulate loops closed in one cycle beside their macros;
- the clock report: hold into the SRAMs +13.2 ps at FF, the clock gating
  checks at the 16 gates at least +481.9 ps setup and +257.9 ps hold at
  SS, +689.8 and +127.2 ps at FF;
- the SLVT share, 11.7% of 97,242 cells (at most 28%);
- the floorplan and scan check (start utilization 53.75%, 17 chains of
  854 or 855 and 147, 13,817 scan flops);
- the four-state check as it is, on its own 1.0 ns clock;
- the scan shift through all 17 chains, with chain 5 failing when cut;
- the views check at 0.909 ns, budget slacks at SS of 40.0 ps (particle
  inputs), 31.5 ps (grid inputs), 90.2 ps (particle outputs) and 70.5 ps
  (grid outputs), with its failures on the damaged copies;
- ``gse4_fast-forward_bit24``, all 16 stuck cases failing;
- the mistimed SRAM gate runs, on time passing and the eight early and
  late cases failing;
- the SRAM access counts of the workload run;
- the comparison of the abstract's pins with release 2.1's (915 pins and
  984 shapes equal), with its failure on ``hsel`` moved in a copy.

The release bars judge the mutant check on the locked bench alone, since
extra benches do not count at ``--release``: 26 of 30 mutants and 19 of
20 control mutants, with survivors 9, 16, 30, 32 and 91, as in releases
2.0 and 2.1. Every other figure of the release run equals the sign-off's.

The check lines of ``make release_check_gse4_fast``, its notes left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  macros       7 of 7 items passed, 328 s
   PASS  bench        16 of 16 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 333 s
   PASS  electrical   13 of 13 items passed, 334 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  routing      6 of 6 items passed, 817 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  rtl          7 of 7 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1339 s
   PASS  exceptions   3 of 3 items passed, 1438 s
   PASS  clocks       16 of 16 items passed, 1439 s
   PASS  constrained  19 of 19 items passed, 1439 s
   PASS  sdc          21 of 21 items passed, 1440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults

3 Earlier configurations
========================

The sign-offs of releases 1.0, 1.1, 2.0 and 2.1 were not repeated. From
commit d63566c (release 2.1) to the release commit ad52b75, ``git diff
--stat d63566c ad52b75`` changes none of the committed files that their
sign-off configurations read: ``signoff/gse.toml``,
``signoff/gse_rev1.toml``, ``signoff/gse4.toml``, ``signoff/gse4_lp.toml``,
the locked ``signoff/gse.limits.toml``, ``signoff/gse4.limits.toml`` and
``signoff/gse4_lp.limits.toml``, ``design.json``, the bench and macro
model under ``tb/``, ``model/gse_model.sv``, ``tests/gse_directed_tb.sv``,
the constraints ``constraints/gse_func.sdc`` and
``constraints/gse_shift.sdc``, the RTL under ``rtl/``, the metal-only
change under ``eco/``, the patches and rules under ``gse4/`` and
``gse4_lp/``, and the committed views under ``views/``, ``views_rev1/``,
``views_gse4/`` and ``views_gse4_lp/`` are all unchanged. Under
``tests/``, only the bank proof's twelve files were added. Of the files
that the sign-off command reads beside them:

- ``runs/signoff.csv`` gained 17 rows, each keyed ``gse4_fast``; the record
  check of a configuration compares only its own level's rows, and no
  other row changed.
- ``signoff/pending`` gained the row ``gse4_fast_mutant_91``, and the rows
  ``gse4_mutant_91`` and ``gse4_lp_mutant_91`` changed from "open" to
  "proved, not caught" with the proof's target. Their keys name no
  configuration, so they are the project's own rows; the release bars of
  run R5 passed with the gse4 and gse4_lp rows open.

The other files that those sign-offs read are built: the synthesized
netlist, the design description of each level's copy, the final layout
and GDS, and the views. The flow scripts that build them changed in
three places: synthesis takes its setup uncertainty from the level's
settings (130 ps unless a level gives its own, which only
``flow/levels/gse4_fast.tcl`` does), the rules for the mode constraints
take the functional constraints from the level, and a new path class
target was added. To show that none of this reaches the earlier
releases, after run R6's steps a second fresh clone, of commit d63566c,
was built from an empty folder in the same way (``make final views
rev1_final rev1_views synth_rev1 gse4-final gse4-views gse4_lp-final
gse4_lp-views``, 725 s at eight threads), and every built file that the
four earlier configurations read was compared with run R6's build: the
synthesized netlists, the design descriptions of the copies, the final
DEFs and netlists, the five views and the two mode constraints of each
level, 43 files, are equal byte for byte. The GDS files hold the time at
which they were written and were not compared; they are merged from those
final DEFs by ``flow/gds_merge.py``, which did not change.

Of the own checks of the earlier levels, only the views check's script
changed: ``flow/check_views.tcl`` takes the core clock period from the
level's settings, 1,000 ps where none is given, as before. ``make
check_views``, ``make check_views_rev1``, ``make gse4-check_views`` and
``make gse4_lp-check_views`` on the committed views gave the same output,
line for line, on the two clones but for the folder's name, each ending
``VIEWS CHECK PASS``. Every other own-check script is unchanged. Of the
make files, ``flow/flow.mk`` and ``tools/synth.mk`` changed as above, and
the Makefile gained the includes of the new level and the bank proof, the
fourth CI make, and the call of ``signoff_gse4_fast`` in its ``signoff``
target after the four earlier sign-offs; the make files of the earlier
levels did not change.

4 CI
====

CI ran its four makes side by side in 620 s, under the 20 minutes
allowed: release 1.0's and 1.1's checks with the bank proof and its
failing case (585 s), level gse4's (612 s), level gse4_lp's with the
mistimed gate runs (620 s), and level gse4_fast's (442 s) with its lock,
design and bench checks at 0.909 ns (``PASS bench 16 of 16 items``), its
synthesis, placement, early sign-off, floorplan check and equivalence
proof (``EQUIVALENCE PASS``). No level's flow steps left CI.

5 Not run
=========

Run R6 recorded no figures. It did not repeat the sign-offs of releases
1.0, 1.1, 2.0 and 2.1 (section 3); the trial of run P10 is not part of
the release run. The GDS files carry the time at which they were written,
so they were not compared byte for byte; they are merged from the final
DEFs above by the unchanged merge script.
