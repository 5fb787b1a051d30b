.. ===========================================================================
.. R3.rst  Rebuild of releases 1.0 and 1.1 after the level settings hook
.. ===========================================================================

=========================================================
Run R3, releases 1.0 and 1.1 rebuilt with level settings
=========================================================

Commit a00b5a1 moves the outline, the RTL package, the spare grid and the
chain plan out of ``flow/settings.tcl`` into a settings file of each level,
named by the make variable ``LEVEL_SETTINGS``; release 1.0's values stand
unchanged in ``flow/levels/gse.tcl``, the default. The layout stages' stamps
follow the named file's content, so every stage ran again.

Run R3 is ``make final rev1_final THREADS=8`` on a fresh checkout of commit
a00b5a1, beside the locked limits, with an empty home folder and only the
tool paths in the environment. It ran synthesis, release 1.0's flow from
floorplan to the final layout and its views, and release 1.1's metal-only
change on that layout, in 396 s, and ended without error.

.. table:: Run R3

   ======================  ==================================  ==============================================
   File                    MD5                                 Equal to
   ======================  ==================================  ==============================================
   release 1.0 final DEF   6a7033e92c81b9d35808fb07be63e4d0    runs S5, R1 and R2
   release 1.1 final DEF   30d2c3a15ca427aef27460f20e51ff92    runs E1 and R2
   ======================  ==================================  ==============================================

Release 1.1's change script checks the MD5 of release 1.0's final DEF before
it starts, and it started. Before the fresh checkout, the same commit was
rebuilt from the floorplan in the main build folder with the same two MD5s.

Not run in R3: the sign-off command, the own checks and CI. Both releases'
final DEFs are byte for byte those that run R2 signed off, so its verdicts
hold for them; ``make signoff`` signs both off again with level gse4.
