.. ===========================================================================
.. S10.rst  Commit handshake across a core reset, every level again
.. ===========================================================================

=====================================================================
Run S10, the mended commit handshake: five layouts and their sign-off
=====================================================================

Run S10 laid out all five levels again from the RTL with the mended commit
handshake and signed each off with ``SIGNOFF_FLAGS=--record`` and the
project's own checks, at eight threads. The layouts are those of commits
2154b89 (gse, gse_rev1, gse4) and aa15a2b (gse4_lp, gse4_fast), with the
views of commit a19be34. Every level ended SIGNOFF PASS and every own
check passed.

1 Cause and fix
===============

A core reset that began just after the core applied a commit could lose
the commit. The core's acknowledge, cleared by the reset, had already been
sampled by the register domain's synchronizer, so the register domain
retired the commit and dropped the request, while the reset returned the
applied configuration to its defaults. STATUS read PENDING and CORE_RESET
together for one read and then (0, 1, 0), CONFIGURED stayed 0 after the
reset, and a CLEAR or UNLOAD written with the commit never ran. A sweep of
a 12 to 16 ns reset across the apply hit the window at 1.0 and 0.909 ns.

The first form of the mend (commit a81321b) retires a commit only while
the register domain's synchronized copy of the core reset is low, and
holds the request until the commit is retired. The core then sees the
request when it leaves reset and applies the commit again. A review of
that form (section 10 of the design review record) showed, in simulation,
three more faults with core resets too short for the register domain to
show, down to a 50 ps pulse on ``core_rst_n``: the core left reset two
edges after the pin and took the old request before it fell, up to about
4.2 ns after the reset began, so it applied a retired commit a second
time, a commit written at the retire edge was retired on that second
acknowledge and never applied, and the core could capture the snapshot
while that write changed it. The second part of the mend (commit 5956019)
makes the core ignore the request for eight ``core_clk`` edges after its
synchronized reset ends. A commit pending across a reset is now applied at
the eleventh ``core_clk`` edge after ``core_rst_n`` rises, measured in the
simulator.

Run S10a, a first sign-off of the first form of the mend on its own
layouts, passed levels gse (setup +20.3 ps, hold +6.8 ps) and gse_rev1
before the review's faults were known. It was stopped, and its figures
were replaced by this run's.

2 Tests
=======

The directed bench's run ``commit_reset`` sweeps a core reset of 12 to
16 ns in 0.1 ns steps across the apply of a COMMIT and of an UNLOAD with
CLEAR, reading STATUS at every ``hclk`` edge, then resets of 0.05 to
3.0 ns in 50 ps steps, and a second commit written by a retry loop that
lands on the retire edge. ``make commit_reset`` runs it on the sources and
on two copies, one with the old handshake
(``tests/cases/commit_reset_retire.patch``) and one without the wait
after a reset (``tests/cases/commit_reset_window.patch``):

.. code-block:: text

   commit: 50 points shown together, 0 applied after the reset, 61 lost
   unload: 50 points shown together, 0 applied after the reset, 61 lost
   commit: short resets, 60 pending through, 43 retired in reset, 17 retired after the reset
   unload: short resets, 60 pending through, 43 retired in reset, 17 retired after the reset
   unload: retry after a commit, 11 pending through, 8 retired in reset, 4 retired after the reset, 67 taken later
   unload: retry after a commit with CLEAR, 9 pending through, 8 retired in reset, 5 retired after the reset, 68 taken later
   sources          PASS
   retire           FAIL  ERROR cycle 14767: commit d 5.2 ns low 13.3 ns: STATUS read 4 is 00000002 after PENDING and CORE_RESET read together
   window           FAIL  ERROR cycle 133657: commit d 6.113 ns low 0.70 ns: STATUS reads 00000004 after the reset, expected CONFIGURED 0 for a retired commit

The run passes at 0.909 ns and at four lanes too, in the simulator and in
the sign-off command's Verilator build, where it takes about 1 s. Every
sign-off configuration runs it as an extra bench for its coverage and
mutant checks, and CI runs ``make commit_reset``. The locked bench's 17
runs and the directed runs ``scale_digit``, ``reset_read`` and
``forward_sums`` pass on the mended sources. In a plain Verilator build
with the kit's cell models, ``commit_reset`` and ``reset_read`` fail on
every handshake, because that build's model of the reset synchronizer's
flops releases the reset at the first ``core_clk`` edge after the pin, so
a pulse between two edges resets no core flop. The sign-off command
builds the bench with its own cell models, in which both runs pass.

3 Layouts
=========

``make final views gse4-final gse4-views gse4_lp-final gse4_lp-views
gse4_fast-final gse4_fast-views`` laid the four levels out from synthesis
at eight threads in 11 min, on the floorplans, outlines, pins, grids,
spare grids and chain plans as before. Every ECO stage found setup and
hold met and repaired nothing, and detailed routing ended with no
violation. Release 1.1's change (section 4) then ran on level gse's new
routed database.

The views check of level gse4_lp's first sign-off failed the register
slave's input hold budget at SS by 4.8 ps (section 5). The ECO stage now
repairs those inputs against a launch 15 ps earlier on levels gse4_lp and
gse4_fast, and both were routed again from their routed databases through
that stage (1 min each, 0 violations); the other three levels rebuilt with
their final DEFs unchanged. The following table gives the flow's own
timing after the ECO stage and the final DEFs.

.. table:: Flow timing after the ECO stage (ps) and final DEFs

   ===========  =========  =========  =========  ==================================
   Level        Setup SS   Hold SS    Hold FF    Final DEF MD5
   ===========  =========  =========  =========  ==================================
   gse          +33.4      +12.5      +6.3       e5cc26856122ed69a27e44d7305aef7b
   gse_rev1     as gse     as gse     as gse     5d1ee078985e919e4805e86ef74e360d
   gse4         +29.8      +11.8      +5.9       52829cefa073355e59d5acf39b6cf155
   gse4_lp      +18.2      +22.2      +7.6       6ea75939dd515e79450c335cd1f1ad60
   gse4_fast    +16.4      +20.0      +8.2       08be355827a0d2fc3a0cc8dff1acebec
   ===========  =========  =========  =========  ==================================

The abstracts equal the earlier ones byte for byte, so the pins and
outlines of every level are unchanged. The timing models, clock arrival
files and pictures are committed with this run.

4 Release 1.1's change
======================

The change script stopped on level gse's new layout: it looked for an
inverter after the read multiplexer's AND2 of the inverted address bits 3
and 2, and synthesis had shaped the multiplexer differently. On a first
layout of the first form of the mend it was rewritten around an AOI21 and
the netlist's own inverter of bit 4, which the second layout did not have
either. It now decodes the STATUS row from the QN nets of the three
address flops alone, with a NAND2, an inverter and an OAI21 of spare
cluster spare_00, 11.4 um from the multiplexer (section 10 of the
specification). Its own report:

.. code-block:: text

   Read data: hrdata[4], buffer output2973, net net2973 from _057695_/Y (AO332x1_ASAP7_75t_R)
   Spares: cluster spare_00 at 11.4 um, spare_00_nand2_0 spare_00_inv_0 spare_00_oai21_0
   Routing: 0 violations, 0 antenna violations, 0 wiring faults
   REV1 before slow net2973                setup    568.4  hold    195.4
   REV1 after  slow net2973                setup    496.7  hold    157.0
   REV1 after  fast _006234_               setup    719.0  hold     29.5

No cell was added, removed, moved or resized, and nine nets were routed
again. The sign-off's frozen table and the own floorplan check list them
and the three spares.

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` started at 23:53:28 UTC on the
layouts of section 3. Levels gse (12.6 min) and gse_rev1 (10.6 min)
ended SIGNOFF PASS, their own checks and release 1.1's passed, and level
gse4 ended SIGNOFF PASS (20 min) with every own check passed. Level
gse4_lp ended SIGNOFF PASS, but the views check among its own checks
failed, and the run stopped at 01:09:58:

.. code-block:: text

   bus       ss       1000    349.5     54.0    437.5    253.5       521.5      -4.8     555.4     183.6
   FAIL  port budgets               bus input-hold ss -4.8
   VIEWS CHECK FAIL: 1

The register slave's input ``haddr[1]`` reaches ``u_regs.phase_addr[1]``
through one input buffer, and that flop's ``hclk`` arrives 22 ps after the
mean arrival from which the station is timed. The flow's own timing left
the path 5.1 ps of hold at SS, about 10 ps more than the views check reads
through the timing model. The ECO stage now repairs those inputs against
a launch 15 ps earlier on levels gse4_lp and gse4_fast (section 3), and
the two levels were signed off again from 01:26:16:

- level gse4_lp: SIGNOFF PASS, and the own checks, the views
  check (bus input hold 35.6 ps at SS and 22.0 ps at FF), the stuck
  forwarding bit and the mistimed gate runs passed. A make rule of the
  SRAM access counts, cut by mistake in an edit of the simulator's make
  file and restored at once, then stopped the target; the access counts
  and the pin comparison with release 2.0 ran alone afterwards and passed
  (1,229 to 1,279 reads and 629 to 690 writes per macro, each equal to its
  gated edges; 915 pins and 984 shapes equal, and the comparison failed on
  a moved pin); the target took 26 min;
- level gse4_fast: SIGNOFF PASS, and every own check passed, 26.5 min in
  all.

The coverage and mutant checks of levels gse and gse_rev1 had run the
directed run ``commit_reset`` before its short-reset part was written, so
both were signed off again at the end with the final bench, from 02:18:41
to 02:51:09: level gse in 16.2 min and level gse_rev1 in 16.3 min, with
the same verdicts and the same timing, power and layout figures as their
first sign-off in this run. The verdicts of run S10:

.. code-block:: text

   SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gse_rev1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS gse4: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gse4_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gse4_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each recorded its figures into ``runs/signoff.csv``. The mutant checks
found the same survivors as before at each level: 9 and 25 at two lanes,
9, 32 and 91 at four.

6 Before and after
==================

The following table compares each level's tagged release with run S10.
The tagged figures are those of the runs named; power is on the
workload run at TT.

.. table:: Tagged releases against run S10

   ==========  ======  ========  =======  ========  =======  ========  =======  ========
   Level       Run     Setup SS  Hold FF  Power     Setup    Hold FF   Power    Placed
                       tagged    tagged   tagged    S10      S10       S10      cells S10
   ==========  ======  ========  =======  ========  =======  ========  =======  ========
   gse         R1      +34.8     +6.5     108.4     +41.5    +6.3      108.6    55,879
   gse_rev1    R2      +34.8     +6.5     108.4     +41.5    +6.3      108.6    55,879
   gse4        S6      +27.5     +5.5     121.7     +39.5    +6.7      121.0    93,884
   gse4_lp     S7      +33.8     +5.7     86.8      +30.4    +7.5      87.0     97,805
   gse4_fast   S9      +12.5     +5.5     90.9      +17.7    +8.0      90.8     95,686
   ==========  ======  ========  =======  ========  =======  ========  =======  ========

Slack is in ps and power in mW. Lane stages, loops, SLVT shares, SRAM
clock leads and port budget slacks stand in the README's table.

7 CI
====

Run C11 ran ``.ci/run`` on a fresh clone of commit 818c210, which holds
this record's layouts, views and figures, with an empty build folder and an
empty home folder: 670 s, every make exit 0 (gse 640 s, gse4 670 s, gse4_lp
647 s, gse4_fast 459 s), ``make commit_reset`` passing on the sources and
failing on both earlier handshakes as in section 2, and the clone clean.

8 Not checked
=============

The release bars (``make release_check`` and the level targets) were not
run on these layouts, and no release run on a fresh clone was made. The
whole of ``make signoff`` did not run as one invocation: the first stopped
at level gse4_lp's views check, and the rest ran as described above. A
partial capture of the configuration snapshot (design review, item H-3)
cannot show in a zero-delay simulation; the bench sees only its effects.
Power and IR drop are estimates, as in every earlier run.
