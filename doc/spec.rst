.. ===========================================================================
.. spec.rst  Maglichen-GSE block specification
.. ===========================================================================

===========================================
Maglichen-GSE charge spread engine, ``gse``
===========================================

1 Design
========

Maglichen-GSE spreads particle charges onto a local grid and interpolates grid
potentials back to particles, as the Gaussian-split Ewald step of the
molecular dynamics node. It is hardened as one flat block, ``gse``, in ASAP7.
It runs on a 1.0 GHz core clock (``core_clk``) and carries an AHB-Lite
register slave on a 500 MHz fabric clock (``hclk``). The two clocks are
asynchronous.

A particle arrives on the particle port as a 128-bit record. The engine walks
the 4x4x4 grid points around it as eight 2x2x2 sub-cubes. ``LANES`` parallel
lanes each take one point per cycle, so a particle takes 64/``LANES`` cycles.
Each lane computes the point's squared distance, masks it against the cutoff
and the grid, and turns it into a Gaussian weight with a 64-segment table of
exp(-t). In spread mode the lane adds charge times weight into the point's
word of the grid. In interpolate mode it reads the point's potential, and the
engine returns the energy and the three gradient sums in a 144-bit result
record.

The local grid has 8 x 8 x 16 points (x, y, z). It is held in eight
``fakeregfile_128x64`` SRAMs (banks), interleaved by coordinate parity. Each
point has a 32-bit charge accumulator and a 32-bit potential. Two 256-bit
grid ports load potentials and unload charges, eight points per beat.

``LANES`` is a parameter of ``gse_pkg``, which the define ``GSE_LANES`` can
set for simulation. Only 2, 4 and 8 are legal, because 64/``LANES`` must be
a whole number of cycles and each lane must serve the same number of banks.
The block is built with ``LANES`` = 2 (section 9), and the figures in this
document are for that value unless a table or section 11 or 12 names another.
Level ``gse4`` builds the same RTL with ``LANES`` = 4 (section 11), and level
``gse4_lp`` gates its SRAM clock pins as well (section 12).

The RTL was frozen at commit 694716e and reopened twice. The second review
of the plan changed the RTL up to commit be37ecf. The RTL was then reopened
once more, at commit e501da8, only so that ``GSE_LANES`` could set the lane
count and the bench could run the forwarding at four and eight lanes. That
change leaves the two-lane netlist identical byte for byte, so the outline
(section 7) and every sign-off figure of the frozen netlist stand. The RTL
is frozen at commit e501da8.

2 Number formats
================

All arithmetic is on integers. A shift written ``>>>`` is arithmetic and
rounds toward minus infinity, ``>>`` is logical. No intermediate result
overflows at the widths given in the following table.

.. table:: Fields and intermediate values

   ===========  =======  ===========  ==========================================
   Name         Bits     Signed       Meaning
   ===========  =======  ===========  ==========================================
   x, y, z      24       no           particle coordinate, 16 fractional bits
   q            24       yes          particle charge
   tag          16       no           particle tag, returned in the result
   origin       8        no           grid origin per axis, whole grid units
   P            24       no           local position, 16 fractional bits
   B            8        no           stencil base per axis, whole units
   f            16       no           fraction of the local position
   g            8        no           grid point per axis, whole units
   d            19       yes          point minus particle, 16 fractional bits
   r2           20       no           squared distance, 16 fractional bits
   t            24       no           scaled squared distance, 16 fractional bits
   w            16       no           weight, 1.0 = 65,536
   addend       32       yes          spread addend
   phi          32       yes          point potential
   S_e          38       yes          energy sum over the stencil
   S_x, S_y,    40       yes          gradient sums over the stencil
   S_z
   ===========  =======  ===========  ==========================================

3 Function
==========

3.1 Local position and stencil
------------------------------

For each axis a of x, y and z, the local position is
P_a = (coordinate_a - origin_a * 65,536) mod 2^24, the whole part is
I_a = P_a >> 16, and the fraction is f_a = P_a mod 65,536 (the low 16 bits
of P_a). The stencil base is B_a = (I_a - 1) mod 256.

Sub-cube s (0 to 7) has the axis bits s_x = s[0], s_y = s[1] and
s_z = s[2]. Bank b (0 to 7) has the axis bits b_x = b[0], b_y = b[1] and
b_z = b[2]. The point of sub-cube s held in bank b has, per axis, the offset
k_a = 2 * s_a + (b_a XOR B_a[0]) and the coordinate
g_a = (B_a + k_a) mod 256. Its parity is b_a, so it is always stored in
bank b. The 64 points of a particle are distinct, and each bank holds eight
of them.

A point is in the grid when g_x <= 7, g_y <= 7 and g_z <= 15. Its word
address in bank b is {g_z[3:1], g_y[2:1], g_x[2:1]} (7 bits).

The whole coordinate spans 256 grid units, so every axis is periodic with a
period of 256 points. A particle at z = 255.5 with origin 0 has
B_z = 254, and its stencil reaches the local points 0 and 1 across the face.
On an axis whose periodic box is shorter than 256 points the coordinate does
not wrap at the box's face, so the sender must supply the periodic image of
a particle near that face (the particle shifted by the box length) as a
particle of its own.

3.2 Distance, cutoff and mask
-----------------------------

The offset of a point from the particle is
d_a = (k_a - 1) * 65,536 - f_a, in the range -131,071 to 131,072. The
squared distance is

   r2 = ((d_x * d_x) >> 16) + ((d_y * d_y) >> 16) + ((d_z * d_z) >> 16)

A point is beyond the cutoff when r2 >= CUTOFF, with CUTOFF read from its
register (section 6 of the interface description). A point is masked when it
is beyond the cutoff or outside the grid. A masked point has weight 0 and
writes no bank, and a point outside the grid reads none. In interpolate mode
the read is issued before the cutoff test has finished, so a point in the
grid beyond the cutoff reads its word and the lane discards it.

Note that with the cutoff at exactly two spacings (0x40000) a particle on a
grid point sees a symmetric stencil, because the point at distance 2 on the
far side is masked by ``>=``.

3.3 Weight
----------

The scaled distance is t = (SCALE * r2) >> 12, with SCALE an unsigned 4.12
value. The table covers t from 0 to 8.0 in 64 segments of 1/8. When
t >= 8.0 (t >= 524,288) the weight is 0. Otherwise the segment is
i = t[18:13] and the fraction within it is u = t[12:0].

The table holds E[i] = floor(65,536 * exp(-i / 8) + 0.5) for i = 0 to 64,
and the slope D[i] = E[i] - E[i + 1] for i = 0 to 63. E[0] is 65,536 and
E[64] is 22. The weight is

   w_raw = (E[i] * 8192 - D[i] * u + 4096) >> 13

   w = min(w_raw, 65,535)

which is the linear interpolation rounded half up to 16 unsigned bits. The
weight saturates at 65,535 because exp(0) rounds to 65,536. The weight of a
masked point is 0. The table constants in ``gse_exp_table`` are written by
``model/gen_exp_table.py``.

3.4 Spread mode
---------------

Every point that is not masked adds

   addend = (q * w) >>> 8

to the charge accumulator of its word, modulo 2^32. The product is 40 bits
signed, and the addend fits 32 bits (its least value is -2,147,450,880).
Because addition modulo 2^32 is associative and commutative, the grid does
not depend on the order of particles or points. Spread mode produces no
result record.

3.5 Interpolate mode
--------------------

Every point that is not masked reads phi, the potential half of its word.
Each point contributes

   e = (w * phi) >>> 16

   a_x = (d_x * w) >>> 16, and likewise a_y and a_z

   c_x = (a_x * phi) >>> 16, and likewise c_y and c_z

A masked point contributes 0 to each sum. The sums over the 64 points are
S_e = sum of e, and S_x, S_y, S_z = sums of c_x, c_y, c_z. They are exact at
the widths of section 2, so the order of summation is free. The result
record holds

   energy = sat32((q * S_e) >>> 16)

   gradient_a = sat32((q * S_a) >>> 16)

where sat32 clamps to the range -2^31 to 2^31 - 1. Interpolate mode writes
no bank. The gradient is the weighted first moment of the potential. The
factor -2 * SCALE and the grid spacing that turn it into a force are applied
by software.

3.6 Grid transfers and clear
----------------------------

Beat n (0 to 127) of a grid transfer carries word address n of every bank,
bank b in bits 32b + 31 to 32b, so one beat is one aligned 2x2x2 cube and
128 beats are the whole grid. A load writes the potential half of each word
(bits 63:32 of the SRAM word). An unload reads the charge half (bits 31:0).
A clear writes zero to the charge half of all 1,024 words, one word of each
bank per cycle, in 128 cycles. Every SRAM write is masked to one half, so the
other half is kept. A load is started by the station, while an unload and a
clear are requested by a commit (section 4.1).

4 Operations and their order
============================

4.1 Configuration and commit
----------------------------

The configuration (mode, cutoff, scale and origin) is programmed in the
register domain and handed to the core by a commit, which is a write of CTRL
with its COMMIT bit or its UNLOAD bit set. A commit may also request a clear,
and a commit made with UNLOAD requests one grid unload. The register domain
copies the configuration and the two requests into snapshot registers at the
commit, and they hold still until the core acknowledges it, so the core
never captures a partial configuration.

A pending commit stops a new particle and a new grid load from starting. An
unload and a clear that an applied commit requested still run first. A
particle or grid load may still start up to three ``hclk`` periods and three
``core_clk`` periods after the ``hclk`` edge that ends a commit write, and
it is then served before the commit is applied. A transfer that has started
runs to its 128th beat. The core applies the commit once no particle,
transfer or clear is in flight. Applying
takes the snapshot into the core's configuration registers and starts the
clear, if one was requested without an unload.

An unload requested by the commit starts in the first cycle after the apply
in which the engine is idle and the beats of any earlier unload have left
the unload FIFO. Until it starts it is served ahead of every other request,
and particles, loads and commits wait. A clear requested together with the
unload starts once the unload's last bank read has completed, so the
unloaded beats carry the charges from before the clear.

4.2 Exclusive operations
------------------------

Spread, interpolate, grid load, grid unload and clear use the banks and are
mutually exclusive. An operation holds the banks from its first beat, point
or word until its last bank read or write has completed. Beats of an unload
that wait in its FIFO do not hold the banks. When several requests meet in
an idle cycle they are served in the following order: an unload requested by
an applied commit, then the clear requested with it, a commit, a grid load,
and a particle.

A particle is taken only when it has been offered for a cycle in which no
grid load and no commit was waiting, so a grid load offered in the same
cycle as a particle is served first. A grid load that waits stops new
particles as a pending commit does.

A particle is accepted only when it can start at a fixed offset, so the
particle port has no queue ahead of the sequencer and the interpolate
latency is fixed. Particles in one mode stream back to back, one each
64/``LANES`` cycles. In interpolate mode a particle is accepted only if the
result FIFO has a free entry for it, counting results still in the
pipeline, so the pipeline never stalls. Results return in particle order.

Consecutive particles in spread mode may add to the same word within a few
cycles. Each bank forwards the writes still in flight into its accumulate
loop, so every addend counts exactly once.

4.3 Latency and throughput
--------------------------

The following table gives the interpolate latency, counted from the clock
edge at which the particle is accepted to the first edge at which its
result is valid, without backpressure.

.. table:: Interpolate latency at two lanes

   ==========================================  ========
   Part                                        Cycles
   ==========================================  ========
   before the first point issues (a)           2
   point issue, 64/LANES                       32
   after the last point issues (b)             16
   total, required at most 24 + 64/LANES = 56  50
   ==========================================  ========

The total is the value that the testbench measures for every particle, and
it does not depend on the data. Section 6 gives the stages behind a and b.

The sustained throughput is one particle each 64/``LANES`` cycles in either
mode, while the result port takes every result.

5 Clocks, resets and modes
==========================

Each reset pin drives a two-flop reset synchronizer in its own domain, built
from flops with an asynchronous set, so its output is asserted at once and
released after two edges of that domain's clock. These synchronizers are not
scanned. All other flops take a synchronous reset from the synchronizer's
output, because the ASAP7 scan flops have no asynchronous reset. Every ready
and valid output is gated by the synchronizer's output, so it is low from
the cycle in which the reset is asserted. The synchronized reset is also
ORed into the functional enable of every clock gate, so flops behind a
closed gate still see their reset.

The following table gives what a reset of one domain alone does.

.. table:: Reset of one domain

   =============  ===============================================  =========================================
   Reset          Core domain                                      Register domain
   =============  ===============================================  =========================================
   core_rst_n     Pipeline, pointers, FIFOs and the applied        Registers are kept. STATUS shows the core
                  configuration return to reset. Particles,        in reset. A pending commit stays pending
                  results and beats in flight are dropped, and     and is applied after the core leaves
                  so are an unload and a clear that wait. SRAM     reset.
                  contents are kept but must be cleared or
                  reloaded. The particle port and both grid ports
                  stay closed until a commit has been applied,
                  and STATUS shows the core as not configured.
   hresetn        Keeps running with its applied configuration.    Registers return to their defaults. A
                                                                   commit in flight is applied whole or not
                                                                   at all. An access taken before the
                                                                   synchronized reset ends is held and then
                                                                   performed.
   =============  ===============================================  =========================================

The commit reaches the core as a request level, which holds until the
register domain retires the commit, and returns as an acknowledge, which the
core raises when it applies the commit and holds until the request falls.
Each passes a two-flop synchronizer. A core reset clears the acknowledge and
undoes the apply, so the register domain retires the commit only while its
synchronized copy of the core reset is low. A commit that is still pending
when STATUS shows the core in reset is therefore applied again once the core
leaves reset, with its unload and clear. A commit that the register domain
retired before STATUS showed the reset is undone by it, as every applied
configuration is.

The core takes no request in the first eight ``core_clk`` edges after its
synchronized reset ends. A reset too short for STATUS to show can follow an
apply whose acknowledge the register domain still takes, and the retired
commit's request then falls up to about 4.2 ns after the reset began. Taken
before it falls, that request would apply the retired commit again and
capture a snapshot that the next commit write may be changing. Eight edges
are at least 7.3 ns at 0.909 ns, after the two edges of the reset
synchronizer.

The block has two modes. In ``func`` both clocks run at their rated
frequency and ``scan_en`` is low. In ``shift`` both clock ports run at
100 MHz and ``scan_en`` is high. Every flop except the reset synchronizers is
a mux-scan flop. Scan chains do not cross clock domains.

6 Pipeline
==========

6.1 Particle path
-----------------

The particle register takes the record at the accepting edge. In the next
cycle the local position, the stencil base and the fractions are formed and
registered, and the start pulse goes to every slice and to the reduction
unit. Each lane loads its own copy of the particle fields, the scale and
the cutoff at the start pulse (stage 0), so the wires from the port strip to
the slices carry no logic. The sequencer of each slice issues one point per
cycle from the cycle after the start pulse, sub-cube by sub-cube, and in
phase p its lane serves bank k * (8 / ``LANES``) + p.

6.2 Lane stages
---------------

A lane stage is a register-to-register path that starts and ends inside the
lane. The stages are cut by slow-corner estimates, so that every stage's
worst path lies between 700 and about 880 ps after placement. The following
table lists them.

.. table:: Lane stages

   =====  ==============================================================
   Stage  Work
   =====  ==============================================================
   0      copy of the particle fields, scale and cutoff
   1      offsets, fraction squares, word address, in-grid test, scale
          recoded into radix-4 digits, interpolate read request
   2      squared distance, cutoff compare, scale products in four parts
   3      sum of the scale parts, segment and fraction, table look-up
   4      weight, rounded and saturated, offsets recoded into digits
   5      moments d * w, potential registered, factor recoded into
          digits, spread read request
   6      products of the weight and the moments with the potential or
          the charge, as byte products
   7      sums of the byte products, the spread addend to the bank
   8      accumulation of the energy and gradient sums over the particle
   =====  ==============================================================

6.3 Banks
---------

Each bank registers its read data before the accumulate loop. The loop is
the sum register, a one-hot select among the three writes still in flight
and the read register, and the 32-bit adder back into the sum register, all
beside the macro. The select flags are registered a cycle ahead, so the loop
holds only the select and the add. A write that lands at the edge that
samples a read of the same word returns an unknown word from the macro, and
the oldest forwarding source covers exactly that case. A lane reaches each
of its banks once every 8 / ``LANES`` cycles at the most, and a write of age
k can meet a read only where that spacing is at most k + 1. At two lanes the
spacing is four cycles, so no write in flight meets a read, the unused ages
are tied off and the loop takes the read register alone. In interpolate
mode the potential is registered in the bank and again in the lane.

6.4 Reduction and result
------------------------

The lanes deliver their four sums once per particle at a fixed offset from
its start. The reduction unit holds them in a shift line for each lane, adds
the lanes one channel per cycle, multiplies by the charge in two parts,
shifts, saturates and writes the result FIFO. The particle's charge and tag
wait in a two-entry queue. The result FIFO has 24 / (64 / ``LANES``) + 3
entries, three at two lanes, and a particle is accepted in interpolate mode
only while the FIFO entries and the results in flight leave one free.

7 Floorplan
===========

The outline was fixed with the RTL at its freeze, so a later synthesis
cannot move the abstract. The frozen netlist, with every flop counted as its
scan twin, gives 8,224.5 um2 of cells, and the eight macros 2,247.2 um2. At
the starting utilization of 53% that is 19,758 um2. A 5:2 rectangle of that
area, rounded to whole groups of eight rows (2.16 um) and to whole sites in
each of the four macro columns, is a core of 223.128 x 88.560 um (328 rows,
1,033 sites a column, 2.52 to 1). With the 2.16 um margin the die is
227.448 x 92.880 um (21,126 um2). The frozen netlist fills 52.99% of that
core. The floorplan takes both sizes as fixed figures, and the floorplan
check fails when the netlist's starting utilization leaves the band of 52%
to 54%.

The core is cut west to east into four columns, one for each pair of banks.
Bank 2c sits at the west side of column c, mirrored (MY), and bank 2c + 1 at
its east side (R0), so both pin edges face the column's middle and
neighbouring columns meet back to back. The macros are flush with the north
core edge with a 2 um halo. Slice k owns the columns that hold its banks,
two at two lanes, and its logic is placed in that part of the core below and
between its macros. Each bank's logic, with its accumulate loop, is held in
a strip 10 um wide beside its macro's pin edge, from 8 um below the macro to
the north core edge, so that the loop closes next to the pins. A strip about 15 um tall along the south edge holds the
port registers, the control, the reduction unit, the result FIFO and the
grid port, in the order of the pins above them.

Spare cells for later metal-only fixes are added after placement repair,
in 32 clusters on a grid of eight by four (27.9 x 22.1 um), so that every
point of the core outside the macros has a cluster within 20 um. A cluster
whose grid point meets a macro or its halo moves sideways to the nearer
side of it. The following table gives the contents of each cluster.

.. table:: Contents of one spare cluster

   ===================  =====  ==========================================
   Cell                 Count  Use
   ===================  =====  ==========================================
   INVx2                2      inversion, small buffering
   BUFx2                2      buffering, hold delay
   NAND2x1, NOR2x1      2, 2   general logic
   AOI21x1, OAI21x1     1, 1   and-or logic
   AOI22x1, OAI22x1     1, 1   two-way select
   XOR2x1               1      parity and compare
   DFFHQNx1             2      a state bit or a retiming stage
   TIELOx1              2      ties for the 32 inputs, 16 each
   ===================  =====  ==========================================

All cells are RVT and are named ``spare_NN_KIND_N`` after their cluster.
Every input is tied low through the cluster's tie cells and every output is
open. The gates and tie cells are marked don't-touch, so repair neither
removes nor resizes them. The flops are not, because the clock tree builder
stops on a don't-touch flop; no repair step removes a flop. The spare flops
sit off the scan chains with their clocks tied low. In run S5 the 544
cells were 1.0% of 56,204 placed cells, and every point of the core lay
within 19.1 um of a cluster.

The particle, result and grid pins sit on the south edge in the station's
order from the west (particle in, result out, grid load, grid unload), each
bus least significant bit first, alternating between M5 and M7. The register
slave, clocks, resets and scan pins sit on the west edge, alternating
between M4 and M6. Signals are routed on M2 to M7, clocks on M4 to M7. The
rails are M1 and M2 followpins. Straps run on M5 and M6 at a 5.4 um pitch
and on M7, M8 and M9 at a 10.8 um pitch, and the block's supply pins are the
M8 and M9 straps. Each SRAM has a grid of its own over its M4 supply
stripes, M5 straps 0.216 um wide at a 1.44 um pitch and two M7 pairs, tied
to the core's M6 and M8, because the 6 mW of an SRAM crowds into the few
core straps that cross it.

8 Clocks, scan and clock gating
===============================

Both SRAM clock pins take ``core_clk``. Every flop except the four reset
synchronizer flops is a mux-scan flop (SDFH), swapped in after the floorplan
and stitched by placement after global placement into 16 core chains and one
register-domain chain. ASAP7's SDFH drives only QN, so each stage of a chain
inverts. The four reset synchronizer flops stay out of the chains, because
no ASAP7 scan flop has an asynchronous set or reset, and because a shift
must never move a reset. Coarse clock gates (``gse_clock_gate``) gate each
lane, each bank's loop, the grid paths, the reduction unit and the
configuration and FIFO storage, and synthesis infers the fine gates. Every
clock gate's test enable is ``scan_en``, and its functional enable includes
the synchronized reset.

8.1 SRAM clock branches
-----------------------

The SRAM clock pins (``rclk``, ``wclk``) are left off the core clock tree
while it is built, because the tree builder would give the macros a tree of
their own, clocked well ahead of their bank flops. Each macro is then tied
to the ungated branch that passes closest to its pins, through a BUFx12f
driver beside the macro and one or two BUFx2 buffers ahead of it. Buffers are
added until the pins lead the mean early arrival of their bank flops at FF
by about 20 ps, because hold into the macro binds there. From the same tap the
bank flops are reached through the bank's clock gate (ICGx1) and two or
three levels of tree buffers.

The lead is the difference between two branches that are mostly cell delay,
so it grows with the cell delay from FF to SS. On the routed layout of run
S4 it is
17 to 27 ps at FF (early arrival) and 41 to 67 ps at SS (late arrival). The
following table splits the branches behind the tap of bank 1 in slice 0 for
one of its flops. Delays include the 5% derate, early at FF and late at SS.

.. table:: Clock branches of bank 1 in slice 0 (ps)

   ======================================  =====  ======  =====
   Part of the branch                      FF     SS      Ratio
   ======================================  =====  ======  =====
   SRAM, BUFx2 and BUFx12f cells           38.0   85.7    2.26
   SRAM, wires                             15.0   17.9    1.19
   Flop, clock gate and three buffers      67.2   151.0   2.25
   Flop, wires                             12.8   15.9    1.24
   Lead of the SRAM pins                   27.0   63.3    2.34
   ======================================  =====  ======  =====

The cells of both branches scale alike. The RVT BUFx2 (2.20) scales less
than the RVT clock gate (2.51) and more than the LVT BUFx8 (2.03 to 2.08).
The flop branch has 29 ps more cell delay at FF, and this becomes 65 ps at
SS. Wire delay, which hardly changes between corners, is about the same on
both sides and does not offset it. A lead that stays at 20 ps at both
corners would need cells on the SRAM branch that slow down about 2.9 times
from FF to SS, against 2.25 for those of the tree.

The following table gives the worst slack of the paths into the macros
(address, data, mask and enable pins) and out of them (read data to the
bank's read registers) on the routed layout of run S4, each corner timed alone with
its extracted parasitics. The columns for a 20 ps lead move the clock of
every macro so that it leads its bank flops by 20 ps at that corner. The
SRAM has a typical view only, so these figures are estimates.

.. table:: Slack at the SRAM pins (ps)

   ===================  ==========  ===========  ==========  ===========
   Path                 SS, built   SS, 20 ps    FF, built   FF, 20 ps
   ===================  ==========  ===========  ==========  ===========
   setup into macros    340.9       374.8        637.6       640.7
   hold into macros     86.8        43.7         17.2        11.5
   setup out of macros  652.7       630.0        695.4       698.7
   hold out of macros   101.7       146.1        145.4       149.7
   ===================  ==========  ===========  ==========  ===========

The larger lead at SS takes 34 ps of setup into the macros, which keep
341 ps, and 44 ps of hold out of them, which keep 102 ps. It adds 43 ps of
hold into the macros at SS. The macro paths stay far from the block's worst
paths, which sign-off puts at +33.8 ps setup at SS, +14.7 ps hold at SS and
+6.1 ps hold at FF, none of them at a macro. At FF the branches give the
lead that they are balanced for, and hold into the macros (17.2 ps) is the
figure that the lead protects. The branches are therefore balanced at FF
alone, and the lead at SS is left as it comes. The routed clock report
prints the lead of every macro and, for each corner, the worst setup and
hold slack into and out of every macro. On the layout of run S5, with the
spare cells, the lead was 15 to 27 ps at FF and 39 to 65 ps at SS, and the
worst slack into the macros +262.9 ps setup and +87.4 ps hold at SS and
+14.3 ps hold at FF, out of them +640.9 ps setup and +104.0 ps hold at SS.

9 Sizing
========

The lane count was set from the cell counts with scan flops. The first
synthesis at four lanes gave 60,730 cells. The timing work of sections 6.2
and 6.3 (a synthesis margin, split multiplies and cloned registers) then
grew the same RTL (commit 760d156) to 86,667 cells at four lanes. At that point the
counts at each legal lane count were as in the following table.

.. table:: Synthesized cells by lane count

   =====  ========  ============================  ====================
   LANES  Cells     Cell area with scan, um2      Cycles per particle
   =====  ========  ============================  ====================
   2      49,923    8,323                         32
   4      86,667    13,952                        16
   8      154,777   24,547                        8
   =====  ========  ============================  ====================

Two lanes come nearest the planned 50,000 cells, so ``LANES`` is 2. The
throughput is then one particle each 32 cycles, which the requirements
accept.

The RTL is also simulated at four and eight lanes, with ``LANES`` set by the
define ``GSE_LANES`` (``make sim_lanes``), while synthesis and sign-off build
the default of two. Every testbench run and the four-state check pass at both
counts, and the run ``forward_ages`` offers particles two units apart, back
to back and with gaps of one to three cycles, so that reads meet writes in
flight at every age that section 6.3 allows, counted at each bank's select.
The following table gives the figures of these runs.

.. table:: Simulated figures at four and eight lanes

   =====  ===========================  ===================  ==========================
   LANES  Interpolate latency, cycles  Cycles per particle  Forwarded adds, ages 0/1/2
   =====  ===========================  ===================  ==========================
   4      34, at most 40               16                   0 / 6 / 6
   8      26, at most 32               8                    6 / 24 / 41
   =====  ===========================  ===================  ==========================

10 Release 1.1
==============

Release 1.0 is the block whose base layers release 1.1 keeps. It is built
by level ``gse`` from the RTL as it stands, with the commit handshake of
section 5, and was laid out again with that handshake in run S10, so its
layout is no longer that of commit 218d953 (tag v1.0). Release 1.1 adds the read-only field
REVISION to STATUS (bits 7:4), which reads 0 in release 1.0 and 1 in release
1.1, so that node software can tell the metal revisions apart. No offset, no
error decode and no wait state changes (section 4 of the interface
description). The RTL, testbench, model, constraints and layout scripts of
release 1.0 build release 1.0 as before. The function of release 1.1 is the
patch ``eco/rev1.patch`` (package field, read multiplexer and the model's
revision), which make applies to a copy of the sources.

10.1 Logic
----------

REVISION = 1 sets STATUS bit 4 alone. STATUS is row 4 of the read
multiplexer, which decodes the registered data-phase address bits 4 to 2
(a4, a3, a2). The new read data bit is therefore

   hrdata[4] = m | (a4 & ~a3 & ~a2)

with m the release 1.0 multiplexer output for bit 4. The address flops give
~a4, ~a3 and ~a2 on their QN pins, so a NAND2 of ~a3 and ~a2 gives
(a3 | a2), an OAI21 with A1 = ~a4, A2 = (a3 | a2) and B = ~m gives the new
bit, and an inverter gives ~m. The decode is taken from the flops alone, so
the change does not depend on how synthesis shaped the multiplexer's own
decode. The three are spare cells of cluster spare_00, the cluster nearest
the read multiplexer (11.4 um from it), and the OAI21 goes ahead of the
output buffer of ``hrdata[4]``, which keeps driving the port. The following
table gives every pin that the change connects, by the names of release
1.0's netlist.

.. table:: Connections of the change

   ================  ========  ====  ================  ==========================
   Instance          Cell      Pin   Release 1.0       Release 1.1
   ================  ========  ====  ================  ==========================
   spare_00_nand2_0  NAND2x1   A     spare_00_low_0    _006234_ (~a3)
   spare_00_nand2_0  NAND2x1   B     spare_00_low_0    _006233_ (~a2)
   spare_00_nand2_0  NAND2x1   Y     open              rev1_status_decode
   spare_00_inv_0    INVx2     A     spare_00_low_0    rev1_hrdata4_mux
   spare_00_inv_0    INVx2     Y     open              rev1_hrdata4_mux_n
   spare_00_oai21_0  OAI21x1   A1    spare_00_low_1    _006235_ (~a4)
   spare_00_oai21_0  OAI21x1   A2    spare_00_low_1    rev1_status_decode
   spare_00_oai21_0  OAI21x1   B     spare_00_low_1    rev1_hrdata4_mux_n
   spare_00_oai21_0  OAI21x1   Y     open              net2973
   _057695_          AO332x1   Y     net2973           rev1_hrdata4_mux
   ================  ========  ====  ================  ==========================

The net cut is net2973, from the read multiplexer's gate ``_057695_`` to the
output buffer ``output2973`` of ``hrdata[4]``, at its driver. The change
script finds every one of these nets by query on release 1.0's database: the
port's buffer and the gate ahead of it, and the QN nets of
``u_regs.phase_addr[4:2]``. It stops if any query finds none or more than
one.

10.2 Layout
-----------

The change starts from release 1.0's routed database as make rebuilds it from
the unpatched sources, and stops unless release 1.0's final DEF has the MD5
e5cc26856122ed69a27e44d7305aef7b and the database writes exactly that DEF.
Its settings are in ``eco/rev1_settings.tcl``, apart from the flow's, so that
nothing of release 1.0's layout is run again. The spares and their tie nets
are held against change, so the script releases the three spares and both
tie nets, reconnects them as above and holds them again.

No cell is added, removed, moved or resized. Only the nine touched nets
(net2973, rev1_hrdata4_mux, rev1_hrdata4_mux_n, rev1_status_decode,
_006235_, _006234_, _006233_, spare_00_low_0 and spare_00_low_1) are routed
again, on M2 to M5. The core_clk
root buffer and its M6 trunk run over spare_00, and the router moves nearby
wires to make way for new ones, so during the route every other net's wiring
is set aside and its shapes stand in as special wiring, and the wiring is
given back unchanged afterwards. Release 1.1's clock arrival files
therefore equal release 1.0's, and its abstract is release 1.0's byte for
byte. Only the coupling of the new wires to nearby clock wires moves the
mean core_clk arrival, by 0.13 ps at SS in run S10.

The path through the new gates runs from the address flops on ``hclk``
through spare_00 to the port, against the output budget of 1.0 ns. The
detour costs 71.7 ps of setup at SS on the path to ``hrdata[4]``, from 568.4
to 496.7 ps of slack in the change's own report of run S10, and hold on the
touched paths stays above 29 ps at FF.

11 Level gse4 (release 2.0)
===========================

Level ``gse4`` is release 1.0's RTL built at four lanes, for twice the rate
per engine: one particle each 16 cycles, with the interpolate latency fixed
at no more than 40 cycles. Every other target of the requirements holds for
it unchanged, and its limits stand in ``signoff/gse4.limits.toml``. The top
module is still ``gse`` with release 1.0's ports, the 17 scan chains
included, so a chip takes one level's library or the other's. Releases 1.0
and 1.1 stay as they are, and make still builds and signs them off with
the same final DEFs.

11.1 Sources and settings
-------------------------

Make writes the level's sources as a copy of ``rtl/`` with the one-line
patch ``gse4/lanes.patch``, which sets the package default to LANES = 4, as
it writes release 1.1's. The level's design description, synthesis,
equivalence proof, layout and bench read that copy. The define
``GSE_LANES`` is not used for the level: under it the bench builds a probe
of each bank's select from the RTL's hierarchy, which no flat netlist has,
and without the define the bench reads LANES from the package like the
design. The simulator's runs at four lanes under the define stay, for the
probed count of forwarded adds.

The flow takes a level's outline, RTL package, spare grid and chain plan
from a settings file of its own, named by the make variable
``LEVEL_SETTINGS``: ``flow/levels/gse.tcl`` (the default) for releases 1.0
and 1.1, ``flow/levels/gse4.tcl`` for ``gse4``. The floorplan, the slice
and bank regions and the macro columns follow the lane count that the
named package gives. ``make gse4-TARGET`` runs release 1.0's rule TARGET on
the copy in ``build/gse4/`` with the level's settings (``gse4-synth``,
``gse4-place``, ``gse4-final``, ``gse4-views`` and so on). Run R3 rebuilt
releases 1.0 and 1.1 from a clean checkout after this change, with both
final DEFs unchanged.

11.2 Sizing
-----------

The level's first synthesis (run P8) gave 85,827 cells, 13,816.7 um2 of
cell area with every flop as its scan twin, and 13,821 registers, against
49,490 cells and 8,224.5 um2 at two lanes, and 86,667 cells and 13,952 um2
in run P4 on an earlier RTL. The lanes are about 80% of its cells and 65%
of its area, the banks with their macros 7% and 22%, the rest 12% and 13%
(``make gse4-cell_share``, which puts each gate with the nearest register
that it feeds). The layout (run S6) has 94,582 standard cells and 8
macros, under the ceiling of 200,000.

11.3 Outline
------------

The outline comes from the first synthesis, as release 1.0's did: cell area
with scan plus 2,248 um2 of macros, at a starting utilization of 53%, is
30,311 um2. A 5:2 rectangle of that area, rounded to whole groups of eight
rows (2.16 um) and to whole sites in each of the four slices, is a core of
275.184 x 110.160 um (408 rows, 1,274 sites of 0.054 um a slice, 2.50 to
1). With the 2.16 um margin the die is 279.504 x 114.480 um (31,998 um2).
The first netlist fills 52.99% of that core, and the floorplan check holds
the level to the same band of 52% to 54%. The outline is frozen, and the
level's locked limits hold its die to at most 32,000 um2.

11.4 Floorplan
--------------

The core is cut west to east into four slices of 68.796 um. Slice k holds
lane k and banks 2k and 2k + 1: the macro of bank 2k at the slice's west
side, mirrored (MY), and that of bank 2k + 1 at its east side (R0), so
that neighbouring slices put their macros back to back, all eight flush
with the north core edge. Each bank's loop logic has its strip beside its
macro's pin edge, as in section 7. The port strip along the south edge
holds the port registers, the control, the reduction unit, the result FIFO
and the grid port.

The 792 south pins keep the station's order from the west end on M5 and M7,
spread along the edge at a least pitch of 0.292 um; the west edge holds the
121 pins of the register slave, clocks, resets and scan on M4 and M6.
Power is release 1.0's grid over the wider core. Spare clusters stand on a
grid of ten by five (27.5 x 22.0 um), at release 1.0's density (one to
about 610 um2 of core), with every point of the core within 19.7 um of a
cluster; 50 clusters hold 850 cells.

The chain plan is release 1.0's: the core flops in 16 chains of 854 or 855
flops and the register slave's 147 in one, so the scan ports and the
locked scan bench serve the level. A load takes about 8.6 us at 100 MHz.

11.5 Budgets at four lanes
--------------------------

.. table:: Budgets at four lanes, and run P8's worst path at global route (SS), with the span from its start to its end

   ===========================================  ==========================================  =============  ===============
   Path                                         Budget                                      P8 slack, ps   P8 span, um
   ===========================================  ==========================================  =============  ===============
   core reset to the bank registers and gates   one cycle over the core                     +213.3         up to 162 x 82
   particle register to slice 3's copy          one cycle                                   +317.1         197 x 55
   lane 3 to the reduction unit                 one cycle                                   +322.6         119 x 15
   bank 0 read data to the unload FIFO          one cycle                                   +498.4         61 x 62
   accumulate loop, with the select among the   one cycle beside each macro                 +67.6          2 x 19
   writes of ages 1 and 2 and the read
   interpolate latency                          a + 16 + b = 34 cycles, at most 40          n/a            n/a
   ===========================================  ==========================================  =============  ===============

At two banks a slice, a bank can be reached every second cycle, so the
writes of ages 1 and 2 can meet a read and the select among them is live;
the newest write (age 0) cannot and stays tied off. The select is decoded
a cycle ahead into ``hit_copy``, which left it over 500 ps at global route.
The core reset closes with the buffers that placement repair gives it, so
no slice needed a registered copy of the reset, and the RTL is release
1.0's. The logic power rises with the two extra lanes; the IR budget is the
same 3% per rail with each SRAM at 6 mW.

12 Level gse4_lp (release 2.1)
==============================

Level ``gse4_lp`` is release 2.0 with each SRAM clock pin behind a clock
gate of its own, on release 2.0's outline and pins, so that a chip can take
it in place of release 2.0. Its function, ports, scan ports, latency (34
cycles), throughput and every target of ``gse4`` are unchanged. Its limits
stand in ``signoff/gse4_lp.limits.toml``: those of ``gse4``, the die goal
of 32,000 um2 included, and power of at most 92 mW on the bench's
``workload`` run at TT, the run that gave release 2.0's 121.7 mW.

12.1 SRAM clock gates
---------------------

In release 2.0 both clock pins of every macro hang on the ungated core clock
branch. The macro's Liberty view charges 1.345 pJ on each rising and each
falling edge of ``rclk`` and of ``wclk``, whatever its enables, so at
1 GHz each macro draws 5.4 mW whether it acts or not, 44.2 mW for the
eight, against the 29.5 mW of all the block's cells.

In ``gse4_lp`` the macro's ``rclk`` and ``wclk`` each come from a
``gse_clock_gate`` (an ICGx1 with ``scan_en`` as its test enable) inside
``gse_sram``. The read gate is enabled by the bank's ``read_enable``
register, which drives ``ren_in``, and the write gate by ``write_enable``,
which drives ``wen_in``. Both registers stay as they are and still drive the
macro's enables.

Each gated edge is exactly an edge on which the macro acts. The enable
registers are loaded at the rising edge that starts a cycle, and the gate's
latch takes the enable while the clock is low, so the gate passes the
rising edge that ends the cycle exactly when ``ren_in`` (or ``wen_in``) is
high during that cycle, which is the edge at which the macro reads (or
writes). An edge that the gate stops is one at which the enable is low and
the macro does nothing. The registers sit on the bank's gated clock, whose
enable includes ``busy``, and ``busy`` includes ``read_enable`` and
``write_enable``, so the bank's clock cannot stop while either enable is
high, and every enable is cleared on time. Both gates pass the same core
clock edge, so the write of age 2 still lands at the edge that samples the
read, and the select of section 6.3 covers it as before. In shift mode
``scan_en`` opens both gates, so the macros see every shift edge, as in
release 2.0.

Interpolate still reads a point's potential in stage 1, before its cutoff
flag exists. The potential is used in stage 4 with no cycle to spare, and
the flag ends the block's worst path, so a read held back until the flag is
known would cost a cycle of the fixed latency. Reads of points outside the
cutoff therefore stay in the counts below.

The level's sources are those of ``gse4`` (``gse4/lanes.patch`` on a copy
of ``rtl/``) with the patch ``gse4_lp/sram_gates.patch``, which make
applies in ``build/gse4_lp/src``. Release 1.0's RTL is unchanged, and
releases 1.0, 1.1 and 2.0 build with their final DEFs unchanged.

12.2 Clock branches
-------------------

Each SRAM clock pin gets a branch of tap, gate, driver and pin, one for
``rclk`` and one for ``wclk``, beside the macro. An ICGx1 is too weak to
drive the 25 fF pin within the clock slew limit, so the gate drives only a
BUFx12f driver, which drives the pin. The gate adds
delay to the branch, so its tap is taken further up the ungated tree than
release 2.0's: the closest ungated branch among those that reach the pin at
least 45 ps (``sram_gate_allowance``) before its target. BUFx2 buffers
ahead of the gate then bring the pin to the target, the mean early arrival
of the bank's flops at FF less 20 ps, as in section 8.1. The script that
builds the branches (``flow/sram_gates.tcl``) takes each gate off the tree
while the tree is built and counts it as a branch cell, and runs only under
``gse4_lp``'s level settings.

The gate enables are timed as clock gating checks at both corners, and the
routed clock report prints them beside each pin's lead, its edge and the
slack at the SRAM pins. On the routed layout of run S7 the pins lead their
bank flops by 16.2 to 26.4 ps at FF and 33.8 to 52.8 ps at SS, their rising
edges take at most 27.1 ps, hold into the macros keeps 18.3 ps at FF, and
the gating checks keep at least 559.2 ps of setup at SS and 130.1 ps of
hold at FF.

12.3 Power
----------

On the workload run (4,798 cycles) each bank reads in 1,229 to 1,279
cycles and writes in 629 to 690 (``make gse4_lp-sram_access_counts``),
which includes the 128 unload beats, the reads of spread and interpolate,
and the 128 clear and 128 load writes with the spread adds. With the clock
pins charged only on those edges each macro draws about 1.2 mW of its own
instead of 5.5 mW. The power goal of 92 mW is judged by sign-off on the same
run, corner and extraction as release 2.0's 121.7 mW, and, as there, each
SRAM counts the specification's 6 mW on top of its own Liberty power. Run
S7 measured 86.8 mW, of which the macros' own power is 9.8 mW against
44.2 mW in release 2.0.

12.4 Checks of the gates
------------------------

A gate whose enable comes one cycle early or one cycle late stops the edge
at which the macro should act and passes one at which it does nothing.
``make gse4_lp-sram_gate_timing`` runs the locked bench's ``workload`` and
``load_unload`` runs on copies with the read or the write gate's enable moved
a cycle early or late (``tests/cases/sram_gate_timing.patch``), and
requires each case to fail and the unchanged copy to pass. A gate stuck
open changes no output of the block, so no bench can show it. Only the power
figure and the access count rule, which requires each gated edge to equal a
read or a write, show it.

13 Level gse4_fast (release 2.2)
================================

Level ``gse4_fast`` is release 2.1 closed with a core clock period of
0.909 ns (1.1 GHz), on release 2.0's outline and pins and with release
2.1's gated SRAM clocks. Its function, ports, latency (34 cycles, fixed),
throughput (one particle each 16 cycles) and every other target of
``gse4_lp`` are unchanged, so a chip can take it in place of release 2.1 at
either clock. Its limits stand in ``signoff/gse4_fast.limits.toml``: those
of ``gse4_lp`` with the core clock at 0.909 ns, the interpolate latency at
most 34 and fixed, and power of at most 96 mW on the bench's ``workload``
run with the core clock at the level's period.

13.1 Sources and constraints
----------------------------

The level's sources are ``gse4_lp``'s copy, and ``gse4_fast/timing.patch``
would be applied on top if it existed. No register had to move, so there is
no such patch and the netlist implements ``gse4_lp``'s RTL. The functional
constraints ``constraints/gse4_fast_func.sdc`` are release 1.0's with the
core clock at 909 ps and the three bounds of one core period (the two
clock domain crossings and the core reset pin) at 909 ps. The clock
uncertainties stay 30 ps for setup and 8 ps for hold. The port budgets stay
450 ps for the particle and result ports and 500 ps for the grid ports,
because they are the network station's own delays (its launching flop, the
wire across the abutment and, for the grid, its buffers), which do not
shrink with the period. The block therefore has 459 and 409 ps on its side
of those paths instead of 550 and 500 ps. Shift mode keeps its
constraints.

The design description gives ``core_clk`` 0.909 ns, and sign-off adds
``+period_ns=0.909`` to every bench run, so the bench's core-side
offsets scale with the period and the power comes from a workload run at
the signed-off period. The four-state check runs as it stands, since the
locked four-state bench has its own 1.0 ns core clock and what it checks,
no control output unknown after reset, does not depend on the period.

13.2 Closure
------------

Synthesis keeps release 2.1's stage budget. Its own setup uncertainty is a
setting of the level, 39 ps at 0.909 ns instead of 130 ps at 1.0 ns, under
the same 1.10 late derate, so the budget is 870 ps before derate at both
periods. A synthesis at the new period with its usual margin would have a
708 ps budget and grow the netlist by some 10%, beyond the 52% to 54%
starting utilization that the floorplan check allows on the fixed
outline. The level's netlist has 14,047.5 um2 of cells with scan, 1.6%
over release 2.1's, and starts at 53.75% (run P10).

The rest of the speed comes from placement's repair at the new period,
which swaps threshold voltages, sizes, buffers and may clone, and from
the port paths being repaired at their pins. It closed every path class
at global route with no clone, and left 11.7% SLVT cells in run S9 and
10.3% in run S10, against the limit of 28%. Useful skew is not used: the SRAM branches lead their bank
flops by about 20 ps at FF for hold into the macros, and a skewed
register tree would have to be balanced again against them.

13.3 Results
------------

Run S10 signed the level off at 0.909 ns, with the mended commit
handshake, with +17.7 ps of setup at SS, +8.0 ps of hold at FF and
90.8 mW on the workload run. The lane stages take 745.6 to 825.8 ps, above
the floor of 70% of the period (636 ps), and the accumulate loops close in
one cycle with +80.2 ps.
