.. ===========================================================================
.. interface.rst  Ports, registers and their outcomes
.. ===========================================================================

===========================
``gse`` ports and registers
===========================

1 Ports
=======

The block's ports are listed in the following table. Every port of the
particle, result and grid interfaces is sampled or driven on the rising edge
of ``core_clk``, and every register port on the rising edge of ``hclk``.

.. table:: Ports

   =====================  =====  ======  ========  ==============================================
   Port                   Dir    Width   Clock     Use
   =====================  =====  ======  ========  ==============================================
   core_clk               in     1                 core clock, 1.0 GHz
   core_rst_n             in     1       async     core domain reset, active low
   hclk                   in     1                 fabric clock, 500 MHz
   hresetn                in     1       async     register domain reset, active low
   particle_valid         in     1       core_clk  particle record offered
   particle_ready         out    1       core_clk  particle record taken
   particle_data          in     128     core_clk  particle record
   result_valid           out    1       core_clk  result record offered
   result_ready           in     1       core_clk  result record taken
   result_data            out    144     core_clk  result record
   grid_load_valid        in     1       core_clk  load beat offered
   grid_load_ready        out    1       core_clk  load beat taken
   grid_load_data         in     256     core_clk  load beat, eight potentials
   grid_unload_valid      out    1       core_clk  unload beat offered
   grid_unload_ready      in     1       core_clk  unload beat taken
   grid_unload_data       out    256     core_clk  unload beat, eight charges
   hsel                   in     1       hclk      AHB-Lite slave select
   haddr                  in     8       hclk      byte address
   htrans                 in     2       hclk      transfer type
   hwrite                 in     1       hclk      write
   hsize                  in     3       hclk      transfer size
   hwdata                 in     32      hclk      write data
   hready                 in     1       hclk      previous transfer done
   hreadyout              out    1       hclk      this slave's transfer done
   hresp                  out    1       hclk      error response
   hrdata                 out    32      hclk      read data
   scan_en                in     1       static    scan shift enable
   scan_in                in     17      both      scan chain inputs
   scan_out               out    17      both      scan chain outputs
   =====================  =====  ======  ========  ==============================================

Scan chain 16 is clocked by ``hclk``, and chains 0 to 15 by ``core_clk``.

2 Records
=========

The particle record is laid out as in the following table. Bits 127:112
are ignored.

.. table:: Particle record

   ========  ====================================================
   Bits      Field
   ========  ====================================================
   23:0      x, unsigned grid units, 16 fractional bits
   47:24     y, likewise
   71:48     z, likewise
   95:72     q, signed charge
   111:96    tag
   127:112   reserved
   ========  ====================================================

The result record is laid out as in the following table. The values are
defined in section 3.5 of the block specification.

.. table:: Result record

   ========  ====================================================
   Bits      Field
   ========  ====================================================
   15:0      tag of the particle
   47:16     energy, signed
   79:48     x gradient, signed
   111:80    y gradient, signed
   143:112   z gradient, signed
   ========  ====================================================

A grid beat holds bank b's 32-bit value in bits 32b + 31 to 32b. Beat n of a
transfer is word address n of every bank.

3 Handshakes
============

A transfer on a valid/ready port completes at a rising edge at which both
are high. A source that raises valid holds it and its data until the
transfer completes. Every ready and valid output of these ports is low while
the core domain is in reset, from the cycle in which the reset is asserted.

Particle port
  ``particle_ready`` is high only when a particle can start at once. It rises
  in the cycle after ``particle_valid`` is seen, so that a grid request offered
  in the same cycle can still take precedence. The station must therefore not
  wait for ``particle_ready`` before it raises ``particle_valid``. It is
  low while the core is in reset, before the first commit after a core reset,
  while a commit is pending, while a grid transfer or a clear holds the
  banks or is waiting to start, in interpolate mode while the result FIFO
  has no free entry for the particle, and for 64/``LANES`` - 1 cycles after
  each particle is accepted. A grid load offered in the same cycle as a
  particle is therefore served first. A load offered once ``particle_ready``
  is already high waits for that particle, and while it waits no new
  particle is taken. A particle or grid load may still start up to three
  ``hclk`` periods and three ``core_clk`` periods after the ``hclk`` edge that
  ends a commit write, and it is then served before the commit is applied.

Result port
  ``result_valid`` is high while the result FIFO holds a record. Results
  leave in the order in which the particles were accepted. Backpressure on
  this port never stalls the engine, because a particle is accepted only
  with a free FIFO entry.

Grid load port
  A load starts when the engine is idle, a commit has been applied since the
  last core reset, no commit is pending, no unload or clear requested by a
  commit waits, and ``grid_load_valid`` is high. ``grid_load_ready`` then
  rises and stays high until exactly 128 beats have been taken. The station
  may drop ``grid_load_valid`` between beats. Beat n is written to word
  address n. After a core reset ``grid_load_ready`` stays low until a commit
  has been applied, and a station whose load was cut by the reset must
  abandon it and restart at beat 0 after that commit.

  The load holds the banks until its last beat has been written, two cycles
  after that beat is taken. A particle that waits behind the load is taken
  three to six cycles after the last beat, and a station must not depend on
  the exact cycle within that range.

Grid unload port
  An unload is requested only by a commit made with CTRL.UNLOAD (section 4).
  It starts once that commit has been applied, the engine is idle and the
  beats of any earlier unload have left the unload FIFO. The block then
  offers 128 beats in address order on ``grid_unload_valid``.
  ``grid_unload_ready`` is backpressure only and never starts an unload, so
  the station may hold it high or drop it between beats.

  An unload that waits behind the beats of an earlier one issues no bank
  read before the last of those beats has been taken. Its first beat is
  therefore offered at the earliest seven cycles after that beat, and
  ``grid_unload_valid`` is low in between.

4 Registers
===========

The register slave is AHB-Lite with a 32-bit data bus. Every register is
32 bits wide and is accessed as a word (``hsize`` = 2) at an aligned address.
Reads and writes take no wait state, except a write of CTRL while a commit is
pending, which takes one because the COMMIT and UNLOAD bits arrive with the
write data. The master must drive IDLE while ``hresetn`` is low. The
synchronized reset ends two ``hclk`` edges after ``hresetn`` rises, and an
address phase taken at one of these two edges is held in its data phase with
``hreadyout`` low until the reset has ended and for one cycle more, in which
it is decoded. It then completes as any other access does, a write taking
``hwdata`` at its last edge, and a held access in error gets the two-cycle
ERROR response after that cycle. The reset clears PENDING, so a held write
of CTRL with COMMIT or UNLOAD set takes no extra wait state and is never
refused. Apart from such a held access,
``hreadyout`` is high and ``hresp`` is low while the register domain is in
reset. The registers are listed in the following table.

.. table:: Register map

   =======  ========  ======  ======================  ======================================
   Offset   Name      Access  Reset                   Fields
   =======  ========  ======  ======================  ======================================
   0x00     CTRL      RW      0x00000000              [0] MODE, [1] COMMIT, [2] CLEAR,
                                                      [3] UNLOAD
   0x04     CUTOFF    RW      0x00040000              [18:0] rc2, 16 fractional bits
   0x08     SCALE     RW      0x00001000              [15:0] scale, unsigned 4.12
   0x0C     ORIGIN    RW      0x00000000              [7:0] x, [15:8] y, [23:16] z
   0x10     STATUS    RO      0, apart from REVISION  [0] PENDING, [1] CORE_RESET,
                                                      [2] CONFIGURED, [7:4] REVISION
   =======  ========  ======  ======================  ======================================

Unlisted bits read as 0 and ignore writes. The fields behave as follows.

.. table:: Register fields

   ===========  ===================================================================
   Field        Behaviour
   ===========  ===================================================================
   MODE         0 is spread, 1 is interpolate. Takes effect at the next commit.
   COMMIT       Writing 1 requests a commit of CTRL.MODE, CUTOFF, SCALE and ORIGIN
                as they stand after this write. Reads 1 while the commit is
                pending. Writing 0 does nothing.
   CLEAR        Writing 1 together with COMMIT or UNLOAD requests a clear of the
                charge halves when the commit is applied. With UNLOAD the clear
                follows the unload. Reads 0.
   UNLOAD       Writing 1 requests a commit exactly as COMMIT does, and one grid
                unload of 128 beats once that commit has been applied. Reads 0.
   rc2          Squared cutoff. Bits 31:19 of a write are ignored, and a value above
                0x40000 (two spacings) in bits 18:0 stores 0x40000.
   scale        Factor from r2 to t.
   x, y, z      Grid coordinates of the local grid's point (0, 0, 0).
   PENDING      A commit has been requested and not yet applied. Same as COMMIT.
                PENDING reads 0 in a read whose address phase is taken three
                ``hclk`` cycles or more after the core applies the commit, unless
                a core reset undoes the apply first (section 5).
   CORE_RESET   The core domain is in reset. CORE_RESET and CONFIGURED are
                synchronized into the register domain, so a read whose address
                phase is taken two ``hclk`` cycles or more after a change in the
                core shows it.
   CONFIGURED   The core has applied a commit since its last reset.
   REVISION     Metal revision of the block, a constant: 0 in release 1.0 and 1
                in release 1.1. It reads the same in every cycle, in the first
                one after either reset ends, while the core is in reset and
                while a commit is pending.
   ===========  ===================================================================

Release 1.0 has no REVISION field, and its bits 7:4 read 0 as unlisted bits
do, so software can read the field on every release without a bus error.
Release 1.1 changes nothing else of the register slave: the offsets, the
error decode and the zero-wait reads stay as they are.

A transfer gets a two-cycle ERROR response, and changes no register, when
it addresses an offset beyond 0x10, has ``haddr[1:0]`` other than 0, has
``hsize`` other than 2, writes STATUS, or writes CTRL with COMMIT or UNLOAD
set while a commit is pending. An IDLE or BUSY transfer gets a zero-wait
OKAY and does nothing.

5 Outcomes where requests meet
==============================

The following table gives the outcome wherever requests can meet on one
address or resource.

.. table:: Outcomes

   =====================================================  ===============================================================
   Case                                                   Outcome
   =====================================================  ===============================================================
   Commit and a particle or load request in the same      The commit is served first. The other waits until it has
   idle cycle                                             been applied, and its unload and clear, if any, have
                                                          finished.
   Commit while a particle is in the pipeline             New particles stop. The commit is applied once the last
                                                          point has been written or its result is in the FIFO.
   Commit during a load or unload                         The transfer runs to its 128th beat. The commit is applied
                                                          after its last bank write or read, and after the clear
                                                          requested with that unload, if any.
   Commit with UNLOAD and CLEAR                           The unload starts once the engine is idle after the apply,
                                                          and the clear follows its last bank read. The beats carry
                                                          the charges from before the clear.
   Commit with UNLOAD while beats of an earlier unload    The new unload starts once they have left the port.
   wait in the unload FIFO                                Particles, loads and commits wait until it has started.
   grid_unload_ready held high with no unload requested   No unload starts, and particles are served as usual.
   Load offered while an unload or clear requested by a   The unload and then the clear are served first, then the
   commit waits                                           load.
   Load request and a particle offered in the same cycle  The load is served first. The particle waits.
   Load request while particle_ready is already high      The particle offered is taken at that edge, and the load
                                                          starts after it. No further particle is taken while the
                                                          load waits.
   A particle hits the same word as an earlier one        Both addends count, in either order, through the bank's
                                                          forwarding.
   Unload with backpressure                               Reads stop when the unload FIFO is full. Beats in the FIFO
                                                          do not hold the banks once the last read has completed.
   Commit write while a commit is pending                 ERROR response. The pending commit is kept.
   Commit write held across the end of hresetn, while     OKAY. The reset has cleared PENDING, so the write requests a
   the core still waits to apply an earlier commit        new commit. The earlier commit is applied whole or not at
                                                          all, and the new one after it.
   Write to CUTOFF, SCALE, ORIGIN or CTRL.MODE while a    Accepted. It affects the next commit only.
   commit is pending
   Register access while the core is in reset             Completes normally. STATUS reads CORE_RESET = 1. A commit is
                                                          accepted and stays pending until the core leaves reset.
   core_rst_n asserted while a commit is pending or       A commit still pending when STATUS first reads
   just after the core has applied it                     CORE_RESET = 1 stays pending through the reset and is
                                                          applied once after it, with its unload and clear. A commit
                                                          that the core applied just before the reset may instead
                                                          have PENDING read 0 first. The reset then undoes it, and
                                                          STATUS reads CONFIGURED = 0 after the reset. A core reset
                                                          shorter than two hclk periods may never show as
                                                          CORE_RESET = 1.
   core_rst_n asserted in mid-traffic                     Every core ready and valid output falls in the same cycle.
                                                          Particles, results and beats in flight are dropped, and so
                                                          are an unload and a clear that wait. The register domain
                                                          is unaffected.
   First cycle after core_rst_n ends                      particle_ready and grid_load_ready stay low, and no unload
                                                          starts, until a commit has been applied. A commit pending
                                                          across the reset is applied at the eleventh core_clk edge
                                                          after core_rst_n rises (the twelfth when the reset
                                                          synchronizer takes the rise one edge late). A station whose load
                                                          was cut by the reset restarts it at beat 0 after that
                                                          commit.
   hresetn asserted in mid-traffic                        The core keeps running with its applied configuration.
                                                          The registers return to their defaults. A commit in flight
                                                          is applied whole or not at all. hreadyout is high and
                                                          hresp low until the reset ends.
   Address phase in the first cycle after hresetn ends    The access is held with hreadyout low until one cycle after
                                                          the synchronized reset has ended, then performed as usual.
                                                          The registers read their defaults, and PENDING reads 0.
                                                          CORE_RESET and CONFIGURED read 0 until the fourth hclk
                                                          edge after hresetn rises, and then show the core's state.
   =====================================================  ===============================================================
