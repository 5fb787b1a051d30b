.. ===========================================================================
.. P8.rst  Level gse4: first synthesis and trial through global route
.. ===========================================================================

==============================================================
Run P8, level gse4: first synthesis and trial to global route
==============================================================

Run P8 is the first run of level gse4, release 1.0's RTL at four lanes. Make
writes the level's sources as a copy of ``rtl/`` with the one-line patch
``gse4/lanes.patch`` (package default LANES = 4), and runs release 1.0's
synthesis and layout rules on the copy in ``build/gse4/``, with the level's
settings ``flow/levels/gse4.tcl``. The RTL is release 1.0's; nothing of it
was changed for this run. Eight threads throughout.

1 First synthesis
=================

``make gse4-synth`` took 34 s. ``make gse4-cell_share`` gives the shares
by unit: a gate joins the unit of the nearest register, clock gate or macro
that it feeds, so the shares are approximate. The following table gives the
figures beside release 1.0's synthesis and run P4's (four lanes on an
earlier RTL).

.. table:: Synthesized cells

   =====================================  ==============  ==============  ==========
   Figure                                 gse4 (P8)       release 1.0     P4
   =====================================  ==============  ==============  ==========
   cells, macros included                 85,827          49,490          86,667
   cell area with scan, um2               13,816.7        8,224.5         13,952
   registers                              13,821          9,336           n/a
   lanes, cells (area)                    80.3% (65.4%)   69.4% (50.2%)   n/a
   banks with their macros, cells (area)  7.4% (21.7%)    12.0% (32.8%)   n/a
   the rest, cells (area)                 12.3% (12.9%)   18.6% (17.0%)   n/a
   SLVT share of standard cells           26.9%           23.5%           n/a
   =====================================  ==============  ==============  ==========

Synthesis's own estimate of the layout (FLOW-040) missed the clock by 49 ps
with ideal clocks and met it by 15 ps with the trees counted, on a lane path
(``s4_weight_copy`` to ``s5_moment_copy`` in slice 3).

2 Outline
=========

From that synthesis, (13,816.7 + 2,248) / 0.53 = 30,311 um2. A 5:2
rectangle of that area, rounded to whole groups of eight rows and to whole
sites in each of the four slices, is a core of 275.184 x 110.160 um (51 row
groups, 408 rows; 1,274 sites, 68.796 um, a slice). The die, with the
2.16 um margin, is 279.504 x 114.480 um (31,998 um2). The floorplan gave a
starting utilization of 52.99% with 2,247.2 um2 of macros.

3 Trial through clock tree and global route
===========================================

``make gse4-global_route`` ran floorplan, scan swap, global placement,
stitching, detailed placement with the spare cells, the clock trees with
their repair, and global route with its repair, at SS and FF, with the scan
flops, clock gates, 5% OCV and the clock uncertainty in, in 2 min 20 s.

.. table:: Trial stages (ps)

   ==================  ==========  ==========  ==========  ===========================================
   Stage               Setup SS    Hold SS     Hold FF     Note
   ==================  ==========  ==========  ==========  ===========================================
   detailed placement  n/a         n/a         n/a         54.7% utilization, taps included
   clock tree          +5.5        +13.2       +5.6        56.3% utilization
   global route        +5.4        +12.6       +7.0        57%; 5 gcell edges over the adjusted
                                                           capacity, each with free tracks, none short
   ==================  ==========  ==========  ==========  ===========================================

Placed timing after the clock tree was within 0.1 ps of the global-route
figure, and both met. Each of the stage's two global routes (before and
after its repair) began with about 9,800 tracks of overflow on its first
routes, which its own rerouting passes brought down to 8 and then 5 gcell
edges over the adjusted capacity, each with free tracks.

``make gse4-transport_paths`` then timed the global-route database at SS with
propagated clocks on a fresh global route (3 gcell edges over the adjusted
capacity, none short), and gave the worst setup path of each class that the
budgets name. Arrivals count from the clock source, so they include the tree.

.. table:: Paths of the budgets at four lanes, global routes, SS (ps, um)

   ==========================================  ========  =======  =============
   Path                                        Arrival   Slack    dX, dY
   ==========================================  ========  =======  =============
   core reset to the bank registers            1,018.5   +240.8   161.6, 82.1
   core reset to the clock gate enables        923.6     +213.3   77.2, 4.3
   accumulate loops, worst of 8 (bank 7)       1,216.7   +67.6    1.5, 18.9
   accumulate loops, best of 8 (bank 1)        1,162.0   +122.5   1.4, 17.5
   loop selects, worst of 8 (bank 0)           771.5     +507.6   4.3, 10.5
   particle register to slice 3's copy         921.9     +317.1   196.9, 55.1
   lane 3 to the reduction unit                933.7     +322.6   119.1, 14.8
   bank 0 read data to the unload FIFO         739.6     +498.4   61.1, 61.8
   ==========================================  ========  =======  =============

* Core reset: the synchronizer's net, with the 33 buffers and inverters that
  repair put on it, reaches 240 gate loads and no register directly; every
  sink is the synchronous reset logic of a unit. It closes with placed
  buffering by 240.8 ps, so no slice gets a registered copy of the reset and
  the RTL stays release 1.0's. Run P4's -21.4 ps on this path came from an
  ideal-clock placement of an earlier RTL.
* Accumulate loop: at four lanes each bank's loop takes its select among
  the writes of ages 1 and 2 and the registered read (age 0 cannot meet a
  read at two banks a slice and stays tied off). Its worst path, from the
  read register through the select and the add to ``sum``, met by 67.6 ps
  (bank 7), against +89.7 ps on release 1.0's two-lane loops timed the same
  way. The select's decode into ``hit_copy`` has over 500 ps to spare.
* Transport: the particle register to slice 3's lane copy runs about 200 um
  east and met by 317.1 ps; lane 3 to the reduction unit 322.6 ps; bank 0's
  registered read data to the unload FIFO 498.4 ps.
* SLVT: 8.2% of the 94,582 standard cells at global route (LVT 29.5%, RVT
  62.4%), against the limit of 28%.

The same report on release 1.0's global-route database (``make
transport_paths``, main build) gave the reset +221.9 ps, loops +89.7 to
+223.1 ps, particle to slice 1 +439.3 ps, lane 1 to the reduction unit
+354.6 ps, bank 0 read data to the unload FIFO +377.4 ps, SLVT 6.3%.

The placement picture (``make gse4_images``):

.. image:: P8_placement.png

Four slices of equal width, each with its two macros flush north, bank 2k
mirrored on the west and bank 2k + 1 on the east, back to back with the next
slice; the port strip along the south edge under the 792 south pins; the
register slave's pins on the west edge.

4 Outcome
=========

The outline of section 2 is kept for the first full pass (run S6), which
started from this placement. Nothing in the RTL, constraints or flow
scripts was changed for four lanes besides the level's settings file.
