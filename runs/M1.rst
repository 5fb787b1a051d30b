.. ===========================================================================
.. M1.rst  Surviving mutants of level gse4 answered
.. ===========================================================================

=====================================================
Run M1, level gse4's mutant and coverage checks again
=====================================================

Run S6 left three sign-off mutants of level gse4 standing that the locked
bench's regular runs could not reach. Each was analysed to its cause, and
the level's sign-off configuration now adds an extra bench of the same top
for the mutant and coverage checks. The mutant draw is unchanged.

1 Causes
========

Mutant 16 holds bit 24 of ``sum_older[0]`` at 0 in slice 1's bank 0. At
four lanes a read can take a forwarded write of age 1 or 2, which two lanes
never reach, and the locked bench's ``forward_ages`` run, the one run that
times particles for these ages, is not in the bench's own list of runs. The
mutant is on the read of ``sum_older[0]`` that shifts it on to the write of
age 2: ``forward_ages`` and the directed run below catch it at age 2 only.

Mutant 30 inverts bit 0 of row 1's scale negate flag in slice 2's lane,
where that flag adds the one of the row's two's complement. The scaled
distance then moves by one (up where the flag is 0, down where it is 1),
and ``position`` takes bits 35 to 12 of it, so the error shows only where
the low 12 bits carry or borrow. Scales that are multiples of four never
carry. A scale with bit 1 set (a negative lowest digit) on a particle that
sits on a grid point gives every stencil point a distance with 12 low zero
bits, and at the particle's own point (distance 0) the mutant drives the
scaled value to -1, past the end of the table: weight 0 for full weight.
The locked bench spreads a particle on a grid point with such scales only
in its random corners, whose own point falls in slice 0.

Mutant 91 holds off the core reset in the reset branch of ``read_out`` in
slice 2's bank 0. ``read_out`` feeds only ``data_out``, which is held at 0
by its own reset. The reset synchronizer gives at least two core edges of
reset, and the bank's clock gate is open on both. The requests that set
``read_out`` (the lane's request from its reset ``s1_valid`` and
``s5_valid``, and the grid port's registered ``grid_read``) are 0 after the
first of them, so ``read_out`` is 0 again at the second in both designs.
By this analysis the mutant changes no output. No proof of the project's
own has been run, and sign-off's proof does not decide it at this size, so
it stays a survivor.

2 Extra bench
=============

The following runs were added under ``[[extra_bench]]`` in
``signoff/gse4.toml`` only. The locked bench and release 1.0's and 1.1's
configurations are unchanged.

.. table:: Extra runs of level gse4

   ==================================  ==========================================================
   Run                                 What it does
   ==================================  ==========================================================
   ``gse_tb`` ``+test=forward_ages``   the locked bench's own run, with pairs of particles timed
                                       for forwarded writes of each age
   ``gse_directed_tb``                 for each of the eight banks, a pair of particles at gap 0
   ``+test=forward_sums``              (age 1) and one at gap 1 (age 2) that share only their
                                       midpoint, the first charge chosen so that the forwarded
                                       sum has bit 24 set; acceptance spacing checked, the grid
                                       compared word for word with the model
   ``gse_directed_tb``                 scales 0C02, 0C03, 1002, 1003 and 0FFE (bit 1 set) and
   ``+test=scale_digit``               0C01, each with particles of charge 256 on grid points
                                       whose own points fall in all eight banks; each own point
                                       must read 0000FFFF, and the grid must equal the model
   ``gse_directed_tb``                 core resets of 2.25 and 0.4 cycles in the middle of an
   ``+test=reset_read``                unload and of an interpolation stream; outputs, STATUS,
                                       kept registers and the next load, spread, unload and
                                       results against the model
   ==================================  ==========================================================

The directed bench is ``tests/gse_directed_tb.sv``. Its three runs take
0.03 to 0.05 s each in the sign-off command's build, and 0.3 to 0.5 s each
in the simulator.

3 Results
=========

Run M1 is ``make gse4_function_checks`` (the sign-off command's lock,
design, bench, coverage and mutant checks of the level) on commit 3a8c650,
in the main build folder at eight threads. It took 5 min 13 s. The
following table compares it with run S6.

.. table:: Mutant and coverage checks of level gse4

   ==========================  ===============  ===============
   Figure                      Run S6           Run M1
   ==========================  ===============  ===============
   all mutants caught          26 of 30         28 of 30
   control mutants caught      19 of 20         19 of 20
   survivors                   9, 16, 30, 32,   9, 32, 91
                               91
   lines covered               99.7%            99.7%
   branches covered            99.3%            99.3%
   ==========================  ===============  ===============

The sign-off command reports the first run that catches each mutant: 16 by
``gse_tb.test=forward_ages`` and 30 by ``gse_directed_tb.test=scale_digit``.
Each mutant's repeat command under ``mutants/runs/`` was run with and
without the mutant:

.. code-block:: text

   forward_ages  mutant 16:  ERROR cycle 5988: unload beat 75 mismatch              exit 1
   forward_ages  no mutant:  BENCH PASS                                             exit 0
   forward_sums  mutant 16:  ERROR cycle 1348: bank 2: 1 of 1024 unload words differ
                             from the model, first at beat 69 bank 2 reads 6fdaebe7,
                             expected 70daebe7                                      exit 1
   forward_sums  no mutant:  BENCH PASS                                             exit 0
   scale_digit   mutant 30:  ERROR cycle 528: scale 0c02: own point (4, 4, 1) in
                             bank 4 of slice 2 reads 00000000, expected 0000ffff    exit 1
   scale_digit   no mutant:  BENCH PASS                                             exit 0
   reset_read    mutant 91:  BENCH PASS                                             exit 0
   reset_read    no mutant:  BENCH PASS                                             exit 0

Survivors 9 and 32 are release 1.0's survivors 9 and 25 (the grid port's
busy term, and the lane's recoding flag that ``make
gse4-lane_negate_equiv`` proves changes no output). Rows 16 and 30 left
``signoff/pending``; row 91 stays, with the analysis above. None of the
level's recorded figures moved: the mutant and coverage figures are not
among those that ``runs/signoff.csv`` records.

4 Every bank
============

Mutant 16 sits in one bank. ``make gse4-forward_bit24`` patches a copy of
the level's sources (``tests/cases/forward_bit24.patch``) so that bit 24 of
one forwarded sum is held at 0 where it enters the loop, in one bank and at
one age chosen by defines, and runs ``forward_sums`` in the simulator on the
unchanged copy and on each of the 16 cases. It passes only if the unchanged
copy passes and every case fails. On commit 3a8c650 it passed in 1.7 s at
eight jobs: every case failed with one unload word off by 2^24 in its own
bank, at beat 21 for age 1 and beat 69 for age 2, for example

.. code-block:: text

   slice 0  bank 0  age 1  FAIL  ERROR cycle 464: bank 0: 1 of 1024 unload words differ from the model, first at beat 21 bank 0 reads a8d9953b, expected a9d9953b
   slice 3  bank 1  age 2  FAIL  ERROR cycle 3558: bank 7: 1 of 1024 unload words differ from the model, first at beat 69 bank 7 reads 6bf7ff29, expected 6cf7ff29

The same cases under the locked bench's ``forward_ages`` run failed in only
4 of the 16 (slice 1 bank 0 at age 2, slice 1 bank 1 and slice 2 banks 0
and 1 at age 1). That run makes about twelve forwarded adds over all banks,
with random midpoint banks and a random bit 24, which is why the directed
run was written. The target runs in CI and in ``make signoff_gse4``.

5 Not covered
=============

- Mutant 91 stands on analysis alone.
- ``forward_sums`` checks the grid only, and takes the forwards from its
  timing and from the model's bit 24, not from the banks' selects. Its age
  follows from the gap at four lanes only; at two lanes it forwards nothing
  and would pass.
- ``scale_digit``'s contrast scale 0C01 cannot show a +1 error, since its
  grid-point particles never give 0xFFF in the low bits.
- The extra bench does not count at ``--release``, where the mutant check
  judges the locked bench alone (26 of 30 all, 19 of 20 control).
