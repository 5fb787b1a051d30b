.. ===========================================================================
.. design_review.rst  Design review findings and their coverage
.. ===========================================================================

==========================
Design review of the plan
==========================

1 Findings
==========

The plan was reviewed before any design work by engineers who had no part in
it and got only the requirements and the plan. Each finding below was shown
with a failing case. The plan was corrected for every one, and the following
table gives the fix and the test or run that covers it. Bench runs are named
by their plusargs (``+test=NAME``).

.. table:: Review findings

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   DR-1    serious   A commit arrives after 60 of 128 load       A pending commit only stops a new          bench run ``commits``: commit with and
                     beats. All ports closed, so beat 61 never   particle or transfer. A started transfer   without clear at beat 60 of a load and of
                     enters and the commit never applies.        runs to its 128th beat, then the commit    an unload, then the whole grid and the
                                                                 is applied.                                applied mode are checked
   DR-2    serious   Load and unload start together. Unload      Load, unload, clear, spread and            bench run ``load_unload``: load and
                     backpressure makes a read and a write meet  interpolate are mutually exclusive, and a  unload requested together with bursty
                     on one word at one edge, and the SRAM       transfer holds the banks from its first    unload backpressure, checking the order
                     returns X.                                  beat to its last access.                   of service and every unloaded word
   DR-3    serious   A core reset alone returns the core to its  After a core reset the particle port       bench run ``core_reset``: core reset in
                     default mode while the registers still      stays closed until a commit is applied,    mid-traffic, particle_ready low and
                     read interpolate, so the next result never  and STATUS shows the core as not           STATUS not configured, commit, particle
                     comes.                                      configured.                                in the first open cycle
   DR-4    serious   A beat pointer behind a closed clock gate   The synchronized reset is ORed into the    bench run ``paused_reset``: reset while a
                     misses its synchronous reset, so the next   functional enable of every clock gate.     load is paused, then a full load; the
                     load starts at word 64.                                                                four-state simulation after reset
   DR-5    serious   particle_ready, a flop with synchronous     Reset synchronizers with an asynchronous   bench run ``reset_edge``: each reset
                     reset, is still high at the first edge      set, and every ready and valid output      asserted between edges with valid held
                     after reset is asserted, so a particle is   gated by the synchronizer's output.        high, no handshake completes until the
                     taken and dropped.                                                                     reset ends
   DR-6    serious   The table and offset stages are about       Stages are cut by slow-corner estimates.   stage-use script on placed and routed
                     450 ps at SS and the interpolate products   Short steps share a stage with the next    timing, failing below 700 ps
                     about 1.4 ns, outside 700 to 880 ps.        multiply, multiplies are split.
   DR-7    serious   The slice copy and lane-to-reduction        Lane stages are paths that start and end   stage-use script, which lists transport
                     stages carry only wire and cannot reach     inside the lane. Transport paths are       paths in a table of their own
                     70% of the period.                          listed apart.
   DR-8    minor     Cutoff 2.0, particle on a grid point. The   A point is beyond the cutoff when          bench run ``edges``: particle on a grid
                     point at +2 is weighted, its mirror is      r2 >= rc2.                                 point, cutoff 2.0, uniform potential,
                     outside the stencil, so the gradient is                                                zero gradients expected
                     not zero.
   DR-9    minor     A particle on a grid point has t = 0, and   The weight saturates at 65,535.            bench run ``edges``: particle on a grid
                     exp(0) rounds to 65,536, which truncates                                               point in spread mode, checking that
                     to 0.                                                                                  point's addend
   DR-10   minor     Flops that drive the SRAM inputs miss hold  The SRAM clock pins are hung on the        sign-off hold at the fast corner, and the
                     at FF by 7 to 16 ps, so hold buffers crowd  register tree after clock tree synthesis,  clock record's arrivals at the SRAM pins
                     the loop strip.                             about 20 ps ahead of the bank flops.       against the bank flops
   ======  ========  ==========================================  =========================================  ==========================================

2 Second review
===============

A second review worked five more cases through the plan, on the order of
requests at the ports and on resets. Four were faults, and the design was
changed for each. The following table gives them in the same form. The
sign-off bench takes at most twelve runs, so it runs the five cases in order
as one run, ``review``, and the simulator also runs each on its own.

.. table:: Second review

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix or finding                             Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   R2-1    serious   The station holds grid_unload_ready high    CTRL.UNLOAD requests one unload through a  bench run ``unload_start``: ready held
                     as plain backpressure. ready was the        commit, which starts once the engine is    high throughout, no unload before the
                     unload request, so one unload follows       idle after the apply and ranks above       write, exactly one checked unload after
                     another and particle_ready never rises.     particles. ready is backpressure only.     it, particles flow again, UNLOAD with
                                                                 With CLEAR the unload runs first.          CLEAR unloads before the clear
   R2-2    serious   A particle at z = 255.5 with origin 0 has   The local point coordinate is taken        bench run ``periodic``: wrapping stencils
                     stencil points at 256 and 257, which the    modulo 256 on every axis before the        in spread and interpolate, against the
                     in-grid test masks, so its charge is lost   in-grid test. The sender supplies the      model
                     at the periodic face.                       image on a box shorter than 256 points.
   R2-3    none      A particle and the first load beat are      Sound. particle_ready rises only for a     bench run ``same_cycle``: load first, the
                     offered in the same cycle, or a load        particle already offered in a cycle with   particle's result from the new
                     request arrives in a particle stream.       no grid request, so the load wins, and a   potentials, and the load start bound in
                                                                 waiting load stops new particles. The      a stream
                                                                 rule is now stated at the port.
   R2-4    serious   core_rst_n alone pulses after 60 load       After a core reset both grid ports stay    bench run ``reset_in_load``: no beat
                     beats. The load port opens at once, takes   closed until a commit is applied, and the  taken before the commit, the load
                     the station's leftover beats as a new       station restarts at beat 0. A waiting      restarts at beat 0 and completes, and a
                     transfer, and the commit written next       unload or clear is dropped.                later commit applies
                     never applies.
   R2-5    serious   An address phase completes in the first     The address-phase registers take no        bench run ``ahb_after_reset``: a write
                     hclk cycle after hresetn rises, while the   reset. An access taken in the reset's      and a read in the first cycle after the
                     synchronized reset is still asserted. It    last edges is held with hreadyout low      reset, the write read back, hreadyout
                     is dropped and later acknowledged OKAY.     until the reset ends, then performed.      high in reset; the four-state simulation
                                                                 hreadyout is high in reset.
   ======  ========  ==========================================  =========================================  ==========================================

3 Checked and found sound
=========================

The review also worked through these and found no fault: the bank and word
mapping with one point per bank per sub-cube at 2, 4 and 8 lanes, forwarding
depth two for consecutive particles that share points, the largest spread
addend, the beat order, the record widths, the macro and core areas, the pin
counts against the edge pitches, the accumulate loop near 740 ps at SS, the
215 um transports, the latency budget and the IR figure. Three of these
are measured on every layout as well: the accumulate loop by the loop check
on routed timing, the transports by the stage-use script, and the IR drop by
the sign-off command's ir check.

4 Verification follow-up
========================

The sign-off run of the testbench after the second review left three
mutants alive, and coverage left four lines and three branches of the RTL
unreached. Items VF-1 to VF-3 are the mutants and VF-4 to VF-6 the coverage
gaps. The following table gives each case, its outcome and the test or
proof that covers it.

.. table:: Verification follow-up

   ======  ==========================================  =========================================  ==========================================
   Item    Case                                        Outcome                                    Covered by
   ======  ==========================================  =========================================  ==========================================
   VF-1    The grid port's busy term loses the write   No fault. Data and order do not change.    bench run ``transfers``: a particle waits
           of a load's last beat. Where that beat      The interface now leaves the cycle free    behind a load whose last beat follows a
           follows a gap, the engine turns idle while  between three and six cycles, so the       gap and behind one whose last beat does
           the beat is still being written, and a      mutant stays alive.                        not, with its result and the cycle it is
           waiting particle is taken three cycles                                                 taken checked
           after the beat instead of six.
   VF-2    The lane codes a factor whose bits 5 to 3   No fault. The complemented row and its     proof ``make lane_negate_equiv``: the
           are 111 as a negated zero digit instead of  added one cancel in the byte product.      changed lane equals the lane as written at
           a zero digit.                                                                          every output and register but the digit
                                                                                                  flag and the rows it selects, by
                                                                                                  induction with no bound, the clock
                                                                                                  gates taken as open in both copies;
                                                                                                  sign-off still counts it as a survivor
   VF-3    The grid port's flag for beats left in the  Fault of the mutant, caught. The           bench run ``review`` (``unload_start``):
           unload FIFO stays low. A second unload      interface now gives the least spacing      the station stops four beats before the
           then reads while the last beats of the      from the last beat of an unload to the     end of an unload, a second unload is
           first wait, its first beat follows them at  first beat of the next.                    requested, and its spacing and a waiting
           once, and particles are taken six cycles                                               particle are checked
           early.
   VF-4    An access in error is held across the end   Sound. The two-cycle ERROR response        bench run ``review``
           of the register reset.                      follows the hold, with one wait state      (``ahb_after_reset``): held write of
                                                       more than a held access that passes, and   STATUS and held read of offset 0x14
                                                       no register changes.
   VF-5    A CTRL write with COMMIT is held across     Sound. OKAY without the check cycle, and   bench run ``review``
           the end of a register reset that cut a      the new commit is applied after the load.  (``ahb_after_reset``): a commit waits
           pending commit.                             The check cycle of a held CTRL write       behind a paused load, a register reset
                                                       cannot be reached, because the reset       with a held commit, and the results of the
                                                       clears PENDING at the edge that sets the   mode applied
                                                       hold flags and a held access writes
                                                       nothing before its hold ends.
   VF-6    The branch of the applied configuration in  Cannot be reached in functional mode. The  none
           the control that holds its value.           configuration's clock gate opens only for
                                                       an apply or the core reset, which take
                                                       the other two branches, and its test
                                                       enable is low outside scan shift.
   ======  ==========================================  =========================================  ==========================================

5 Review of release 1.1
=======================

The plan of release 1.1, a revision field made as a metal-only change of
release 1.0 (section 10 of the specification), was reviewed in seven cases.
A first draft with an ID register at 0x14 was dropped under E-1. The
following table gives each case, its fix and the test or run that covers
it. Runs E1 and R2 are recorded under ``runs/``.

.. table:: Review of release 1.1

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   E-1     serious   Software reads an ID register at 0x14 on    No new offset. STATUS[7:4] REVISION        bench runs ``registers`` and ``review`` on
                     release 1.0, which answers with the         reads 0 in release 1.0 and 1 in release    both releases: STATUS back to back with
                     two-cycle ERROR.                            1.1, and the error decode is untouched.    every register, between writes, in the
                                                                                                            first cycle after each reset ends, held
                                                                                                            across the bus reset's end, with the core
                                                                                                            in reset and with a commit pending, each
                                                                                                            with OKAY and no wait state; a STATUS
                                                                                                            write gets ERROR and changes nothing
   E-2     minor     The spares and their tie nets are held,     The change releases the two spares and     run E1's record: spares used, nets
                     so the first connect on a spare input       both tie nets it uses, reconnects them     touched, and the spares held again
                     stops the script.                           and holds them again.
   E-3     minor     The floorplan check fails on any used       The check takes the list of used spares    ``make check_floorplan_rev1`` (2 used,
                     spare, so release 1.1 cannot pass every     (``eco/rev1_spares.txt``), checks those    478 tied) and
                     own check.                                  as connected and every other spare as      ``make check_floorplan_rev1_broken``,
                                                                 tied, and reports both counts.             which must fail with spare_00_inv_0 left
                                                                                                            off the list
   E-4     minor     The spare mix has no OR gate, and the       The change uses an OAI21 and an inverter   run E1's record: setup and hold slack of
                     detour through spare_00 costs 40 to 60 ps   on the decode that release 1.0 already     the touched paths at SS and FF, before
                     at SS.                                      has, and the bus output setup slack of     and after
                                                                 about 600 ps covers the detour.
   E-5     serious   An incremental route may move the core_clk  Every net but the seven touched ones is    the [frozen] check of release 1.1's
                     trunk over spare_00 or the hclk tree, and   frozen on every layer with the clock       configuration, and
                     nothing compares release 1.1's clock        tree, and both releases' arrival files     ``make compare_arrival_rev1`` with
                     arrivals with release 1.0's.                must be equal.                             ``make compare_arrival_broken``, which
                                                                                                            must fail on a file 0.1 ps late
   E-6     minor     A setting in the flow's own file, or a      The start is release 1.0's database from   run E1's record: the start's MD5 beside
                     resynthesized netlist, reruns release       the unpatched sources, checked by its      release 1.0's, and the release 1.0 stages
                     1.0's layout, and the frozen check then     final DEF's MD5, and the change's          left unrun
                     compares against a start integration        settings stand in ``eco/rev1_settings``.
                     never had.
   E-7     minor     An OR on the port net makes a spare NAND2   The OAI21 drives the output buffer's       sign-off of both configurations in one
                     drive ``hrdata[4]``, and release 1.1's      input, and release 1.1's views are         ``make signoff``: electrical (port
                     models under release 1.0's names break      committed under ``views_rev1/``.           buffers) and rebuilt of each
                     release 1.0's rebuilt check.
   ======  ========  ==========================================  =========================================  ==========================================

6 Review of level gse4
======================

The plan of level ``gse4``, release 1.0's RTL at four lanes on an outline
of its own (section 11 of the specification), was reviewed in five cases.
The following table gives each case, its fix and the test or run that
covers it. Runs R3, P8 and S6 are recorded under ``runs/``.

.. table:: Review of level gse4

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   D-1     serious   Under the define ``GSE_LANES`` the locked   The level reads a copy of the sources      the level's bench and gate-level runs in
                     bench probes each bank's select by RTL      whose package default is LANES = 4,        sign-off (run S6): ``FIGURE lanes 4``, 16
                     names that no flat netlist has, so no       written by make with the patch             cycles a particle, latency 34 cycles
                     gate-level run builds; without it the       ``gse4/lanes.patch``; the define stays     every run; the probed runs at four lanes
                     bench gives two lanes.                      for the simulator's probed runs.           stay in ``make sim_lanes``
   D-2     serious   The flow takes the lane count, outline,     A settings file per level, named by        run R3: a clean checkout rebuilt both
                     spare grid and chains from release 1.0's    ``LEVEL_SETTINGS``, with release 1.0's     releases' final DEFs with their MD5s
                     settings, and an edit of them reruns        values unchanged in                        before any ``gse4`` layout; ``make
                     release 1.0's layout.                       ``flow/levels/gse.tcl``; it landed first.  signoff`` compares both again
   D-3     serious   Four-lane timing rests on a placement of    A trial of the four-lane netlist through   run P8's record (reset tree, loops with
                     an earlier RTL with ideal clocks: the       clock tree and global route records the    their select, transport paths, SLVT,
                     reset tree's last miss, the loop with its   reset tree, the loop with its select, the  overflow, picture); ``make
                     live select and the SLVT share were never   transport paths and SLVT first; a          gse4-accumulate_loop`` on the routed
                     measured.                                   registered reset copy per slice stood      layout with the select (run S6)
                                                                 ready and was not needed.
   D-4     serious   CI runs only the level's function checks,   CI synthesizes the level from its copy,    CI's log on landing, with its time in run
                     so a broken synthesis, constraint or        places it, and runs the early sign-off,    S6's record
                     setting of the level would land.            the floorplan check and the equivalence
                                                                 proof on it.
   D-5     minor     The budget table named the wrong grid       The table names bank 0's read data to      run P8's transport figures
                     path.                                       the unload FIFO.
   ======  ========  ==========================================  =========================================  ==========================================

7 Review of level gse4's first full pass
========================================

The first full pass of level ``gse4`` (runs P8, S6, S6a and S6b, the
sign-off configuration, the pending list, the specification's and the
integration notes' sections on the level and the README) was reviewed in
three cases, none of which concerns the layout. The following table gives
each case, its fix and the test or run that covers it. Runs M1 and R4 are
recorded under ``runs/``.

.. table:: Review of level gse4's first full pass

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   G-1     serious   Sign-off mutants 16, 30 and 91 survive at   Each survivor analysed to its cause; an    run M1: the level's mutant check with the
                     four lanes, and the pending list said the   extra bench in ``signoff/gse4.toml``       extra bench catches 16 (``forward_ages``,
                     locked bench could get no run for them.     only: the locked bench's ``forward_ages``  ``forward_sums``) and 30
                                                                 run and the directed runs                  (``scale_digit``); 91 stays in the
                                                                 ``forward_sums``, ``scale_digit`` and      pending list with its analysis; ``make
                                                                 ``reset_read``; the draw unchanged.        gse4-forward_bit24`` fails on bit 24
                                                                                                            stuck in each of the 16 bank and age
                                                                                                            cases, in CI and sign-off
   G-2     minor     The integration notes gave ``gse4`` its     Section 10 of the integration notes        the integration notes at release 2.0,
                     views and bus budget only, not its power,   gives the level each of release 1.0's      with the figures of run S6, which release
                     spares, chains or the limits of its         hand-off sections: pins, clocks and        run R4 gave again on the same layout
                     views.                                      resets, port budgets, power, test, the
                                                                 850 spare cells by name and place, and
                                                                 the limits of the views.
   G-3     minor     The README's status was release 1.0's       The Status section gives, for each of      the README at the release commit, compared
                     with the new level appended, so a reader    ``gse``, ``gse_rev1`` and ``gse4``, what   with release run R4
                     could not tell per level what is closed.    is closed and open and the run and
                                                                 commit of its figures.
   ======  ========  ==========================================  =========================================  ==========================================

8 Review of release 2.1
=======================

The plan for level ``gse4_lp`` (release 2.0 with its SRAM clocks gated) was
reviewed against the requirements, the level's locked limits, the RTL of
the bank, the SRAM wrapper and the lane, the clock tree script, the SRAM's
Liberty view and the bench's workload run, before any flow was run. The
following table gives each case, its fix and the test or run that covers
it. Runs P9 and S7 are recorded under ``runs/``.

.. table:: Review of release 2.1

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   H-1     serious   A one-strength clock gate driving the       Each pin's branch is tap, gate, driver,    run S7: sign-off's clock slew and hold at
                     25 fF SRAM clock pin breaks the clock       pin, with a BUFx12f driver beside the      FF pass on the routed layout; the clock
                     slew limit, and its delay turns the         macro; the tap is taken 45 ps further up   report gives each pin's lead and the
                     pins' lead over the bank flops into a       the ungated tree and BUFx2 buffers ahead   slack at the SRAM pins at SS and FF (run
                     lag, so hold into the macros fails.         of the gate make up the rest, under        P9 at global route, S7 routed)
                                                                 ``gse4_lp``'s settings only.
   H-2     serious   Two four-lane sign-offs side by side run    ``make signoff`` runs the four sign-offs   the Makefile's ``signoff`` target; runs S7
                     out of memory, and a release run of every   one after another, and only layout         and S7a ran with no other whole sign-off
                     configuration would take nearly six hours.  builds overlap. The release run of         beside them; run R5, the release run of
                                                                 release 2.1 is CI, the four layouts and    release 2.1, took 1 h 39 min, its steps
                                                                 ``gse4_lp``'s sign-off with its release    one after another; run S8, ``make
                                                                 bars.                                      signoff`` of all four in turn, 2 h 36 min
   H-3     minor     The access counts behind the power          Counted on the workload run by ``make      run S7: the counts of ``make
                     estimate left out the clear writes and      gse4_lp-sram_access_counts``, which also   gse4_lp-sram_access_counts`` against each
                     counted interpolate points outside the      requires each gated edge to be a read or   macro's Liberty power, beside release
                     grid.                                       a write.                                   2.0's on the same run
   H-4     minor     Moving the interpolate read after the       Interpolate keeps reading in stage 1, and  the specification's section on level
                     cutoff flag would cost a cycle of the       the specification says why.                ``gse4_lp``; sign-off's latency goals
                     fixed latency.                                                                         (34 cycles, spread 0) in run S7
   H-5     minor     CI's time with a fourth configuration was   CI runs the new level's make beside the    run C8: ``.ci/run`` on a fresh clone,
                     not measured.                               other two, and is measured.                748 s
   ======  ========  ==========================================  =========================================  ==========================================

9 Review of release 2.2
=======================

The plan for level ``gse4_fast`` (release 2.1 at a 0.909 ns core clock) was
reviewed against the requirements, the level's locked limits, release 2.1's
synthesis and trial (run P9), its sign-off (run S7) and its views check,
before any flow was run. The following table gives each case, its fix and
the test or run that covers it. Runs P10, S9, C9 and R6 are recorded under
``runs/``.

.. table:: Review of release 2.2

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   J-1     serious   Port budgets scaled with the period (45%    The budgets stay the station's 450 and     run S9: sign-off's port budget and slack
                     and 50% of 0.909 ns) would have passed a    500 ps, and the port paths count among     checks at 0.909 ns, and the views check's
                     block that misses the station by up to      the paths to recover, repaired at the      budget slacks in its record
                     27 ps.                                      pins.
   J-2     serious   Synthesis with its own 130 ps margin at     Synthesis keeps release 2.1's stage        run P10: the synthesized area, Vt mix and
                     0.909 ns would grow the netlist by some     budget by a level setting (39 ps of        starting utilization; the floorplan
                     10% and break the 52% to 54% starting       uncertainty), and the speed comes from     check on ``gse4_fast`` in CI (run C9)
                     utilization.                                placement's repair.
   J-3     minor     A port budget from a rounded share          Moot, since the budgets stay absolute.     run S9: sign-off's ``sdc`` check
                     (409 ps for 45%) fails a percentage
                     budget.
   J-4     minor     The locked four-state bench toggles its     The four-state check runs as it is, since  the specification's section on level
                     own core clock at 1.0 ns and cannot run     no control output unknown after reset      ``gse4_fast``; the four-state check among
                     at the new period.                          does not depend on the period.             the own checks of run S9
   J-5     minor     With no RTL patch, CI would never run the   CI runs ``gse4_fast``'s lock, design and   runs C9 and R6: CI's log and time
                     level's design description and bench at     bench checks at 0.909 ns on every
                     0.909 ns.                                   landing, and mutants and coverage where
                                                                 its sources differ.
   ======  ========  ==========================================  =========================================  ==========================================

10 Review of the commit handshake across a core reset
=====================================================

The commit handshake was changed so that a core reset that undoes an apply
no longer loses a commit that STATUS showed pending (section 5 of the
specification). The first form of the change retired a commit only while
the register domain's copy of the core reset was low and held the request
until then. It was reviewed by an engineer who had no part in it, with the
requirements, the specification, the interface description and the RTL,
who worked core resets of every length across the apply edge by edge and
simulated each case with every synchronizer resolving early or late. The
following table gives each case, its fix and the test that covers it. Bench
runs are those of the directed bench (``tests/gse_directed_tb.sv``), which
the sign-off configurations run as an extra bench.

.. table:: Review of the commit handshake

   ======  ========  ==========================================  =========================================  ==========================================
   Item    Severity  Failing case                                Fix                                        Covered by
   ======  ========  ==========================================  =========================================  ==========================================
   H-1     serious   A 50 ps pulse on core_rst_n just after the  The core takes no request in the first     bench run ``commit_reset``: short resets
                     apply of UNLOAD and CLEAR. The register     eight core_clk edges after its             of 0.05 to 3.0 ns swept in 50 ps steps
                     domain retires the commit on the            synchronized reset ends, so the retired    across the apply; a retired commit must
                     acknowledge and never shows the reset,      commit's request has fallen before the     stay undone with no unload after the
                     while the core, out of reset two edges      core can see it.                           reset. It fails on the first form
                     later, takes the old request and applies                                               (``make commit_reset`` runs it)
                     the retired commit again, with its unload
                     and clear.
   H-2     serious   As H-1, with a second commit written at     As H-1.                                    bench run ``commit_reset``: a second
                     the hclk edge that retires the first. The                                              commit written by a retry loop that lands
                     acknowledge of the repeated apply retires                                              on the retire edge must deliver its own
                     the second commit, which is never                                                      unload whole after PENDING read 1 for it
                     applied.
   H-3     serious   As H-2 at 1.0 ns: the core captures the     As H-1.                                    bench run ``commit_reset`` shows the
                     snapshot for the old request in the cycle                                              effects only (a repeated apply, an extra
                     in which the second commit's write                                                     unload); a partial capture cannot show in
                     changes it.                                                                            a zero-delay simulation
   H-4     minor     A core reset shorter than about two hclk    None in the logic. The interface           the interface description's section 5;
                     periods may never show as CORE_RESET = 1    description says so, and STATUS still      no test requires CORE_RESET for such a
                     in STATUS.                                  shows CONFIGURED = 0 after it.             pulse
   ======  ========  ==========================================  =========================================  ==========================================
