.. ===========================================================================
.. E1.rst  Release 1.1 change on release 1.0's routed layout
.. ===========================================================================

=====================================================
Run E1, the revision field as a metal-only change
=====================================================

Run E1 is ``make rev1_final rev1_views`` on the build of release 1.0's
layout (run S5's, whose final DEF equals run R1's), then ``signoff run
signoff/gse_rev1.toml --record`` and ``make own_checks_rev1``, at commit
f798438 with eight threads. Release 1.0's stages were not run again: make
found every one of their inputs unchanged, and the change took its start
from the existing database.

1 Start
=======

The change script checked its start before reading it, and again after
writing the loaded database back out as DEF::

    Start: build/final/gse.def md5 6a7033e92c81b9d35808fb07be63e4d0, release 1.0 6a7033e92c81b9d35808fb07be63e4d0

The MD5 is that of release 1.0's final DEF, the same in run S5's build and
in run R1's fresh build of commit 218d953. The settings of the change stand
in ``eco/rev1_settings.tcl`` and none of release 1.0's stamps changed.

2 Change
========

The script found the nets by query and took the cluster nearest the read
multiplexer::

    Read data: hrdata[4], buffer output2866, net net2866 from _081407_/Y (AO332x2_ASAP7_75t_R)
    Address: _006227_ _006226_ _006225_, decode _029026_
    Spares: cluster spare_00 at 12.5 um, spare_00_inv_0 spare_00_oai21_0
    Touched nets: net2866 rev1_hrdata4_mux rev1_hrdata4_mux_n _006227_ _029026_ spare_00_low_0 spare_00_low_1
    Held wiring: 61753 nets, 987620 shapes
    Routing: 0 violations, 0 antenna violations, 0 wiring faults

The two spares and both tie nets were released, reconnected and held again
(specification, section 10.1). Global routing routed the seven touched nets
alone (112 um), and detailed routing left one M2 spacing marker through its
first three passes and none after the fourth, 93 um of wire and 109 vias in all.
The router's check of the whole layout afterwards found no violation. The
change took 23 s, and the final layout and every view 2 minutes more.

3 Timing of the touched paths
=============================

The change script times the design with release 1.0's constraints before
the edit, on release 1.0's extracted parasitics, and after it, on its own
extraction. The following table gives the worst slack through each touched
net and the register slave's worst path (every ``u_regs`` register and the
bus outputs), in ps.

.. table:: Slack through the touched nets

   ======================  ======  =============  =============  =============  =============
   Through                 Corner  Setup before   Setup after    Hold before    Hold after
   ======================  ======  =============  =============  =============  =============
   net2866 (hrdata[4])     SS      605.6          557.8          166.1          129.9
   net2866 (hrdata[4])     FF      773.6          747.1          76.9           57.8
   _006227_ (~a4)          SS      543.6          539.7          53.7           61.0
   _006227_ (~a4)          FF      741.4          739.6          18.5           22.5
   _029026_ (a3 | a2)      SS      598.6          565.3          192.1          193.6
   _029026_ (a3 | a2)      FF      778.5          765.3          87.4           88.3
   rev1_hrdata4_mux(_n)    SS      n/a            557.8          n/a            197.8
   rev1_hrdata4_mux(_n)    FF      n/a            747.1          n/a            92.0
   register slave          SS      494.2          494.1          11.4           11.5
   register slave          FF      714.7          714.7          8.3            8.3
   ======================  ======  =============  =============  =============  =============

The detour through spare_00 costs 48 ps of setup at SS on the path to
``hrdata[4]``, within the 40 to 60 ps that the plan estimated. The
register slave's worst hold path runs from ``haddr[3]`` into the address
registers and does not pass the change. The design's worst setup and hold
(25.9 and 11.4 ps at SS, 254.4 and 7.2 ps at FF in the flow's timing) did
not move.

4 Sign-off
==========

The sign-off run of release 1.1 gave::

    SIGNOFF PASS gse_rev1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the final layout with release 1.0's final DEF:
base layers, pins, pin order, outline and clock tree without a change, and
the wires and vias of every layer from M1 to M9 without a change outside the
seven listed nets. Its goals gave cells_added, cells_removed, cells_moved
and cells_resized 0, and nets_rerouted 7. The following table compares the
main figures with release 1.0's (run R1).

.. table:: Sign-off figures of both releases

   ===============================  ================  ================
   Figure                           Release 1.0 (R1)  Release 1.1 (E1)
   ===============================  ================  ================
   Setup slack, SS, func / shift    +34.8 / +470.7    +34.8 / +470.7
   Hold slack, FF / SS              +6.5 / +10.9      +6.5 / +10.9
   core_clk arrival, SS / FF        314.2 / 187.0     314.2 / 187.0
   hclk arrival, SS / FF            83.7 / 48.9       83.7 / 48.9
   Clock skew, port skew            23.3, 13.4        23.3, 13.4
   Placed cells                     56,204            56,204
   Synthesized cells                49,482            50,193
   Wire length, um                  341,366           341,416
   Power, mW                        108.4             108.4
   Static IR drop                   1.18%             1.18%
   Line and branch coverage         99.74%, 99.34%    99.74%, 99.34%
   Mutants, control mutants         93.3%, 100%       93.3%, 100%
   ===============================  ================  ================

Arrivals and skews are sign-off's, in ps, from the clock pins. To more
places than the table shows, sign-off's mean core_clk arrival of release
1.1 is 0.015 ps later at SS (314.189 against 314.175 ps) and 0.006 ps later
at FF, and hclk's 0.001 ps later at SS. The clock wiring is unchanged (the
frozen check), and the new wires add up to 0.015 fF of coupling to a few
clock nets near the register slave and spare_00, which the extraction
counts; the committed arrival files, at 0.1 ps, are equal. The
synthesized count is that of the reference netlist for the equivalence
check, resynthesized from the patched RTL; the synthesizer took 711 more
cells for it, of which the layout uses none. Equivalence with it and the
RTL check against the patched RTL passed, and the gate-level check ran every
sign-off bench run, with the new STATUS checks, on that netlist and on the
final netlist of release 1.1. The views rebuilt from this
layout equal the ones committed under ``views_rev1/``, and the abstract
equals release 1.0's ``views/gse.lef``. The recording wrote release 1.1's
figures into ``runs/signoff.csv`` under the name gse_rev1.

5 Own checks
============

``make own_checks_rev1`` passed in 69 s:

    PASS  spare_cells   544 cells in 32 clusters, 0.43% of 126261 cells, 2 used and connected, 478 unused with inputs tied and outputs open
    FAIL  spare_cells   1 used and connected, 478 unused ...; unlisted spare_00_inv_0 is connected (A on rev1_hrdata4_mux, Y drives rev1_hrdata4_mux_n)
    PASS  core_clk     arrival  298.1 ps                 298.1 ps
    FAIL  core_clk     arrival  298.1 ps                 298.2 ps
    Cells 56204: RVT 37324, LVT 15337, SLVT 3543 (6.3%, at most 28.0%)

The first FAIL is the floorplan check with spare_00_inv_0 left off the list
of used spares, and the second the arrival comparison on a copy of release
1.1's SS file 0.1 ps late; each target passes only because its check fails.
Both corners' arrival files equal release 1.0's value for value (core_clk
298.1 ps SS and 179.3 ps FF, hclk 72.6 and 43.9 ps, skew 62.9 and 42.8 ps
over 9,195 registers). Scan shift passed on all 17 chains of release 1.1's
netlist and failed on chain 5 alone with it cut. The bench's 17 runs and the
four-state reset check passed on the patched sources. The views check on
``views_rev1/`` passed, with the bus outputs' shortest clock-to-output down
from 237.8 to 224.9 ps at SS and from 125.2 to 117.3 ps at FF, and their
hold slack still 151.9 and 68.3 ps.

6 Not run
=========

The lane stage use, the accumulate loop and the clock report were not run on
release 1.1: the change touches no lane, bank or clock net, and the frozen
check shows their wiring unchanged. The antenna check has no rule in the kit,
as for release 1.0. The change's own timing uses the flow's constraints and
one extraction for both corners, so its figures above differ from
sign-off's by a few ps.
