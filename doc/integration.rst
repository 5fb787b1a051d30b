.. ===========================================================================
.. integration.rst  Notes for integrating the gse block
.. ===========================================================================

==========================
Integrating the gse block
==========================

These notes go with the layouts of run S10, which laid out all five levels
again on the current main, from the RTL with the mended commit handshake
(commits a81321b and 5956019, section 5 of the interface description). The
views committed under ``views/`` and ``views_*/`` are those layouts' views.
Sections 1 to 8 give level ``gse``, release 1.0, section 9 what changes in
release 1.1, the metal-only change of that layout, and section 10 every
hand-off item again for level ``gse4``, release 2.0. Section 11 gives what
differs in level ``gse4_lp``, release 2.1, which is release 2.0 with its
SRAM clocks gated, and section 12 what differs in level ``gse4_fast``,
release 2.2, which is release 2.1 closed at a 0.909 ns core clock.

Run S10 signed off every level and ran the project's own checks and the
views check on each, and every figure of these notes is run S10's. On
levels ``gse4_lp`` and ``gse4_fast`` the ECO stage repairs the register
slave's input hold with 15 ps of margin for the views check (commit
aa15a2b, section 11.2). Both levels were routed again through that stage
before their sign-off, and their committed views are those of the repaired
layouts.

The tagged releases, v1.0 (commit 218d953) to v2.2 (commit ad52b75), predate
the mended handshake. Their layouts were measured in runs S5, V1, E1, S6, S7
and S9, and the release runs R1, R2, R4, R5 and R6 rebuilt them from fresh
clones of the tagged commits.

1 Views
=======

``make views`` builds every hand-off view of the final layout, from a clean
checkout, into ``build/views``. It runs synthesis and the whole layout flow
first where they have not run. ``make update_views`` copies the abstract,
the two timing models and the two clock arrival files into ``views/``, where
they are committed; each sign-off run rebuilds them and compares the
committed copies with the new ones (its rebuilt check), so a committed view
always belongs to the layout that the flow builds. The GDS, the netlist and
the parasitics are not committed.

.. table:: Hand-off views in build/views

   ====================  ============================================================  =========
   File                  How it is made                                                Committed
   ====================  ============================================================  =========
   gse.gds               the final DEF streamed by KLayout with the kit's cell          no
                         layouts merged in; the SRAM cells are empty
   gse.lef               abstract written from the routed database (final step),       views/
                         every occupied layer obstructed over the whole block, then
                         only the obstructions on M1 to M7 kept
   gse.v                 final netlist with scan flops, chains and spare cells, from    no
                         the routed database (final step), without fill and tap cells
   gse_ss.lib            timing model at SS (0.63 V, 100 C), from the routed            views/
                         database and its extracted parasitics, in a session with
                         the SS libraries only, under the functional constraints
                         without ``set_driving_cell`` followed by
                         ``constraints/gse_model.sdc``
   gse_ff.lib            the same at FF (0.77 V, 0 C), in a session of its own          views/
   gse_ss_arrival.txt    the mean clock arrival at the registers and their skew,       views/
   gse_ff_arrival.txt    for each clock, written in the session of each model
   gse_ss.spef           parasitics extracted from the final DEF; ASAP7 has one set    no
   gse_ff.spef           of extraction rules, so the two files are the same
   gse_func.sdc          functional and scan shift constraints as the final layout     no
   gse_shift.sdc         resolves them (the port delays' reference pins named), at SS
   ====================  ============================================================  =========

The models are written from constraints without the driving cell, so the
clock port's driver is not counted into every arc; the top's own driver and
wire to the block's pins add to the arcs as for any cell. The additions in
``constraints/gse_model.sdc`` leave ``scan_en`` free, timed against both
clocks, and time each reset pin as a plain input of its domain, so that every
input that reaches a register has a setup and a hold arc.

``make check_views`` reads the committed abstract and both models as one
instance of a small top, in one timer session with both corners, as
integration reads them. It fails on a signal pin off its side or layer, a
supply pin off M8 and M9, a routing layer from M1 to M7 not obstructed over
the whole block, a connected port without its arcs in either model, or a port
budget that is not met, and it prints each port group's arcs and budget
slack (section 4). ``make check_views_broken`` runs it on two damaged copies,
an FF model without the arcs of ``particle_valid`` and an abstract with
``hsel`` on M3, and passes only if each fails on its own item. Both run in
CI, on the committed views, and after each sign-off run, on the rebuilt ones.

2 Pins
======

The abstract is 227.448 by 92.880 um. Every signal pin is a single
rectangle on the block's edge, and the views check of run S10 found all
913 on their side and layer:

.. table:: Signal pins

   ======  =====  ===========  ==============  ======================================
   Edge    Pins   Layers       Least pitch     Span from the south-west corner
   ======  =====  ===========  ==============  ======================================
   south   792    M5 and M7    0.220 um        x = 5.148 to 222.288 um
   west    121    M4 and M6    0.348 um        y = 5.148 to 52.140 um
   ======  =====  ===========  ==============  ======================================

On each edge, neighbouring pins alternate between the two layers. A pin on M5
is 0.024 by 0.084 um, on M7 0.032 by 0.070 um, on M4 0.084 by 0.024 um and on
M6 0.070 by 0.032 um, the longer side into the block.

The south edge holds the station's ports in the station's order from the
west, each bus least significant bit first (at the west): ``particle_valid``,
``particle_ready``, ``particle_data`` (x = 5.7 to 40.6 um), ``result_valid``,
``result_ready``, ``result_data`` (41.4 to 80.7 um), ``grid_load_valid``,
``grid_load_ready``, ``grid_load_data`` (81.5 to 151.4 um),
``grid_unload_valid``, ``grid_unload_ready`` and ``grid_unload_data`` (152.3
to 222.3 um). Within a bus the pitch is 0.220 to 0.324 um.

The west edge holds, from the north down, ``hsel``, ``haddr``, ``htrans``,
``hwrite``, ``hsize``, ``hwdata`` (y = 46.2 to 34.1 um), ``hready``,
``hreadyout``, ``hresp``, ``hrdata`` (32.6 to 20.4 um), ``hclk``,
``core_clk``, ``hresetn``, ``core_rst_n``, ``scan_en``, ``scan_in`` (18.1 to
11.8 um) and ``scan_out`` (11.4 to 5.1 um), each bus least significant bit
first (at the north).

The supply pins ``VDD`` and ``VSS`` are the block's straps on M8 and M9,
1.6 um wide at a 10.8 um pitch, across the whole block. The abstract
obstructs M1 to M7 over the whole block, so a top routes nothing through it
below M8; on M8 and M9 the block holds only its supply pins. The abstract
carries no antenna figures (section 8).

3 Clocks and resets
===================

``core_clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous and need no
phase relation. Each has a tree of its own inside the block. The insertion
delay is the mean clock arrival at the block's registers, midway between
early and late, which is also what the port budgets count from (section 4).

.. table:: Clock insertion delay and skew (ps)

   ==========================================================  ======  ======
   Figure                                                      SS      FF
   ==========================================================  ======  ======
   core_clk mean arrival, from a BUFx4 driving the pin (S10)   323.7   194.2
   core_clk mean arrival, from the pin (S10, arrival files)    305.9   185.7
   core_clk spread of the port registers about the mean (S10)    9.1    11.5
   core_clk spread of all 9,203 registers, latest less          61.8    42.0
   earliest (S10, arrival files)
   hclk mean arrival, from a BUFx4 driving the pin (S10)         84.3    49.1
   hclk mean arrival, from the pin (S10, arrival files)          72.7    43.9
   hclk spread of the port registers about the mean (S10)         0.8     3.5
   hclk spread of all 149 registers (S10, arrival files)          1.3     4.3
   ==========================================================  ======  ======

Sign-off's clock skew figure for run S10 was 21.1 ps, and its clock slew at
most 22.1 ps at TT. The SRAM clock pins lead their bank flops by design
(the specification, section 8.1), by 16 to 28 ps at FF and 40 to 67 ps at
SS in the clock report of run S10, and are left out of the figures above.
The timing models give the clock tree's longest and shortest paths as
clock-tree-path arcs on each clock pin.

Both resets are asynchronous and active low. Each reaches only the
asynchronous clear and set of a two-flop reset synchronizer in its own
domain, which releases the domain on its own clock. A reset of either domain
alone is allowed at any time, and its outcome is given in the interface
description, section 5. The timing models carry setup and hold arcs on the
reset pins, which stand for recovery and removal at the synchronizer's
flops; since the synchronizer retimes the release, the top need not meet
them, and sign-off times the pins with one period as their bound.

The AHB-Lite master must drive IDLE while ``hresetn`` is low. An access whose
address phase ends while the block's synchronized bus reset still lasts is
held, with ``hreadyout`` low, and performed once that reset ends. A station
must raise ``particle_valid`` without waiting for ``particle_ready``. An
unload is requested by software, with CTRL.UNLOAD, and ``grid_unload_ready``
is backpressure only. After a core reset both grid ports stay closed until a
commit is applied, and the station must then start any transfer again at
beat 0. The interface description's sections 3 and 5 give these rules.

4 Port budgets
==============

The specification gives each port group a budget outside the block, counted
from the mean clock arrival at the block's registers: the station's or the
fabric's flop launches an input that many picoseconds before the block
needs it, and has that long to take an output. The station's flops must
therefore be clocked at the block's insertion delay after the block's clock
pin (``gse_ss_arrival.txt`` and ``gse_ff_arrival.txt``: 305.9 ps at SS and
185.7 ps at FF for ``core_clk``, from the pin), for example from the same
level of the top's tree as the block's registers. A station clocked at the
block's clock pin instead gives up that much of the output budget and gains
it on the input side, and must check its hold the other way round.

.. table:: Port budgets outside the block

   =================================  ========  ============================
   Ports                              Clock     Outside, inputs and outputs
   =================================  ========  ============================
   particle and result                core_clk  450 ps of 1.0 ns
   grid load and unload               core_clk  500 ps of 1.0 ns
   AHB-Lite register slave            hclk      1.0 ns of 2.0 ns
   scan chains 0 to 15, functional    core_clk  100 ps (the block's own)
   scan chain 16, functional          hclk      100 ps (the block's own)
   =================================  ========  ============================

In run S10 the views check read both models and gave the following figures.
Setup and hold are the model's requirements at the input pins, from the
block's clock pin; clock-to-output is the model's longest and shortest delay
to the output pins at the specification's load (4 fF, 8 fF on the bus).
Budget slack is what is left when the station launches and captures at the
mean arrival, taken 5% early or late as the block's own flops are, with a
BUFx4 driving every input and the clock, and the specification's clock
uncertainty. This is close to how sign-off times the ports, not the same:
sign-off counts from one register's arrival near the mean, so its port
slacks differ by a few picoseconds.

.. table:: Model arcs and port budget slack, run S10 (ps)

   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   Group       Corner   Setup    Hold     Output     Output     Input      Input      Output     Output
                                          longest    shortest   setup      hold       setup      hold
                                                                slack      slack      slack      slack
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   particle    SS       104.1    227.1    636.2      465.7      102.8      43.9       157.4      152.2
   particle    FF       44.8     154.3    367.0      259.0      283.6      9.3        322.0      62.9
   grid        SS       62.4     240.0    634.0      421.5      94.9       31.3       109.5      108.0
   grid        FF       19.0     154.7    377.6      239.5      259.3      8.8        261.4      43.4
   bus         SS       360.9    34.9     477.6      258.6      507.5      18.1       518.2      186.1
   bus         FF       158.9    20.6     243.8      130.7      737.3      9.3        732.0      82.0
   scan 0-15   SS       -57.9    235.6    523.0      407.0      615.1      35.2       620.6      93.4
   scan 0-15   FF       -71.5    148.1    293.9      241.9      750.2      15.2       745.1      45.9
   scan 16     SS       21.0     26.6     240.3      225.3      1747.4     26.4       1655.1     152.8
   scan 16     FF       1.4      26.9     122.2      115.8      1794.9     3.1        1753.4     67.1
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========

Among the functional ports the input hold slacks are the smallest: the
register slave's 18.1 ps at SS, and at FF 8.8 ps on the grid ports and
9.3 ps on the particle ports and the register slave. The fabric and the
station must therefore not launch their inputs earlier than the block's
mean arrival of their clock. The smallest of all is chain 16's
``scan_in`` hold in functional mode, 3.1 ps at FF, against the block's own
100 ps budget for an idle scan port. ``scan_en`` has arcs against both
clocks (setup 585.1 ps and hold 222.7 ps against ``core_clk`` at SS), and
is held static in each mode. The inputs with no connection inside, which
carry no arc, are the reserved ``particle_data[127:112]``, ``hwdata[31:24]``
and ``htrans[0]`` (the slave treats SEQ as NONSEQ); ``hrdata[31:24]`` are
tied low.

5 Power
=======

Run S10 estimated 108.6 mW on the sign-off workload at 1.0 GHz, at TT with
its extracted parasitics. Of that, 92.1 mW is in the eight SRAMs: the
sign-off command adds the specification's 6 mW for each SRAM to the SRAM's
own Liberty power (about 5.5 mW on this workload). The block's cells draw
16.5 mW. With each SRAM at the specification's 6 mW, the total is
16.5 + 8 x 6 = 64.5 mW, against the 108.6 mW that sign-off gives.

The static drop in run S10 was 1.18% on VDD and 1.14% on VSS, with ideal
supplies on the block's 20 VDD and 21 VSS M9 pins, and with the SRAMs at the
sign-off figure above, so it errs high. The top-level grid's own drop to
those pins is left to the top: it must stay within the rest of the
specification's 3%, 1.8%. Both power and drop rest on the SRAM's
typical-only view and are estimates.

6 Test
======

Scan has 16 chains on ``core_clk`` and one on ``hclk``, all mux-scan flops
that drive QN, so each stage inverts. ``scan_in[n]`` feeds chain n and
``scan_out[n]`` ends it. Chains 0 to 15 hold 574 or 575 flops and chain 16
holds 147 (run S10); a chain of odd length returns its input inverted.
``scan_en`` high selects shift in every scan flop and opens every clock gate
through its test enable; it is static in each mode, low in functional mode
and high for all of shift mode, which runs both clocks at 100 MHz
(``gse_shift.sdc``, 2 ns outside budget on each side of the scan ports). The
four reset synchronizer flops and the spare flops are not scanned. In run S10
a scan shift simulation of the final netlist, with both resets released,
pushed 1,214 random bits through all 17 chains at once and read every one
back at ``scan_out``, inverted where a chain's length is odd.

7 Spare cells
=============

The block carries 544 spare cells (1.0% of the 55,879 cells placed in run
S10) for later metal-only fixes, in 32 clusters on a grid of eight by four
across the core, so that every point of the core outside the SRAMs lies
within 20 um of a cluster. Clusters whose grid point meets an SRAM move
sideways, clear of its halo. Each cluster holds two INVx2, two BUFx2, two
NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and
XOR2x1, two DFFHQNx1 flops and two TIELOx1 cells, all RVT. Every input is
tied low through the cluster's tie cells and every output is open. Instances
are named ``spare_NN_KIND_N``, where NN is the cluster (0 to 31, west to east
and then south to north), and their tie nets ``spare_NN_low_N``. The spare
flops are off the scan chains and their clocks are tied low, so a fix that
uses one must connect its clock to a branch of the core clock tree. The
floorplan check lists the clusters and their reach, 19.1 um at most in run
S10.

8 Limits of the views
=====================

- The SRAM has a typical view only. Every corner takes it with a 10% derate
  (late 1.10, early 0.90), so all timing through the SRAMs, inside the block
  and in the models, is an estimate.
- The SRAM cells in the GDS are empty: the kit ships no layout for
  ``fakeregfile_128x64``, and integration fills them from the SRAM's own
  layout. Sign-off's DRC and LVS take the SRAM as a black box, its pins
  compared.
- The two SPEF files are the same, since the kit has one set of extraction
  rules; the corners differ in their libraries only.
- The models time functional mode, with ``scan_en`` free. Shift mode is
  timed on the netlist with ``gse_shift.sdc``; no shift model is written.
- The model writer leaves out exceptions given with a -through or -to list.
  The block's only such exceptions are the bounds between its two clocks,
  inside the block, which no port arc crosses.
- The reset pins' arcs stand for recovery and removal at the reset
  synchronizers and need not be met (section 3).
- The models carry no power or noise figures, and the abstract no antenna
  figures, so nets that the top brings to the block's pins are checked for
  antennas at the top only.
- The port budget slacks of the views check take the station's clock at the
  mean arrival, 5% early or late, which sign-off approaches with one
  register's arrival; they differ by a few picoseconds (section 4).

9 Release 1.1
=============

Release 1.1 is a metal-only change of release 1.0 (section 10 of the
specification). STATUS gains the read-only field REVISION in bits 7:4,
which reads 1, where release 1.0 reads 0 in those bits. Software reads
STATUS and takes REVISION to tell the two apart; no offset, error response
or wait state changes. The base layers, pins, outline and clock tree are
release 1.0's, and the change uses three spare cells of cluster spare_00
(spare_00_nand2_0, spare_00_inv_0 and spare_00_oai21_0), so the cells that
a later fix can take there are one fewer NAND2, one fewer inverter and no
OAI21.

The following table gives what changes in each view. Release 1.1's views
come from ``make rev1_views`` into ``build/rev1/views``, and ``make
update_views_rev1`` commits them under ``views_rev1/``, apart from release
1.0's under ``views/``.

.. table:: Views of release 1.1

   ===================  ===============================================================
   View                 Change from release 1.0
   ===================  ===============================================================
   gse.lef              none; equal to release 1.0's byte for byte
   gse.gds              the wiring of nine nets around spare_00 and the read
                        multiplexer; every other shape unchanged
   gse.v                the three spares connected, three new nets
                        (rev1_hrdata4_mux, rev1_hrdata4_mux_n and
                        rev1_status_decode), net2973 driven by the OAI21
   gse_ss.lib,          the arcs of ``hrdata[4]``, which now give the bus outputs'
   gse_ff.lib           longest and shortest clock-to-output: 495.3 and 253.5 ps
                        at SS (from 477.6 and 258.6), 251.0 and 128.0 ps at FF
                        (from 243.8 and 130.7), since the multiplexer's path
                        now runs through spare_00 and the OAI21 offers a
                        faster path from the address flops
   gse_*_arrival.txt    none; equal to release 1.0's value for value
   gse_*.spef           the touched nets and the coupling of their neighbours
   gse_func.sdc,        none
   gse_shift.sdc
   ===================  ===============================================================

The views check on the committed release 1.1 views (``make
check_views_rev1``, run S10) passes with the bus group's smallest budget
slack still the input hold of 18.1 ps at SS and 9.3 ps at FF, as in release
1.0. The bus outputs' setup slack falls to 500.5 ps at SS and 724.7 ps at FF
(release 1.0: 518.2 and 732.0 ps), and their hold slack to 181.0 and
79.3 ps (186.1 and 82.0 ps). A top balanced to release 1.0's clock
arrivals needs no change for release 1.1, since the arrival files are equal
(core_clk 305.9 ps SS and 185.7 ps FF, hclk 72.7 ps and 43.9 ps). The
clock wiring is release 1.0's. Only the new wires' coupling to nearby
clock wires moves sign-off's mean core_clk arrival, from a BUFx4 driving
the pin, by 0.13 ps at SS and 0.08 ps at FF in run S10.

10 Level gse4 (release 2.0)
===========================

Level ``gse4`` is the block built at four lanes (section 11 of the
specification): one particle each 16 cycles and an interpolate latency of
34 cycles, against 32 and 50 at two lanes. Both levels carry the module
name ``gse`` and the same port list, the 17 scan chains included, so a chip
takes one level's library or the other's, never both. The sections below
give each hand-off item of sections 1 to 8 for the level. Its figures come
from run S10, which laid out the frozen four-lane floorplan again and
signed it off, and from the own checks and the views check of that run.

10.1 Views
----------

``make gse4-views`` builds the same set of views as section 1 lists into
``build/gse4/views``, and ``make gse4-update_views`` commits the abstract,
both models and the arrival files under ``views_gse4/``. Each sign-off run
of the level rebuilds them and compares them with the committed copies.
``make gse4-check_views`` reads them as one instance of a small top, as
``make check_views`` does for release 1.0, and ``make
gse4-check_views_broken`` shows it failing on the two damaged copies.

.. table:: Views of level gse4 against release 1.0

   ===================  ===============================================================
   View                 Change from release 1.0
   ===================  ===============================================================
   gse.lef              a 279.504 x 114.480 um outline; the same pins on the same
                        edges, layers and order, spread along the longer edges
   gse.gds, gse.v,      the four-lane layout
   gse_*.spef
   gse_ss.lib,          the four-lane layout's arcs (section 10.4)
   gse_ff.lib
   gse_*_arrival.txt    the four-lane clock trees' arrivals (section 10.3)
   gse_func.sdc,        none
   gse_shift.sdc
   ===================  ===============================================================

10.2 Pins
---------

The abstract is 279.504 by 114.480 um. The views check of run S10 found all
913 signal pins on their side and layer, each a single rectangle of the
sizes that section 2 gives, neighbours alternating between the two layers of
their edge.

.. table:: Signal pins of level gse4

   ======  =====  ===========  ==============  ======================================
   Edge    Pins   Layers       Least pitch     Span from the south-west corner
   ======  =====  ===========  ==============  ======================================
   south   792    M5 and M7    0.292 um        x = 5.148 to 274.320 um
   west    121    M4 and M6    0.524 um        y = 5.148 to 73.740 um
   ======  =====  ===========  ==============  ======================================

The south edge holds the station's ports in release 1.0's order from the
west, each bus least significant bit first (at the west), at these spans:

.. table:: South edge of level gse4

   ======================================================  =================
   Ports                                                   x (um)
   ======================================================  =================
   ``particle_valid``, ``particle_ready``                  5.1 and 5.5
   ``particle_data``                                       5.8 to 49.0
   ``result_valid``, ``result_ready``                      49.4 and 49.7
   ``result_data``                                         50.1 to 98.8
   ``grid_load_valid``, ``grid_load_ready``                99.1 and 99.4
   ``grid_load_data``                                      99.8 to 186.6
   ``grid_unload_valid``, ``grid_unload_ready``            186.9 and 187.2
   ``grid_unload_data``                                    187.5 to 274.3
   ======================================================  =================

The west edge holds, from the north down and each bus least significant bit
first (at the north), ``hsel`` (y = 73.7 um), ``haddr``, ``htrans``,
``hwrite``, ``hsize``, ``hwdata`` (65.2 to 47.4 um), ``hready``,
``hreadyout``, ``hresp``, ``hrdata`` (45.1 to 27.5 um), ``hclk``,
``core_clk``, ``hresetn``, ``core_rst_n``, ``scan_en`` (26.9 to 24.6 um),
``scan_in`` (24.0 to 14.9 um) and ``scan_out`` (14.3 to 5.1 um).

The supply pins are the block's straps, 1.6 um wide at a 10.8 um pitch from
9.76 um: 25 VDD and 26 VSS straps on M9, running north to south, and 10 of
each on M8, running east to west. As in release 1.0 the abstract obstructs
M1 to M7 over the whole block and holds only supply pins on M8 and M9.

10.3 Clocks and resets
----------------------

The clocks and resets are release 1.0's (section 3): the same frequencies,
no phase relation, a tree of each clock inside the block, and both resets
asynchronous into a two-flop synchronizer in their own domain. The clock
figures of the four-lane trees follow.

.. table:: Clock insertion delay and skew of level gse4 (ps)

   ==========================================================  ======  ======
   Figure                                                      SS      FF
   ==========================================================  ======  ======
   core_clk mean arrival, from a BUFx4 driving the pin (S10)   331.4   198.8
   core_clk mean arrival, from the pin (S10, arrival files)    319.1   192.0
   core_clk spread of all 13,688 registers, latest less         57.3    41.3
   earliest (S10, arrival files)
   hclk mean arrival, from a BUFx4 driving the pin (S10)        103.5    60.7
   hclk mean arrival, from the pin (S10, arrival files)          89.3    54.5
   hclk spread of all 149 registers (S10, arrival files)          3.2     6.0
   ==========================================================  ======  ======

Sign-off's clock skew figure for run S10 was 26.8 ps, its port skew 11.3 ps
and its clock slew at most 25.0 ps at TT. The SRAM clock pins lead their
bank flops by 41.5 to 60.1 ps at SS and 16.4 to 24.8 ps at FF (the clock
report of run S10), and are left out of the figures above. A top balanced
to release 1.0's arrivals must be balanced again for ``gse4``: its core_clk
arrival is 13.2 ps later at SS and 6.3 ps later at FF, and hclk's 16.6 ps
and 10.6 ps later.

10.4 Port budgets
-----------------

The port budgets are the specification's, as section 4 gives them, counted
from the mean arrival of section 10.3. In run S10 the views check read both
models of ``views_gse4/`` and gave the following arcs and budget slacks,
taken as section 4 describes.

.. table:: Model arcs and port budget slack of level gse4, run S10 (ps)

   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   Group       Corner   Setup    Hold     Output     Output     Input      Input      Output     Output
                                          longest    shortest   setup      hold       setup      hold
                                                                slack      slack      slack      slack
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   particle    SS       125.8    218.9    680.4      451.2      61.4       69.8       131.5      117.6
   particle    FF       46.5     146.4    388.2      255.1      273.3      25.1       309.0      49.9
   grid        SS       49.7     222.7    653.2      441.1      87.4       67.2       108.7      107.5
   grid        FF       -3.3     145.4    400.6      250.2      272.7      26.5       246.7      45.0
   bus         SS       341.1    48.0     499.5      285.3      512.2      17.2       509.8      197.7
   bus         FF       163.8    30.9     247.1      150.1      722.5      7.8        737.7      91.3
   scan 0-15   SS       -85.3    231.8    568.0      439.2      623.1      57.4       593.9      105.6
   scan 0-15   FF       -79.0    157.3    311.3      257.0      749.0      14.2       736.0      51.8
   scan 16     SS       12.5     37.8     233.3      218.5      1740.6     28.7       1675.7     130.9
   scan 16     FF       -3.1     34.3     116.7      111.9      1789.2     5.0        1768.0     53.0
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========

Among the functional ports the register slave's input hold slack is the
smallest, 17.2 ps at SS and 7.8 ps at FF, a little less than release 1.0's
18.1 and 9.3 ps. The smallest of all is chain 16's ``scan_in`` hold in
functional mode, 5.0 ps at FF, against the block's own 100 ps budget for an
idle scan port (3.1 ps in release 1.0). ``scan_en`` has arcs against both
clocks (setup 658.1 ps and hold 153.5 ps against ``core_clk`` at SS), and
is held static in each mode. The unconnected inputs and the tied outputs are
release 1.0's (section 4).

10.5 Power
----------

Run S10 estimated 121.0 mW on the sign-off workload, the bench's
``workload`` run (4,798.5 ns, 580.8 nJ), at 1.0 GHz and TT with extracted
parasitics. As for release 1.0, the sign-off command counts each SRAM at
the specification's 6 mW plus its own Liberty power, which gives 92.2 mW
for the eight SRAMs. The block's cells draw 28.8 mW, of which the clock
trees take 6.7 mW and leakage 1.1 mW. With each SRAM at the
specification's 6 mW, the total is 28.8 + 8 x 6 = 76.8 mW.

The static drop in run S10 was 1.03% on VDD and 1.22% on VSS (7.2 mV and
8.5 mV), with ideal supplies on the block's 25 VDD and 26 VSS M9 pins and the
SRAMs at the sign-off figure above, so it errs high. The top's own grid
must keep its drop to those pins within the rest of the specification's
3%, 1.78%. Power and drop rest on the SRAM's typical-only view and are
estimates.

10.6 Test
---------

Scan has release 1.0's 17 chains and ports: chains 0 to 15 on
``core_clk``, chain 16 on ``hclk``, ``scan_in[n]`` feeding chain n and
``scan_out[n]`` ending it, every stage inverting. At four lanes chains 0
to 15 hold 854 or 855 flops (chains 0 and 8 hold 854) and chain 16 holds
147, 13,825 scan flops in all (run S10). A load therefore takes 855
shifts, 8.55 us at the 100 MHz of shift mode, against 5.75 us at two
lanes. ``scan_en`` and shift mode are release 1.0's. In run S10 a scan
shift simulation of the final netlist pushed 1,774 random bits through all
17 chains at once and compared every bit that left them (919 or 920 on each
core chain, 1,627 on chain 16), with no mismatch.

10.7 Spare cells
----------------

The level carries 850 spare cells in 50 clusters, on a grid of ten by five
across the core, so that every point of the core outside the SRAMs lies
within 20 um of a cluster (19.5 um at most in run S10). The clusters stand
about 27.5 um apart from east to west and 22 um from south to north, the
first at (13.0, 13.2) um and the last at (260.4, 101.3) um, and move
sideways clear of an SRAM's halo where their grid point meets one. Each
holds release 1.0's 17 cells: two INVx2, two BUFx2, two NAND2x1, two
NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1 and XOR2x1, two
DFFHQNx1 flops and two TIELOx1 cells, all RVT, every input tied low and
every output open. Instances are named ``spare_NN_KIND_N``, where NN is the
cluster (00 to 49, west to east and then south to north), and their tie
nets ``spare_NN_low_N``. As in release 1.0, the spare flops are off the
scan chains with their clocks tied low. The floorplan check of run S10 found
all 850 in place, none used.

10.8 Limits of the views
------------------------

Every limit of section 8 holds for ``gse4`` as written there: the SRAM's
typical-only view under a 10% derate, the empty SRAM cells in the GDS, the
equal SPEF files, models of functional mode only, the model writer's
omission of the clock-to-clock bounds, the reset arcs as recovery and
removal, no power, noise or antenna figures, and the few picoseconds
between the views check's budget slacks and sign-off's. In addition, no
metal-only change has yet been made on ``gse4``, so its spare list above
is the level's start, and its sign-off figures come from one full pass of
the layout.

11 Level gse4_lp (release 2.1)
==============================

Level ``gse4_lp`` is release 2.0 with each SRAM clock pin behind a clock
gate of its own (section 12 of the specification). Its ports, pins,
outline, function, latency and throughput are release 2.0's, so a chip
takes it in place of release 2.0 with the views below. Its figures come
from run S10, which laid the level out again, repaired the register slave's
input hold in the ECO stage (section 11.2), signed the layout off and ran
the project's own checks and the views check on it.

11.1 What differs from release 2.0
----------------------------------

The following table gives each hand-off item that changes.

.. table:: Level gse4_lp against release 2.0

   ========================  ==================================================================
   Item                      Change from release 2.0
   ========================  ==================================================================
   SRAM clocks               ``rclk`` and ``wclk`` of each macro come from an ICGx1 clock gate
                             enabled by the bank's registered read or write enable, with
                             ``scan_en`` as test enable, through a BUFx12f driver beside the
                             macro (16 gates, 16 drivers, 20 BUFx2 ahead of the gates)
   layout                    placed and routed afresh on release 2.0's floorplan: 97,805
                             standard cells against 93,884, the 609 hold buffers of the
                             ECO stage included
   gse.gds, gse.v,           the new layout
   gse_*.spef
   gse_ss.lib, gse_ff.lib    the new layout's arcs, committed under ``views_gse4_lp/``
   gse_*_arrival.txt         the new trees' arrivals (table below)
   power                     87.0 mW on the workload run against 121.0 mW (section 11.3)
   ========================  ==================================================================

The clock trees are built anew, so a top balanced to release 2.0 must be
balanced again. The following table gives the arrival files' figures of
both levels.

.. table:: Clock arrival at the registers from the pin, arrival files (ps)

   =================================================  =======  =======  =========  =========
   Figure                                             2.0 SS   2.0 FF   2.1 SS     2.1 FF
   =================================================  =======  =======  =========  =========
   core_clk mean arrival                              319.1    192.0    312.8      187.0
   core_clk spread of all 13,688 registers            57.3     41.3     58.7       42.4
   hclk mean arrival                                  89.3     54.5     71.9       43.8
   hclk spread of all 149 registers                   3.2      6.0      6.3        2.2
   =================================================  =======  =======  =========  =========

Sign-off's clock skew figure for run S10 was 22.8 ps, its port skew
14.5 ps and its clock slew at most 25.6 ps at TT. The SRAM clock pins lead
their bank flops by 17.1 to 25.0 ps at FF and 29.9 to 50.8 ps at SS (the
clock report of run S10), and their rising edges take at most 27.1 ps at
SS. They are left out of the figures above.

11.2 What stays
---------------

The abstract's pins are release 2.0's: ``make gse4_lp_lef_pins`` compares
name, direction, use, layer and shape of every pin of the two abstracts,
and in run S10 found all 915 pins and 984 shapes equal, with the same size
of 279.504 x 114.480 um. The supply straps and the obstructions are release
2.0's, as section 10.2 gives them.

The port budgets are the specification's, as section 4 gives them. The
views check reads the register slave's input hold through the timing model
about 10 ps tighter than the layout flow's own timing does, so the ECO
stage of this level repairs those inputs for a fabric that launches 15 ps
before the mean ``hclk`` arrival. Once started, the repair works on every
endpoint below the flow's hold margin, and in run S10 it added 609 hold
buffers and resized 97 cells across the block. The views check then read
both models of ``views_gse4_lp/`` and gave the following arcs and budget
slacks, taken as section 4 describes.

.. table:: Model arcs and port budget slack of level gse4_lp, run S10 (ps)

   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   Group       Corner   Setup    Hold     Output     Output     Input      Input      Output     Output
                                          longest    shortest   setup      hold       setup      hold
                                                                slack      slack      slack      slack
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   particle    SS       126.6    223.8    665.7      443.2      70.5       55.8       137.0      119.5
   particle    FF       50.3     142.3    398.9      248.1      275.7      23.3       292.4      49.5
   grid        SS       88.4     213.1    658.3      428.5      58.1       67.0       94.4       104.8
   grid        FF       20.8     140.9    394.3      240.4      255.0      24.7       246.9      42.0
   bus         SS       386.1    13.7     437.6      253.6      485.9      35.6       555.3      183.7
   bus         FF       182.7    7.1      230.0      133.0      714.8      22.0       744.8      85.2
   scan 0-15   SS       -63.6    220.9    632.5      430.8      611.1      57.5       520.2      107.1
   scan 0-15   FF       -61.4    142.3    330.6      245.3      737.9      23.3       710.6      46.6
   scan 16     SS       37.5     11.1     209.3      192.5      1733.6     39.4       1683.6     122.7
   scan 16     FF       9.7      19.4     105.7      100.2      1787.3     9.7        1769.1     52.3
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========

Among the functional ports the register slave's input hold slack is
still the smallest, 35.6 ps at SS and 22.0 ps at FF (release 2.0: 17.2
and 7.8 ps). The smallest of all is chain 16's ``scan_in`` hold in
functional mode, 9.7 ps at FF (release 2.0: 5.0 ps).

The test items are release 2.0's (section 10.6): 17 chains, chains 0 to
15 of 854 or 855 flops (chains 0 and 8 hold 854) and chain 16 of 147,
13,825 scan flops in all, so a load takes 8.55 us at 100 MHz. In shift
mode ``scan_en`` opens the SRAM gates, and the scan shift simulation of
run S10 compared every bit that left the 17 chains of the final netlist
with no mismatch.

The spare list is release 2.0's (section 10.7): the same 850 cells of the
same kinds in the same 50 clusters on the same grid, with the same names
``spare_NN_KIND_N`` and tie nets ``spare_NN_low_N``, none used. Placement
legalized each cell afresh, within 3.8 um of its place in release 2.0,
and every core point lies within 19.6 um of a cluster. The limits of
section 10.8 hold as written there.

11.3 Power
----------

Run S10 estimated 87.0 mW on the sign-off workload, the bench's
``workload`` run (4,798.5 ns, 417.4 nJ), at 1.0 GHz and TT with extracted
parasitics, the same run, corner and extraction as release 2.0's
121.0 mW. As for the earlier releases, the sign-off command counts each
SRAM at the specification's 6 mW plus its own Liberty power, which gives
57.8 mW for the eight: 48 mW added and 9.8 mW of their own, against
44.2 mW in release 2.0. The cells draw 29.2 mW, of which the clock trees
take 6.8 mW and leakage 1.1 mW. With each SRAM at the specification's
6 mW, the total is 29.2 + 8 x 6 = 77.2 mW.

Each macro's own power follows its clock edges, which the gates pass only
when it reads or writes: 1,229 to 1,279 read edges and 629 to 690 write
edges on the workload run, against 4,798 of each in release 2.0. A
workload that reads or writes more often draws more, up to release 2.0's
figure for a macro that acts in every cycle.

The static drop in run S10 was 0.74% on VDD and 0.89% on VSS (5.2 mV and
6.2 mV), with ideal supplies on the block's M9 pins, so the top's own grid
must keep its drop to those pins within 2.11% of the specification's 3%.
Power and drop rest on the SRAM's typical-only view and are estimates.

12 Level gse4_fast (release 2.2)
================================

Level ``gse4_fast`` is release 2.1 closed at a core clock period of
0.909 ns (section 13 of the specification). Its ports, pins, outline,
function, latency and throughput are release 2.1's, so a chip takes it in
place of release 2.1, at 1.0 GHz or at 1.1 GHz, with the views below. Its
figures come from run S10, which laid the level out again, repaired the
register slave's input hold in the ECO stage as for release 2.1, signed
the layout off and ran the project's own checks and the views check on it.

12.1 What differs from release 2.1
----------------------------------

The following table gives each hand-off item that changes.

.. table:: Level gse4_fast against release 2.1

   ========================  ==================================================================
   Item                      Change from release 2.1
   ========================  ==================================================================
   core clock                signed off at 0.909 ns (``constraints/gse4_fast_func.sdc``);
                             the fabric clock, scan shift and every port budget are unchanged
   layout                    placed and routed afresh on release 2.1's floorplan: 95,686
                             standard cells against 97,805, the 712 hold buffers of the
                             ECO stage included
   Vt mix                    53.6% RVT, 36.1% LVT and 10.3% SLVT cells, against 67.7%,
                             27.2% and 5.1%
   gse.gds, gse.v,           the new layout
   gse_*.spef
   gse_ss.lib, gse_ff.lib    the new layout's arcs at 0.909 ns, committed under
                             ``views_gse4_fast/``
   gse_*_arrival.txt         the new trees' arrivals (table below)
   power                     90.8 mW on the workload run at 0.909 ns (section 12.3)
   ========================  ==================================================================

The timing models carry the block's arcs, which do not depend on the
period, and the period at which they were made. A top that runs the level
at 1.0 GHz uses the same views with more slack. The clock trees are built
anew, so a top balanced to release 2.1 must be balanced again. The
following table gives the arrival files' figures of both levels.

.. table:: Clock arrival at the registers from the pin, arrival files (ps)

   =================================================  =======  =======  =========  =========
   Figure                                             2.1 SS   2.1 FF   2.2 SS     2.2 FF
   =================================================  =======  =======  =========  =========
   core_clk mean arrival                              312.8    187.0    302.9      180.3
   hclk mean arrival                                  71.9     43.8     71.6       43.4
   =================================================  =======  =======  =========  =========

Sign-off's clock skew figure for run S10 was 23.4 ps, its port skew
11.6 ps and its clock slew at most 27.0 ps at TT. The SRAM clock pins lead
their bank flops by 16.9 to 22.1 ps at FF and 34.3 to 45.2 ps at SS (the
clock report of run S10), and their rising edges take at most 27.5 ps at
SS.

The port budgets are the specification's, and the station's 450 and 500 ps
do not shrink with the period. The ECO stage repairs the register slave's
inputs for a fabric that launches 15 ps early, as for release 2.1
(section 11.2), and in run S10 it added 712 hold buffers and resized 92
cells across the block. The views check then read both models of
``views_gse4_fast/`` at 0.909 ns and gave the following arcs and budget
slacks, taken as section 4 describes.

.. table:: Model arcs and port budget slack of level gse4_fast, run S10 (ps)

   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   Group       Corner   Setup    Hold     Output     Output     Input      Input      Output     Output
                                          longest    shortest   setup      hold       setup      hold
                                                                slack      slack      slack      slack
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========
   particle    SS       76.4     211.7    590.9      428.3      38.4       63.7       115.3      111.0
   particle    FF       40.3     141.1    356.2      241.1      201.4      19.7       239.2      47.9
   grid        SS       23.6     214.4    603.0      416.2      38.7       60.0       53.3       99.3
   grid        FF       0.2      136.6    361.9      239.4      190.5      24.0       183.5      46.2
   bus         SS       355.3    12.8     460.8      274.8      517.1      36.5       531.7      205.5
   bus         FF       172.2    9.5      236.0      140.6      726.1      19.0       738.3      93.2
   scan 0-15   SS       -76.7    210.8    671.1      405.5      539.5      63.7       385.1      88.6
   scan 0-15   FF       -71.3    132.2    342.9      233.4      662.3      28.5       602.5      40.2
   scan 16     SS       34.6     13.6     225.8      211.0      1736.9     36.4       1666.6     141.7
   scan 16     FF       8.0      20.5     110.7      105.8      1789.6     8.1        1763.6     58.4
   ==========  =======  =======  =======  =========  =========  =========  =========  =========  =========

The particle and grid ports keep 38.4 to 115.3 ps of setup budget slack
at SS, against 58.1 to 137.0 ps in release 2.1. Among the functional ports
the register slave's input hold slack is the smallest, 36.5 ps at SS and
19.0 ps at FF (release 2.1: 35.6 and 22.0 ps). The smallest of all is
chain 16's ``scan_in`` hold in functional mode, 8.1 ps at FF (release 2.1:
9.7 ps).

12.2 What stays
---------------

The abstract's pins are release 2.1's: ``make gse4_fast_lef_pins`` compares
name, direction, use, layer and shape of every pin of the two abstracts,
and in run S10 found all 915 pins and 984 shapes equal, with the same size
of 279.504 x 114.480 um. The supply straps and the obstructions are release
2.0's, as section 10.2 gives them.

The cycle behaviour at every port is release 2.1's: the same RTL, an
interpolate latency of 34 cycles with no spread, and one particle each 16
cycles, which sign-off's bench figures gave at 0.909 ns. The test items are
release 2.0's (section 10.6): 17 chains of 854 or 855 flops (chains 0 and
8 hold 854) and 147, 13,825 scan flops in all, and the scan shift
simulation of run S10 compared every bit that left them with no mismatch.
The spare list is release 2.0's (section 10.7): the same 850 cells of the
same kinds in the same 50 clusters with the same names, none used, every
core point within 19.6 um of a cluster.

12.3 Power
----------

Run S10 estimated 90.8 mW on the sign-off workload, the bench's
``workload`` run at 0.909 ns (4,377.6 ns, 397.6 nJ), at TT with extracted
parasitics. Sign-off counts each SRAM at the specification's 6 mW plus its
own Liberty power, 58.5 mW for the eight (10.5 mW of their own). The cells
draw 32.3 mW, of which the clock trees take 7.2 mW and leakage 1.2 mW. With
each SRAM at the specification's 6 mW, the total is 32.3 + 8 x 6 =
80.3 mW. The 48 mW that sign-off adds for the SRAMs does not scale with the
clock, and the rest rose from 39.0 to 42.8 mW.

The static drop in run S10 was 0.66% on VDD and 0.56% on VSS (4.6 mV and
3.9 mV), with ideal supplies on the block's M9 pins. Power and drop rest on
the SRAM's typical-only view and are estimates.
