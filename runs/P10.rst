.. ===========================================================================
.. P10.rst  Level gse4_fast: synthesis and trial through global route
.. ===========================================================================

====================================================================
Run P10, level gse4_fast: synthesis and trial to global route
====================================================================

Run P10 is the first run of level gse4_fast, release 2.1 under functional
constraints at a core clock period of 0.909 ns
(``constraints/gse4_fast_func.sdc``). Make writes the level's sources as
level gse4_lp's copy, and runs release 1.0's synthesis and layout rules on
it in ``build/gse4_fast/`` with the settings ``flow/levels/gse4_fast.tcl``,
which take release 2.1's outline, spare grid, chain plan and gated SRAM
branches. Eight threads throughout, on the content of commit 8233c49. The
path class tables come from ``make gse4_fast-path_classes`` (commit
d46b229), which times every endpoint's worst path at SS for setup and at
SS and FF for hold, and sorts it by the unit of its start and end.

1 Synthesis
===========

The level's settings give synthesis a setup uncertainty of 39 ps on the core
clock instead of 130 ps, under the same 1.10 late derate, so its internal
stage budget stays 909 - 39 = 870 ps before derate, as release 2.1's
1000 - 130. The port budgets keep the station's 450 and 500 ps. The
following table gives ``make gse4_fast-synth`` beside release 2.1's
synthesis, which the same commit rebuilt.

.. table:: Synthesized cells

   ==================================  ==============  ==============
   Figure                              gse4_fast       gse4_lp
   ==================================  ==============  ==============
   cells, macros included              87,914          85,972
   registers                           13,821          13,821
   clock gates                         554             554
   cell area with scan, um2            14,047.5        13,824.9
   LVT share of standard cells         34.0%           34.3%
   RVT share of standard cells         39.7%           40.2%
   SLVT share of standard cells        26.3%           25.5%
   starting utilization                53.75%          53.02%
   ==================================  ==============  ==============

The netlist is 222.6 um2 (1.6%) larger, not equal. Synthesis estimates
the clock tree and the port buffers as delays that do not shrink with the
period, so the same stage budget is tighter against its estimate: it
reported the clock missed by 26 ps at 0.909 ns, against 39 ps at 1.0 ns
with ideal clocks and a slack of 13 ps with the trees. The area stays
under the cap of 14,120 um2, and the floorplan's starting utilization of
53.75% stays within the floorplan check's 52% to 54%. No synthesis at a
tighter target was tried.

2 Closure steps
===============

Each step was judged at placement or global route by the path class
report. The baseline is release 2.1's own layout timed under the level's
constraints: its placement with ideal clocks, and its global route database
with its tree.

.. table:: Worst setup slack at SS by class, ps (failing endpoints)

   ==========================  ===============  ===============  ===============  ===============
   Class                       2.1 placed       gse4_fast        2.1 global       gse4_fast
                               at 0.909 ns      placed           route at         global route
                                                                 0.909 ns
   ==========================  ===============  ===============  ===============  ===============
   lane stages                 -233.5 (1,371)   -33.8 (33)       -72.5 (977)      +11.1
   transport                   -20.7 (8)        +51.7            -22.7 (1)        +41.5
   reduction                   -85.7 (108)      -8.2 (7)         -74.2 (99)       +27.0
   accumulate loops, banks     -52.4 (14)       +13.0            -3.2 (2)         +67.3
   SRAM pins                   +86.5            +142.9           +95.9            +206.0
   reset                       +195.6           +102.6           +192.0           +209.0
   particle ports              +4.1             +34.0            -67.4 (28)       +0.6
   grid ports                  -41.3 (107)      +22.5            -71.6 (218)      +4.4
   register slave ports        +534.8           +472.3           +498.2           +475.5
   TNS                         -53,984.8        -258.1           -34,548.9        0.0
   ==========================  ===============  ===============  ===============  ===============

Step 1, synthesis at release 2.1's stage budget, took the placed netlist
from -233.5 ps to -33.8 ps and from 1,608 failing endpoints to 40. Its
worst path is the same in both, the lane's energy sum from ``s7_energy``
into ``s8_energy``.

Step 2, placement's repair at the new period, runs in the clock tree stage
and again on global routes. The following table gives its work.

.. table:: Repair at 0.909 ns

   ========================  ================  ================
   Figure                    clock tree        global route
   ========================  ================  ================
   WNS before, ps            -52.9 (320)       -23.8 (16)
   WNS after, ps             +0.7              +1.5
   threshold-voltage swaps   24,867            9,943
   sized up, down            5,711, 1,985      2,255, 1,478
   buffers in, out           203, 113          168, 263
   registers cloned          0                 0
   pins swapped              61                24
   hold buffers              1,717             1,496
   ========================  ================  ================

The following table gives the worst setup path of each class on the
level's global route database. Slice N is ``g_slice[N]``, and the lane
and bank are that slice's.

.. table:: Worst setup path of each class at global route

   ==========================  ================================================================
   Class                       Worst path and its slack
   ==========================  ================================================================
   lane stages                 slice 2 lane ``s5_moment_copy[0][2][0]`` to
                               ``s6_moment_digit[0][2][24]``, +11.1 ps
   transport                   slice 2 ``particle_start`` to its lane's
                               ``s1_term_copy[2][17]``, +41.5 ps
   reduction                   ``u_reduce.held[1][0][13]`` to ``total_copy[1][38]``, +27.0 ps
   accumulate loops, banks     slice 1 bank 0 ``read_charge[9]`` to ``sum[31]``, +67.3 ps
   SRAM pins                   slice 0 bank 1 ``write_upper`` to the macro's ``wmask_in[58]``,
                               +206.0 ps
   reset                       ``u_core_reset.u_second`` to slice 3 bank 1 ``read_out``,
                               +209.0 ps
   particle ports              ``particle_valid`` to ``u_control.clear_waiting``, +0.6 ps
   grid ports                  ``grid_load_valid`` to ``u_grid_port.grid_wdata[187]``, +4.4 ps
   register slave ports        ``u_regs.phase_addr[2]`` to ``hrdata[0]``, +475.5 ps
   ==========================  ================================================================

The swaps include moves back to slower cells on paths that met. No clone
was made, so the cloning record gains no row. Every class met after step
2, the port paths included, whose first and last flops the repair kept at
the pins. Step 3, moving a register within the lane or the reduction unit,
was not needed, and the level has no timing patch.

3 Trial stages
==============

``make gse4_fast-global_route`` ran from synthesis to global route in
80 s.

.. table:: Trial stages (ps)

   ==================  ==========  ==========  ==========  ===========================================
   Stage               Setup SS    Hold SS     Hold FF     Note
   ==================  ==========  ==========  ==========  ===========================================
   detail placement    -33.8       n/a         n/a         ideal clocks, 55.5% after legalization
   clock tree          +0.3        +12.0       +5.8        after repair, 57.4%
   global route        +1.0        +14.4       +5.9        19 gcell edges over the adjusted capacity,
                                                           none short of tracks, 57.8%
   ==================  ==========  ==========  ==========  ===========================================

The following table gives hold by class on the global route database of
the level, at SS and at FF. No class fails.

.. table:: Worst hold slack by class at global route (ps)

   ==========================  ==========  ==========
   Class                       SS          FF
   ==========================  ==========  ==========
   lane stages                 +42.1       +11.3
   transport                   +29.3       +15.8
   reduction                   +56.0       +18.2
   accumulate loops, banks     +67.1       +26.4
   SRAM pins                   +77.6       +14.7
   reset                       +51.4       +16.2
   particle ports              +58.0       +21.9
   grid ports                  +61.6       +21.1
   register slave ports        +22.8       +11.6
   scan ports                  +33.4       +7.7
   scan shift                  +13.8       +7.0
   ==========================  ==========  ==========

The gated SRAM pins lead their bank flops by 15.5 to 25.3 ps at FF and
27.9 to 47.7 ps at SS at global route, and their clock gating checks keep
at least 471.6 ps of setup at SS and 130.7 ps of hold at FF
(``make gse4_fast-clock_report`` on the global route database).

With the whole setup miss recovered by step 2 and 19 congested gcell
edges, all with free tracks, the level went on to detailed routing
unchanged (run S9).
