.. ===========================================================================
.. R2.rst  Release run of release 1.1
.. ===========================================================================

==================================
Run R2, release 1.1, signed off
==================================

Run R2 is ``.ci/run``, then ``make signoff``, which signs off release 1.0
and then release 1.1 with the own checks of both, then ``make
release_check_rev1`` (``signoff run signoff/gse_rev1.toml --release`` on
the same build) and ``make release_check``, on a fresh checkout of commit
32b256e, placed beside the locked limits so that the lock check compares
them, all at eight threads. Nothing was recorded: both sign-off runs compared
their figures with ``runs/signoff.csv``, where run E1 had written release
1.1's, and the checkout stayed clean.

.. table:: Run R2

   ============================  ========  ==================================================================================
   Step                          Time      Result
   ============================  ========  ==================================================================================
   ``.ci/run``                   640 s     every CI check passed
   ``make signoff``              3,292 s   SIGNOFF PASS for each release, then every own check of both passed
   ``make release_check_rev1``   1,502 s   SIGNOFF PASS with the release bars, nothing open
   ``make release_check``        1,744 s   SIGNOFF PASS with the release bars, nothing open
   ============================  ========  ==================================================================================

The verdicts::

    make signoff, release 1.0:  SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff, release 1.1:  SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check_rev1:    SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check:         SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults

1 Release 1.0 rebuilt
=====================

The flow rebuilt release 1.0 from the unpatched sources to the same final
DEF as runs S5 and R1 (MD5 6a7033e92c81b9d35808fb07be63e4d0), and its
sign-off figures equal run S5's: setup +34.8 ps at SS, hold +6.5 ps at FF,
56,204 placed cells, 108.4 mW, 1.18% drop. Its bench now holds the STATUS
checks of release 1.1's review and reads REVISION as 0.

2 Release 1.1
=============

The change started from that database after the start check passed, and
wrote the same final DEF as run E1 (MD5 30d2c3a15ca427aef27460f20e51ff92),
from a resynthesized reference netlist equal to run E1's. Every sign-off
figure equals run E1's, so the table in run E1's record holds for R2:
setup +34.8 ps (func) and +470.7 ps (shift) at SS, hold +6.5 ps at FF and
+10.9 ps at SS, cells added, removed, moved and resized 0, nets rerouted 7,
no router or DRC violation. The release bars compared the recorded figures with ``runs/signoff.csv``
(21 of 21 within 2%) and the six views that [[rebuilt]] names with the ones
this build made, and found nothing open.

The own checks of release 1.1 gave the figures of run E1: 2 spares used and
connected and 478 tied, with the check failing on spare_00_inv_0 left off
the list; both arrival files equal release 1.0's, with the comparison
failing on a copy 0.1 ps late; all 17 chains shifted, and chain 5 alone
failed when cut; SLVT 6.3%; the views check on ``views_rev1/``; the 17
bench runs and the four-state check on the patched sources; and the bench's
failure on REVISION set back to 0 ("STATUS reads 00000000, expected
00000010").

3 Not run
=========

Run R2 did not record figures, and did not run the lane stage use, the
accumulate loop or the clock report on release 1.1 (release 1.0's own
checks ran them on the unchanged lanes, banks and clock tree).
