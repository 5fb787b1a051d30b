.. ===========================================================================
.. R1.rst  Release run of release 1.0
.. ===========================================================================

==================================
Run R1, release 1.0, signed off
==================================

Run R1 is ``.ci/run``, then ``make signoff SIGNOFF_FLAGS=--record``, then
``make release_check`` (``signoff run signoff/gse.toml --release`` on the
same build), on a fresh checkout of commit 218d953, placed beside the locked
limits so that the lock check compares them, all at eight threads. The
checkout's own ``runs/signoff.csv`` was left unchanged by the recording,
since every figure equalled the recorded one.

.. table:: Run R1

   ========================  ========  ==================================================================================
   Step                      Time      Result
   ========================  ========  ==================================================================================
   ``.ci/run``               460 s     every CI check passed
   ``make signoff``          1,897 s   SIGNOFF PASS, then every own check passed
   ``make release_check``    1,902 s   SIGNOFF PASS with the release bars, nothing open
   ========================  ========  ==================================================================================

The two verdicts::

    make signoff:        SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make release_check:  SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults

A recording run compares no figures, and the other four checks have
nothing to judge: no frozen start, no antenna rule in the kit, no hardened
block inside, no project fault. The release run compared the figures with
the record (21 of 21 within 2%) and the five committed views with the ones
this build rebuilt.

1 Before it
===========

Run R0 was the same sequence on a fresh checkout of commit d686531, the
first commit with the hand-off views, before the integration notes and the
clock skew lines of the arrival files: its CI took 503 s, ``make signoff``
with the own checks 2,135 s after it and the release check 1,499 s, with ``SIGNOFF PASS gse: 30 passed; not applicable: frozen,
antenna, levels, faults`` from both. It showed that a layout rebuilt from a
fresh checkout gives the committed views byte for byte (the rebuilt check's
five items), and that the release bars add nothing that the project did
not already meet.

2 Results
=========

Every figure of the sign-off report equals run S5's. The synthesized netlist
is the same file (MD5 0ae3ef8c) and so is the final netlist (MD5 1701131f)
as built in the folder of run S5.

.. table:: Run R1

   =====================================  ==========================
   Figure                                 R1
   =====================================  ==========================
   setup slack, SS, func                  +34.8 ps
   setup slack, SS, shift                 +470.7 ps
   hold slack, FF and SS, func            +6.5 ps, +10.9 ps
   clock skew, port skew                  23.3 ps, 13.4 ps
   mean clock arrival, core_clk, SS, FF   314.2 ps, 187.0 ps
   synthesized and placed cells           49,482 and 56,204
   cell area, utilization                 8,961 um2, 57.1%
   die                                    227.448 x 92.880 um,
                                          21,125 um2
   signal wire                            341 mm
   router violations, DRC violations      0, 0
   power on the workload                  108.4 mW
   IR drop, VDD and VSS                   1.18%, 1.18%
   line and branch coverage               99.7%, 99.3%
   mutants caught, all and control        93.3%, 100%
   =====================================  ==========================

3 Own checks
============

Every own check passed on the layout of run R1, with the figures of run S5:
lane stages 807 to 900 ps on routed wires (stages 2, 5 and 6 above the
plan's 880 ps); every bank's loop in one cycle beside its macro; SRAM clock
lead 15 to 27 ps at FF and 39 to 65 ps at SS, slack into the macros
+262.9 ps setup and +87.4 ps hold at SS and +14.3 ps hold at FF; SLVT 3,543
of 56,204 cells (6.3%); starting utilization 52.99% on the frozen outline,
544 spare cells reaching every core point within 19.1 um; scan shift through
all 17 chains and its failure on the cut chain 5 alone; the four-state reset
check; and the views check on the rebuilt views, with the figures of run V1,
and its failure on the two damaged copies.

4 Not run
=========

The SRAM has only a typical view, so its timing, power and drop are
estimates, and its cells in the GDS are empty. The design review
document's items stay as run S5 left them.
