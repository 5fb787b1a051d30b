.. ===========================================================================
.. S5.rst  Sign-off run on the frozen outline with spare cells
.. ===========================================================================

==================================================
Run S5, frozen outline and spare cells, signed off
==================================================

Run S5 is ``.ci/run`` and then ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh checkout of commit 67535c1, placed beside the locked limits so that the
lock check compares them. The CI checks took 504 s and the whole sign-off
with the own checks 1,847 s, both at eight threads::

    SIGNOFF PASS gse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A recording run compares no figures, and the other five have nothing to
judge, as in run S4.

1 Cause and fix
===============

The outline was derived from each netlist's cell area, so a new synthesis
could move the abstract. The floorplan now takes the core of 223.128 x
88.560 um and the die of 227.448 x 92.880 um as fixed figures, and the
floorplan check holds the starting utilization to 52% to 54% and the core
and die to those figures.

Spare cells are added after placement repair, 544 cells in 32 clusters of
gates, two flops and two tie cells, so that a later fix can be made in metal
alone. The first whole sign-off run of that flow (the layout scripts of commit
29b92c2) stopped in every check that reads the netlist::

    ERROR rtl  ... Cannot add cell `\spare_00_tie_0' because a signal with
    the same name was already created

    FAIL parasitics  64 of 61758 loaded nets have no or partial parasitics
    (unrouted or open?): spare_00_tie_0, spare_00_tie_1, ...

Each tie net had the name of its tie cell, which a DEF allows and a Verilog
netlist does not. The nets are now named ``spare_NN_low_N``. The same layout
with the renamed nets then passed every check, and run S5 repeats it from a
fresh checkout.

The spare flops have their clocks tied low, so the constraint gate of the
flow, which fails on any unclocked register, now passes exactly those flops
whose clock pin is driven by a spare tie cell. Sign-off's structure,
equivalence, RTL, LVS, gate-level simulation and clock checks took the spare
flops and gates with no entry of their own.

The RTL changed only in ``gse_pkg``, where the define ``GSE_LANES`` may set
the lane count for simulation. The synthesized netlist is the same file as
before (MD5 0ae3ef8c), so the layout differs from run S4's only by the spare
cells. The bench gained directed cases for the mutants and coverage gaps of
run S4 and the run ``forward_ages`` for four and eight lanes.

2 Results
=========

The following table gives the main figures of run S5 against run S4.

.. table:: Runs S4 and S5

   =====================================  ============  ============
   Figure                                 S4            S5
   =====================================  ============  ============
   setup slack, SS, func                  +33.8 ps      +34.8 ps
   hold slack, FF, func                   +6.1 ps       +6.5 ps
   hold slack, SS, func                   +14.7 ps      +10.9 ps
   setup slack, SS, shift                 +460 ps       +471 ps
   clock skew, core_clk                   24.6 ps       23.3 ps
   clock latency, core_clk, SS            298 ps        314 ps
   port skew                              12.9 ps       13.4 ps
   synthesized cells                      49,482        49,482
   placed cells                           55,442        56,204
   cell area, utilization                 8,878 um2,    8,961 um2,
                                          56.7%         57.1%
   signal wire                            344 mm        341 mm
   router violations, DRC violations      0, 0          0, 0
   power on the workload                  108.5 mW      108.4 mW
   IR drop, VDD and VSS                   1.18%, 1.18%  1.18%, 1.18%
   line and branch coverage               99.5%, 99.0%  99.7%, 99.3%
   mutants caught, all and control        93.3%, 95%    93.3%, 100%
   =====================================  ============  ============

The worst setup path runs from ``s4_offset_once`` to ``s5_moment_copy`` in
lane 1, and the worst hold path at SS from ``haddr[3]`` to the register
slave's address register. The RTL check proved 7,840 of 9,774 register next
states and every output, clock, reset and macro input, and found no
difference in 64 random runs of 20,000 cycles.

Two mutants survive. The grid port's busy term without ``grid_write`` lets a
particle waiting behind a load be taken three cycles after the last beat
instead of six. The interface description leaves that cycle free between
three and six, and the bench asserts the window and checks the result. The
recoding mutant of the lane (``factor_window[5]`` stuck at 0 in ``negate``)
is proved equal to the lane as written by ``make lane_negate_equiv``, with
the lane's clock gates taken as open in both copies, which sign-off's own
proof does not reach. The third survivor of run S4, the grid port's
``delivering`` flag, is now caught by run ``review``. Two lines stay
unreached, the check of a held CTRL write while a commit is pending, which
the bus reset makes impossible, and the hold branch of the control's
applied configuration, which only scan shift reaches. The design review
document gives the reasons (VF-1 to VF-6).

3 Own checks
============

Every own check passed on the layout of run S5:

- Lane stages on routed wires: 807 to 900 ps, every stage above 700 ps.
  Stages 2, 5 and 6 of both lanes lie above the plan's 880 ps, by up to
  20 ps. Transports: port to copy 362 to 397 ps,
  configuration to copy 204 to 353 ps, lane to reduction 520 to 534 ps.
- Accumulate loop: one cycle in every bank, +91.9 ps or more at SS, sum
  registers 7.2 to 8.7 um from their macro.
- SRAM clock lead: 15 to 27 ps at FF and 39 to 65 ps at SS. Worst slack into
  the macros +262.9 ps setup and +87.4 ps hold at SS, +14.3 ps hold at FF;
  out of them +640.9 ps setup and +104.0 ps hold at SS.
- SLVT share: 3,543 of 56,204 cells (6.3%).
- Floorplan and scan: starting utilization 52.99%, the frozen core and die,
  544 spare cells in 32 clusters with every core point within 19.1 um of
  one, 16 core chains of 574 or 575 flops and a register chain of 147, every
  one of 434 clock gates on the scan enable.
- Scan shift on the final netlist passes on all 17 chains, and the copy with
  chain 5 cut fails on chain 5 alone.
- Four-state reset check: no control output unknown after either reset.

The CI checks of the same checkout passed: the function checks, all 17
bench runs and the four-state check at four and at eight lanes, the flow
through placement with its gates, the equivalence proof of the placed
netlist, the early sign-off and the floorplan check.

The floorplan check was seen to fail on three damaged inputs made from this
layout: a floorplan DEF with 2,333 extra scan flops (starting utilization
57.30%), a placed DEF with a die 2.16 um wider (outline), and one spare
NAND2x1 changed to NAND2x2 (spare cells).

4 Not run
=========

The lane mutant's proof (``make lane_negate_equiv``, about seven minutes)
runs outside both CI and ``make signoff``. It passed on commit 83dca1c.
