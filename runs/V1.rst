.. ===========================================================================
.. V1.rst  Hand-off views of the run S5 layout, built and read back
.. ===========================================================================

=====================================================
Run V1, hand-off views of the run S5 layout
=====================================================

Run V1 is ``make views``, ``make update_views``, ``make check_views`` and
``make check_views_broken`` at commit 357c878, in a copy of run S5's build
folder: the routed database is the one of commit 67535c1, which no later
commit changes. It reran only the final step, the GDS merge and the timing
views, and wrote the files that are committed under ``views/``.

1 What changed
==============

- The abstract was written with the exact shapes of every layer, implants
  included (2.4 MB). It is now written with each occupied layer obstructed
  over the whole block, and only the obstructions on M1 to M7 are kept, so
  that a top can reach the M8 and M9 supply pins (149 kB).
- The timing models of run S5 had no arcs on ``scan_en`` (held low by case
  analysis) and setup arcs only on the two reset pins (bounded by a maximum
  delay, with hold false). ``constraints/gse_model.sdc`` now leaves
  ``scan_en`` free against both clocks and times the resets as inputs.
- Each model's session writes the mean clock arrival at the registers and
  their skew.

2 Results
=========

The views check read the abstract and both models as one instance of a
small top::

    PASS  pin sides and layers       792 pins south on M5/M7, 121 west on M4/M6
    PASS  supply pin VDD             on M8 and M9
    PASS  supply pin VSS             on M8 and M9
    PASS  south edge order           792 pins from 5.148 to 222.288 um, least pitch 0.220 um, 0 neighbours on one layer
    PASS  west edge order            121 pins from 5.148 to 52.140 um, least pitch 0.348 um, 0 neighbours on one layer
    PASS  obstructions               whole block on M1, M2, M3, M4, M5, M6, M7
    PASS  model gse_ss               setup and hold at every connected input, clock-to-output at every connected output, both clocks
    PASS  model gse_ff               setup and hold at every connected input, clock-to-output at every connected output, both clocks
    PASS  arcs                       every connected port at both corners: 456 inputs, 455 outputs; 33 reserved ports unconnected
    PASS  port budgets               every group at both corners
    VIEWS CHECK PASS

The mean clock arrival at the registers, from the clock pins, was 298.1 ps
at SS and 179.3 ps at FF for ``core_clk`` (spread 62.9 and 42.8 ps over 9,195
registers) and 72.6 and 43.9 ps for ``hclk`` (1.6 and 4.1 ps over 149). The
per-group arcs and budget slacks are in the integration notes, section 4;
the least budget slack was the register slave's input hold, 3.7 ps at SS.

3 Checks of the check
=====================

A first version set the second pass's port delays with ``-add_delay`` over
the first pass's zero delays, and the worst of both stood: every input hold
slack read about -220 ps. The delays of a pass are now removed before the
next is set.

With both models loaded, the timer takes a pin's arcs from the first model
read and only the delays from the second. An FF model without the arcs of
``particle_valid`` therefore still gave that pin arcs, with the SS delays
(setup 142.1 ps where the FF model gives 54.1), and only its budget slack
(-48.5 ps) showed a fault. The check now lists each model's arcs on its own.
On the damaged copies::

    FAIL  model gse_ff               no arc for particle_valid setup to core_clk, particle_valid hold to core_clk
    FAIL  port budgets               particle input-hold ff -48.5
    FAIL  pin sides and layers       hsel is on M3, not M4 or M6
    views check failed on each damaged copy, as it must

``signoff run signoff/gse.toml --only rebuilt`` then passed on the five
committed files (the abstract and the arrival files equal, the models with
no entry differing).
