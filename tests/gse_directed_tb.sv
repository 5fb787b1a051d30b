// ============================================================================
// gse_directed_tb.sv  Directed runs for scale digits, core resets and forwarding
// ============================================================================

`timescale 1ns / 1ps

module gse_directed_tb;

  import gse_pkg::*;
  import gse_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period = 1.0;
  logic core_clk    = 1'b0;
  logic hclk        = 1'b0;
  logic core_rst_n  = 1'b0;
  logic hresetn     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Fabric clock edges fall 0.37 ns off the core clock's
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     particle_valid    = 1'b0;
  logic                     particle_ready;
  logic [PARTICLE_BITS-1:0] particle_data     = '0;
  logic                     result_valid;
  logic                     result_ready      = 1'b0;
  logic [RESULT_BITS-1:0]   result_data;
  logic                     grid_load_valid   = 1'b0;
  logic                     grid_load_ready;
  logic [BEAT_BITS-1:0]     grid_load_data    = '0;
  logic                     grid_unload_valid;
  logic                     grid_unload_ready = 1'b0;
  logic [BEAT_BITS-1:0]     grid_unload_data;
  logic                     hsel              = 1'b0;
  logic [7:0]               haddr             = 8'h0;
  logic [1:0]               htrans            = 2'b00;
  logic                     hwrite            = 1'b0;
  logic [2:0]               hsize             = 3'd2;
  logic [31:0]              hwdata            = 32'h0;
  logic                     hready;
  logic                     hreadyout;
  logic                     hresp;
  logic [31:0]              hrdata;
  logic [SCAN_CHAINS-1:0]   scan_out;

  assign hready = hreadyout;

  gse dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .particle_valid    (particle_valid),
    .particle_ready    (particle_ready),
    .particle_data     (particle_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .grid_load_valid   (grid_load_valid),
    .grid_load_ready   (grid_load_ready),
    .grid_load_data    (grid_load_data),
    .grid_unload_valid (grid_unload_valid),
    .grid_unload_ready (grid_unload_ready),
    .grid_unload_data  (grid_unload_data),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_en           (1'b0),
    .scan_in           ({SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int          MAX_ERRORS     = 10;
  localparam int unsigned WATCHDOG_CYCLE = 100000;
  localparam logic [1:0]  IDLE           = 2'b00;
  localparam logic [1:0]  NONSEQ         = 2'b10;

  string       test_name;
  int          errors         = 0;
  int unsigned cycle          = 0;
  int unsigned watchdog_limit = WATCHDOG_CYCLE;

  gse_grid_model grid         = new();
  config_t       applied_cfg  = CONFIG_DEFAULT;
  config_t       register_cfg = CONFIG_DEFAULT;

  // Station side
  logic [PARTICLE_BITS-1:0] particle_queue [$];
  logic [RESULT_BITS-1:0]   result_queue   [$];
  logic [BEAT_BITS-1:0]     load_beats     [WORDS];
  logic [BEAT_BITS-1:0]     unload_beats   [WORDS];
  bit                       load_active  = 0;
  int                       load_taken   = 0;
  bit                       unload_armed = 0;
  int                       unload_taken = 0;
  int                       accepted     = 0;
  int                       last_accept_cycle = -1000;
  int                       results_seen = 0;

  // Ports stay closed from a core reset until the next commit is written
  bit ports_closed  = 1;
  bit powered       = 0;
  int release_edges = 3;

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_fail();
    $display("BENCH FAIL test=%s errors=%0d cycle=%0d", test_name, errors, cycle);
    $error("run %s failed", test_name);
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS)
      finish_fail();
  endfunction

  function automatic longint random_range(longint low, longint high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + longint'(random_state % longint'(high - low + 1));
  endfunction

  // ==========================================================================
  // Core side monitor and station
  // ==========================================================================

  always @(negedge core_rst_n) begin
    release_edges = 0;
    ports_closed  = 1;
    load_active   = 0;
    unload_armed  = 0;
    particle_queue.delete();
    result_queue.delete();
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      error("watchdog");
      finish_fail();
    end

    // Outputs in reset and for the two edges after it
    if (core_rst_n !== 1'b1 || release_edges < 3) begin
      if (particle_ready === 1'b1 || result_valid === 1'b1 || grid_load_ready === 1'b1 || grid_unload_valid === 1'b1)
        error($sformatf("core output high in reset: particle_ready %b result_valid %b grid_load_ready %b grid_unload_valid %b",
                        particle_ready, result_valid, grid_load_ready, grid_unload_valid));
    end
    if (powered && $isunknown({particle_ready, result_valid, grid_load_ready, grid_unload_valid}))
      error("core control output unknown");
    if (core_rst_n === 1'b1 && release_edges < 3)
      release_edges++;

    // Particle taken
    if (particle_valid && particle_ready === 1'b1) begin
      if (ports_closed)
        error("particle taken before a commit after the core reset");
      accepted++;
      last_accept_cycle = cycle;
      if (applied_cfg.interp)
        result_queue.push_back(grid.interpolate(applied_cfg, particle_data));
      else
        grid.spread(applied_cfg, particle_data);
      void'(particle_queue.pop_front());
    end

    // Load beat taken
    if (grid_load_valid && grid_load_ready === 1'b1) begin
      if (!load_active || ports_closed) begin
        error("load beat taken without a load or before a commit");
      end else begin
        grid.load_beat(load_taken, grid_load_data);
        load_taken++;
        if (load_taken == WORDS)
          load_active = 0;
      end
    end

    // Unload beats
    if (grid_unload_valid === 1'b1 && !unload_armed)
      error("unload beat offered without a request");
    else if (grid_unload_valid === 1'b1 && grid_unload_ready) begin
      unload_beats[unload_taken] = grid_unload_data;
      unload_taken++;
      if (unload_taken == WORDS)
        unload_armed = 0;
    end

    // Results
    if (result_valid === 1'b1 && result_ready) begin
      if (result_queue.size() == 0) begin
        error($sformatf("unexpected result, tag %04h", result_data[15:0]));
      end else begin
        if (result_data !== result_queue[0])
          error($sformatf("result %0d is %h, expected %h", results_seen, result_data, result_queue[0]));
        void'(result_queue.pop_front());
      end
      results_seen++;
    end

    // Drivers
    if (core_rst_n === 1'b1 && particle_queue.size() > 0) begin
      particle_valid <= 1'b1;
      particle_data  <= particle_queue[0];
    end else begin
      particle_valid <= 1'b0;
    end

    if (core_rst_n === 1'b1 && load_active) begin
      grid_load_valid <= 1'b1;
      grid_load_data  <= load_beats[load_taken];
    end else begin
      grid_load_valid <= 1'b0;
    end

    grid_unload_ready <= powered;
    result_ready      <= powered;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // One transfer at a time, the bus idle between them
  task automatic bus_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic failed);
    int waits;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr  = addr;
    hsize  = 3'd2;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    waits  = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < 20) begin
      waits++;
      @(posedge hclk);
    end
    rdata  = hrdata;
    failed = hresp !== 1'b0 || hreadyout !== 1'b1;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        failed;
    bus_access(1'b1, addr, wdata, rdata, failed);
    if (failed)
      error($sformatf("write of %08h to %02h refused", wdata, addr));
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] rdata);
    logic failed;
    bus_access(1'b0, addr, 32'h0, rdata, failed);
    if (failed)
      error($sformatf("read of %02h refused", addr));
  endtask

  task automatic check_status(bit pending, bit core_reset, bit configured, string when);
    logic [31:0] rdata;
    read_register(ADDR_STATUS, rdata);
    if (rdata !== status_value(pending, core_reset, configured))
      error($sformatf("STATUS %s reads %08h, expected %08h", when, rdata, status_value(pending, core_reset, configured)));
  endtask

  task automatic check_register(logic [7:0] addr, logic [31:0] expected);
    logic [31:0] rdata;
    read_register(addr, rdata);
    if (rdata !== expected)
      error($sformatf("register %02h reads %08h after the core reset, expected %08h", addr, rdata, expected));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic config_t make_config(bit interp, logic [15:0] scale = 16'h1000, logic [18:0] cutoff = 19'h40000);
    config_t cfg;
    cfg        = CONFIG_DEFAULT;
    cfg.interp = interp;
    cfg.scale  = scale;
    cfg.cutoff = cutoff;
    return cfg;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_applied();
    logic [31:0] rdata;
    for (int i = 0; i < 500; i++) begin
      read_register(ADDR_STATUS, rdata);
      if (rdata[STATUS_PENDING] === 1'b0) begin
        if (rdata !== status_value(0, 0, 1))
          error($sformatf("STATUS reads %08h once the commit is applied", rdata));
        return;
      end
    end
    error("commit not applied");
  endtask

  // No particle waits at the commit unless the run offered it in a closed
  // port, so the model takes the new configuration at the write.
  task automatic configure(config_t cfg, bit clear);
    write_register(ADDR_CUTOFF, {13'b0, cfg.cutoff});
    write_register(ADDR_SCALE, {16'b0, cfg.scale});
    write_register(ADDR_ORIGIN, {8'b0, cfg.origin_z, cfg.origin_y, cfg.origin_x});
    write_register(ADDR_CTRL, {29'b0, clear, 1'b1, cfg.interp});
    register_cfg = cfg;
    applied_cfg  = cfg;
    ports_closed = 0;
    if (clear)
      grid.clear();
    wait_applied();
    if (clear)
      core_cycles(140);
  endtask

  // ==========================================================================
  // Grid transfers and particles
  // ==========================================================================

  task automatic wait_particles();
    for (int i = 0; i < 5000 && particle_queue.size() > 0; i++)
      @(posedge core_clk);
    if (particle_queue.size() > 0)
      error($sformatf("%0d particles not taken", particle_queue.size()));
  endtask

  task automatic drain();
    wait_particles();
    for (int i = 0; i < 2000 && result_queue.size() > 0; i++)
      @(posedge core_clk);
    if (result_queue.size() > 0)
      error($sformatf("%0d results missing", result_queue.size()));
    core_cycles(80);
  endtask

  function automatic void random_potentials(longint magnitude);
    for (int n = 0; n < WORDS; n++)
      for (int b = 0; b < BANKS; b++)
        load_beats[n][32*b +: 32] = 32'(random_range(-magnitude, magnitude));
  endfunction

  task automatic wait_load();
    for (int i = 0; i < 2000 && load_active; i++)
      @(posedge core_clk);
    if (load_active)
      error($sformatf("load stopped at beat %0d", load_taken));
  endtask

  task automatic load_grid();
    random_potentials(1 << 20);
    load_taken  = 0;
    load_active = 1;
    wait_load();
  endtask

  // The request is a commit of the registers as they stand
  task automatic request_unload();
    unload_taken = 0;
    unload_armed = 1;
    write_register(ADDR_CTRL, {28'b0, 1'b1, 2'b00, register_cfg.interp});
  endtask

  task automatic wait_unload();
    for (int i = 0; i < 2000 && unload_armed; i++)
      @(posedge core_clk);
    if (unload_armed)
      error($sformatf("unload stopped at beat %0d", unload_taken));
  endtask

  // Beats taken so far against the model, one error for all words that differ
  function automatic void check_unload(int count, string what);
    logic [BEAT_BITS-1:0] expected;
    int                   wrong;
    string                first;
    wrong = 0;
    for (int n = 0; n < count; n++) begin
      expected = grid.unload_beat(n);
      for (int b = 0; b < BANKS; b++)
        if (unload_beats[n][32*b +: 32] !== expected[32*b +: 32]) begin
          if (wrong == 0)
            first = $sformatf("beat %0d bank %0d reads %08h, expected %08h", n, b, unload_beats[n][32*b +: 32],
                              expected[32*b +: 32]);
          wrong++;
        end
    end
    if (wrong > 0)
      error($sformatf("%s: %0d of %0d unload words differ from the model, first at %s", what, wrong, count * BANKS,
                      first));
  endfunction

  function automatic logic [PARTICLE_BITS-1:0] random_particle(longint magnitude);
    return particle_record(random_range(0, 8 * 65536 - 1), random_range(0, 8 * 65536 - 1),
                           random_range(0, 16 * 65536 - 1), random_range(-magnitude, magnitude),
                           random_range(0, 65535));
  endfunction

  // ==========================================================================
  // Start and finish
  // ==========================================================================

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #10.3;
    hresetn = 1'b1;
    #2.45;
    core_rst_n = 1'b1;
    powered    = 1;
    core_cycles(6);
    check_status(0, 0, 0, "after power-up");
  endtask

  task automatic pass_run();
    core_cycles(20);
    if (errors > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Run: scale_digit
  // ==========================================================================

  // Particles sit exactly on grid points, so every r2 is a whole number of
  // spacings and the low 12 bits of SCALE * r2 are zero. Scales with bit 1
  // set take digit 0 as a negated row, whose +1 decides whether t at the
  // particle's own point is 0 (full weight) or wraps past the table.
  // The eight particles of a round cover every parity, so each bank and
  // each lane serves one own point, and their stencils never overlap.
  task automatic test_scale_digit();
    logic [15:0] scales [6] = '{16'h0C02, 16'h0C03, 16'h1002, 16'h1003, 16'h0FFE, 16'h0C01};
    int          own    [8][3];
    int          full;
    config_t     cfg;

    for (int s = 0; s < 6; s++) begin
      full = 0;
      for (int placement = 0; placement < 2; placement++) begin
        cfg = make_config(0, scales[s]);
        configure(cfg, 1);

        for (int corner = 0; corner < 8; corner++) begin
          own[corner][0] = placement ? ((corner & 1) ? 5 : 2) : ((corner & 1) ? 1 : 4);
          own[corner][1] = placement ? ((corner & 2) ? 5 : 2) : ((corner & 2) ? 1 : 4);
          own[corner][2] = placement ? ((corner & 4) ? 13 : 10) : ((corner & 4) ? 1 : 4);
          particle_queue.push_back(particle_record(own[corner][0] * 65536, own[corner][1] * 65536,
                                                   own[corner][2] * 65536, 256, 16 * s + 8 * placement + corner));
        end
        drain();

        request_unload();
        wait_unload();

        // Own points first, bank b holding the parity pattern b
        for (int corner = 0; corner < 8; corner++) begin
          int          word;
          logic [31:0] value;
          word  = ((own[corner][2] >> 1) << 4) | ((own[corner][1] >> 1) << 2) | (own[corner][0] >> 1);
          value = unload_beats[word][32*corner +: 32];
          if (value === 32'h0000_FFFF)
            full++;
          else
            error($sformatf("scale %04h: own point (%0d, %0d, %0d) in bank %0d of slice %0d reads %08h, expected 0000ffff",
                            scales[s], own[corner][0], own[corner][1], own[corner][2], corner,
                            corner / BANKS_PER_SLICE, value));
        end
        check_unload(WORDS, $sformatf("scale %04h", scales[s]));
      end
      $display("scale %04h: %0d of 16 own points at full weight", scales[s], full);
    end
  endtask

  // ==========================================================================
  // Run: reset_read
  // ==========================================================================

  // Asserted 0.3 of a period after an edge, so release falls between edges too
  task automatic pulse_core_reset(real low_periods);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    #(core_period * 0.1);
    if (particle_ready !== 1'b0 || result_valid !== 1'b0 || grid_load_ready !== 1'b0 || grid_unload_valid !== 1'b0)
      error("core outputs not low in the cycle the reset is asserted");
    #(core_period * (low_periods - 0.1));
    core_rst_n = 1'b1;
  endtask

  // Checks after a core reset
  task automatic after_core_reset(string what);
    int      accepted_before;
    config_t cfg;

    // Station offers a load and a particle from the first cycle after the reset
    random_potentials(1 << 21);
    load_taken  = 0;
    load_active = 1;
    particle_queue.push_back(random_particle(1 << 14));
    accepted_before = accepted;
    core_cycles(60);
    if (accepted != accepted_before || load_taken != 0)
      error($sformatf("%s: a port opened before a commit", what));
    check_status(0, 0, 0, $sformatf("%s", what));
    check_register(ADDR_CUTOFF, {13'b0, register_cfg.cutoff});
    check_register(ADDR_SCALE, {16'b0, register_cfg.scale});
    check_register(ADDR_CTRL, {31'b0, register_cfg.interp});

    // The waiting load goes ahead of the waiting particle
    cfg = make_config(1, 16'h0E00, 19'h38000);
    configure(cfg, 0);
    wait_load();
    for (int i = 0; i < 6; i++)
      particle_queue.push_back(random_particle(1 << 14));
    drain();
    if (accepted != accepted_before + 7)
      error($sformatf("%s: %0d particles taken after the commit, expected 7", what, accepted - accepted_before));

    // Fresh charges
    cfg = make_config(0, 16'h1000);
    configure(cfg, 1);
    for (int i = 0; i < 6; i++)
      particle_queue.push_back(random_particle(1 << 22));
    drain();
    request_unload();
    wait_unload();
    check_unload(WORDS, $sformatf("%s, unload after the reset", what));
    check_status(0, 0, 1, $sformatf("%s, at the end", what));
  endtask

  task automatic test_reset_read();
    config_t cfg;
    real     widths [2] = '{2.25, 0.4};

    // Reset while the banks read for an unload
    for (int pulse = 0; pulse < 2; pulse++) begin
      cfg = make_config(0, 16'h1000);
      configure(cfg, 1);
      for (int i = 0; i < 12; i++)
        particle_queue.push_back(random_particle(1 << 22));
      drain();
      request_unload();
      for (int i = 0; i < 1000 && unload_taken < 40 + 9 * pulse; i++)
        @(posedge core_clk);
      if (unload_taken < 40)
        error("unload did not start");
      pulse_core_reset(widths[pulse]);
      $display("core reset of %0.2f cycles after unload beat %0d", widths[pulse], unload_taken);
      check_unload(unload_taken, "beats ahead of the reset");
      after_core_reset($sformatf("reset of %0.2f cycles in an unload", widths[pulse]));
    end

    // Reset while the lanes read potentials for their points
    for (int pulse = 0; pulse < 2; pulse++) begin
      int accepted_start;
      int results_start;
      cfg = make_config(1, 16'h1000);
      configure(cfg, 0);
      load_grid();
      accepted_start = accepted;
      results_start  = results_seen;
      for (int i = 0; i < 12; i++)
        particle_queue.push_back(random_particle(1 << 14));
      for (int i = 0; i < 1000 && accepted < accepted_start + 4; i++)
        @(posedge core_clk);
      core_cycles(7 + pulse);
      pulse_core_reset(widths[pulse]);
      $display("core reset of %0.2f cycles after %0d interpolate results", widths[pulse], results_seen - results_start);
      if (results_seen == results_start)
        error("no result ahead of the reset");
      after_core_reset($sformatf("reset of %0.2f cycles in an interpolate stream", widths[pulse]));
    end
  endtask

  // ==========================================================================
  // Run: forward_sums
  // ==========================================================================

  task automatic wait_accepted(int count);
    for (int i = 0; i < 1000 && accepted < count; i++) begin
      @(posedge core_clk);
      #(core_period * 0.25);
    end
    if (accepted < count)
      error("particle not taken");
  endtask

  // Two particles on grid points, the second two spacings further on every
  // axis, share one word inside the cutoff: the midpoint. It falls in the
  // last sub-cube of the first particle and the first of the second, so
  // the second reads it while the first's write is in flight, at age 1 when
  // accepted POINT_CYCLES apart and age 2 one cycle later. Each parity
  // pattern, and so each bank, gets one pair at each gap, in a cleared grid.
  task automatic test_forward_sums();
    // Midpoint sums 816900fd and 7d8df3d8, both with bit 24 high. A
    // full-scale positive charge would give 7e96ff02 there.
    longint      first_charge [2] = '{-8388607, 8320000};
    int          first [3];
    int          word;
    int          first_cycle;
    int          spacing;
    logic [31:0] forwarded;
    config_t     cfg;

    cfg = make_config(0, 16'h0010);
    for (int pattern = 0; pattern < BANKS; pattern++) begin
      configure(cfg, 1);

      // Gap 1 pair six spacings above the gap 0 pair, clear of its stencils
      for (int gap = 0; gap < 2; gap++) begin
        for (int axis = 0; axis < 3; axis++)
          first[axis] = ((pattern >> axis) & 1) ? 2 : 1;
        first[2] += 6 * gap;
        word = (((first[2] + 1) >> 1) << 4) | (((first[1] + 1) >> 1) << 2) | ((first[0] + 1) >> 1);

        particle_queue.push_back(particle_record(first[0] * 65536, first[1] * 65536, first[2] * 65536,
                                                 first_charge[gap], 2 * pattern + gap));
        wait_accepted(accepted + 1);
        first_cycle = last_accept_cycle;

        forwarded = grid.charge[pattern][word];
        if (forwarded[24] !== 1'b1)
          error($sformatf("bank %0d gap %0d: midpoint sum %08h has bit 24 low", pattern, gap, forwarded));

        // Queued in the cycle before the edge that offers it
        for (int i = 0; i < 1000 && int'(cycle) < last_accept_cycle + POINT_CYCLES - 3 + gap; i++) begin
          @(posedge core_clk);
          #(core_period * 0.25);
        end
        particle_queue.push_back(particle_record((first[0] + 2) * 65536, (first[1] + 2) * 65536,
                                                 (first[2] + 2) * 65536, random_range(-(1 << 23), (1 << 23) - 1),
                                                 2 * pattern + gap));
        wait_accepted(accepted + 1);

        spacing = last_accept_cycle - first_cycle;
        if (spacing != POINT_CYCLES + gap)
          error($sformatf("bank %0d gap %0d: second particle accepted %0d cycles after the first, expected %0d",
                          pattern, gap, spacing, POINT_CYCLES + gap));
        $display("bank %0d gap %0d: word %0d forwards %08h", pattern, gap, word, forwarded);
      end
      drain();

      request_unload();
      wait_unload();
      check_unload(WORDS, $sformatf("bank %0d", pattern));
    end
  endtask

  // ==========================================================================
  // Run: commit_reset
  // ==========================================================================

  typedef enum int {SHOWN_TOGETHER, APPLIED_AFTER_RESET, LOST} commit_outcome_t;

  localparam int  SWEEP_STEPS = 111;
  localparam real SWEEP_START = 1.0;

  logic [31:0] status_reads [$];
  realtime     status_times [$];

  // Pipelined reads, one address phase taken at every hclk edge
  task automatic read_status_stream(int count);
    status_reads.delete();
    status_times.delete();
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = 1'b0;
    haddr  = ADDR_STATUS;
    hsize  = 3'd2;
    @(posedge hclk);
    if (hreadyout !== 1'b1)
      error("first STATUS read of a stream not taken");

    for (int n = 0; n < count; n++) begin
      status_times.push_back($realtime);
      @(negedge hclk);
      if (n == count - 1) begin
        hsel   = 1'b0;
        htrans = IDLE;
      end
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        error($sformatf("STATUS read %0d of a stream did not complete at once", n));
      status_reads.push_back(hrdata);
    end
  endtask

  // One digit a read, bits 2:0 of STATUS
  function automatic string status_digits();
    string digits;
    digits = "";
    foreach (status_reads[n])
      digits = {digits, $isunknown(status_reads[n][2:0]) ? "x" : $sformatf("%0d", status_reads[n][2:0])};
    return digits;
  endfunction

  task automatic write_config_registers(config_t cfg);
    write_register(ADDR_CUTOFF, {13'b0, cfg.cutoff});
    write_register(ADDR_SCALE, {16'b0, cfg.scale});
    write_register(ADDR_ORIGIN, {8'b0, cfg.origin_z, cfg.origin_y, cfg.origin_x});
    register_cfg = cfg;
  endtask

  // COMMIT with the mode, or UNLOAD and CLEAR in spread mode
  function automatic logic [31:0] commit_value(bit unload, config_t cfg);
    return unload ? 32'h0000_000C : {30'b0, 1'b1, cfg.interp};
  endfunction

  // Commit with no reset, to place the apply against the write
  task automatic time_apply(bit unload, config_t cfg);
    string   kind;
    realtime write_edge;
    realtime first_beat;
    int      first_zero;

    kind = unload ? "unload" : "commit";
    write_config_registers(cfg);
    if (unload) begin
      unload_taken = 0;
      unload_armed = 1;
    end
    write_register(ADDR_CTRL, commit_value(unload, cfg));
    write_edge = $realtime;
    first_beat = 0.0;
    fork
      read_status_stream(12);
      if (unload) begin
        while (unload_taken == 0 && $realtime < write_edge + 200.0)
          @(posedge core_clk);
        first_beat = $realtime - write_edge;
      end
    join

    first_zero = -1;
    foreach (status_reads[n])
      if (first_zero < 0 && status_reads[n][STATUS_PENDING] === 1'b0)
        first_zero = n;
    if (first_zero < 1)
      error($sformatf("%s with no reset: STATUS %s", kind, status_digits()));
    else
      $display("%s with no reset: PENDING reads 1 at %0.1f ns and 0 at %0.1f ns after the write, STATUS %s", kind,
               status_times[first_zero - 1] - write_edge, status_times[first_zero] - write_edge, status_digits());
    applied_cfg = cfg;

    if (unload) begin
      $display("%s with no reset: first beat taken %0.1f ns after the write", kind, first_beat);
      wait_unload();
      check_unload(WORDS, "unload with no reset");
      grid.clear();
      core_cycles(140);
    end
    check_status(0, 0, 1, $sformatf("after the %s with no reset", kind));
  endtask

  // A core reset of the given width, delay after the edge that ends the
  // commit write, with STATUS read at every hclk edge through it
  task automatic commit_reset_point(bit unload, real delay, real width, config_t cfg,
                                    output commit_outcome_t outcome);
    string       kind;
    int          count;
    int          together_read;
    int          ahead;
    int unsigned release_cycle;
    logic [31:0] final_status;

    kind = unload ? "unload" : "commit";

    // Known charges for the unload to carry
    if (unload) begin
      for (int i = 0; i < 2; i++)
        particle_queue.push_back(random_particle(1 << 22));
      drain();
      unload_taken = 0;
      unload_armed = 1;
    end

    write_config_registers(cfg);
    write_register(ADDR_CTRL, commit_value(unload, cfg));

    // Reads until about 40 ns after the release
    count = int'((delay + width) / 2.0) + 20;

    // The monitor disarms the unload at the reset edge, so the beats ahead
    // of the reset are checked and the unload armed again one period later.
    ahead = 0;
    fork
      read_status_stream(count);
      begin
        #(delay);
        core_rst_n = 1'b0;
        #(core_period);
        ahead = unload_taken;
        if (ahead > 0)
          check_unload(ahead, $sformatf("%s d %0.1f ns, beats ahead of the reset", kind, delay));
        unload_taken = 0;
        unload_armed = unload;
        #(width - core_period);
        core_rst_n    = 1'b1;
        release_cycle = cycle;
      end
    join

    while (cycle < release_cycle + 300)
      @(posedge core_clk);
    read_register(ADDR_STATUS, final_status);

    together_read = -1;
    foreach (status_reads[n])
      if (together_read < 0 && status_reads[n][STATUS_PENDING] === 1'b1 && status_reads[n][STATUS_CORE_RESET] === 1'b1)
        together_read = n;

    if (final_status === status_value(0, 0, 1))
      outcome = together_read >= 0 ? SHOWN_TOGETHER : APPLIED_AFTER_RESET;
    else
      outcome = LOST;
    $display("%s d %4.1f ns low %4.1f ns: STATUS %s then %0d, %0d beats ahead, %s", kind, delay, width,
             status_digits(), final_status[2:0], ahead, outcome.name());

    // Once read together, PENDING falls only with the core out of reset and configured
    if (together_read >= 0)
      for (int n = together_read + 1; n < status_reads.size(); n++)
        if (status_reads[n][STATUS_PENDING] !== 1'b1 && status_reads[n][2:0] !== 3'b100) begin
          error($sformatf("%s d %0.1f ns low %0.1f ns: STATUS read %0d is %08h after PENDING and CORE_RESET read together",
                          kind, delay, width, n, status_reads[n]));
          break;
        end

    if (outcome != LOST) begin
      applied_cfg  = cfg;
      ports_closed = 0;
      if (unload) begin
        wait_unload();
        check_unload(WORDS, $sformatf("%s d %0.1f ns, unload after the reset", kind, delay));
        grid.clear();
        core_cycles(140);
      end
    end else begin
      if (together_read >= 0 || final_status !== status_value(0, 0, 0))
        error($sformatf("%s d %0.1f ns low %0.1f ns: STATUS reads %08h 300 cycles after the reset", kind, delay, width,
                        final_status));
      if (unload_taken > 0)
        error($sformatf("%s d %0.1f ns: %0d unload beats after a lost commit", kind, delay, unload_taken));
      unload_armed = 0;
      configure(cfg, 0);
    end
  endtask

  task automatic test_commit_reset();
    int              counts [2][3];
    real             delay;
    real             width;
    real             last_together;
    real             first_lost;
    config_t         cfg;
    commit_outcome_t outcome;

    // The sweeps take about 300,000 core cycles
    watchdog_limit = 4 * WATCHDOG_CYCLE;
    for (int unload = 0; unload < 2; unload++) begin
      string kind;
      kind = unload ? "unload" : "commit";
      for (int k = 0; k < 3; k++)
        counts[unload][k] = 0;

      cfg = make_config(0, 16'h1000);
      configure(cfg, 1);
      time_apply(unload, cfg);

      last_together = 0.0;
      first_lost    = 0.0;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        // Widths of 12 to 16 ns, scattered over the sweep
        delay = SWEEP_START + 0.1 * step;
        width = 12.0 + 0.1 * ((13 * step) % 41);
        cfg   = make_config(unload ? 1'b0 : 1'(step), 16'h0E00 + 16'(4 * step), 19'h30000 + 19'(256 * step));
        commit_reset_point(unload, delay, width, cfg, outcome);
        counts[unload][outcome]++;
        if (outcome == SHOWN_TOGETHER)
          last_together = delay;
        if (outcome == LOST && first_lost == 0.0)
          first_lost = delay;
      end

      $display("%s: %0d points shown together, %0d applied after the reset, %0d lost", kind,
               counts[unload][SHOWN_TOGETHER], counts[unload][APPLIED_AFTER_RESET], counts[unload][LOST]);
      $display("%s: last point shown together at d = %0.1f ns, first lost at d = %0.1f ns", kind, last_together,
               first_lost);
      if (counts[unload][SHOWN_TOGETHER] == 0)
        error($sformatf("%s: no point read PENDING and CORE_RESET together", kind));
    end

    // The clear of the last unload point, or the charges it kept
    request_unload();
    wait_unload();
    check_unload(WORDS, "unload after the sweep");

    short_reset_sweeps();
  endtask

  // ==========================================================================
  // Run: commit_reset, short core resets
  // ==========================================================================

  typedef enum int {PENDING_THROUGH, RETIRED_IN_RESET, RETIRED_AFTER_RESET} short_outcome_t;

  localparam real HCLK_PERIOD = 2.0;
  localparam int  SHORT_STEPS = 120;
  localparam real SHORT_START = 3.013;
  localparam int  RETRY_STEPS = 90;
  localparam real RETRY_START = 4.013;
  localparam int  RETRY_LIMIT = 60;

  real     short_widths [9] = '{0.05, 0.35, 0.7, 1.05, 1.4, 1.8, 2.2, 2.6, 3.0};
  realtime reset_fall;
  realtime reset_release;

  // COMMIT or UNLOAD, each with CLEAR, in spread mode
  function automatic logic [31:0] short_commit_value(bit unload);
    return unload ? 32'h0000_000C : 32'h0000_0006;
  endfunction

  // The synchronized reset ends at the second core_clk edge after the pin
  // rises. With rearm set, the beats ahead of the reset are checked and the
  // unload is armed again for a whole one after it.
  task automatic short_reset_pulse(real delay, real width, bit rearm, string point, output int ahead);
    #(delay);
    ahead = unload_taken;
    if (rearm && ahead > 0)
      check_unload(ahead, $sformatf("%s, beats ahead of the reset", point));
    core_rst_n = 1'b0;
    reset_fall = $realtime;
    #(width);
    core_rst_n = 1'b1;
    if (rearm) begin
      unload_taken = 0;
      unload_armed = 1;
    end
    repeat (2)
      @(posedge core_clk);
    reset_release = $realtime;
  endtask

  // An apply after the reset takes at least one core_clk edge after the
  // release, and its acknowledge two hclk periods more to retire the commit,
  // so PENDING reading 0 at an edge before that comes from the undone apply.
  function automatic short_outcome_t retire_outcome(realtime zero_edge);
    if (zero_edge >= reset_release + core_period + 2.0 * HCLK_PERIOD)
      return PENDING_THROUGH;
    if (zero_edge < reset_release)
      return RETIRED_IN_RESET;
    return RETIRED_AFTER_RESET;
  endfunction

  // One commit with a core reset of the given width, delay after the edge
  // that ends its write, and STATUS read at every hclk edge through it
  task automatic short_reset_point(bit unload, real delay, real width, config_t cfg,
                                   output short_outcome_t outcome);
    string       kind;
    string       point;
    int          count;
    int          ahead;
    int          first_zero;
    realtime     write_edge;
    realtime     zero_edge;
    logic [31:0] final_status;

    kind  = unload ? "unload" : "commit";
    point = $sformatf("%s d %0.3f ns low %0.2f ns", kind, delay, width);

    // Charges for the unload to carry or the clear to remove
    for (int i = 0; i < 2; i++)
      particle_queue.push_back(random_particle(1 << 22));
    drain();
    unload_taken = 0;
    unload_armed = unload;

    write_config_registers(cfg);
    write_register(ADDR_CTRL, short_commit_value(unload));
    write_edge = $realtime;
    count      = int'((delay + width) / HCLK_PERIOD) + 20;
    fork
      read_status_stream(count);
      short_reset_pulse(delay, width, unload, point, ahead);
    join

    while ($realtime < reset_release + 250.0 * core_period)
      @(posedge core_clk);
    read_register(ADDR_STATUS, final_status);

    first_zero = -1;
    foreach (status_reads[n])
      if (first_zero < 0 && status_reads[n][STATUS_PENDING] === 1'b0)
        first_zero = n;
    zero_edge = first_zero >= 0 ? status_times[first_zero] : $realtime;
    outcome   = retire_outcome(zero_edge);
    $display("%s: STATUS %s then %0d, PENDING 0 at %0.1f ns, released at %0.1f ns, %0d beats ahead, %s", point,
             status_digits(), final_status[2:0], zero_edge - write_edge, reset_release - write_edge, ahead,
             outcome.name());

    // Retired on the undone apply, so the station commits again
    if (outcome != PENDING_THROUGH) begin
      if (final_status !== status_value(0, 0, 0))
        error($sformatf("%s: STATUS reads %08h after the reset, expected CONFIGURED 0 for a retired commit", point,
                        final_status));
      if (unload_taken > 0)
        error($sformatf("%s: %0d unload beats after the reset of a retired commit", point, unload_taken));
      unload_armed = 0;
      configure(cfg, !unload);
      return;
    end

    // Applied once after the reset, with its unload or clear whole
    if (final_status !== status_value(0, 0, 1))
      error($sformatf("%s: STATUS reads %08h after the reset, expected the commit applied", point, final_status));
    applied_cfg  = cfg;
    ports_closed = 0;
    if (unload) begin
      wait_unload();
      check_unload(WORDS, $sformatf("%s, unload after the reset", point));
      grid.clear();
      core_cycles(140);
    end else begin
      grid.clear();
      request_unload();
      wait_unload();
      check_unload(WORDS, $sformatf("%s, grid after the clear", point));
    end
  endtask

  // STATUS read and CTRL write back to back until the write is taken. The
  // read ahead of each write tells whether the write was taken at the edge
  // where the pending commit was retired.
  task automatic retry_commit(logic [31:0] value, output realtime taken_edge, output bit landed,
                              output realtime clear_edge);
    logic [31:0] status;
    realtime     read_edge;

    landed     = 0;
    clear_edge = -1.0;
    @(negedge hclk);
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      hsel   = 1'b1;
      htrans = NONSEQ;
      hwrite = 1'b0;
      haddr  = ADDR_STATUS;
      hsize  = 3'd2;
      @(posedge hclk);
      read_edge = $realtime;

      @(negedge hclk);
      hwrite = 1'b1;
      haddr  = ADDR_CTRL;
      @(posedge hclk);
      status     = hrdata;
      taken_edge = $realtime;
      if (clear_edge < 0.0 && status[STATUS_PENDING] === 1'b0)
        clear_edge = read_edge;

      @(negedge hclk);
      hsel   = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = value;
      @(posedge hclk);
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        landed = status[STATUS_PENDING] === 1'b1;
        if (clear_edge < 0.0)
          clear_edge = taken_edge;
        return;
      end

      // Next read in the second cycle of the ERROR response
      while (hreadyout !== 1'b0 || hresp !== 1'b1)
        @(posedge hclk);
      @(negedge hclk);
    end
    error($sformatf("CTRL write refused %0d times", RETRY_LIMIT));
  endtask

  // UNLOAD commit with no reset, for the time from PENDING reading 0 to the
  // first beat on an idle engine
  task automatic time_unload_lag(config_t cfg, output realtime lag);
    realtime armed;
    realtime first_beat;
    int      first_zero;

    write_config_registers(cfg);
    unload_taken = 0;
    unload_armed = 1;
    write_register(ADDR_CTRL, 32'h0000_000C);
    armed      = $realtime;
    first_beat = 0.0;
    fork
      read_status_stream(20);
      begin
        while (unload_taken == 0 && $realtime < armed + 400.0)
          @(posedge core_clk);
        first_beat = $realtime;
      end
    join

    first_zero = -1;
    foreach (status_reads[n])
      if (first_zero < 0 && status_reads[n][STATUS_PENDING] === 1'b0)
        first_zero = n;
    lag = 0.0;
    if (first_zero < 0 || unload_taken == 0)
      error($sformatf("unload with no reset: STATUS %s, %0d beats", status_digits(), unload_taken));
    else
      lag = first_beat - status_times[first_zero];
    $display("retry with no reset: first unload beat %0.1f ns after PENDING reads 0", lag);

    wait_unload();
    check_unload(WORDS, "unload with no reset");
    grid.clear();
    core_cycles(140);
  endtask

  // A commit with a short core reset across its apply, and an UNLOAD commit
  // written by a retry loop that starts offset hclk cycles after it. The
  // first commit clears a grid that is already clear, or leaves charges for
  // the second to unload.
  task automatic retry_reset_point(real delay, real width, int offset, bit clear, config_t cfg, realtime lag,
                                   output short_outcome_t outcome, output bit landed);
    string       kind;
    string       point;
    string       where;
    int          ahead;
    int          seen_pending;
    int          second_zero;
    bit          unconfigured;
    realtime     write_edge;
    realtime     taken_edge;
    realtime     clear_edge;
    realtime     armed;
    realtime     first_beat;
    logic [31:0] final_status;

    kind  = clear ? "clear" : "commit";
    point = $sformatf("retry %s d %0.3f ns low %0.2f ns offset %0d", kind, delay, width, offset);

    if (!clear) begin
      for (int i = 0; i < 2; i++)
        particle_queue.push_back(random_particle(1 << 22));
      drain();
    end

    write_config_registers(cfg);
    write_register(ADDR_CTRL, {29'b0, clear, 2'b10});
    write_edge = $realtime;
    first_beat = 0.0;
    fork
      short_reset_pulse(delay, width, 1'b0, point, ahead);
      begin
        repeat (offset)
          @(posedge hclk);
        retry_commit(32'h0000_000C, taken_edge, landed, clear_edge);
        unload_taken = 0;
        unload_armed = 1;
        armed        = $realtime;
        fork
          read_status_stream(100);
          begin
            while (unload_taken == 0 && $realtime < armed + 400.0)
              @(posedge core_clk);
            first_beat = $realtime;
          end
        join
      end
    join

    if (armed < reset_fall)
      error($sformatf("%s: second commit written ahead of the reset", point));

    // Exact only when the write was taken at the retire edge
    outcome = retire_outcome(clear_edge);

    // Second commit
    seen_pending = -1;
    second_zero  = -1;
    unconfigured = 0;
    foreach (status_reads[n]) begin
      if (seen_pending < 0 && status_reads[n][STATUS_PENDING] === 1'b1)
        seen_pending = n;
      if (seen_pending >= 0 && status_reads[n][STATUS_CONFIGURED] === 1'b0) begin
        unconfigured = 1;
        if (status_reads[n][STATUS_PENDING] === 1'b0)
          error($sformatf("%s: STATUS read %0d is %08h, PENDING fell with the core not configured", point, n,
                          status_reads[n]));
      end
      if (seen_pending >= 0 && second_zero < 0 && status_reads[n][STATUS_PENDING] === 1'b0)
        second_zero = n;
    end
    where = landed ? " on the retire edge" : "";
    $display("%s: taken at %0.1f ns%s, STATUS %s, first beat at %0.1f ns, released at %0.1f ns, %s", point,
             taken_edge - write_edge, where, status_digits(), first_beat - write_edge, reset_release - write_edge,
             outcome.name());

    // The first beat follows the apply by a fixed time on an idle engine,
    // and PENDING falls at least two hclk periods after the apply
    if (seen_pending < 0)
      error($sformatf("%s: PENDING never read 1 for the second commit", point));
    else if (second_zero < 0)
      error($sformatf("%s: second commit still pending %0d reads after its write", point, status_reads.size()));
    else if (unload_taken == 0)
      error($sformatf("%s: PENDING fell with no unload from the second commit", point));
    else if (first_beat <= status_times[seen_pending] + HCLK_PERIOD)
      error($sformatf("%s: unload started before PENDING read 1 for its commit", point));
    else if (first_beat - status_times[second_zero] > lag + HCLK_PERIOD)
      error($sformatf("%s: PENDING fell %0.1f ns ahead of the first beat, %0.1f ns with no reset", point,
                      first_beat - status_times[second_zero], lag));

    // First commit retired on the undone apply
    if (outcome != PENDING_THROUGH && !unconfigured)
      error($sformatf("%s: CONFIGURED never read 0 after the reset of a retired commit", point));

    wait_unload();
    check_unload(WORDS, $sformatf("%s, unload of the second commit", point));
    grid.clear();
    applied_cfg  = cfg;
    ports_closed = 0;
    core_cycles(200);
    read_register(ADDR_STATUS, final_status);
    if (final_status !== status_value(0, 0, 1))
      error($sformatf("%s: STATUS reads %08h after the second commit", point, final_status));
  endtask

  task automatic short_reset_sweeps();
    int             counts [4][3];
    int             later [4];
    real            delay;
    real            width;
    bit             landed;
    realtime        lag;
    config_t        cfg;
    short_outcome_t outcome;
    string          kinds [4] = '{"commit", "unload", "unload", "unload"};
    string          labels [4] = '{"short resets", "short resets", "retry after a commit",
                                   "retry after a commit with CLEAR"};

    foreach (counts[k, o])
      counts[k][o] = 0;
    foreach (later[k])
      later[k] = 0;
    cfg = make_config(0, 16'h1000);
    configure(cfg, 1);

    // Commits with CLEAR or UNLOAD, delays in 50 ps steps, widths scattered
    for (int unload = 0; unload < 2; unload++)
      for (int step = 0; step < SHORT_STEPS; step++) begin
        delay = SHORT_START + 0.05 * step;
        width = short_widths[(7 * step) % 9];
        cfg   = make_config(0, 16'h0E00 + 16'(4 * step), 19'h30000 + 19'(256 * step));
        short_reset_point(1'(unload), delay, width, cfg, outcome);
        counts[unload][outcome]++;
      end

    // Retry loop started at each hclk phase in turn
    cfg = make_config(0, 16'h1000);
    configure(cfg, 1);
    time_unload_lag(cfg, lag);
    for (int step = 0; step < RETRY_STEPS; step++)
      for (int clear = 0; clear < 2; clear++) begin
        delay = RETRY_START + 0.05 * step;
        width = short_widths[(5 * step + 4 * clear) % 9];
        cfg   = make_config(0, 16'h0F00 + 16'(4 * step), 19'h34000 + 19'(256 * step));
        retry_reset_point(delay, width, (step + 2 * clear) % 4, 1'(clear), cfg, lag, outcome, landed);
        if (landed)
          counts[2 + clear][outcome]++;
        else
          later[2 + clear]++;
      end

    // Retry counts are of writes taken at the retire edge alone
    for (int k = 0; k < 4; k++) begin
      string taken_later;
      taken_later = k >= 2 ? $sformatf(", %0d taken later", later[k]) : "";
      $display("%s: %s, %0d pending through, %0d retired in reset, %0d retired after the reset%s", kinds[k], labels[k],
               counts[k][PENDING_THROUGH], counts[k][RETIRED_IN_RESET], counts[k][RETIRED_AFTER_RESET], taken_later);
    end
    for (int k = 0; k < 2; k++)
      for (int o = 0; o < 3; o++)
        if (counts[k][o] == 0)
          error($sformatf("%s: no short reset point %s", kinds[k], short_outcome_t'(o)));
    for (int k = 2; k < 4; k++)
      if (counts[k][RETIRED_AFTER_RESET] == 0)
        error($sformatf("%s: %s, no write taken at the edge that retired a commit after the reset", kinds[k],
                        labels[k]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scale_digit";
    $display("test %s period %0.3f ns lanes %0d", test_name, core_period, LANES);

    power_up();
    case (test_name)
      "scale_digit":  test_scale_digit();
      "reset_read":   test_reset_read();
      "forward_sums": test_forward_sums();
      "commit_reset": test_commit_reset();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    pass_run();
  end

endmodule
