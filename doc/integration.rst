.. ===========================================================================
.. integration.rst  Notes for integrating the gse block
.. ===========================================================================

==========================
Integrating the gse block
==========================

1 Views
=======

``make final`` writes the hand-off views of the block into ``build/final``,
as listed in the following table. None of them is committed, because each
is rebuilt from the checkout.

.. table:: Hand-off views

   ====================  ==========================================================
   File                  Content
   ====================  ==========================================================
   gse.gds               layout, merged with the kit's cells; the SRAM cells are
                         empty and are filled by integration
   gse.def               final placed and routed database
   gse.lef               abstract, with the supply pins on M8 and M9
   gse.v                 final netlist, with scan
   gse_ss.lib            timing model at SS, 0.63 V, 100 C
   gse_ff.lib            timing model at FF, 0.77 V, 25 C
   gse_ss.spef           parasitics (ASAP7 has one set of extraction rules, so
   gse_ff.spef           both files are the same)
   gse_func.sdc          functional constraints
   gse_shift.sdc         scan shift constraints
   ====================  ==========================================================

Each timing model was written in a session of its own, from constraints
without ``set_driving_cell``, so the clock port's driver is not counted into
its arcs. The models leave out the exceptions that name inner pins.

2 Clocks and resets
===================

``core_clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous and need no
phase relation. Both resets are asynchronous, active low, and each is
synchronized inside the block. A reset of either domain alone is allowed at
any time, and its outcome is given in the interface description, section 5.
The AHB-Lite master must drive IDLE while ``hresetn`` is low. An access whose
address phase ends while the block's synchronized bus reset still lasts is
held, with ``hreadyout`` low, and performed once that reset ends.
In run S5 the core clock's insertion delay was 314 ps at SS and 187 ps at
FF, with 23 ps of skew, and the register clock's 84 ps at SS and 49 ps at
FF.

3 Ports
=======

The particle, result and grid ports sit on the south edge in the station's
order from the west, on M5 and M7. Their budgets count from the mean clock
arrival at the block's port registers, as the table below gives. The
station's flops must therefore take the block's insertion delay into
account, or be clocked from the same tree level.

.. table:: Port budgets outside the block

   =================================  ========================
   Ports                              Outside, input and output
   =================================  ========================
   particle and result                450 ps
   grid load and unload               500 ps
   AHB-Lite register slave (hclk)     1.0 ns of 2.0 ns
   =================================  ========================

A station must raise ``particle_valid`` without waiting for
``particle_ready``. An unload is requested by software, with CTRL.UNLOAD,
and ``grid_unload_ready`` is backpressure only. After a core reset both grid
ports stay closed until a commit is applied, and the station must then start
any transfer again at beat 0. The interface description's sections 3 and 5
give these rules.

4 Power
=======

The supply pins are straps on M8 and M9 across the whole block, 1.6 um wide
at a 10.8 um pitch. Run S5 estimated 108.4 mW on the workload at 1.0 GHz at
TT. Of that, 92.1 mW is in the eight SRAMs, each taken at its Liberty's
5.5 mW with the 6 mW that the specification gives added, so the block's
cells draw 16.3 mW and the total at 6 mW for each SRAM is 64.3 mW. The
static drop was 1.18% on VDD and on VSS, with ideal supplies along the block's M9 pins,
so a top-level grid must keep its own drop to the block's pins within the
rest of the 3% budget. Both figures rest on the SRAM's typical-only view and
are estimates.

5 Test
======

Scan has 16 chains on ``core_clk`` and one on ``hclk``, all mux-scan flops
that drive QN, so each stage inverts. ``scan_en`` high opens every clock
gate. The four reset synchronizer flops are not scanned. Chains 0 to 15 hold
574 or 575 flops and chain 16 holds 147. In run S5 a scan shift simulation
of the final netlist pushed 1,214 random bits through all 17 chains at once
and read every one back at ``scan_out``, inverted where a chain's length is
odd, with ``scan_en`` high as ``gse_shift.sdc`` holds it and both resets
released.

6 Spare cells
=============

The block carries 544 spare cells (1.0% of the 56,204 cells placed in run
S5) for later
metal-only fixes, in 32 clusters on a grid of eight by four across the
core, so that every point of the core outside the SRAMs lies within 20 um
of a cluster. Clusters whose grid point meets an SRAM move sideways, clear
of its halo. Each cluster holds two INVx2, two BUFx2, two NAND2x1, two
NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and XOR2x1, two
DFFHQNx1 flops and two TIELOx1 cells, all RVT. Every input is tied low
through the cluster's tie cells and every output is open. Instances are
named ``spare_NN_KIND_N``, where NN is the cluster (0 to 31, west to east
and then south to north), and their tie nets ``spare_NN_low_N``. The spare
flops are off the scan chains and their clocks are tied low, so a fix that
uses one must connect its clock to a branch of the core clock tree. The
floorplan check lists the clusters and their reach, 19.1 um at most in run
S5.
