.. ===========================================================================
.. runs.rst  Table of layout runs of the gse block
.. ===========================================================================

=====================
Runs of the gse block
=====================

1 Table
=======

Every run of the flow that decided something is listed in the following
table. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and ideal
clocks until the clock tree is built. WNS, TNS and hold are in ps. Area is
the placed standard cell area with scan flops, in um2.

.. table:: Runs

   =====  ========  ===============  ========  ==========  ======  ========  ===  =======  ========================================
   Run    Commit    Stage reached    WNS       TNS         Hold    Overflow  DRC  Area     Note
   =====  ========  ===============  ========  ==========  ======  ========  ===  =======  ========================================
   P1     57f126b   detail place     -238.8    -18,850.5   +5.0    n/a       n/a  9,311    first full-size placement
   P2     51bab03   detail place     -79.6     -1,699.5    +5.0    n/a       n/a  10,507   SRAM read registered, lane adds split
   P3     06625ee   detail place     -108.8    -2,091.8    +4.8    n/a       n/a  11,765   copies in the lane, synthesis margin
   P4     760d156   detail place     -21.4     -51.4       +6.2    n/a       n/a  13,952   digits a stage ahead, four lanes
   P5     75b8440   detail place     -4.7      -10.3       +4.5    n/a       n/a  8,323    two lanes
   P6     4ff640c   detail place     +17.5     0.0         +4.2    n/a       n/a  8,151    unreachable forwarding tied off
   P7     2c6cc95   detail place     -8.8      -8.8        +4.4    n/a       n/a  8,151    clock gates take the scan enable
   S1     2b06c37   sign-off         +32.6     0.0         +6.9    0         0    8,833    first whole sign-off run
   S2     a6f146f   sign-off         +36.5     0.0         +7.4    0         0    8,966    wider grid, split moment, sign-off passes
   S3     565a7ff   sign-off         +31.6     0.0         +6.9    0         0    8,937    bank strips, signed off
   S4     d24fbdb   sign-off         +33.8     0.0         +6.1    0         0    8,878    second review cases, signed off
   S5a    29b92c2   sign-off         n/a       n/a         n/a     0         0    n/a      spare tie nets named as their cells
   S5     67535c1   sign-off         +34.8     0.0         +6.5    0         0    8,961    frozen outline, spare cells, signed off
   V1     357c878   hand-off views   n/a       n/a         n/a     n/a       n/a  n/a      views of the S5 layout, read back
   R0     d686531   release bars     +34.8     0.0         +6.5    0         0    8,961    trial release, views rebuilt equal
   R1     218d953   release bars     +34.8     0.0         +6.5    0         0    8,961    release 1.0, signed off, nothing open
   E1     f798438   sign-off         +34.8     0.0         +6.5    0         0    8,961    release 1.1 as a metal-only change
   R2     32b256e   release bars     +34.8     0.0         +6.5    0         0    8,961    release 1.1 and 1.0 rebuilt, signed off
   R3     a00b5a1   final layout     n/a       n/a         n/a     n/a       n/a  n/a      level settings file; releases 1.0 and
                                                                                           1.1 rebuilt with their final DEFs
   P8     63773fa   global route     +5.4      0.0         +7.0    0         n/a  13,817   level gse4: first synthesis, trial at
                                                                                           four lanes on its own outline
   S6     63773fa   sign-off         +27.5     0.0         +5.5    0         0    14,796   level gse4: first full pass, every
                                                                                           design check and own check passed
   S6a    2cd5cbb   sign-off         +27.5     0.0         +5.5    0         0    14,796   level gse4: figures recorded, signed off
   S6b    a65bcd0   sign-off         +27.5     0.0         +5.5    0         0    14,796   all three signed off from a fresh checkout
   M1     3a8c650   function checks  n/a       n/a         n/a     n/a       n/a  n/a      level gse4: extra bench, mutants 16 and
                                                                                           30 caught, 91 stands
   R4     c9b9fcd   release bars     +27.5     0.0         +5.5    0         0    14,796   release 2.0: all three signed off with
                                                                                           release bars from a fresh clone
   P9     0cc331b   global route     +14.0     0.0         +6.7    0         n/a  13,825   level gse4_lp: SRAM clock gates, trial
                                                                                           of the gated branches on 2.0's outline
   S7     0cc331b   sign-off         +33.8     0.0         +5.7    0         0    14,793   level gse4_lp: first full pass, signed
                                                                                           off at 86.8 mW, figures recorded
   S7a    aa3f4ed   sign-off         +33.8     0.0         +5.7    0         0    14,793   level gse4_lp: recorded figures compared,
                                                                                           signed off
   C8     e767a74   CI               n/a       n/a         n/a     n/a       n/a  n/a      CI with level gse4_lp's make, 748 s
   R5     d63566c   release bars     +33.8     0.0         +5.7    0         0    14,793   release 2.1: gse4_lp signed off with
                                                                                           release bars from a fresh clone
   S8     3acb05f   sign-off         +33.8     0.0         +5.7    0         0    14,793   whole make signoff, all four signed off
                                                                                           in turn, 2 h 36 min
   P10    8233c49   global route     +1.0      0.0         +5.9    0         n/a  14,048   level gse4_fast: 0.909 ns, synthesis at
                                                                                           2.1's stage budget, repair closes it
   S9     8233c49   sign-off         +12.5     0.0         +5.5    0         0    15,158   level gse4_fast: first full pass, signed
                                                                                           off at 0.909 ns and 90.9 mW, recorded
   S9a    8d2624a   sign-off         +12.5     0.0         +5.5    0         0    15,158   level gse4_fast: recorded figures
                                                                                           compared, signed off
   S9b    8f9d5c5   release bars     +12.5     0.0         +5.5    0         0    15,158   level gse4_fast: release bars on the main
                                                                                           build, signed off
   C9     529569c   CI               n/a       n/a         n/a     n/a       n/a  n/a      CI with level gse4_fast's make, 663 s
   C10    c76d4cf   CI               n/a       n/a         n/a     n/a       n/a  n/a      CI again before landing, 678 s
   R6     ad52b75   release bars     +12.5     0.0         +5.5    0         0    15,158   release 2.2: gse4_fast signed off with
                                                                                           release bars from a fresh clone
   S10a   7b597d9   sign-off         +20.3     0.0         +6.8    0         0    8,953    gse and gse_rev1 on the first form of
                                                                                           the handshake mend, stopped by its review
   S10    2154b89   sign-off         +41.5     0.0         +6.3    0         0    8,923    gse: mended commit handshake, laid out
                                                                                           again, signed off
   S10    2154b89   sign-off         +41.5     0.0         +6.3    0         0    8,923    gse_rev1: release 1.1's change again on
                                                                                           gse's new layout, signed off
   S10    2154b89   sign-off         +39.5     0.0         +6.7    0         0    14,733   gse4: laid out again, signed off
   S10    aa15a2b   sign-off         +30.4     0.0         +7.5    0         0    15,098   gse4_lp: laid out again, bus input hold
                                                                                           repaired for the views check, signed off
   S10    aa15a2b   sign-off         +17.7     0.0         +8.0    0         0    14,936   gse4_fast: as gse4_lp, signed off at
                                                                                           0.909 ns
   C11    818c210   CI               n/a       n/a         n/a     n/a       n/a  n/a      CI with the commit_reset run, 670 s
   =====  ========  ===============  ========  ==========  ======  ========  ===  =======  ========================================

2 Records
=========

Runs P1, P3, P4, P5, P7, S1 to S5, V1, R1, E1 and R2 to R6 have a
record of their own in this folder, as do runs P8, S6 and M1 of level gse4,
the block at four lanes, and runs P9 and S7 of level gse4_lp, gse4 with its
SRAM clocks gated, whose rows name the level; run S7's record also holds
run B1 (release 2.0's power on the workload run, the baseline), run S7a
(its figures compared) and run C8 (CI's time with the fourth
configuration); runs S6a and S6b are in run S6's record, and run S6b signed
off all three. Run R4, the release run of release 2.0, signed off all three
with their release bars; its row gives level gse4's figures. Run R5, the
release run of release 2.1, rebuilt all four layouts with their final DEFs
and views and signed off level gse4_lp with its release bars; its row
gives that level's figures, and its record shows from the history why the
earlier configurations' sign-offs were not repeated; run S8, in the same
record, ran the whole ``make signoff`` of all four afterwards, and its row
gives level gse4_lp's figures. Runs P10 and S9 of level gse4_fast, release
2.1 at a 0.909 ns core clock, have records of their own. Run S9's record
also holds runs S9a (its figures compared), S9b (its release bars on the
main build), C9 and C10 (CI's time with the fifth configuration), and its
section 7 gives the rebuild of the four earlier releases after the level's
flow changes. Run R6, the release run of release 2.2, rebuilt all five
layouts with their final DEFs and views and signed off level gse4_fast
with its release bars; its row gives that level's figures, and its record
shows from the history and a build of release 2.1's commit why the earlier
configurations' sign-offs were not repeated. Run S10 laid all five
levels out again with the mended commit handshake and signed each off; its
rows name the level, and its record also holds run S10a, a first sign-off
of the first form of the mend, and run C11, CI on its commit. Runs up to R2 and run
R3 are of level gse, releases 1.0 and 1.1. Run V1 built and checked the
hand-off views of run S5's layout and judged no timing of its own. Run R0
is described in run R1's record.
Runs P2, P6 and S5a are described in the records of the runs that followed
them. Run S5a stopped in the checks that read the netlist, so its timing
figures were not kept.
Placement figures come from the flow's own timing with ideal clocks, and
run S1's from the sign-off command with extracted parasitics and propagated
clocks, hold at the FF corner.
