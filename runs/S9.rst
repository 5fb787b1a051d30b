.. ===========================================================================
.. S9.rst  Level gse4_fast: layout, sign-off and own checks
.. ===========================================================================

===================================================
Run S9, level gse4_fast: layout and sign-off
===================================================

Run S9 routed level gse4_fast from the trial of run P10 and signed it off
with ``make signoff_gse4_fast SIGNOFF_FLAGS=--record``, at eight threads,
on the content of commit 8233c49 with the views and records of commit
dc87802. The layout was not changed between the trial and the sign-off.
Every path class met at global route, so no ECO and no timing patch was
made.

1 Layout
========

``make gse4_fast-final gse4_fast-views`` routed the global route database
of run P10 and wrote the GDS and the views in 170 s. Detailed routing ended
with 0 violations and 0 antenna violations, and the ECO stage found setup
+8.4 ps at SS and hold +5.8 ps at FF and had nothing to repair. The final
DEF has MD5 5148e7cdddeee012c3ff1bf7ffa8f596.

2 Sign-off
==========

The sign-off took 31 min, and the whole target with its own checks 38 min.
It ended

.. code-block:: text

   SIGNOFF PASS gse4_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote the level's 17 recorded figures into ``runs/signoff.csv``. Every
bench run ran at ``+period_ns=0.909``, which sign-off takes from the
design description, and the power check found the workload run at the
signed-off period (``period/core_clk``: the workload runs core_clk at
0.91 ns, and the mode func signs it off at 0.909 ns).

Run S9a then ran ``make signoff_gse4_fast`` without ``--record`` on the
same build, on the content of commit 8d2624a. It took 35 min 30 s and
ended

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with every recorded figure equal to run S9's. Its own checks passed again;
the stuck forwarding bit, the mistimed gates and the access counts were up
to date from run S9 and did not run again.

Run S9b ran ``make release_check_gse4_fast`` on the same build afterwards,
on the content of commit 8f9d5c5, in 31 min. It ended

.. code-block:: text

   SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with the release bars, under which the mutant check judges the locked
bench alone: 26 of 30 mutants (86.7%) and 19 of 20 control mutants
caught, with survivors 9, 16, 30, 32 and 91, as in release 2.1's release
run. It is not the release run, which needs a fresh clone.

The following table compares the level with release 2.1 on every target.
Release 2.1's figures are run S7's, and the SS hold figures of both are
sign-off's.

.. table:: Release 2.2 against release 2.1

   ====================================  ==================  ==================  ==================
   Target                                Limit (2.2)         Release 2.1 (S7)    Release 2.2 (S9)
   ====================================  ==================  ==================  ==================
   core clock period                     0.909 ns            1.0 ns              0.909 ns
   setup at SS, func                     >= 0                +33.8 ps            +12.5 ps
   setup at SS, shift                    >= 0                +421.2 ps           +498.1 ps
   hold at FF, both modes                >= 0                +5.7 ps             +5.5 ps
   hold at SS, both modes                >= 0                +14.9 ps            +10.9 ps
   accumulate loops, one cycle           one cycle           +92.3 ps            +72.6 ps
   loop selects                          one cycle           +523.1 ps           +408.3 ps
   lane stages                           >= 636 ps           795.6 to 893.4 ps   748.8 to 822.6 ps
   SLVT share                            <= 28%              6.2%                11.7%
   Vt mix, RVT / LVT / SLVT                                  62.0 / 31.7 / 6.2%  53.8 / 34.6 / 11.7%
   cell area, placed                                         14,792.9 um2        15,157.7 um2
   cells, placed                         <= 200,000          94,399              97,242
   cell area with scan, synthesized                          13,824.9 um2        14,047.5 um2
   starting utilization                  52% to 54%          53.02%              53.75%
   die                                   <= 32,000 um2       31,998 um2          31,998 um2
   power on the workload run, TT         <= 96 mW            86.8 mW             90.9 mW
   SRAM group (own Liberty power)                            57.8 (9.8) mW       58.5 (10.5) mW
   clock tree, sequential, comb.                             6.6, 13.2, 9.3 mW   7.2, 14.7, 10.5 mW
   leakage (in the groups above)                             1.2 mW              1.2 mW
   static IR drop, VDD / VSS             <= 3%               0.65 / 0.55%        0.66 / 0.56%
   SRAM clock lead at FF                 about 20 ps         16.2 to 26.4 ps     16.3 to 24.7 ps
   SRAM clock lead at SS                                     33.8 to 52.8 ps     28.3 to 45.9 ps
   hold into the SRAMs at FF             >= 0                +18.3 ps            +13.2 ps
   clock gating, setup SS / hold FF      >= 0                +559.2 / +130.1 ps  +481.9 / +127.2 ps
   interpolate latency                   <= 34, fixed        34, spread 0        34, spread 0
   particle rate                         16 cycles           16 cycles           16 cycles
   pins and outline                      release 2.1's       (2.0's)             915 pins, 984
                                                                                 shapes equal
   ====================================  ==================  ==================  ==================

At TT and FF the level keeps +125.2 and +182.4 ps of setup, and +9.0 ps
of hold at TT, in both modes. Power rose by 4.1 mW against the estimate's
3.9 mW: the SRAM group by 0.7 mW, the cells by 3.4 mW. The workload run
takes 4,377.6 ns at 0.909 ns against 4,798.5 ns at 1.0 ns, for 398.1 nJ
against 416.6 nJ, because the fabric clock and its register transfers
keep their own rate. The SRAM access counts of that run (``make
gse4_fast-sram_access_counts``) are 1,237 to 1,300 reads and 631 to 683
writes per bank in 4,810 core cycles, each equal to its gated edges.

3 Worst path of each class
==========================

The following table gives the path class report on the routed database
with its extracted parasitics (``make gse4_fast-path_classes
CLASS_DB=build/gse4_fast/pnr/9_eco.odb CLASS_SPEF=build/gse4_fast/pnr/9_eco.spef``),
and the same report on release 2.1's routed database under its own
constraints and under the level's. The report times in the layout tool,
whose figures differ from sign-off's by a few picoseconds (release 2.1's
smallest is +25.8 ps against sign-off's +33.8 ps).

.. table:: Worst setup slack at SS by class, routed (ps, failing endpoints)

   ==========================  ===============  ===============  ===============
   Class                       2.1 at 1.0 ns    2.1 at 0.909 ns  2.2 at 0.909 ns
   ==========================  ===============  ===============  ===============
   lane stages                 +25.8            -65.2 (855)      +17.5
   transport                   +161.5           +70.5            +55.9
   reduction                   +35.5            -55.5 (59)       +33.3
   accumulate loops, banks     +92.0            +1.0             +72.2
   SRAM pins                   +200.9           +109.9           +208.3
   reset                       +298.4           +207.4           +223.1
   particle ports              +45.4            -45.6 (11)       +19.0
   grid ports                  +32.8            -58.2 (124)      +8.4
   register slave ports        +495.8           +495.8           +475.4
   ==========================  ===============  ===============  ===============

Release 2.1's own layout would miss 0.909 ns by 65 ps in the lanes, 56 ps
in the reduction unit and 58 ps on the grid ports. The plan's estimate of
57 ps on the worst internal path came from sign-off's +33.8 ps, and its 9
to 27 ps on the port groups from the views check's budget slacks, which
take the station at the mean clock arrival; the layout tool's port paths
are tighter. Hold at FF is smallest on the register slave's inputs (+9.8 ps)
and the idle scan ports (+5.8 ps), and at SS on the scan shift paths
(+12.4 ps), every class positive at both corners.

The views check read the committed views at the level's period and gave
these budget slacks at SS, with the station's 450 and 500 ps:

.. table:: Port budget slack at SS, views check (ps)

   ======================  ==============  ==============
   Port group              Release 2.1     Release 2.2
   ======================  ==============  ==============
   particle inputs         74.7            40.0
   grid inputs             64.2            31.5
   particle outputs        131.4           90.2
   grid outputs            82.0            70.5
   ======================  ==============  ==============

4 Closure steps
===============

The following table gives the whole closure from release 2.1's layout at
the new period to the routed level, each step judged as run P10 records.

.. table:: Closure steps at 0.909 ns (worst setup at SS, ps)

   =======================================  ==========  ==========  ========  ==========
   Step                                     Stage       WNS         TNS       SLVT share
   =======================================  ==========  ==========  ========  ==========
   release 2.1 as it stands                 placed      -233.5      -53,985   25.5% (syn)
   1 synthesis at the same stage budget     placed      -33.8       -258      26.3% (syn)
   release 2.1 as it stands                 routed      -65.2       -23,531   6.2%
   2 repair at the new period               global      +1.0        0         n/a
                                            route
   2 repair, routed                         routed      +8.4        0         11.7%
   3 register moved in the lane or          not made
   reduction unit
   =======================================  ==========  ==========  ========  ==========

Release 2.1's routed TNS is the sum of its failing classes in section 3.
Step 2 made no clone (section 2 of run P10), so the cloning record gains
no row. Step 3 was not needed, and the level has no timing patch, so its
sources equal level gse4_lp's.

5 Own checks
============

Every own check of ``make signoff_gse4_fast`` passed:

* lane stage use: every stage of the four lanes between 748.8 and
  822.6 ps, at least 70% of 0.909 ns (636 ps); ten stages above 800 ps,
  none above the plan's ceiling of 88%.
* the accumulate loop beside each macro, in one cycle with at least
  +72.6 ps, the macro read with +594.2 ps and the select with +408.3 ps.
* the clock report, with the SRAM figures of the table above.
* SLVT share 11.7% (11,343 of 97,242 cells).
* the floorplan and scan check: starting utilization 53.75%, 850 spare
  cells in 50 clusters (reach 19.6 um), 17 chains of 854 or 855 flops and
  147, every one of the 554 clock gates with the scan enable.
* the scan shift through all 17 chains of the final netlist, 0
  mismatches, and its failure with chain 5 cut (447 mismatches).
* the four-state check, on the locked four-state bench with its own
  1.0 ns clock, as the specification's section on the level gives.
* the views check at 0.909 ns, and its failure on both damaged copies.
* the stuck forwarding bit: all 16 bank and age cases fail
  ``forward_sums`` at 0.909 ns.
* the mistimed SRAM gates: the read or write gate a cycle early or late
  fails ``workload`` and ``load_unload`` at 0.909 ns, and the unchanged
  copy passes.
* the SRAM access counts above.
* the abstract's pins against release 2.1's: 915 pins and 984 shapes
  equal, and one FAIL line with ``hsel`` moved by a site.

6 Mutants
=========

Sign-off's mutant check passed with 93.3% of all mutants and 95.0% of the
control mutants caught. Survivors 9, 32 and 91 are release 2.1's. Survivor
32 is proved to change no output by ``make lane_negate_equiv``. Control
mutant 91 holds off the core reset in ``read_out`` of slice 2's bank 0,
and ``make bank_reset_equiv`` now proves that it changes no output on the
copies of levels gse4, gse4_lp and gse4_fast:

.. code-block:: text

   SBY [bank_reset_bank] summary: successful proof by k-induction.
   SBY [bank_reset_lane] summary: successful proof by k-induction.
   SBY [bank_reset_port] summary: successful proof by k-induction.
   SBY [bank_reset_sync] summary: successful proof by k-induction.

The bank task compares the changed bank with the bank as written at its
outputs, every register but ``read_out``, ``read_out`` itself outside the
first cycle of a reset, and the macro's pins, from any common start and
with every input free, under two assumptions: the core reset lasts at
least two core edges, and neither the lane's request nor the grid port's
``grid_read`` is high after a core edge that samples the reset. The sync
task proves the first on ``gse_reset_sync``, given the reset pin low at
power-up, and the lane and port tasks prove the second on ``gse_lane``
(slice 2, four lanes) and ``gse_grid_port``. ``make
bank_reset_equiv_broken`` runs the bank task with ``data_out``'s reset held
off instead and requires it to fail, which it does in the base case at the
bank's outputs. The proof runs in about 4 s a level. The equivalence
checker, run on the bank alone (``make bank_reset_checker``), gives a
counterexample in each of its modes, with ``grid_read`` high at a reset
edge, which the two assumptions rule out (``tools/README.rst``). Sign-off's own proof does not decide the mutant,
so it stays a survivor there, and the rows of ``signoff/pending`` say it
is proved.

7 Earlier releases
==================

After the synthesis setting and the flow changes of this level, the main
build, from an empty folder on the content of commit 8233c49, rebuilt the
layouts and views of the four earlier levels at eight threads, one after
another (181, 82, 374 and 226 s). The final DEFs were

.. code-block:: text

   6a7033e92c81b9d35808fb07be63e4d0  build/final/gse.def
   30d2c3a15ca427aef27460f20e51ff92  build/rev1/final/gse.def
   b5b0d94a55b3f98a9ce95bf2b677e9f7  build/gse4/final/gse.def
   46a0dba01cbb471af47f94237a316f8b  build/gse4_lp/final/gse.def

as released, and all 20 rebuilt views under ``views/``, ``views_rev1/``,
``views_gse4/`` and ``views_gse4_lp/`` equal their committed copies byte
for byte. Their sign-offs were not run again in this run.

8 CI
====

Run C9 ran ``.ci/run`` on a fresh clone with the content of commit
529569c beside the locked limits, with an empty build folder and an empty
HOME, at eight threads. The four makes ran side by side and each ended with exit 0:

.. code-block:: text

   level gse: exit 0 in 613 s
   level gse4: exit 0 in 653 s
   level gse4_lp: exit 0 in 662 s
   level gse4_fast: exit 0 in 461 s
   exit 0 in 663 s

The whole of CI took 663 s, within its 20 minutes, so no level's flow
steps left it (run C8 took 748 s with three makes). Level gse4_fast's
make ran its lock, design and bench checks at 0.909 ns (``PASS bench 16 of
16 items``), its synthesis, placement, early sign-off, floorplan check and
equivalence proof (``EQUIVALENCE PASS``). Its sources equal level
gse4_lp's, so its coverage and mutants ran in gse4_lp's make only. The
main make's bank proof and its failing case passed. The clone stayed
clean. Run C10 repeated it on a fresh clone of commit c76d4cf, after the
checker target's rename and the records, in 678 s (gse 625 s, gse4
678 s, gse4_lp 668 s, gse4_fast 432 s), every make with exit 0.

9 Not checked
=============

* Runs S9, S9a and S9b ran on the main build. The release run on a fresh
  clone of the release commit is run R6, with a record of its own.
* The path class report and sign-off time the same layout with different
  timers, so the class figures are the layout tool's.
* Power and IR drop are estimates, as for the earlier levels.
