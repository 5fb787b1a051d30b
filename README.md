# Maglichen-GSE charge spread engine (`gse`)

Maglichen-GSE is the Gaussian-split Ewald charge spread and potential
interpolation engine of the molecular dynamics node. It spreads particle
charges onto a local 8 x 8 x 16 grid held in eight `fakeregfile_128x64`
SRAMs, and interpolates grid potentials back to particles as energy and
gradient records. It is hardened as one flat block in ASAP7 at 1.0 GHz,
with two lanes and an AHB-Lite register slave on a 500 MHz fabric clock.
Level `gse4` builds the same RTL with four lanes on an outline of its own
(release 2.0, commit c9b9fcd), level `gse4_lp` is release 2.0 with
each SRAM clock pin behind a clock gate of its own (release 2.1, commit
d63566c), and level `gse4_fast` is release 2.1 closed at a 0.909 ns core
clock, 1.1 GHz (release 2.2). Every level holds the mended commit
handshake and was laid out again and signed off with it in run S10.

![Routed layout](doc/layout.png)

## Status

Every level holds the mended commit handshake (section 5 of the
[interface description](doc/interface.rst)): a commit that STATUS shows
pending while the core is in reset is applied after the reset, and the
core takes no commit request in the first eight `core_clk` edges after a
core reset. Run S10 ([runs/S10.rst](runs/S10.rst)) laid all five levels
out again from that RTL, made release 1.1's metal-only change again on
level gse's new layout, and signed every level off with
`SIGNOFF_FLAGS=--record` and the project's own checks. Every level ended
SIGNOFF PASS and every own check passed. The following table gives run
S10's figures; the layouts are those of commits 2154b89 (gse, gse_rev1,
gse4) and aa15a2b (gse4_lp, gse4_fast), and the views and records are
committed with them.

| Target | Limit | gse (1.0) | gse_rev1 (1.1) | gse4 (2.0) | gse4_lp (2.1) | gse4_fast (2.2) |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | 29 passed | 30 passed | 29 passed | 29 passed | 29 passed |
| Core clock period | 1.0 ns; 0.909 ns for gse4_fast | 1.0 ns | 1.0 ns | 1.0 ns | 1.0 ns | 0.909 ns |
| Setup at SS, func and shift | slack >= 0 | +41.5, +515.9 ps | +41.5, +515.9 ps | +39.5, +471.7 ps | +30.4, +447.8 ps | +17.7, +483.7 ps |
| Hold at FF and SS | slack >= 0 | +6.3, +11.7 ps | +6.3, +11.7 ps | +6.7, +11.6 ps | +7.5, +22.0 ps | +8.0, +19.0 ps |
| Interpolate latency, fixed | at most 24 + 64/L | 50 (56) | 50 (56) | 34 (40) | 34 (40) | 34 (40) |
| Particle rate | 64/L cycles | 32 | 32 | 16 | 16 | 16 |
| Lane stages | at least 70% of the period | 785.1 to 885.9 ps | as gse | 815.3 to 899.1 ps | 804.6 to 899.3 ps | 745.6 to 825.8 ps |
| Accumulate loop; select, one cycle | slack >= 0 | +102.7 ps | as gse | +66.6; +520.3 ps | +104.2; +497.3 ps | +80.2; +413.7 ps |
| SLVT share | at most 28% | 7.1% | 7.1% | 4.7% | 5.1% | 10.3% |
| Placed cells | about 50,000; at most 200,000 at four lanes | 55,879 | 55,879 | 93,884 | 97,805 | 95,686 |
| Power on the workload run, TT | gse4_lp at most 92 mW, gse4_fast 96 mW | 108.6 mW | 108.6 mW | 121.0 mW | 87.0 mW | 90.8 mW |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | 1.18% | 1.18% | 1.22% | 0.89% | 0.66% |
| SRAM clock lead at FF; hold into the SRAMs at FF | about 20 ps; slack >= 0 | 16.0 to 28.1 ps; +13.6 ps | as gse | 16.4 to 24.8 ps; +13.7 ps | 17.1 to 24.5 ps; +17.5 ps | 17.5 to 22.0 ps; +18.1 ps |
| Smallest functional port budget slack, views check | >= 0 | 8.8 ps, grid input hold, FF | 8.8 ps, grid input hold, FF | 7.8 ps, bus input hold, FF | 22.0 ps, bus input hold, FF | 19.0 ps, bus input hold, FF |
| Mutants caught, all and control | at least 26 of 30 and 14 of 20 | 93.3%, 100% | 93.3%, 100% | 93.3%, 95% | 93.3%, 95% | 93.3%, 95% |
| Line and branch coverage | at least 90% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% | 99.7%, 99.3% |
| Final DEF MD5 | | e5cc2685... | 5d1ee078... | 52829cef... | 6ea75939... | 08be3558... |

Open in sign-off: nothing. [signoff/pending](signoff/pending) holds one
row for each four-lane level, the surviving control mutant 91, which
`make bank_reset_equiv` proves changes no output. Known and left as they
are:

- Mutants 9 and 25 survive at two lanes, and 9, 32 and 91 at four. Mutant
  9 only moves the cycle in which a particle waiting behind a load is
  taken, within the three to six cycles that the interface description
  leaves free; the recoding flag (25, and 32 at four lanes) is proved to
  change no output by `make lane_negate_equiv` and `make
  gse4-lane_negate_equiv`.
- Lane stages run up to 885.9 ps (gse), 899.1 ps (gse4) and 899.3 ps
  (gse4_lp), above the plan's ceiling of 880 ps and over the
  specification's floor.
- On levels gse4_lp and gse4_fast the ECO stage repairs the register
  slave's input hold against a launch 15 ps earlier than the constraints
  give, for the views check's model. Once it runs it repairs every
  endpoint under its margin: it added 609 and 712 hold buffers and resized
  97 and 92 cells.
- A core reset shorter than about two `hclk` periods may never show as
  CORE_RESET in STATUS.
- Power and IR drop are estimates, because the SRAM has only a typical
  view and no power model beyond its Liberty.
- The held AHB access relies on the master driving IDLE while `hresetn` is
  low, as the interface description requires.
- The release bars (`make release_check` and its level targets) were not
  run on run S10's layouts, and no release run on a fresh clone was made.

The tagged releases, v1.0 (commit 218d953) to v2.2 (commit ad52b75),
predate the mended handshake: a core reset just after the core applies a
commit can lose that commit there. The subsections below and the release
sections further down describe each of them as released, with the figures
of its own runs. A chip that holds one of them takes the current level's
views to get the mend; the pins and outlines are the same.

### Release 1.0: `gse`, two lanes

Closed and signed off. The figures in the section Targets and results of
release 1.0 are run R1's, the release run on commit 218d953 (tag `v1.0`),
equal to those of run S5 on commit 67535c1; runs R2, R3, S6b and R4
rebuilt the same final DEF (MD5 6a7033e92c81b9d35808fb07be63e4d0), and
run R4, the release run of release 2.0 on commit c9b9fcd, signed it off
again with its release bars. Closed with it: the specification and interface
description, the reference model, the RTL at two lanes, the self-checking
testbench (17 runs in the simulator, 12 in sign-off, 99.7% line and 99.3%
branch coverage, 93.3% of all mutants and 100% of control mutants caught),
the bench at four and eight lanes with the banks' forwarding at every age,
constraints for both modes, the flow from synthesis to GDS on the frozen
outline with 544 spare cells, sign-off in both modes at every corner, the
hand-off views under [views/](views) (rebuilt and compared by every
sign-off run, and read back by the views check), the equivalence proof of
the placed netlist against the RTL, and the own checks: lane stage use,
the accumulate loop beside each macro, the clock report with the SRAM
clock lead and the slack at the SRAM pins, the SLVT share, the floorplan
and scan check, the scan shift through every chain of the final netlist
(and its failure on a cut chain), the four-state reset check, and the
views check (and its failure on damaged views).

Open in sign-off: nothing. Known and left as they are:

- Two mutants survive in sign-off. The grid port's busy term without its
  write term only moves the cycle in which a particle waiting behind a load
  is taken, within the three to six cycles that the interface description
  leaves free, and the bench asserts that window. The recoding flag of the
  lane is proved not to change the lane's outputs by an induction outside
  sign-off (`make lane_negate_equiv`), with the clock gates taken as open.
- Two branches are not reached: the check of a held CTRL write while a
  commit is pending, which the bus reset rules out, and the hold branch of
  the control's applied configuration, which only scan shift reaches.
- Stages 2, 5 and 6 of both lanes take 881 to 900 ps, above the plan's
  ceiling of 880 ps. The limit of the specification is the floor of
  700 ps, which holds.
- The SRAM clock pins lead their bank flops by 15 to 27 ps at FF, as
  balanced, and by 39 to 65 ps at SS. The specification's clocking section
  gives the cause and the slack it leaves at the SRAM pins.
- Power and IR drop are estimates, because the SRAM has only a typical view
  and no power model beyond its Liberty. Sign-off adds the 6 mW that the
  specification gives to each SRAM's Liberty power, so its 108.4 mW is
  44 mW above the total with each SRAM at 6 mW.
- The held AHB access relies on the master driving IDLE while `hresetn` is
  low, as the interface description requires.
- The views check's smallest port budget slack is the register slave's
  input hold, 3.7 ps at SS (run V1): the fabric must not launch its bus
  inputs before the block's mean `hclk` arrival. The check takes the
  station's clock at that mean, which sign-off approaches with one
  register's arrival, so its port slacks differ from sign-off's by a few
  picoseconds.

The RTL was frozen at commit 694716e and reopened for the second review's
cases up to commit be37ecf. It was reopened once more, at commit e501da8,
only so that a define can set the lane count for the runs at four and eight
lanes. That change leaves the two-lane netlist identical, and the RTL is
frozen at commit e501da8. The outline was frozen with it. A change to
`rtl/` after it reopens the whole sign-off of every configuration.

### Release 1.1: `gse_rev1`, metal-only change of release 1.0

Closed and signed off. The figures in the section Release 1.1 are run R2's,
the release run on commit 32b256e (tag `v1.1`); run E1 on commit f798438
was its first sign-off, and runs S6b and R4 signed it off again with the
same final DEF (MD5 30d2c3a15ca427aef27460f20e51ff92), R4 with its
release bars. Closed: the patched
sources and their bench runs, the resynthesized and the final netlist in
the bench, the sign-off against release 1.0's layout with the frozen check
and the zero-cell goals, and the own checks (used and tied spares, clock
arrivals equal to release 1.0's, scan shift, SLVT share, the views check,
the four-state check, and the bench's failure on the field set back to 0).

Open in sign-off: nothing. Known: the resynthesized reference netlist has
50,193 cells against 49,482 (the layout uses none of them); cluster
spare_00 has one inverter and no OAI21 left; the bus outputs' shortest
clock-to-output fell to 224.9 ps at SS and 117.3 ps at FF through the
OAI21, with their hold slack still 151.9 and 68.3 ps.

### Release 2.0: `gse4`, four lanes

Signed off. Release 2.0 is commit c9b9fcd, tagged `v2.0`. Its release
run, run R4 on a fresh clone of that commit, signed it off with the
release bars; its figures equal run S6's on commit 63773fa (final DEF MD5
b5b0d94a55b3f98a9ce95bf2b677e9f7), recorded in run S6a, and its mutant
and coverage figures with the extra bench are run M1's, on commit
3a8c650. Closed: the level settings file (run R3
rebuilt both earlier releases with it), the sources' copy at four lanes,
the first synthesis and trial (run P8), the layout on the frozen outline
with 850 spare cells, sign-off in both modes at every corner with the die
goal of 32,000 um2 in the level's locked limits (31,998 um2), the own
checks on the routed layout, the hand-off views under
[views_gse4/](views_gse4) with the integration notes' section 10, the
extra bench of its mutant and coverage checks, which catches survivors 16
and 30 of run S6 (run M1), the stuck-bit sweep of every bank and age, and
the level's part of CI.

Open in sign-off: nothing. Mutant 91 (the core reset held off in one
bank's `read_out`) survives sign-off, and `make bank_reset_equiv`, added
with release 2.2, proves it changes no output; its row in
[signoff/pending](signoff/pending) says so. Known and left as they are:

- Survivors 9 and 32 are release 1.0's two, and `make
  gse4-lane_negate_equiv` proves the recoding flag changes no output at
  four lanes too. At `--release` the extra bench does not count, and the
  mutant check judges the locked bench alone: 26 of 30 and 19 of 20.
- Stage 2 of lanes 0, 2 and 3, stage 4 of lane 0 and stage 6 of lane 1
  take 881.0 to 894.7 ps, above the plan's ceiling of 880 ps and over the
  specification's floor of 700 ps.
- Power, 121.7 mW at sign-off (77.5 mW with each SRAM at 6 mW), is an
  estimate in the same way as release 1.0's.
- The smallest hold slack is +5.5 ps at FF. The smallest port budget slack
  of a functional port in the views check is the bus input hold, 7.4 ps at
  FF and 15.2 ps at SS; chain 16's idle `scan_in` has 1.8 ps at FF in
  functional mode.
- The rtl check of sign-off rests 3,792 of 45,697 compare points on random
  cycles (lane stage 2); the placed netlist's own equivalence proof passes.

### Release 2.1: `gse4_lp`, release 2.0 with its SRAM clocks gated

Signed off. Release 2.1 is commit d63566c, tagged `v2.1`. Its release
run, run R5 on a fresh clone of that commit, rebuilt all four layouts with
their recorded final DEFs and views and signed it off with the release
bars (`SIGNOFF PASS gse4_lp: 30 passed`); its figures equal run S7's
(layout on the content of commit 0cc331b, figures recorded in commit
c57d84b), which ended `SIGNOFF PASS gse4_lp` with 86.8 mW on the workload
run, under the goal of 92 mW in its locked limits. Closed:
the sources' patch, the gated SRAM clock branches under the level's
settings, the trial (run P9), the layout on release 2.0's outline, pins,
macro places, grid, spare grid and chain plan, sign-off in both modes at
every corner with gse4's extra benches, the own checks, the bench's
failure on each of the four mistimed gates, the SRAM access counts, the
comparison of the abstract's pins with release 2.0's (and its failure on
a moved pin), the hand-off views under [views_gse4_lp/](views_gse4_lp)
with the integration notes' section 11, the level's part of CI (run
C8, 748 s for the whole of CI; 724 s in run R5), and the release run.

Open in sign-off: nothing. Mutant 91 (the core reset held off in one
bank's `read_out`) survives as in release 2.0, and `make
bank_reset_equiv` proves it changes no output on this level's copy too; it
has a row of its own in [signoff/pending](signoff/pending). Known and left
as they are:

- Survivors 9, 32 and 91 are release 2.0's; at `--release` the mutant
  check judges the locked bench alone (26 of 30 and 19 of 20 in runs S7
  and R5).
- Nine lane stages take 882.6 to 893.4 ps, above the plan's ceiling of
  880 ps and over the specification's floor of 700 ps (release 2.0: five).
- Slice 3's bank 0 pins lead their flops by 26 ps at FF, the others by 16
  to 21 ps, since one more buffer would overshoot.
- Power is an estimate as in the earlier releases; a gate stuck open would
  show only in the power figure and the access counts, not in any bench
  run.
- The rtl check of sign-off rests 3,784 of 45,713 compare points on random
  cycles; the placed netlist's own equivalence proof passes.

### Release 2.2: `gse4_fast`, release 2.1 at 1.1 GHz

Signed off. Release 2.2 is commit ad52b75, tagged `v2.2`. Its release
run, run R6 on a fresh clone of that commit, rebuilt all five layouts with
their recorded final DEFs and views and signed it off with the release
bars (`SIGNOFF PASS gse4_fast: 30 passed`); its figures equal run S9's.
Run S9 routed the level and ran `make
signoff_gse4_fast SIGNOFF_FLAGS=--record`, which ended `SIGNOFF PASS
gse4_fast: 29 passed` at a core clock of 0.909 ns with 90.9 mW on the
workload run, under the goal of 96 mW in its locked limits, and every own
check passed. Run S9a compared the recorded figures on the same build
(`SIGNOFF PASS gse4_fast: 30 passed`), and run S9b passed the release
bars there too. Closed: the level's constraints, design description and
synthesis setting, the trial and its closure steps (run P10), the layout
on release 2.1's outline, pins, macro places, grid, spare grid, chain plan
and gated SRAM branches, sign-off in both modes at every corner with
gse4's extra benches at 0.909 ns, the own checks, the comparison of the
abstract's pins with release 2.1's (and its failure on a moved pin), the
hand-off views under [views_gse4_fast/](views_gse4_fast) with the
integration notes' section 12, the proof of mutant 91 on the three
four-lane levels, the rebuild of the four earlier releases with their
final DEFs and views unchanged, the level's part of CI (run C9; 620 s
for the whole of CI in run R6), and the release run.

Open in sign-off: nothing. Known and left as they are:

- The synthesized netlist is 1.6% larger than release 2.1's (14,047.5
  against 13,824.9 um2 with scan) and starts at 53.75%, within the
  floorplan check's 52% to 54%, because synthesis estimates the clock tree
  and port buffers as delays that do not shrink with the period.
- The grid input and particle input ports keep 31.5 and 40.0 ps of budget
  slack at SS in the views check, against 64.2 and 74.7 ps in release 2.1.
- The smallest hold slack is +5.5 ps at FF, and among the functional
  ports the register slave's input hold budget slack is 5.5 ps at FF.
- Survivors 9, 32 and 91 are release 2.1's; 32 and 91 are proved to change
  no output. At the release bars the mutant check judges the locked bench
  alone, 26 of 30 and 19 of 20 in runs S9b and R6. Power is an estimate as in the
  earlier releases.

## Release 2.2: level gse4_fast

Level `gse4_fast` is release 2.1, with its gated SRAM clocks, signed off
at a core clock period of 0.909 ns on release 2.0's outline and pins, with
release 2.1's cycle behaviour at every port (interpolate latency 34, one
particle each 16 cycles), so that a chip can take it in place of release
2.1 at either clock. Its sources are level gse4_lp's copy; no register had
to move, so it has no timing patch. `make gse4_fast-TARGET` runs release
1.0's rules on it in `build/gse4_fast/` with
[flow/levels/gse4_fast.tcl](flow/levels/gse4_fast.tcl), which takes
release 2.1's settings and gives synthesis a setup uncertainty of 39 ps
instead of 130 ps, and with
[constraints/gse4_fast_func.sdc](constraints/gse4_fast_func.sdc). The port
budgets stay the station's 450 and 500 ps. Its sign-off configuration is
[signoff/gse4_fast.toml](signoff/gse4_fast.toml) with the locked
`signoff/gse4_fast.limits.toml`. Section 13 of the
[specification](doc/spec.rst) gives the constraints and the closure, and
section 12 of the [integration notes](doc/integration.rst) what differs
from release 2.1 and what stays.

Run P10 ([runs/P10.rst](runs/P10.rst)) judged the closure steps at
placement and global route. Synthesis at release 2.1's stage budget took
the placed netlist from release 2.1's -233.5 ps at 0.909 ns to -33.8 ps,
and placement's repair at the new period, with threshold-voltage swaps,
sizing and buffering and no clone, closed every path class at global
route (+1.0 ps). No register was moved. Run S9 ([runs/S9.rst](runs/S9.rst))
routed the layout with no ECO and ran `make signoff_gse4_fast
SIGNOFF_FLAGS=--record`, which ended

    SIGNOFF PASS gse4_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 31 min, and every own check passed. Run S9a then ended `SIGNOFF PASS
gse4_fast: 30 passed` with the recorded figures compared, and run S9b
passed `make release_check_gse4_fast` on the same build.

| Target | Limit | Release 2.1 (run S7) | Release 2.2 (run S9) | Status |
|---|---|---|---|---|
| Core clock period | 0.909 ns | 1.0 ns | 0.909 ns | met |
| Setup at SS, func and shift | slack >= 0 | +33.8 ps, +421.2 ps | +12.5 ps, +498.1 ps | met |
| Hold at FF and SS, both modes | slack >= 0 | +5.7 ps, +14.9 ps | +5.5 ps, +10.9 ps | met |
| Port budget slack at SS, particle and grid inputs | >= 0 against 450 and 500 ps | 74.7 ps, 64.2 ps | 40.0 ps, 31.5 ps | met |
| Port budget slack at SS, particle and grid outputs | >= 0 against 450 and 500 ps | 131.4 ps, 82.0 ps | 90.2 ps, 70.5 ps | met |
| Accumulate loop and select, one cycle | one cycle | +92.3 ps, +523.1 ps | +72.6 ps, +408.3 ps | met |
| Lane stages | at least 70% of the period | 795.6 to 893.4 ps (700) | 748.8 to 822.6 ps (636) | met |
| SLVT share | at most 28% | 6.2% | 11.7% | met |
| Cell area with scan, synthesized; starting utilization | 52% to 54% | 13,824.9 um2; 53.02% | 14,047.5 um2; 53.75% | met |
| Placed cells | at most 200,000 | 94,399 | 97,242 | met |
| Die | at most 32,000 um2 | 31,998 um2 | 31,998 um2 | met |
| Power on the workload run, TT | at most 96 mW | 86.8 mW at 1.0 ns | 90.9 mW at 0.909 ns | met |
| SRAMs (own Liberty power); clock tree, sequential, combinational | | 57.8 (9.8); 6.6, 13.2, 9.3 mW | 58.5 (10.5); 7.2, 14.7, 10.5 mW | |
| Static IR drop, VDD / VSS | at most 3% | 0.65% / 0.55% | 0.66% / 0.56% | met |
| SRAM clock lead at FF; hold into the SRAMs at FF | about 20 ps; >= 0 | 16.2 to 26.4 ps; +18.3 ps | 16.3 to 24.7 ps; +13.2 ps | met |
| Interpolate latency, fixed | at most 34 cycles | 34, spread 0 | 34, spread 0 | met |
| Lanes, throughput | 4 lanes, one particle each 16 cycles | 4, 16 cycles | 4, 16 cycles | met |
| Pins and outline | release 2.1's | | 915 pins, 984 shapes equal | met |

After the synthesis setting and the flow changes of this level, the main
build rebuilt releases 1.0, 1.1, 2.0 and 2.1 from an empty folder with
their final DEFs unchanged (6a7033e9..., 30d2c3a1..., b5b0d94a...,
46a0dba0...) and all 20 views equal to their committed copies (run S9,
section 7).

Release 2.2 is commit ad52b75, tagged `v2.2`. Its release run, run R6
([runs/R6.rst](runs/R6.rst)), was `.ci/run`, then the layouts and views
of all five levels, then `make signoff_gse4_fast` (the sign-off with the
level's own checks) and `make release_check_gse4_fast`, on a fresh clone
of that commit beside the locked limits, with an empty build folder, from
15:45 to 17:04 UTC (1 h 19 min):

    .ci/run (620 s):                          every CI check passed
    layouts and views, five levels (751 s):   final DEFs 6a7033e9..., 30d2c3a1..., b5b0d94a..., 46a0dba0..., 5148e7cd...
    make signoff_gse4_fast (1,892 s):         SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_gse4_fast (1,454 s):   SIGNOFF PASS gse4_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The four earlier releases' final DEFs came out as released, level
gse4_fast's as in run S9, and every rebuilt view of the five levels
equalled its committed copy byte for byte; every own check of level
gse4_fast passed, the record check compared its 17 recorded figures (19 of
19 items), and the clone stayed clean. At the release bars the mutant
check judged the locked bench alone, 26 of 30 and 19 of 20, with
survivors 9, 16, 30, 32 and 91. The sign-offs of releases 1.0, 1.1, 2.0
and 2.1 were not repeated: since commit d63566c no file that their
sign-off configurations name has changed, `runs/signoff.csv` gained only
level gse4_fast's rows, and `signoff/pending` only the project's own rows
of mutant 91. A build of commit d63566c from an empty folder gave the same
synthesized netlists, design descriptions, final DEFs and netlists, views
and mode constraints for the four earlier levels, 43 files byte for byte,
as run R6's build, and their views checks gave the same output with
either commit's script. Run R6's record gives the history.

## Release 2.1: level gse4_lp

Level `gse4_lp` is release 2.0 with each macro's `rclk` and `wclk` behind
an ICGx1 clock gate of its own, enabled by the bank's registered read or
write enable that drives `ren_in` or `wen_in`, with `scan_en` as test
enable. Every gated edge is an edge on which the macro reads or writes,
so the macros' clock pins, which release 2.0 charged in every cycle, draw
power only when the macro acts. Make writes its sources as level gse4's
copy with [gse4_lp/sram_gates.patch](gse4_lp/sram_gates.patch) on top, and
`make gse4_lp-TARGET` runs release 1.0's rules on it in `build/gse4_lp/`
with [flow/levels/gse4_lp.tcl](flow/levels/gse4_lp.tcl), release 2.0's
settings with the gated branches turned on. Its sign-off configuration is
[signoff/gse4_lp.toml](signoff/gse4_lp.toml) with the locked
`signoff/gse4_lp.limits.toml`. Section 12 of the
[specification](doc/spec.rst) gives the gates, the branches and the power
goal, and section 11 of the [integration notes](doc/integration.rst) what
differs from release 2.0 and what stays.

![Level gse4_lp, routed](doc/gse4_lp_layout.png)

Run P9 ([runs/P9.rst](runs/P9.rst)) judged the gated branches and timing
at global route. Run S7 ([runs/S7.rst](runs/S7.rst)) routed the layout,
ran `make signoff_gse4_lp SIGNOFF_FLAGS=--record`, which ended

    SIGNOFF PASS gse4_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record

and recorded the level's figures, and compared its power with release
2.0's on the same workload run, corner and extraction (run B1). Every own
check passed. Run S7a compared the recorded figures on the same build and
ended `SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna,
levels, faults`. The branch script and clock report changed for this level,
and the main build rebuilt releases 1.0, 1.1 and 2.0 after the change
with their final DEFs and views unchanged.

| Target | Limit | Release 2.0 (runs S6, B1) | Release 2.1 (runs S7, R5) | Status |
|---|---|---|---|---|
| Power on the workload run, TT | at most 92 mW | 121.7 mW | 86.8 mW | met |
| SRAMs, sign-off's group (own Liberty power) | | 92.2 mW (44.2 mW) | 57.8 mW (9.8 mW) | |
| Clock tree, sequential, combinational | | 7.0, 13.2, 9.3 mW | 6.6, 13.2, 9.3 mW | |
| Lanes, throughput | 4 lanes, one particle each 16 cycles | 4, 16 cycles | 4, 16 cycles | met |
| Interpolate latency, fixed | at most 40 cycles | 34, spread 0 | 34, spread 0 | met |
| Setup at SS, both modes | slack >= 0 | +27.5 ps, +456.5 ps | +33.8 ps, +421.2 ps | met |
| Hold at every corner, both modes | slack >= 0 | +5.5 ps FF, +8.6 ps SS | +5.7 ps FF, +14.9 ps SS | met |
| Hold into the SRAMs at FF | slack >= 0 | +11.9 ps | +18.3 ps | met |
| SRAM clock lead at FF | about 20 ps | 16.6 to 19.5 ps | 16.2 to 26.4 ps | met |
| Accumulate loop and select, one cycle | one cycle | +72.4 ps, +516.7 ps | +92.3 ps, +523.1 ps | met |
| Lane stages | at least 700 ps | 804.0 to 894.7 ps | 795.6 to 893.4 ps | met |
| SLVT share | at most 28% | 8.2% | 6.2% | met |
| Die | at most 32,000 um2 | 31,998 um2 | 31,998 um2 | met |
| Static IR drop, VDD / VSS | at most 3% | 1.10% / 1.22% | 0.65% / 0.55% | met |
| Placed cells | at most 200,000 | 94,582 | 94,399 | met |
| Pins and outline | release 2.0's | | 915 pins, 984 shapes equal | met |

The SRAMs' own power fell by 34.4 mW: on the workload run each macro's
`rclk` sees 1,229 to 1,279 edges and its `wclk` 629 to 690, exactly its
reads and writes (`make gse4_lp-sram_access_counts`), against 4,798 each
in release 2.0. `make gse4_lp-sram_gate_timing` fails the locked bench's
`workload` and `load_unload` runs with the read or the write gate enabled
a cycle early or late, and passes them unchanged; a gate stuck open
changes no output and shows only in the power figure and the access
counts.

Release 2.1 is commit d63566c, tagged `v2.1`. Its release run, run R5
([runs/R5.rst](runs/R5.rst)), was `.ci/run`, then the layouts and views
of all four levels, then `make signoff_gse4_lp` (the sign-off with the
level's own checks) and `make release_check_gse4_lp`, on a fresh clone of
that commit beside the locked limits, with an empty build folder, from
08:08 to 09:47 UTC (1 h 39 min):

    .ci/run (724 s):                          every CI check passed
    layouts and views, four levels (779 s):   final DEFs 6a7033e9..., 30d2c3a1..., b5b0d94a..., 46a0dba0...
    make signoff_gse4_lp (2,361 s):           SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_gse4_lp (2,054 s):     SIGNOFF PASS gse4_lp: 30 passed; not applicable: frozen, antenna, levels, faults

The three earlier releases' final DEFs came out as released and every
rebuilt view of the four levels equalled its committed copy byte for
byte; every own check of level gse4_lp passed, and the clone stayed
clean. Of the level's 98 sign-off figures, all but the simulation time
equal run S7a's, so the table above holds for the release. At the release
bars the mutant check judged the locked bench alone, 26 of 30 and 19 of
20, with survivors 9, 16, 30, 32 and 91. The sign-offs of releases 1.0,
1.1 and 2.0 were not repeated: since commit c9b9fcd no file that their
sign-off configurations name has changed, `runs/signoff.csv` and
`signoff/pending` gained only level gse4_lp's rows, and the flow scripts
that changed run their new parts only under gse4_lp's settings. Their
layouts rebuilt with the released DEFs and views, and the clock report of
their own checks gave the same reports on run R5's build with release
2.0's copy of its script and the release commit's. Run R5's record gives
the history.

Afterwards, run S8 ran the whole `make signoff` once in the main build
(commit 3acb05f, 2 h 36 min): releases 1.0 and 1.1, level gse4 and level
gse4_lp each ended `SIGNOFF PASS` with their recorded figures compared,
and every own check of the four passed.

## Release 2.0: level gse4

Level `gse4` is release 1.0's RTL built at four lanes on an outline of its
own: one particle each 16 cycles and an interpolate latency of 34 cycles
(at most 40), for twice the rate per engine. The top module is still
`gse` with release 1.0's ports and 17 scan chains. Make writes its sources
as a copy of `rtl/` with the one-line patch [gse4/lanes.patch](gse4/lanes.patch)
(package default LANES = 4), and `make gse4-TARGET` runs release 1.0's
rules on that copy in `build/gse4/` with the level's settings file
[flow/levels/gse4.tcl](flow/levels/gse4.tcl). Its sign-off configuration
is [signoff/gse4.toml](signoff/gse4.toml) with the locked
`signoff/gse4.limits.toml`; its views are committed under
[views_gse4/](views_gse4). Section 11 of the
[specification](doc/spec.rst) gives its sizing, outline, floorplan and
budgets, and section 10 of the [integration notes](doc/integration.rst)
its hand-off items: views, pins, clocks, port budgets, power, test, spare
cells and the views' limits.

![Level gse4, routed](doc/gse4_layout.png)

The figures below are from commit 63773fa: run P8 (first synthesis and
the trial through global route, [runs/P8.rst](runs/P8.rst)) and run S6
(the first full pass, [runs/S6.rst](runs/S6.rst)). Before any layout of
the level, run R3 ([runs/R3.rst](runs/R3.rst)) rebuilt releases 1.0 and
1.1 from a clean checkout of commit a00b5a1, which added the level
settings file, with their final DEFs unchanged. In run S6 every check of
the sign-off command that judges the design passed in both modes and the
run ended `SIGNOFF FAIL gse4: 29 passed; failed: record`, because the
level had no recorded figures yet. Run S6a, `make signoff_gse4
SIGNOFF_FLAGS=--record` on commit 2cd5cbb, recorded them in
`runs/signoff.csv` and ended

    SIGNOFF PASS gse4: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the same figures, and every own check passed on the routed layout in
both runs. The first full pass therefore closes. Run S6b then ran `.ci/run`
(704 s) and the whole `make signoff` (7,215 s) on a fresh checkout of
commit a65bcd0: SIGNOFF PASS for release 1.0 (30 passed), release 1.1
(31) and level gse4 (30, its figures compared with the recorded ones),
every own check of the three passed, and all three final DEFs came out
with their recorded MD5s.

| Target | Limit | Measured in run S6 | Status |
|---|---|---|---|
| Lanes, throughput | 4 lanes, one particle each 16 cycles | 4 lanes, 16 cycles (sign-off goals) | met |
| Interpolate latency, fixed | at most 40 cycles | 34 cycles for every particle (spread 0) | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +27.5 ps (func), +456.5 ps (shift) | met |
| Hold at every corner, both modes | slack >= 0 | +5.5 ps at FF, +8.6 ps at SS | met |
| Accumulate loop with its select, one cycle beside each macro | one cycle | every bank, +72.4 ps or more; selects +516.7 ps or more; sum registers 6.8 to 9.2 um from the macro | met |
| Lane stages | at least 700 ps each | 804.0 to 894.7 ps on routed wires | met |
| SLVT share | at most 28% of cells | 8.2% of 94,582 cells | met |
| Outline and start utilization | about 5:2, 53%; die at most 32,000 um2 | 275.184 x 110.160 um core (2.50 to 1), 279.504 x 114.480 um die (31,998 um2), 52.99%; frozen | met |
| Signal routing | M1 to M7, power on M8 and M9 | signals M2 to M7, supply pins on M8 and M9, router and DRC clean | met |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | VDD 1.10%, VSS 1.22% | met |
| Placed cells | at most 200,000 | 94,582 placed standard cells (850 spare cells among them), 85,819 synthesized | met |

The level's die goal, at most 32,000 um2, now stands in its locked limits,
and sign-off judges it (31,998 um2). Run M1 ([runs/M1.rst](runs/M1.rst))
answered the three mutants that survived run S6. An extra bench in
`signoff/gse4.toml` adds the locked bench's `forward_ages` run and the
directed runs of [tests/gse_directed_tb.sv](tests/gse_directed_tb.sv)
(`forward_sums`, `scale_digit` and `reset_read`) to the level's mutant and
coverage checks: 28 of 30 mutants and 19 of 20 control mutants are caught,
16 and 30 among them, while 91 stands on analysis in
[signoff/pending](signoff/pending). `make gse4-forward_bit24` shows the
forwarding run failing with bit 24 of a forwarded sum stuck in each of the
eight banks at both ages. Extra benches do not count at `--release`, where
the mutant check judges the locked bench alone (26 of 30 and 19 of 20,
over the bars of 26 and 14).

Release 2.0 is commit c9b9fcd, tagged `v2.0`. Its release run, run R4
([runs/R4.rst](runs/R4.rst)), was `.ci/run`, then `make signoff` (all
three configurations with their own checks), then `make release_check`,
`make release_check_rev1` and `make release_check_gse4`, on a fresh
clone of that commit beside the locked limits, with an empty build folder:

    .ci/run (630 s):                  every CI check passed
    make signoff (8,844 s), gse:      SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff, gse_rev1:           SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make signoff, gse4:               SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check (1,268 s):     SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make release_check_rev1 (1,441 s): SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check_gse4 (2,557 s): SIGNOFF PASS gse4: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of the three passed, the three final DEFs came out with
their recorded MD5s (6a7033e9..., 30d2c3a1..., b5b0d94a...), every
rebuilt view equalled its committed copy, and the clone stayed clean. Of
level gse4's 98 sign-off figures, all but the mutant share (93.3% with
the extra bench) and the simulation time equal run S6a's, so the table
above holds for the release. At the release bars the extra bench does not
count: there the mutant check judged the locked bench alone, 26 of 30 and
19 of 20, with survivors 9, 16, 30, 32 and 91, and passed.

Known items of release 2.0: mutant 91 stands on analysis (above); lane
stages of 881.0 to 894.7 ps lie above the plan's 880 ps ceiling; power is
an estimate; the smallest hold slack is +5.5 ps at FF, and the smallest
port budget slack of a functional port is the bus input hold, 7.4 ps at FF
(1.8 ps on chain 16's idle `scan_in` in functional mode). The section
Status gives each in full.

## Release 1.1

Release 1.1 is commit 32b256e, tagged `v1.1`. It gives STATUS a
read-only field REVISION in bits 7:4, which reads 1 (release 1.0 reads 0
there), so that node software can tell the metal revisions apart. Nothing
else of the register slave changes. It is a metal-only change of release
1.0's routed layout: an inverter and an OAI21 of spare cluster spare_00
take the field into `hrdata[4]` ahead of its output buffer, and only the
seven nets that they touch are routed again. No cell is added, removed,
moved or resized, and the base layers, pins, outline and clock tree are
release 1.0's. Section 10 of the [specification](doc/spec.rst) gives the
logic, the pins connected and the net cut, and section 9 of the
[integration notes](doc/integration.rst) what changes for integration.

![Release 1.1 change](doc/rev1_change.png)

The function of release 1.1 is the patch [eco/rev1.patch](eco/rev1.patch),
which make applies to a copy of the sources; `rtl/` stays release 1.0's, and
make still builds and signs off release 1.0 from it. The layout change
(`eco/rev1_layout.tcl`, settings in `eco/rev1_settings.tcl`) starts from
release 1.0's routed database as make rebuilds it, and stops unless
release 1.0's final DEF has its MD5 (6a7033e92c81b9d35808fb07be63e4d0).
Its timing models and clock arrival files are committed under
[views_rev1/](views_rev1); its abstract equals release 1.0's. The commits
of release 1.1 add the change and its checks and leave release 1.0's RTL,
constraints and layout scripts as they are: make still rebuilds release
1.0's final DEF byte for byte, and run R2 signed release 1.0 off again on
it.

Its release run, run R2, was `.ci/run`, then `make signoff` (both releases),
then `make release_check_rev1` (`signoff run signoff/gse_rev1.toml
--release`) and `make release_check` for release 1.0, on a fresh checkout of
commit 32b256e beside the locked limits:

    make signoff, release 1.0:  SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults
    make signoff, release 1.1:  SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check_rev1:    SIGNOFF PASS gse_rev1: 31 passed; not applicable: antenna, levels, faults
    make release_check:         SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of both releases passed between them. Nothing of release
1.1 is open: [signoff/pending](signoff/pending) was empty in run R2 and now
holds only a row of level gse4. The records are
[runs/E1.rst](runs/E1.rst), the first sign-off of the change, and
[runs/R2.rst](runs/R2.rst). The following table gives release 1.1's
figures, measured in run R2.

| Target | Limit | Measured in run R2 | Status |
|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, outline, clock tree kept | 0 added, 0 removed, 0 moved, 0 resized; 7 nets rerouted, every other net's wiring unchanged on M1 to M9 (frozen check against release 1.0's final DEF) | met |
| Clock arrivals equal release 1.0's | equal, as the committed arrival files give them | core_clk 298.1 ps SS, 179.3 ps FF; hclk 72.6, 43.9 ps (both files equal release 1.0's value for value); sign-off's 314.2/187.0 and 83.7/48.9 ps, 0.015 ps or less later than release 1.0's from the new wires' coupling | met |
| Abstract equal release 1.0's | equal | byte for byte | met |
| REVISION | reads 1, OKAY, no wait state, in every case of the review | bench runs on the patched sources, the resynthesized and the final netlist; 0 on release 1.0 | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +34.8 ps (func), +471 ps (shift); the `hrdata[4]` path +557.8 ps, from +605.6 ps in release 1.0 (the change script's timing, run E1) | met |
| Hold at every corner, both modes | slack >= 0 | +6.5 ps at FF, +10.9 ps at SS | met |
| Spare cells | used spares connected, every other spare tied | 2 used and connected, 478 tied | met |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | VDD 1.18%, VSS 1.18% | met |
| Equivalence | final netlist against the patched RTL's resynthesis, and against the patched RTL | both pass | met |

Open for release 1.1: nothing in sign-off. The reference netlist
resynthesized from the patched RTL, which the equivalence check takes as
its reference, has 50,193 cells against release 1.0's 49,482 for RTL that
differs by one constant; the layout uses none of them. Cluster spare_00 has one inverter and no
OAI21 left for a later fix. The bus outputs' shortest clock-to-output in
the models fell from 237.8 to 224.9 ps at SS and from 125.2 to 117.3 ps at
FF, through the OAI21; their hold slack in the views check is still 151.9
and 68.3 ps.

## Release 1.0

Release 1.0 is commit 218d953, tagged `v1.0`. Its release run, run R1, was
`.ci/run`, then `make signoff SIGNOFF_FLAGS=--record`, then
`make release_check` (`signoff run signoff/gse.toml --release` on the same
build), on a fresh checkout of that commit beside the locked limits:

    make signoff:        SIGNOFF PASS gse: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make release_check:  SIGNOFF PASS gse: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed between the two. Nothing of release 1.0 is open:
[signoff/pending](signoff/pending) was empty in run R1 and now holds only
a row of level gse4. The run's record is
[runs/R1.rst](runs/R1.rst); its figures equal those of run S5, the sign-off
run of the same layout, and the table below gives them.

The hand-off views are built from a clean checkout with

    make views

into `build/views/`: the merged GDS (SRAM cells empty), the abstract
`gse.lef`, the netlist with scan `gse.v`, the timing models `gse_ss.lib` and
`gse_ff.lib` (each written in a session of its own), the clock arrival files,
the SPEF of both corners and the SDC of each mode. The abstract, the two
models and the arrival files are committed under [views/](views), and every
sign-off run compares them with the ones it rebuilds. `make check_views`
reads them as one instance of a small top, as integration reads them.
[doc/integration.rst](doc/integration.rst) gives each view, the pins, the
clocks, the resets, the port budgets, power, test, the spare cells and the
views' limits.

## Targets and results of release 1.0

Release 1.0 was **signed off** as released. The table gives run R1, the
release run on commit 218d953 (the same figures as run S5 on commit
67535c1, the first run of that layout). The current layout's figures are
run S10's, in the section Status. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured in run R1 | Status |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +34.8 ps (func), +471 ps (shift) | met |
| Hold at every corner, both modes | slack >= 0 | +6.5 ps at FF, +10.9 ps at SS | met |
| Interpolate latency, fixed | at most 24 + 64/L = 56 cycles | 50 cycles for every particle (sign-off goals) | met |
| Throughput | one particle each 64/L = 32 cycles | 32 cycles (sign-off goals) | met |
| Accumulate loop in one cycle beside each macro | one cycle | one cycle in every bank, +91.9 ps or more, sum registers 7.2 to 8.7 um from the macro | met |
| Lane stages | at least 700 ps each | 807 to 900 ps on routed wires | met |
| SLVT share | at most 28% of cells | 6.3% of 56,204 cells | met |
| Outline and start utilization | about 5:2, 53%; die at most 21,150 um2 | frozen 223.128 x 88.560 um core (2.52 to 1), 227.448 x 92.880 um die (21,125 um2), 52.99% | met |
| Signal routing | M1 to M7, power on M8 and M9 | signals M2 to M7, supply pins on M8 and M9, router and DRC clean | met |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | VDD 1.18%, VSS 1.18% | met |
| Placed cells | about 50,000 | 56,204 placed (544 spare cells among them), 49,482 synthesized, at two lanes | met |

## Use

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Verilator, Tcl and
KLayout's Python module (`$PYTHON_EXE`). The design tools that run
synthesis, layout, simulation and equivalence, with their versions and the
step each runs, are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks of both releases (release 1.1's on its patched sources), every bench
run and the four-state check of release 1.1 in the simulator with the
bench's failure on its field set back to 0, the bench at four and eight
lanes in the simulator, the flow from
synthesis through detailed placement with its gates (unconstrained
endpoint, constraint that matches nothing, illegal macro, unconnected
supply), the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed DEF, the floorplan and scan check, and the
views check on the committed views and on two damaged copies of them, the
proof of the bank mutant, and the directed run that sweeps core resets
across a commit with its failure on two earlier handshakes
(`make commit_reset`). Beside these, in a make of its own, it runs level gse4's function checks
(lock, design, bench, coverage and mutants at four lanes), its synthesis
from the copy, its flow through detailed placement, the early sign-off of
that placement, the floorplan check, the equivalence proof of the placed
netlist, and the directed forwarding run against bit 24 stuck in each bank
(`make gse4-forward_bit24`); the function checks include the level's extra
bench. In a third make it runs the same for level gse4_lp, with the runs
on mistimed SRAM clock gates and the SRAM access counts in place of the
forwarding run. In a fourth it runs level gse4_fast's lock, design and
bench checks at 0.909 ns (and its coverage and mutants once its sources
differ from gse4_lp's), its synthesis, placement, early sign-off,
floorplan check and equivalence proof. The main make also runs the proof
of the bank mutant (`make bank_reset_equiv`) and its failing case. Each
level's log ends with its time. On the fresh clone of run C9, with the
content of commit 529569c, the whole of CI took 663 s at eight threads.

The whole sign-off runs outside CI, on every layout that looks closed and at
each release:

    make signoff SIGNOFF_FLAGS=--record

It builds release 1.0 to GDS and the hand-off views, makes release 1.1's
change on that layout with its views, runs every sign-off check of each
release in both modes at every corner, compares the main figures with the
recorded ones in `runs/signoff.csv` within 2% and the committed views with
the rebuilt ones, and then runs the project's own checks of both; then it
does the same for levels gse4 (`make signoff_gse4`), gse4_lp (`make
signoff_gse4_lp`) and gse4_fast (`make signoff_gse4_fast`), each of which
also runs alone. The sign-off runs
go one after another, because one of a four-lane level takes most of the
machine's memory. At a release, `make release_check`, `make
release_check_rev1`, `make release_check_gse4`, `make
release_check_gse4_lp` and `make release_check_gse4_fast` then run the sign-off command's release bars on the
same build. Its figures go into `runs/`. In run R4, on a fresh clone, it
took 147 minutes (8,844 s) after the CI checks for the three
configurations, and the three release bars 88 minutes more.

Other targets:

| Target | Builds or checks |
|---|---|
| `make synth` | the synthesized netlist, `build/synth/gse.v` |
| `make place` | floorplan, scan, placement, `build/pnr/5_detail_place.def` |
| `make views` | every hand-off view in `build/views/`: merged GDS, abstract, netlist with scan, Liberty at SS and FF, clock arrivals, SPEF, SDC of each mode |
| `make update_views` | copies the abstract, the two timing models and the clock arrivals into `views/` |
| `make check_views`, `make check_views_broken` | the views read as one instance in a small top (committed ones, or `CHECK_VIEWS=folder`), and its failure on two damaged copies |
| `make check_views_built` | the same check on `build/views/` |
| `make final` | the final layout's files in `build/final/`, from which the views come |
| `make signoff` | `make views` and `make rev1_views`, the whole sign-off run of each release and the project's own checks of both, then `make signoff_gse4`, `make signoff_gse4_lp` and `make signoff_gse4_fast`; `SIGNOFF_FLAGS=--record` records their figures |
| `make release_check` | the sign-off command's release bars on the build that `make signoff` judged |
| `make rev1_src`, `make sim_rev1`, `make synth_rev1` | release 1.1's patched sources in `build/rev1/src/`, their bench runs and four-state check, their resynthesis |
| `make rev1_layout`, `make rev1_final`, `make rev1_views` | release 1.1's change on release 1.0's routed layout, its final layout in `build/rev1/final/`, its views in `build/rev1/views/` |
| `make update_views_rev1`, `make check_views_rev1` | copies release 1.1's abstract, models and clock arrivals into `views_rev1/`; the views check on them |
| `make release_check_rev1` | the release bars of release 1.1 (`signoff/gse_rev1.toml`) |
| `make ci_rev1`, `make rev1_function_checks` | release 1.1's function checks in CI; the sign-off part alone |
| `make own_checks_rev1` | release 1.1's own checks: `check_floorplan_rev1` (with `_broken`), `compare_arrival_rev1` (with `compare_arrival_broken`), `sim_scan_rev1` (with `_broken`), `vt_share_rev1`, `check_views_rev1`, `sim_rev1`, `rev1_field_mutant` |
| `make rev1_image` | the picture of release 1.1's change, `doc/rev1_change.png` |
| `make function_checks` | the sign-off command's lock, design, bench, coverage and mutant checks alone |
| `make accumulate_loop` | the loop of every bank on routed timing |
| `make clock_report_routed` | skew, insertion delay and the SRAM clock lead on the routed tree |
| `make sim_scan`, `make sim_scan_broken` | scan shift through every chain of the final netlist, and of a copy with one chain cut |
| `make equiv` | the equivalence proof of the placed netlist against the RTL |
| `make stage_use`, `make stage_use_routed` | lane stage use on placed or routed timing |
| `make check_floorplan` | floorplan, pin, macro and scan targets on the placed design |
| `make vt_share` | SLVT share of the final netlist |
| `make sim`, `make sim_xcheck` | bench runs and the four-state reset check in the simulator |
| `make sim_lanes` | every bench run and the four-state check at four and at eight lanes |
| `make commit_reset` | the directed run that sweeps long and short core resets across a commit, on the sources and on two copies with earlier handshakes, which must fail |
| `make lane_negate_equiv` | the proof that the lane's recoding mutant changes no output |
| `make gse4-TARGET` | release 1.0's rule TARGET on level gse4: its sources' copy in `build/gse4/src/`, its settings and its build folder `build/gse4/` (`gse4-synth`, `gse4-place`, `gse4-global_route`, `gse4-final`, `gse4-views`, `gse4-update_views`, `gse4-check_views`, `gse4-own_checks`, `gse4-transport_paths`, `gse4-cell_share`, ...) |
| `make signoff_gse4`, `make release_check_gse4` | level gse4's layout, views, whole sign-off and own checks; its release bars |
| `make ci_gse4`, `make gse4_function_checks`, `make gse4_early_checks` | level gse4's checks in CI; the sign-off command's function checks of the level; its placement and early sign-off |
| `make gse4-forward_bit24` | the directed forwarding run on copies of level gse4's sources with bit 24 of a forwarded sum stuck at 0, in each bank at ages 1 and 2; every case must fail |
| `make gse4_accumulate_loop_broken` | the accumulate loop check on level gse4 with the core clock at 400 ps, which must fail on every loop and select |
| `make gse4_images` | the pictures of level gse4, `doc/gse4_layout.png` and the trial placement in `runs/` |
| `make gse4_lp-TARGET` | release 1.0's rule TARGET on level gse4_lp in `build/gse4_lp/` (`gse4_lp-synth`, `gse4_lp-final`, `gse4_lp-views`, `gse4_lp-update_views`, `gse4_lp-own_checks`, `gse4_lp-clock_report_routed`, ...) |
| `make signoff_gse4_lp`, `make release_check_gse4_lp` | level gse4_lp's layout, views, whole sign-off, own checks, mistimed gates, access counts and pin comparison; its release bars |
| `make ci_gse4_lp`, `make gse4_lp_function_checks`, `make gse4_lp_early_checks` | level gse4_lp's checks in CI; its function checks; its placement and early sign-off |
| `make gse4_lp-sram_gate_timing` | the locked bench on copies with the read or write SRAM clock gate enabled a cycle early or late; every case must fail |
| `make gse4_lp-sram_access_counts`, `make gse4-sram_access_counts` | each macro's reads, writes and clock edges on the workload run; on gse4_lp every edge must be an access |
| `make gse4_lp_lef_pins`, `make gse4_lp_lef_pins_broken` | the abstract's pins against release 2.0's, and the comparison's failure on a moved pin |
| `make gse4_lp_images` | the picture of level gse4_lp, `doc/gse4_lp_layout.png` |
| `make gse4_fast-TARGET` | release 1.0's rule TARGET on level gse4_fast in `build/gse4_fast/`, with its constraints at 0.909 ns and its bench period (`gse4_fast-synth`, `gse4_fast-global_route`, `gse4_fast-final`, `gse4_fast-views`, `gse4_fast-update_views`, `gse4_fast-own_checks`, `gse4_fast-path_classes`, ...) |
| `make signoff_gse4_fast`, `make release_check_gse4_fast` | level gse4_fast's layout, views, whole sign-off, own checks, stuck forwarding bit, mistimed gates, access counts and pin comparison; its release bars |
| `make ci_gse4_fast`, `make gse4_fast_function_checks`, `make gse4_fast_early_checks` | level gse4_fast's checks in CI; its function checks at 0.909 ns; its placement and early sign-off |
| `make gse4_fast_lef_pins`, `make gse4_fast_lef_pins_broken` | the abstract's pins against release 2.1's, and the comparison's failure on a moved pin |
| `make gse4_fast_images` | the picture of level gse4_fast, `doc/gse4_fast_layout.png` |
| `make path_classes` | setup at SS and hold at SS and FF by path class, on global routes of `CLASS_DB`, on placement with `CLASS_PLACED=1`, or routed with `CLASS_SPEF` |
| `make bank_reset_equiv`, `make bank_reset_equiv_broken` | the proof that bank mutant 91 changes no output on the three four-lane levels, with its assumptions proved; the proof's failure with `data_out`'s reset held off |
| `make bank_reset_checker` | the equivalence checker on bank mutant 91 alone, which must end unproved (`tools/bank_reset_checker.mk`) |
| `make transport_paths`, `make cell_share` | the worst path of each budgeted class on global routes; cells and area by lanes, banks and the rest |

`build/` is meant to be a link to a folder outside the checkout.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the
  pipeline, floorplan, clocking and sizing.
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes.
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage.
- [doc/integration.rst](doc/integration.rst): views, pins, clocks, resets, port budgets, power, test, spare cells and the views' limits, for integration.
- [runs/cloning.rst](runs/cloning.rst): registers cloned from placed timing, and the transport fan-out.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records,
  among them [runs/E1.rst](runs/E1.rst) and [runs/R2.rst](runs/R2.rst) for
  release 1.1, [runs/R3.rst](runs/R3.rst) for the level settings file, and
  [runs/P8.rst](runs/P8.rst), [runs/S6.rst](runs/S6.rst) and
  [runs/M1.rst](runs/M1.rst) for level gse4, [runs/R4.rst](runs/R4.rst),
  the release run of release 2.0, and [runs/P9.rst](runs/P9.rst),
  [runs/S7.rst](runs/S7.rst) and [runs/R5.rst](runs/R5.rst), the release
  run of release 2.1, for level gse4_lp, and [runs/P10.rst](runs/P10.rst),
  [runs/S9.rst](runs/S9.rst) and [runs/R6.rst](runs/R6.rst), the release
  run of release 2.2, for level gse4_fast.
