.. ===========================================================================
.. R4.rst  Release run of release 2.0
.. ===========================================================================

=============================================
Run R4, release 2.0 with releases 1.0 and 1.1
=============================================

Run R4 is the release run of release 2.0, level ``gse4``. It ran on a fresh
clone of commit c9b9fcd, placed beside the locked limits so that the lock
check compares them, with an empty build folder, an empty home folder and
only the tool paths in the environment, all at eight threads: ``.ci/run``,
then ``make signoff`` (release 1.0, release 1.1 and level gse4, each with
its own checks), then the release bars of the three configurations, one
after the other, on the same build. Nothing was recorded, and the clone
stayed clean.

.. table:: Run R4

   ============================  ========  ==================================================================================
   Step                          Time      Result
   ============================  ========  ==================================================================================
   ``.ci/run``                   630 s     every CI check of both makes passed (exit codes 0 and 0)
   ``make signoff``              8,844 s   SIGNOFF PASS for each configuration, then every own check of the three passed
   ``make release_check``        1,268 s   SIGNOFF PASS with the release bars
   ``make release_check_rev1``   1,441 s   SIGNOFF PASS with the release bars
   ``make release_check_gse4``   2,557 s   SIGNOFF PASS with the release bars
   ============================  ========  ==================================================================================

The verdicts::

    make signoff, release 1.0:   SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff, release 1.1:   SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make signoff, level gse4:    SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check:          SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_rev1:     SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check_gse4:     SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults

1 Layouts and views
===================

The three final DEFs came out with their recorded MD5s, and every view that
the sign-off configurations name as rebuilt equals its committed copy byte
for byte (``views/``, ``views_rev1/`` and ``views_gse4/``, five files each).

.. table:: Final DEFs of run R4

   =====================  ==================================  ==============================
   Configuration          MD5                                 Equal to
   =====================  ==================================  ==============================
   release 1.0            6a7033e92c81b9d35808fb07be63e4d0    runs S5, R1, R2, R3 and S6b
   release 1.1            30d2c3a15ca427aef27460f20e51ff92    runs E1, R2, R3 and S6b
   level gse4             b5b0d94a55b3f98a9ce95bf2b677e9f7    runs S6, S6a and S6b
   =====================  ==================================  ==============================

2 Level gse4
============

The sign-off of level gse4 now holds the die goal of its locked limits
(31,998 um2, at most 32,000) and the extra bench of run M1. Of its 98
figures, all but two equal run S6a's on the main build: the mutant share,
93.3% with the extra bench against 86.7%, and the simulation time. Setup
is +27.5 ps at SS in functional mode and +456.5 ps in shift mode, hold
+5.5 ps at FF and +8.6 ps at SS, 121.7 mW, static drop 1.10% on VDD and
1.22% on VSS, 94,582 placed cells. Its own checks gave run S6's figures:
the views check read the arrivals 301.8 and 180.9 ps for core_clk and 71.8
and 43.6 ps for hclk, passed every port budget and failed on each damaged
copy; 850 spare cells in 50 clusters; 17 chains of 854 or 855 and 147
flops; the loop check failed on every loop and select with the core clock
at 400 ps. In CI, the level's function checks (with the extra bench) passed
and ``make gse4-forward_bit24`` failed the forwarding run on each of the 16
cases.

The release bars of level gse4 judge the mutant check on the locked bench
alone, since extra benches do not count at ``--release``: 26 of 30 mutants
(at least 85%) and 19 of 20 control mutants (at least 70%), with survivors
9, 16, 30, 32 and 91. Their record check compared the level's 17 recorded
figures with ``runs/signoff.csv``, and their rebuilt check the five views
of ``views_gse4/``. The release bars of releases 1.0 and 1.1 compared 19
recorded figures each in the same way, all within the tolerance.

3 CI
====

CI ran the two makes side by side in 630 s, under the 20 minutes allowed.
The level gse4 make, with the extra bench in its function checks and the
stuck-bit runs, ran alongside release 1.0's and 1.1's.

4 Not run
=========

Run R4 recorded no figures. It did not rerun the trial placement of run
P8, the transport and cell share reports, or ``make
gse4-lane_negate_equiv``; none of these is part of ``make signoff``.
Mutant 91 of level gse4 stays open in ``signoff/pending``.
