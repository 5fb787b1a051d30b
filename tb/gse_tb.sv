// ============================================================================
// gse_tb.sv  Self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns / 1ps

module gse_tb;

  import gse_pkg::*;
  import gse_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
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

  // The fabric clock starts 0.37 ns late, so its edges never line up with the core clock's
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                     particle_valid = 1'b0;
  logic                     particle_ready;
  logic [PARTICLE_BITS-1:0] particle_data  = '0;
  logic                     result_valid;
  logic                     result_ready   = 1'b0;
  logic [RESULT_BITS-1:0]   result_data;
  logic                     grid_load_valid   = 1'b0;
  logic                     grid_load_ready;
  logic [BEAT_BITS-1:0]     grid_load_data    = '0;
  logic                     grid_unload_valid;
  logic                     grid_unload_ready = 1'b0;
  logic [BEAT_BITS-1:0]     grid_unload_data;
  logic                     hsel;
  logic [7:0]               haddr;
  logic [1:0]               htrans;
  logic                     hwrite;
  logic [2:0]               hsize;
  logic [31:0]              hwdata;
  logic                     hready;
  logic                     hreadyout;
  logic                     hresp;
  logic [31:0]              hrdata;
  logic                     scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  // Bus driven by the master process, by a run itself around a register
  // reset, or by the release process across the end of one
  typedef struct packed {
    logic        sel;
    logic [7:0]  addr;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } bus_t;

  bit   ahb_manual = 0;
  bus_t master_bus = '{sel: 1'b0, addr: 8'h0, trans: 2'b00, write: 1'b0, size: 3'd2, wdata: 32'h0};
  bus_t manual_bus = '{sel: 1'b0, addr: 8'h0, trans: 2'b00, write: 1'b0, size: 3'd2, wdata: 32'h0};

  bit   manual_driven = 0;
  bus_t manual_pins = '{sel: 1'b0, addr: 8'h0, trans: 2'b00, write: 1'b0, size: 3'd2, wdata: 32'h0};
  bit   release_active     = 0;
  bit   release_ready_high = 0;
  bus_t release_bus = '{sel: 1'b0, addr: 8'h0, trans: 2'b00, write: 1'b0, size: 3'd2, wdata: 32'h0};

  // Every bus input is written by a process on hclk, because Verilator updates
  // an assignment that also reads clocked values only at that clock's edges.
  // A run changes its own bus before a falling edge, which copies it.
  always @(negedge hclk) begin
    manual_driven <= ahb_manual;
    manual_pins   <= manual_bus;
  end

  assign {hsel, haddr, htrans, hwrite, hsize, hwdata} = manual_driven  ? manual_pins :
                                                        release_active ? release_bus : master_bus;

  // Single slave on the bus, except where the release process holds the
  // fabric's hready high, as when another slave ends its transfer
  assign hready = release_ready_high ? 1'b1 : hreadyout;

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
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  localparam int MAX_ERRORS     = 10;
  localparam int WATCHDOG_CYCLE = 400000;

  string       test_name;
  int          errors = 0;
  int unsigned cycle  = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so a seed gives the same run in every simulator
  typedef longint unsigned word64_t;

  class random_source;
    word64_t state = 64'h9E3779B97F4A7C15;

    function void seed(int value);
      state = state ^ (word64_t'(value) * 64'hD1B54A32D192ED03);
      void'(next());
    endfunction

    function word64_t next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function longint range(longint low, longint high);
      word64_t span;
      span = word64_t'(high - low + 1);
      return low + longint'(next() % span);
    endfunction
  endclass

  random_source random = new();

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  gse_grid_model grid = new();

  config_t applied_cfg  = CONFIG_DEFAULT;
  config_t register_cfg = CONFIG_DEFAULT;
  config_t snapshot_cfg = CONFIG_DEFAULT;
  bit      snapshot_clear = 0;
  bit      snapshot_unload = 0;
  bit      configured = 0;
  bit      commit_outstanding = 0;
  int      commit_cycle = -1000;

  // Commit in flight when the register domain was reset: either outcome is legal
  bit      commit_ambiguous = 0;
  config_t ambiguous_cfg = CONFIG_DEFAULT;

  // ==========================================================================
  // Core side: particle source
  // ==========================================================================

  logic [PARTICLE_BITS-1:0] particle_queue [$];
  int          particle_idle_percent = 0;
  int          particle_offer_cycle = -1000;
  int          port_open_cycle = -1;
  int          particles_accepted = 0;
  int          last_accept_cycle = -1000;
  int          last_spread_cycle = -1000;
  int unsigned accept_cycles [$];

  typedef struct {
    logic [RESULT_BITS-1:0] record;
    logic [RESULT_BITS-1:0] alternative;
    bit                     has_alternative;
    bit                     known;
    int                     accept_cycle;
    bit                     seen;
  } expected_result_t;

  expected_result_t result_queue [$];
  logic [RESULT_BITS-1:0] last_result;
  int  results_taken = 0;
  int  result_stall_percent = 0;
  int  result_stall_burst = 8;
  int  result_stall_left = 0;
  bit  result_hold = 0;
  int  result_grants = 0;
  bit  latency_fixed = 0;
  int  latency_value = -1;

  // Result FIFO entries, each taken by a particle from its acceptance until its result leaves
  localparam int RESULT_ENTRIES = 24 / POINT_CYCLES + 3;

  // Apply a written commit to the model when an operation offered well after it starts
  localparam int COMMIT_SEEN_CYCLES = 8;

  // A waiting load stops new particles. A particle taken at the edge that
  // first sees the request is in flight for at most 24 + 64/LANES cycles,
  // and the idle engine then grants the load, raises grid_load_ready and
  // takes beat 0 within three more cycles.
  localparam int LOAD_WAIT_BOUND = 1 + 24 + POINT_CYCLES + 3;

  // A particle that waits behind a load is taken this many cycles after the
  // last beat. The last beat reaches its bank two cycles after it is taken.
  localparam int LOAD_TURN_MIN = 3;
  localparam int LOAD_TURN_MAX = 6;

  // An unload that waits behind the beats of an earlier one offers its first
  // beat at the earliest this many cycles after the last of them is taken
  localparam int UNLOAD_FOLLOW_MIN = 7;

  // ==========================================================================
  // Core side: grid ports
  // ==========================================================================

  logic [BEAT_BITS-1:0] load_beats [WORDS];
  bit  load_active = 0;
  int  load_taken = 0;
  int  load_idle_percent = 0;
  int  load_pause_at = -1;
  int  load_offer_cycle = -1000;
  int  load_beat_cycle [WORDS] = '{default: -1000};
  int  load_done_cycle = -1000;
  bit  load_restart = 0;

  logic [BEAT_BITS-1:0] unload_expected [WORDS];
  logic [BEAT_BITS-1:0] unload_seen [WORDS];
  bit  unload_active = 0;
  bit  unload_started = 0;
  int  unload_taken = 0;
  int  unload_stall_percent = 0;
  int  unload_stall_burst = 8;
  int  unload_stall_left = 0;
  int  unload_pause_at = -1;
  int  unload_first_valid_cycle = -1000;
  int  unload_done_cycle = -1000;
  int  unload_skipped = 0;
  int  unload_nonzero = 0;
  int  unloads_done = 0;
  bit  unload_sink_open = 0;

  // A second unload requested while the first still offers its beats
  bit  unload_queued = 0;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  int  core_release_edges = 0;
  bit  core_reset_applied = 0;
  int  handshakes_in_reset = 0;
  int  load_ready_cycles = 0;

  // An ERROR response is two cycles, the first with hreadyout low
  logic hresp_last;
  logic hreadyout_last;
  int   hresetn_release_edges = 3;
  bit   hresetn_applied = 0;

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Bus master: requests go out in order, and a pipelined one in the previous data phase
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  kind;
    bit          select;
    bit          pipelined;
    bit          checked;
    int          id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_request;
  ahb_request_t data_request;
  bit           address_busy = 0;
  bit           data_busy = 0;
  bit           commit_may_be_pending = 0;
  int           data_waits = 0;
  int           ahb_requested = 0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_rdata  [int];
  bit           ahb_failed [int];

  // Fabric clock edge at which each transfer completed
  int unsigned  hclk_edges = 0;
  int unsigned  ahb_done_edge [int];

  // Bus outputs as sampled at the last hclk edge
  logic         sampled_hready;
  logic         sampled_hresp;

  // Access across the end of a register reset
  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_RESET,
    RELEASE_ADDRESS,
    RELEASE_DATA,
    RELEASE_DONE
  } release_step_t;

  // The run counts its requests and writes no variable of the process,
  // because Verilator rejects blocking and non-blocking writes to one variable
  int            release_requests = 0;
  int            release_served = 0;
  release_step_t release_step = RELEASE_IDLE;
  bit            release_write = 0;
  logic [31:0]   release_wdata = '0;
  logic [7:0]    release_addr = ADDR_CUTOFF;
  bit            release_low_at_edge = 0;
  int            release_waits = 0;
  bit            release_completed = 0;
  logic          release_hresp;
  logic [31:0]   release_hrdata;

  // ==========================================================================
  // Forwarding in the banks
  // ==========================================================================

  localparam int FORWARD_AGES = 3;

  int                       forward_expected [FORWARD_AGES] = '{default: 0};
  int                       forward_seen [FORWARD_AGES] = '{default: 0};
  int                       forward_not_onehot = 0;
  bit                       forward_watch = 0;
  logic [PARTICLE_BITS-1:0] forward_records [$];

  // The forward_ages run counts, by age, the adds whose loop took a write
  // still in flight, from each bank's select. Only the RTL has these names,
  // so the probe is built only where the lane count is set from outside,
  // which no run on a netlist does.
`ifdef GSE_LANES
  localparam bit FORWARD_PROBED = 1;

  logic [BANKS-1:0]                 forward_add;
  logic [BANKS-1:0][FORWARD_AGES:0] forward_select;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward_lane
    for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_forward_bank
      assign forward_add[lane * BANKS_PER_SLICE + bank]    = dut.g_slice[lane].u_slice.g_bank[bank].u_bank.add_valid;
      assign forward_select[lane * BANKS_PER_SLICE + bank] = dut.g_slice[lane].u_slice.g_bank[bank].u_bank.hit_copy[0];
    end
  end

  always @(negedge core_clk) begin
    if (forward_watch) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (forward_add[bank] === 1'b1) begin
          if (!$onehot(forward_select[bank]))
            forward_not_onehot++;
          for (int age = 0; age < FORWARD_AGES; age++)
            if (forward_select[bank][age] === 1'b1)
              forward_seen[age]++;
        end
      end
    end
  end
`else
  localparam bit FORWARD_PROBED = 0;
`endif

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // The procedures are class methods so that Verilator compiles each of them once.
  // It inlines module tasks at every call, which makes the build minutes long.
  class bench_runner;

    function void finish_fail();
      $display("BENCH FAIL test=%s errors=%0d cycle=%0d", test_name, errors, cycle);
      $error("test %s failed", test_name);
      $finish;
    endfunction

    function void error(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= MAX_ERRORS)
        finish_fail();
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    function word64_t random64();
      return random.next();
    endfunction

    function longint random_range(longint low, longint high);
      return random.range(low, high);
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function void apply_commit();
      if (!commit_outstanding)
        return;
      applied_cfg        = snapshot_cfg;
      configured         = 1;
      commit_outstanding = 0;
      snapshot_unload    = 0;
      if (snapshot_clear)
        grid.clear();
    endfunction

    function void apply_commit_before(int offer_cycle);
      if (commit_outstanding && offer_cycle >= commit_cycle + COMMIT_SEEN_CYCLES)
        apply_commit();
    endfunction

    function void accept_particle(logic [PARTICLE_BITS-1:0] record);
      expected_result_t expected;

      // A commit seen in a continuous stream shows as the first gap longer than one particle
      if (commit_outstanding && particle_offer_cycle == last_accept_cycle
          && int'(cycle) - last_accept_cycle > POINT_CYCLES && int'(cycle) > commit_cycle)
        apply_commit();
      apply_commit_before(particle_offer_cycle);

      if (!configured)
        error("particle accepted while the core is not configured");
      if (int'(cycle) - last_accept_cycle < POINT_CYCLES)
        error($sformatf("particle accepted %0d cycles after the previous one", int'(cycle) - last_accept_cycle));

      particles_accepted++;
      last_accept_cycle = cycle;
      accept_cycles.push_back(cycle);

      if (!applied_cfg.interp) begin
        grid.spread(applied_cfg, record);
        last_spread_cycle = cycle;
      end else begin
        expected.record          = grid.interpolate(applied_cfg, record);
        expected.known           = grid.potentials_known(applied_cfg, record);
        expected.has_alternative = commit_ambiguous;
        if (commit_ambiguous)
          expected.alternative = grid.interpolate(ambiguous_cfg, record);
        expected.accept_cycle = cycle;
        expected.seen         = 0;
        result_queue.push_back(expected);
      end
    endfunction

    function string result_text(logic [RESULT_BITS-1:0] record);
      return $sformatf("tag %04h energy %08h gx %08h gy %08h gz %08h", record[15:0], record[47:16], record[79:48],
                       record[111:80], record[143:112]);
    endfunction

    function void take_result();
      expected_result_t expected;
      expected    = result_queue.pop_front();
      last_result = result_data;
      results_taken++;
      if (expected.has_alternative && result_data === expected.alternative) begin
        note("the commit in flight at the register reset was applied");
        applied_cfg      = ambiguous_cfg;
        commit_ambiguous = 0;
      end else if (!expected.known) begin
        error("result of a particle whose potentials were never loaded");
      end else if (result_data !== expected.record) begin
        error($sformatf("result %0d mismatch\n  got      %s\n  expected %s", results_taken - 1,
                        result_text(result_data), result_text(expected.record)));
      end else if (expected.has_alternative) begin
        note("the commit in flight at the register reset was dropped");
        commit_ambiguous = 0;
      end
    endfunction

    function int ahb_request(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                             logic [1:0] kind = NONSEQ, bit select = 1'b1, bit pipelined = 1'b0,
                             bit checked = 1'b0);
      ahb_request_t request;
      request.write     = write;
      request.addr      = addr;
      request.wdata     = wdata;
      request.size      = size;
      request.kind      = kind;
      request.select    = select;
      request.pipelined = pipelined;
      request.checked   = checked;
      request.id        = ahb_requested++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    task ahb_wait(int id);
      for (int i = 0; i < 400 && ahb_completed <= id; i++)
        @(posedge hclk);
      if (ahb_completed <= id)
        error($sformatf("register transfer %0d not completed", id));
    endtask

    task ahb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                      input logic [2:0] size, input logic [1:0] kind,
                      output logic [31:0] rdata, output bit failed, input bit select = 1'b1);
      int id;
      id = ahb_request(write, addr, wdata, size, kind, select);
      ahb_wait(id);
      rdata  = ahb_rdata[id];
      failed = ahb_failed[id];
    endtask

    // Register model
    function logic [31:0] register_value(logic [7:0] addr);
      case (addr)
        ADDR_CTRL:   return {30'b0, commit_outstanding, register_cfg.interp};
        ADDR_CUTOFF: return {13'b0, register_cfg.cutoff};
        ADDR_SCALE:  return {16'b0, register_cfg.scale};
        ADDR_ORIGIN: return {8'b0, register_cfg.origin_z, register_cfg.origin_y, register_cfg.origin_x};
        default:     return 32'h0;
      endcase
    endfunction

    function bit write_is_error(logic [7:0] addr, logic [31:0] wdata, logic [2:0] size);
      return addr > ADDR_STATUS || addr[1:0] != 2'b00 || size != 3'd2 || addr == ADDR_STATUS
             || (addr == ADDR_CTRL && (wdata[CTRL_COMMIT] || wdata[CTRL_UNLOAD]) && commit_outstanding);
    endfunction

    function void register_write_model(logic [7:0] addr, logic [31:0] wdata);
      case (addr)
        ADDR_CTRL: begin
          register_cfg.interp = wdata[CTRL_MODE];
          if (wdata[CTRL_COMMIT] || wdata[CTRL_UNLOAD]) begin
            snapshot_cfg       = register_cfg;
            snapshot_clear     = wdata[CTRL_CLEAR];
            snapshot_unload    = wdata[CTRL_UNLOAD];
            commit_outstanding = 1;
            commit_cycle       = cycle;
          end
        end
        ADDR_CUTOFF: register_cfg.cutoff = (wdata[18:0] > CUTOFF_MAX) ? CUTOFF_MAX : wdata[18:0];
        ADDR_SCALE:  register_cfg.scale  = wdata[15:0];
        ADDR_ORIGIN: {register_cfg.origin_z, register_cfg.origin_y, register_cfg.origin_x} = wdata[23:0];
        default: ;
      endcase
    endfunction

    // The response is checked and the model written at the edge the write completes
    task write_register(logic [7:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
      ahb_wait(ahb_request(1'b1, addr, wdata, size, NONSEQ, 1'b1, 1'b0, 1'b1));
    endtask

    function void complete_write(ahb_request_t request, logic failed);
      bit expect_error;
      expect_error = write_is_error(request.addr, request.wdata, request.size);
      if (failed !== expect_error)
        error($sformatf("write of %08h to %02h size %0d: response %s, expected %s", request.wdata, request.addr,
                        request.size, failed ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (!expect_error)
        register_write_model(request.addr, request.wdata);
    endfunction

    task read_register(logic [7:0] addr, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
      bit failed;
      bit expect_error;
      expect_error = addr > ADDR_STATUS || addr[1:0] != 2'b00 || size != 3'd2;
      ahb_transfer(1'b0, addr, 32'h0, size, NONSEQ, rdata, failed);
      if (failed != expect_error)
        error($sformatf("read of %02h size %0d: response %s, expected %s", addr, size, failed ? "ERROR" : "OKAY",
                        expect_error ? "ERROR" : "OKAY"));
    endtask

    task check_register(logic [7:0] addr, logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] rdata;
      logic [31:0] expected;
      read_register(addr, rdata);
      expected = register_value(addr);
      if ((rdata & mask) !== (expected & mask))
        error($sformatf("register %02h reads %08h, expected %08h (mask %08h)", addr, rdata, expected, mask));
    endtask

    task check_status(bit pending, bit core_reset, bit is_configured);
      logic [31:0] rdata;
      read_register(ADDR_STATUS, rdata);
      if (rdata !== status_value(pending, core_reset, is_configured))
        error($sformatf("STATUS reads %08h, expected %08h", rdata, status_value(pending, core_reset, is_configured)));
    endtask

    // ==========================================================================
    // Configuration
    // ==========================================================================

    task write_config(config_t cfg);
      write_register(ADDR_CUTOFF, {13'b0, cfg.cutoff});
      write_register(ADDR_SCALE, {16'b0, cfg.scale});
      write_register(ADDR_ORIGIN, {8'b0, cfg.origin_z, cfg.origin_y, cfg.origin_x});
    endtask

    task commit(bit interp, bit clear);
      write_register(ADDR_CTRL, {29'b0, clear, 1'b1, interp});
    endtask

    // An unload request is a commit of the registers as they stand
    function logic [31:0] unload_word(bit clear = 0);
      return {28'b0, 1'b1, clear, 1'b0, register_cfg.interp};
    endfunction

    task wait_applied(int limit = 2000);
      logic [31:0] rdata;
      for (int i = 0; i < limit; i++) begin
        read_register(ADDR_STATUS, rdata);
        if (rdata[STATUS_PENDING] === 1'b0) begin
          apply_commit();
          return;
        end
      end
      error("commit not applied");
    endtask

    // Commit and let it take effect, clear included
    task configure(config_t cfg, bit clear = 0);
      write_config(cfg);
      commit(cfg.interp, clear);
      wait_applied();
      if (clear)
        core_cycles(140);
    endtask

    function config_t make_config(bit interp, logic [18:0] cutoff = 19'h40000, logic [15:0] scale = 16'h1000,
                                  logic [7:0] origin_x = 0, logic [7:0] origin_y = 0, logic [7:0] origin_z = 0);
      config_t cfg;
      cfg.interp   = interp;
      cfg.cutoff   = cutoff;
      cfg.scale    = scale;
      cfg.origin_x = origin_x;
      cfg.origin_y = origin_y;
      cfg.origin_z = origin_z;
      return cfg;
    endfunction

    // ==========================================================================
    // Core side tasks
    // ==========================================================================

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_particles(int limit = 20000);
      int i;
      for (i = 0; i < limit && particle_queue.size() > 0; i++)
        @(posedge core_clk);
      if (particle_queue.size() > 0)
        error($sformatf("%0d particles not accepted", particle_queue.size()));
    endtask

    task wait_results(int limit = 20000);
      int i;
      for (i = 0; i < limit && result_queue.size() > 0; i++)
        @(posedge core_clk);
      if (result_queue.size() > 0)
        error($sformatf("%0d results missing", result_queue.size()));
    endtask

    // Every particle and result through, and the last bank write done
    task drain();
      wait_particles();
      wait_results();
      core_cycles(80);
    endtask

    task start_load(int idle_percent = 0, int pause_at = -1);
      load_idle_percent = idle_percent;
      load_pause_at     = pause_at;
      load_taken        = 0;
      load_active       = 1;
    endtask

    task wait_load(int limit = 20000);
      int i;
      for (i = 0; i < limit && load_active; i++)
        @(posedge core_clk);
      if (load_active)
        error($sformatf("load stopped at beat %0d", load_taken));
    endtask

    task load_grid(int idle_percent = 0);
      start_load(idle_percent);
      wait_load();
    endtask

    // The sink opens first, then the request is written, and waited for unless told not to
    task start_unload(int stall_percent = 0, int burst = 8, int pause_at = -1, bit clear = 0,
                      bit wait_write = 1);
      int id;
      unload_pause_at      = pause_at;
      unload_stall_percent = stall_percent;
      unload_stall_burst   = burst;
      unload_taken         = 0;
      unload_started       = 0;
      unload_skipped       = 0;
      unload_nonzero       = 0;
      unload_active        = 1;
      id = ahb_request(1'b1, ADDR_CTRL, unload_word(clear), 3'd2, NONSEQ, 1'b1, 1'b0, 1'b1);
      if (wait_write)
        ahb_wait(id);
    endtask

    task wait_unload(int limit = 20000);
      int i;
      for (i = 0; i < limit && unload_active; i++)
        @(posedge core_clk);
      if (unload_active)
        error($sformatf("unload stopped at beat %0d", unload_taken));
      if (unload_skipped > 0)
        error($sformatf("%0d unload beats had no known content", unload_skipped));
    endtask

    task unload_grid(int stall_percent = 0, int burst = 8, bit clear = 0);
      start_unload(stall_percent, burst, -1, clear);
      wait_unload();
    endtask

    // ==========================================================================
    // Stimulus
    // ==========================================================================

    function void random_potentials(longint magnitude);
      for (int n = 0; n < WORDS; n++)
        for (int b = 0; b < BANKS; b++)
          load_beats[n][32*b +: 32] = 32'(random_range(-magnitude, magnitude));
    endfunction

    function void uniform_potentials(logic [31:0] value);
      for (int n = 0; n < WORDS; n++)
        for (int b = 0; b < BANKS; b++)
          load_beats[n][32*b +: 32] = value;
    endfunction

    // Coordinates in grid units of the local grid, 16 fractional bits
    function logic [PARTICLE_BITS-1:0] local_particle(config_t cfg, longint x, longint y, longint z,
                                                               longint charge, longint tag);
      return particle_record(x + longint'(cfg.origin_x) * 65536, y + longint'(cfg.origin_y) * 65536,
                             z + longint'(cfg.origin_z) * 65536, charge, tag);
    endfunction

    function logic [PARTICLE_BITS-1:0] random_particle(config_t cfg, longint magnitude,
                                                                longint margin = 0);
      return local_particle(cfg, random_range(-margin, 8 * 65536 - 1 + margin),
                            random_range(-margin, 8 * 65536 - 1 + margin),
                            random_range(-margin, 16 * 65536 - 1 + margin), random_range(-magnitude, magnitude),
                            random_range(0, 65535));
    endfunction

    task send_random(config_t cfg, int count, longint magnitude, longint margin = 0, int idle_percent = 0);
      particle_idle_percent = idle_percent;
      for (int i = 0; i < count; i++)
        particle_queue.push_back(random_particle(cfg, magnitude, margin));
    endtask

    // Particles whose stencils cover every word of the grid
    task send_covering(config_t cfg, longint magnitude);
      for (int z = 0; z < 16; z += 2)
        for (int y = 0; y < 8; y += 2)
          for (int x = 0; x < 8; x += 2)
            particle_queue.push_back(local_particle(cfg, x * 65536 + random_range(0, 65535),
                                                    y * 65536 + random_range(0, 65535),
                                                    z * 65536 + random_range(0, 65535),
                                                    random_range(-magnitude, magnitude), random_range(0, 65535)));
    endtask

    // Sustained cycles per particle over the last stream
    function real stream_cycles(int count);
      int first;
      int last;
      if (accept_cycles.size() < count || count < 2)
        return 0.0;
      first = accept_cycles[accept_cycles.size() - count];
      last  = accept_cycles[accept_cycles.size() - 1];
      return real'(last - first) / real'(count - 1);
    endfunction

    task check_stream_rate(string what, int count);
      real rate;
      rate = stream_cycles(count);
      note($sformatf("%s stream of %0d particles: %0.2f cycles per particle", what, count, rate));
      if (rate != real'(POINT_CYCLES))
        error($sformatf("%s stream took %0.2f cycles per particle, expected %0d", what, rate, POINT_CYCLES));
    endtask

    function void begin_latency(bit fixed);
      latency_fixed = fixed;
      latency_value = -1;
    endfunction

    task report_latency();
      if (latency_value < 0) begin
        error("no interpolate latency measured");
      end else begin
        $display("FIGURE interp_latency_cycles %0d", latency_value);
        if (latency_value > 24 + POINT_CYCLES)
          error($sformatf("interpolate latency %0d above %0d", latency_value, 24 + POINT_CYCLES));
      end
    endtask

    // ==========================================================================
    // Start and finish
    // ==========================================================================

    task power_up();
      core_rst_n = 1'b0;
      hresetn    = 1'b0;
      #10.3;
      core_reset_applied = 1;
      hresetn_applied    = 1;
      hresetn = 1'b1;
      #2.45;
      core_rst_n = 1'b1;
      core_cycles(6);
      check_status(0, 0, 0);
    endtask

    task pass_run();
      core_cycles(20);
      if (errors > 0)
        finish_fail();
      if (handshakes_in_reset > 0) begin
        error($sformatf("%0d handshakes completed in reset", handshakes_in_reset));
        finish_fail();
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // ==========================================================================
    // Run: workload
    // ==========================================================================

    task test_workload();
      config_t cfg;
      int      count;
      real     spread_rate;
      real     interp_rate;
      real     rate;

      count = 128;
      cfg   = make_config(0, 19'h40000, 16'h1000, 8'd12, 8'd40, 8'd3);
      configure(cfg, 1);
      random_potentials(1 << 20);
      load_grid();

      // Spread stream
      particle_idle_percent = 0;
      for (int i = 0; i < count; i++)
        particle_queue.push_back(random_particle(cfg, 1 << 15));
      drain();
      spread_rate = stream_cycles(count);
      check_stream_rate("spread", count);
      unload_grid();

      // Interpolate stream
      cfg.interp = 1;
      configure(cfg);
      begin_latency(1);
      results_taken = 0;
      for (int i = 0; i < count; i++)
        particle_queue.push_back(random_particle(cfg, 1 << 15));
      drain();
      interp_rate = stream_cycles(count);
      check_stream_rate("interpolate", count);
      if (results_taken != count)
        error($sformatf("%0d results taken, expected %0d", results_taken, count));

      rate = (spread_rate > interp_rate) ? spread_rate : interp_rate;
      if (rate == real'(int'(rate)))
        $display("FIGURE particle_cycles %0d", int'(rate));
      else
        $display("FIGURE particle_cycles %0.2f", rate);
      $display("FIGURE lanes %0d", LANES);
      report_latency();
    endtask

    // ==========================================================================
    // Run: forwarding
    // ==========================================================================

    task test_forwarding();
      config_t                  cfg;
      logic [PARTICLE_BITS-1:0] first;
      longint                   x;
      longint                   y;
      longint                   z;

      cfg = make_config(0, 19'h40000, 16'h0C00);
      configure(cfg, 1);
      particle_idle_percent = 0;

      // Same particle twice and three times in a row
      first = local_particle(cfg, 3 * 65536 + 21000, 4 * 65536 + 40000, 7 * 65536 + 333, 12345, 1);
      particle_queue.push_back(first);
      particle_queue.push_back(first);
      first = local_particle(cfg, 2 * 65536, 2 * 65536, 9 * 65536, -8000000, 2);
      repeat (3)
        particle_queue.push_back(first);
      drain();
      unload_grid();

      // Shifts of two units reuse points of the last sub-cubes in the first ones
      for (int round = 0; round < 8; round++)
        for (int shift = 1; shift < 8; shift++)
          for (int direction = 0; direction < 2; direction++) begin
            x = random_range(2 * 65536, 4 * 65536);
            y = random_range(2 * 65536, 4 * 65536);
            z = random_range(4 * 65536, 10 * 65536);
            particle_queue.push_back(local_particle(cfg, x, y, z, random_range(-(1 << 23), (1 << 23) - 1), shift));
            x = direction ? x - 2 * 65536 * (shift & 1) : x + 2 * 65536 * (shift & 1);
            y = direction ? y - 2 * 65536 * ((shift >> 1) & 1) : y + 2 * 65536 * ((shift >> 1) & 1);
            z = direction ? z - 2 * 65536 * ((shift >> 2) & 1) : z + 2 * 65536 * ((shift >> 2) & 1);
            particle_queue.push_back(local_particle(cfg, x, y, z, random_range(-(1 << 23), (1 << 23) - 1), shift));
          end
      drain();
      unload_grid();

      // Crowded box, back to back and with gaps
      for (int i = 0; i < 200; i++)
        particle_queue.push_back(local_particle(cfg, random_range(2 * 65536, 5 * 65536), random_range(2 * 65536, 5 * 65536),
                                                random_range(6 * 65536, 9 * 65536), random_range(-(1 << 23), (1 << 23) - 1),
                                                i));
      drain();
      particle_idle_percent = 40;
      for (int i = 0; i < 40; i++)
        particle_queue.push_back(local_particle(cfg, random_range(3 * 65536, 4 * 65536), random_range(3 * 65536, 4 * 65536),
                                                random_range(7 * 65536, 8 * 65536), random_range(-(1 << 20), 1 << 20), i));
      drain();
      unload_grid();

      // Interpolate over the same box
      random_potentials(1 << 24);
      load_grid();
      cfg.interp = 1;
      configure(cfg);
      particle_idle_percent = 0;
      begin_latency(1);
      for (int i = 0; i < 30; i++)
        particle_queue.push_back(local_particle(cfg, random_range(3 * 65536, 4 * 65536), random_range(3 * 65536, 4 * 65536),
                                                random_range(7 * 65536, 8 * 65536), random_range(-(1 << 23), (1 << 23) - 1), i));
      drain();
      report_latency();
    endtask

    // ==========================================================================
    // Run: forward_ages
    // ==========================================================================

    // Forwarding that the last spread stream must have caused. The lane of
    // bank b issues sub-cube s at s * BANKS_PER_SLICE + b mod BANKS_PER_SLICE
    // cycles after its first point, and a read meets the write of age k
    // where its word was requested k + 1 cycles before.
    function void predict_forwards(config_t cfg);
      point_t point;
      int     first;
      int     request;
      int     spacing;
      int     last_request [BANKS][WORDS];

      for (int age = 0; age < FORWARD_AGES; age++)
        forward_expected[age] = 0;
      for (int b = 0; b < BANKS; b++)
        for (int n = 0; n < WORDS; n++)
          last_request[b][n] = -1000;

      first = accept_cycles.size() - forward_records.size();
      for (int particle = 0; particle < forward_records.size(); particle++)
        for (int index = 0; index < grid.point_count; index++) begin
          point = stencil_point(cfg, forward_records[particle], index / 8, index % 8);
          if (!point.masked) begin
            request = int'(accept_cycles[first + particle]) + (index / 8) * BANKS_PER_SLICE
                    + (index % 8) % BANKS_PER_SLICE;
            spacing = request - last_request[point.bank][point.addr];
            if (spacing >= 1 && spacing <= FORWARD_AGES)
              forward_expected[spacing - 1]++;
            last_request[point.bank][point.addr] = request;
          end
        end
    endfunction

    task test_forward_ages();
      config_t                  cfg;
      logic [PARTICLE_BITS-1:0] record;
      longint                   whole [3];
      longint                   frac [3];
      longint                   step [3];
      longint                   low;
      longint                   high;
      int                       gaps [$];
      int                       seen_before [FORWARD_AGES];
      int                       seen;
      int                       first;
      int                       spacing;

      // Weights near 1.0 and full-scale charges, so the sums wrap modulo 2^32
      cfg = make_config(0, 19'h40000, 16'h0010);
      configure(cfg, 1);
      particle_idle_percent = 0;

      // Pairs two units apart on the axes of each bit pattern, so that the
      // last sub-cubes of the first share words with the first sub-cubes of
      // the second. Each pair follows back to back and with gaps of one to
      // three cycles. Shared points lie within the cutoff of both particles
      // only near the middle of the pair, so the particles sit on grid
      // points. The rounds shift upward, except one with random signs in x
      // and y, and one with small fractions.
      forward_records.delete();
      for (int round = 0; round < 6; round++)
        for (int shift = 1; shift < 8; shift++)
          for (int gap = 0; gap < 4; gap++) begin
            for (int axis = 0; axis < 3; axis++) begin
              step[axis] = 2 * ((shift >> axis) & 1);
              if (round == 4 && axis < 2 && chance(50))
                step[axis] = -step[axis];
              low         = (step[axis] < 0) ? 3 : 1;
              high        = ((axis == 2) ? 15 : 7) - ((step[axis] > 0) ? 2 : 0);
              whole[axis] = random_range(low, high);
              frac[axis]  = (round == 5) ? random_range(0, 6000) : 0;
            end
            record = local_particle(cfg, whole[0] * 65536 + frac[0], whole[1] * 65536 + frac[1],
                                    whole[2] * 65536 + frac[2], random_range(-(1 << 23), (1 << 23) - 1), shift);
            forward_records.push_back(record);
            gaps.push_back(0);
            record = local_particle(cfg, (whole[0] + step[0]) * 65536 + frac[0], (whole[1] + step[1]) * 65536 + frac[1],
                                    (whole[2] + step[2]) * 65536 + frac[2], random_range(-(1 << 23), (1 << 23) - 1),
                                    shift);
            forward_records.push_back(record);
            gaps.push_back(gap);
          end

      // A particle first offered POINT_CYCLES - 2 + gap edges after the
      // previous acceptance is taken gap cycles later than back to back, so
      // it is queued in the cycle before that edge
      for (int i = 0; i < FORWARD_AGES; i++)
        seen_before[i] = forward_seen[i];
      forward_watch = 1;
      first = particles_accepted;
      foreach (forward_records[particle]) begin
        if (particle > 0) begin
          for (int i = 0; i < 1000 && particles_accepted < first + particle; i++) begin
            @(posedge core_clk);
            #(core_period * 0.25);
          end
          for (int i = 0; i < 1000 && int'(cycle) < last_accept_cycle + POINT_CYCLES - 3 + gaps[particle]; i++) begin
            @(posedge core_clk);
            #(core_period * 0.25);
          end
        end
        particle_queue.push_back(forward_records[particle]);
      end
      drain();
      forward_watch = 0;

      // Spacing as offered
      first = accept_cycles.size() - forward_records.size();
      for (int particle = 1; particle < forward_records.size(); particle++) begin
        spacing = accept_cycles[first + particle] - accept_cycles[first + particle - 1];
        if (spacing != POINT_CYCLES + gaps[particle])
          error($sformatf("particle %0d accepted %0d cycles after the previous one, expected %0d", particle, spacing,
                          POINT_CYCLES + gaps[particle]));
      end

      // Forwarding by age from the order of issue, and as the banks saw it
      predict_forwards(cfg);
      for (int age = 0; age < FORWARD_AGES; age++) begin
        $display("FIGURE forward_events_age%0d %0d", age, forward_expected[age]);
        if (age + 1 >= BANKS_PER_SLICE && forward_expected[age] == 0)
          error($sformatf("no read met a write of age %0d, which %0d lanes can reach", age, LANES));
        seen = forward_seen[age] - seen_before[age];
        if (FORWARD_PROBED && seen != forward_expected[age])
          error($sformatf("%0d adds in the banks took a write of age %0d, expected %0d", seen, age,
                          forward_expected[age]));
      end
      if (forward_not_onehot != 0)
        error($sformatf("%0d adds without a one-hot loop select", forward_not_onehot));
      if (!FORWARD_PROBED)
        note("bank selects not probed, forwarding checked by the grid alone");
      unload_grid();
    endtask

    // ==========================================================================
    // Run: backpressure
    // ==========================================================================

    // With the result port stopped, the particle port closes once every FIFO
    // entry is taken, and each result taken then lets exactly one particle in.
    task result_credits(config_t cfg);
      int limit;
      int accepted;

      begin_latency(0);
      result_hold   = 1;
      result_grants = 0;
      send_random(cfg, 16, 1 << 23);
      core_cycles(400);
      limit = result_queue.size();
      note($sformatf("particle port closed with %0d results held", limit));
      if (limit < 1 || limit > RESULT_ENTRIES)
        error($sformatf("particle port closed with %0d results held, expected 1 to %0d", limit, RESULT_ENTRIES));
      if (result_valid !== 1'b1)
        error("no result offered with the result port stopped");

      // One result at a time, then two together
      for (int take = 0; take < 5; take++) begin
        accepted      = particles_accepted;
        result_grants = (take == 4) ? 2 : 1;
        core_cycles(200);
        if (result_grants != 0)
          error("granted result not taken");
        if (particles_accepted - accepted != ((take == 4) ? 2 : 1))
          error($sformatf("%0d particles accepted after %0d results were taken", particles_accepted - accepted,
                          (take == 4) ? 2 : 1));
        if (result_queue.size() != limit)
          error($sformatf("%0d results held after the port closed again, expected %0d", result_queue.size(), limit));
      end

      result_hold = 0;
      drain();
    endtask

    task test_backpressure();
      config_t cfg;

      cfg = make_config(1);
      configure(cfg, 1);
      random_potentials(1 << 22);
      load_grid(40);
      result_credits(cfg);

      // Results with long and short bursts of backpressure
      begin_latency(0);
      results_taken        = 0;
      result_stall_percent = 20;
      result_stall_burst   = 40;
      send_random(cfg, 60, 1 << 16, 65536);
      drain();
      result_stall_percent = 50;
      result_stall_burst   = 3;
      send_random(cfg, 40, 1 << 16, 0, 20);
      drain();
      if (results_taken != 100)
        error($sformatf("%0d results taken, expected 100", results_taken));
      result_stall_percent = 0;

      // Unload backpressure
      cfg.interp = 0;
      configure(cfg);
      send_random(cfg, 50, 1 << 18, 65536);
      drain();
      unload_grid(40, 20);
      unload_grid(70, 3);
      send_random(cfg, 20, 1 << 18, 0, 30);
      drain();
      unload_grid(10, 60);
    endtask

    // ==========================================================================
    // Run: transfers
    // ==========================================================================

    task test_transfers();
      config_t cfg;

      cfg = make_config(0, 19'h38000, 16'h1400, 8'd1, 8'd2, 8'd3);
      configure(cfg, 1);
      unload_grid();

      // A load writes only the potential half
      random_potentials(1 << 30);
      load_grid(40);
      unload_grid();
      send_random(cfg, 30, 1 << 22);
      drain();
      unload_grid();
      random_potentials(1 << 26);
      load_grid();
      unload_grid(20);

      // Potentials of the whole grid
      cfg.interp = 1;
      configure(cfg);
      send_covering(cfg, 1 << 12);
      drain();

      // A clear keeps the potentials
      configure(cfg, 1);
      unload_grid();
      send_covering(cfg, 1 << 12);
      drain();

      // Commit with an unload and a clear, load end and particle meet when the load finishes
      cfg.interp = 0;
      configure(cfg);
      send_random(cfg, 20, 1 << 20);
      drain();
      start_load(0, 100);
      for (int i = 0; i < 1000 && load_taken < 100; i++)
        core_cycles(1);
      cfg.origin_x = 0;
      write_config(cfg);
      start_unload(0, 8, -1, 1);
      core_cycles(20);
      check_status(1, 0, 1);
      particle_queue.push_back(random_particle(cfg, 1 << 20));
      core_cycles(20);
      load_pause_at = -1;
      wait_load();
      wait_unload();
      drain();
      wait_applied();
      if (accept_cycles[accept_cycles.size() - 1] <= unload_first_valid_cycle)
        error("particle accepted before the waiting unload");
      unload_grid();

      // A commit with a clear goes ahead of a load that waits behind an unload
      start_unload(0, 8, 100);
      for (int i = 0; i < 1000 && unload_taken < 100; i++)
        core_cycles(1);
      commit(0, 1);
      random_potentials(1 << 25);
      start_load();
      core_cycles(20);
      unload_pause_at = -1;
      wait_unload();
      wait_load();
      wait_applied();
      if (load_beat_cycle[0] - unload_done_cycle < 100)
        error($sformatf("load started %0d cycles after the unload, ahead of the commit's clear",
                        load_beat_cycle[0] - unload_done_cycle));
      unload_grid();

      // Particles that wait behind a transfer use the words of its last beats
      cfg.interp = 1;
      configure(cfg);
      random_potentials(1 << 25);
      start_load();
      particle_queue.push_back(local_particle(cfg, 6 * 65536 + 40000, 6 * 65536 + 40000, 14 * 65536 + 40000, 5555, 1));
      particle_queue.push_back(local_particle(cfg, 7 * 65536, 7 * 65536, 15 * 65536, -5555, 2));
      wait_load();
      drain();
      cfg.interp = 0;
      configure(cfg);
      start_unload();
      particle_queue.push_back(local_particle(cfg, 6 * 65536 + 40000, 6 * 65536 + 40000, 14 * 65536 + 40000, 5555, 3));
      particle_queue.push_back(local_particle(cfg, 7 * 65536, 7 * 65536, 15 * 65536, 1 << 22, 4));
      wait_unload();
      drain();
      unload_grid();

      // Particles offered in the cycle after a load's last beat, which comes
      // after a gap, once alone and once behind a pending commit
      cfg.interp = 1;
      configure(cfg);
      for (int round = 0; round < 2; round++) begin
        random_potentials(1 << 25);
        start_load(0, 127);
        for (int i = 0; i < 1000 && load_taken < 127; i++)
          core_cycles(1);
        core_cycles(6);
        if (round == 1) begin
          cfg.scale = 16'h1100;
          write_config(cfg);
          commit(1, 0);
          core_cycles(20);
          check_status(1, 0, 1);
        end
        load_pause_at = -1;
        for (int i = 0; i < 1000 && load_active; i++)
          core_cycles(1);
        particle_queue.push_back(local_particle(cfg, 7 * 65536 + 30000, 7 * 65536 + 30000, 15 * 65536 + 30000,
                                                -77777, 5 + round));
        particle_queue.push_back(local_particle(cfg, 6 * 65536 + 1000, 7 * 65536, 14 * 65536 + 9000, 66666, 7 + round));
        drain();
        wait_applied();
      end
      load_turnaround(cfg);
    endtask

    // A particle waits behind a load whose last beat follows the one before
    // it, then one whose last beat comes after a gap. Each reads the word of
    // the last beat.
    task load_turnaround(config_t cfg);
      int turnaround;

      for (int gap = 0; gap < 2; gap++) begin
        random_potentials(1 << 25);
        start_load(0, WORDS - 2 + gap);
        for (int i = 0; i < 1000 && load_taken < WORDS - 2 + gap; i++)
          core_cycles(1);
        particle_queue.push_back(local_particle(cfg, 7 * 65536 + 20000, 7 * 65536 + 20000, 15 * 65536 + 20000,
                                                4321, 9 + gap));
        core_cycles(10);
        load_pause_at = -1;
        wait_load();
        drain();
        turnaround = accept_cycles[accept_cycles.size() - 1] - load_done_cycle;
        note($sformatf("particle taken %0d cycles after the last load beat, %s gap", turnaround, gap ? "after a" : "with no"));
        if (turnaround < LOAD_TURN_MIN || turnaround > LOAD_TURN_MAX)
          error($sformatf("particle taken %0d cycles after the last load beat, expected %0d to %0d", turnaround,
                          LOAD_TURN_MIN, LOAD_TURN_MAX));
      end
    endtask

    // ==========================================================================
    // Run: commits
    // ==========================================================================

    task test_commits();
      config_t cfg;
      config_t next;

      cfg = make_config(0);
      configure(cfg, 1);
      send_random(cfg, 20, 1 << 20);
      drain();

      // Commit at beat 60 of a load, with and without a clear
      for (int clear = 0; clear < 2; clear++) begin
        random_potentials(1 << 22);
        results_taken = 0;
        start_load(0, 60);
        for (int i = 0; i < 1000 && load_taken < 60; i++)
          core_cycles(1);
        next = make_config(1, 19'h30000 + clear, 16'h0E00, 8'd0, 8'd0, 8'd0);
        write_config(next);
        commit(1, clear);
        core_cycles(60);
        check_status(1, 0, 1);
        load_pause_at = -1;
        wait_load();
        wait_applied();
        if (applied_cfg.interp !== 1'b1)
          error("mode not applied after the load");
        unload_grid();
        send_covering(next, 1 << 12);
        drain();
        if (results_taken != 128)
          error("interpolate mode not applied after the load");
        cfg = make_config(0);
        configure(cfg);
        send_random(cfg, 20, 1 << 20);
        drain();
      end

      // Commit at beat 60 of an unload, with and without a clear
      for (int clear = 0; clear < 2; clear++) begin
        start_unload(0, 8, 60);
        for (int i = 0; i < 1000 && unload_taken < 60; i++)
          core_cycles(1);
        next = make_config(1, 19'h2F000, 16'h1100);
        write_config(next);
        commit(1, clear);
        core_cycles(60);
        check_status(1, 0, 1);
        unload_pause_at = -1;
        wait_unload();
        wait_applied();
        unload_grid();
        results_taken = 0;
        send_covering(next, 1 << 12);
        drain();
        if (results_taken != 128)
          error("interpolate mode not applied after the unload");
        cfg = make_config(0);
        configure(cfg);
        send_random(cfg, 20, 1 << 20);
        drain();
      end
      $display("DR-1 checked");

      // Commit with a clear in a spread stream
      particle_idle_percent = 0;
      send_random(cfg, 40, 1 << 20);
      for (int i = 0; i < 5000 && particle_queue.size() > 25; i++)
        core_cycles(1);
      cfg = make_config(0, 19'h20000, 16'h2000, 8'd0, 8'd0, 8'd1);
      write_config(cfg);
      commit(0, 1);
      drain();
      wait_applied();
      unload_grid();

      // Commit of interpolate mode in a spread stream
      random_potentials(1 << 20);
      load_grid();
      send_random(cfg, 40, 1 << 20);
      for (int i = 0; i < 5000 && particle_queue.size() > 25; i++)
        core_cycles(1);
      results_taken = 0;
      cfg.interp = 1;
      commit(1, 0);
      drain();
      wait_applied();
      if (results_taken == 0 || results_taken > 25)
        error($sformatf("%0d results after the mode change, expected 1 to 25", results_taken));

      // New cutoff, scale and origin in an interpolate stream
      send_random(cfg, 40, 1 << 16);
      for (int i = 0; i < 5000 && particle_queue.size() > 25; i++)
        core_cycles(1);
      cfg = make_config(1, 19'h3A000, 16'h0900, 8'd0, 8'd1, 8'd0);
      write_config(cfg);
      commit(1, 0);
      drain();
      wait_applied();
      unload_grid();
    endtask

    // ==========================================================================
    // Run: load_unload
    // ==========================================================================

    task test_load_unload();
      config_t cfg;
      int      accept_before;

      cfg = make_config(0);
      configure(cfg, 1);
      send_random(cfg, 30, 1 << 22);
      drain();

      // Load, unload and a particle requested in one cycle
      random_potentials(1 << 24);
      accept_before = particles_accepted;
      @(posedge core_clk);
      start_load();
      start_unload(35, 6, -1, 0, 0);
      particle_queue.push_back(random_particle(cfg, 1 << 20));
      wait_load();
      wait_unload();
      drain();
      if (unload_first_valid_cycle <= load_done_cycle)
        error("unload served before the load finished");
      if (particles_accepted != accept_before + 1 || accept_cycles[accept_cycles.size() - 1] <= unload_first_valid_cycle)
        error("particle not served after the unload");

      // Loaded potentials, then the charges with the particle added
      unload_grid(35, 6);
      cfg.interp = 1;
      configure(cfg);
      send_covering(cfg, 1 << 12);
      drain();
      $display("DR-2 checked");
    endtask

    // ==========================================================================
    // Run: core_reset
    // ==========================================================================

    // Reset asserted and released between core clock edges
    task pulse_core_reset(int cycles);
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      core_cycles(cycles);
      #(core_period * 0.55);
      core_rst_n = 1'b1;
    endtask

    task test_core_reset();
      config_t cfg;
      int      accepted;

      cfg = make_config(1, 19'h40000, 16'h1000, 8'd2, 8'd0, 8'd1);
      configure(cfg, 1);
      random_potentials(1 << 20);
      load_grid();
      begin_latency(1);

      // Core reset alone in an interpolate stream
      send_random(cfg, 40, 1 << 16);
      for (int i = 0; i < 5000 && particle_queue.size() > 30; i++)
        core_cycles(1);
      pulse_core_reset(4);
      accepted = particles_accepted;
      core_cycles(100);
      if (particles_accepted != accepted)
        error("particle accepted after a core reset before a commit");
      check_status(0, 0, 0);
      check_register(ADDR_CTRL, 32'h1);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_ORIGIN);

      // The held particle goes in the first cycle the port opens
      port_open_cycle = -1;
      commit(1, 0);
      for (int i = 0; i < 2000 && port_open_cycle < 0; i++)
        core_cycles(1);
      core_cycles(2);
      if (port_open_cycle < 0 || accept_cycles[accept_cycles.size() - 1] != port_open_cycle)
        error("held particle not accepted in the first cycle the port opened");
      drain();
      wait_applied();
      check_status(0, 0, 1);
      report_latency();

      // Long core reset with register traffic, a commit and a load at its end
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      core_cycles(20);
      check_status(0, 1, 0);
      write_register(ADDR_SCALE, 32'h0000_0C00);
      cfg.scale = 16'h0C00;
      commit(1, 0);
      check_status(1, 1, 0);
      core_cycles(10);
      random_potentials(1 << 21);
      start_load();
      send_random(cfg, 10, 1 << 16);
      core_cycles(20);
      #(core_period * 0.45);
      core_rst_n = 1'b1;
      wait_load();
      drain();
      wait_applied();
      check_status(0, 0, 1);
      send_covering(cfg, 1 << 10);
      drain();
      $display("DR-3 checked");
    endtask

    // ==========================================================================
    // Run: paused_reset
    // ==========================================================================

    task test_paused_reset();
      config_t cfg;

      cfg = make_config(1, 19'h40000, 16'h1000);
      configure(cfg, 1);

      // Load paused at beat 64, then a core reset of 20 cycles
      random_potentials(1 << 20);
      start_load(0, 64);
      for (int i = 0; i < 1000 && load_taken < 64; i++)
        core_cycles(1);
      core_cycles(40);
      pulse_core_reset(20);
      core_cycles(10);

      // The grid ports open after a commit, and a full load must start again at word 0
      commit(1, 0);
      wait_applied();
      random_potentials(1 << 21);
      load_grid();
      send_covering(cfg, 1 << 12);
      send_random(cfg, 40, 1 << 12);
      drain();
      unload_grid();
      $display("DR-4 checked");
    endtask

    // ==========================================================================
    // Run: reset_edge
    // ==========================================================================

    // Core reset 0.3 of a period after the edge at which a handshake became possible
    task core_reset_at_handshake(string port);
      bit armed;
      armed = 0;
      for (int i = 0; i < 5000 && !armed; i++) begin
        @(posedge core_clk);
        #(core_period * 0.3);
        case (port)
          "particle": armed = particle_valid && particle_ready;
          "load":     armed = grid_load_valid && grid_load_ready;
          "unload":   armed = grid_unload_valid && grid_unload_ready;
          "result":   armed = result_valid === 1'b1;
          default:    armed = 0;
        endcase
      end
      if (!armed)
        error($sformatf("no %s handshake to reset into", port));

      // An unload offered is past its own commit, even if the reset comes before the monitor sees it
      if (port == "unload" && commit_outstanding && snapshot_unload)
        apply_commit();
      core_rst_n = 1'b0;
      core_cycles(5);
      #(core_period * 0.4);
      core_rst_n = 1'b1;

      // The station offers a new load in the first cycle after the reset
      if (port == "load") begin
        random_potentials(1 << 20);
        start_load();
      end
      core_cycles(5);
    endtask

    // Register reset between fabric clock edges
    task pulse_fabric_reset(int cycles, real release_delay = 1.3);
      #0.7;
      hresetn = 1'b0;
      repeat (cycles) @(posedge hclk);
      #(release_delay);
      hresetn = 1'b1;
      register_cfg = CONFIG_DEFAULT;
      if (commit_outstanding) begin
        commit_ambiguous   = 1;
        ambiguous_cfg      = snapshot_cfg;
        commit_outstanding = 0;
      end
    endtask

    task test_reset_edge();
      config_t     cfg;
      logic [31:0] rdata;
      bit          failed;

      cfg = make_config(0);
      configure(cfg, 1);

      // Particle port
      send_random(cfg, 30, 1 << 16);
      core_reset_at_handshake("particle");
      grid.forget_charges();
      configure(cfg, 1);
      drain();

      // Load port, then a load offered in the first cycle after the reset
      random_potentials(1 << 20);
      start_load();
      core_reset_at_handshake("load");
      commit(cfg.interp, 0);
      wait_applied();
      wait_load();

      // Unload port
      configure(cfg, 1);
      send_random(cfg, 10, 1 << 16);
      drain();
      start_unload();
      core_reset_at_handshake("unload");
      configure(cfg, 1);
      unload_grid();

      // Result port under backpressure
      cfg.interp = 1;
      configure(cfg);
      result_stall_percent = 100;
      result_stall_burst   = 1000;
      send_random(cfg, 3, 1 << 16);
      core_reset_at_handshake("result");
      result_stall_percent = 0;
      result_stall_left    = 0;
      core_cycles(5);
      if (handshakes_in_reset > 0)
        error($sformatf("%0d handshakes completed in core reset", handshakes_in_reset));

      // Register reset in an interpolate stream: the core keeps its configuration
      cfg = make_config(1, 19'h3C000, 16'h0D00, 8'd1, 8'd1, 8'd0);
      configure(cfg);
      begin_latency(1);
      send_random(cfg, 40, 1 << 16);
      for (int i = 0; i < 5000 && particle_queue.size() > 30; i++)
        core_cycles(1);

      // A transfer held on the bus through the reset is never taken
      @(posedge hclk);
      #0.5;
      manual_bus = '{sel: 1'b1, addr: ADDR_SCALE, trans: NONSEQ, write: 1'b1, size: 3'd2, wdata: 32'h0000_0123};
      ahb_manual = 1;
      pulse_fabric_reset(3, 0.5);

      // A write presented in the first cycle after the reset
      manual_bus.addr = ADDR_CUTOFF;
      for (int i = 0; i < 100; i++) begin
        @(posedge hclk);
        #0.5;
        if (sampled_hready === 1'b1)
          break;
      end
      manual_bus.sel   = 1'b0;
      manual_bus.trans = IDLE;
      manual_bus.write = 1'b0;
      manual_bus.wdata = 32'h0002_5000;
      for (int i = 0; i < 100; i++) begin
        @(posedge hclk);
        #0.5;
        if (sampled_hready === 1'b1)
          break;
      end
      if (sampled_hresp !== 1'b0)
        error("ERROR on the first access after the register reset");
      ahb_manual = 0;
      register_write_model(ADDR_CUTOFF, 32'h0002_5000);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
      check_register(ADDR_CTRL);
      check_status(0, 0, 1);
      drain();
      report_latency();

      // A commit in flight at the register reset is applied whole or not at all
      for (int delay = 0; delay < 5; delay++) begin
        config_t next;
        next = make_config(1, 19'h40000 - delay * 19'h1000, 16'h1000 + delay * 16'h100, 8'd0, 8'd0, 8'(delay + 1));
        write_config(next);
        commit(1, 0);
        repeat (delay) @(posedge hclk);
        pulse_fabric_reset(2);
        core_cycles(100);
        check_status(0, 0, 1);
        particle_queue.push_back(local_particle(next, 3 * 65536 + 5000, 3 * 65536 + 7000, 4 * 65536 + 100, 3000, delay));
        drain();
        if (commit_ambiguous)
          error("commit in flight at the register reset left the engine in neither configuration");
        commit_ambiguous = 0;
      end
      $display("DR-5 checked");
    endtask

    // ==========================================================================
    // Run: registers
    // ==========================================================================

    task test_registers();
      config_t     cfg;
      config_t     first;
      logic [31:0] rdata;
      bit          failed;
      logic [31:0] values [7];

      // Reset values
      check_register(ADDR_CTRL);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);

      // Fields, unlisted bits and the cutoff limit
      values = '{32'h0001_2345, 32'h0003_FFFF, 32'h0004_0000, 32'h0004_0001, 32'h0007_FFFF, 32'hFFFF_FFFF, 32'h0};
      foreach (values[i]) begin
        write_register(ADDR_CUTOFF, values[i]);
        check_register(ADDR_CUTOFF);
      end
      write_register(ADDR_SCALE, 32'hFFFF_FFFF);
      check_register(ADDR_SCALE);
      write_register(ADDR_ORIGIN, 32'hFFFF_FFFF);
      check_register(ADDR_ORIGIN);
      write_register(ADDR_CTRL, 32'hFFFF_FFF1);
      check_register(ADDR_CTRL);
      write_register(ADDR_CTRL, 32'h0000_0004);
      check_register(ADDR_CTRL);
      check_status(0, 0, 0);

      // Error responses change nothing
      write_register(ADDR_CUTOFF, 32'h0001_1111);
      write_register(ADDR_SCALE, 32'h0000_2222);
      write_register(ADDR_ORIGIN, 32'h0003_0303);
      write_register(8'h14, 32'h0000_0001);
      write_register(8'hFC, 32'h0000_0001);
      write_register(8'h05, 32'h0000_0001);
      write_register(8'h06, 32'h0000_0001);
      write_register(8'h07, 32'h0000_0001);
      write_register(ADDR_CUTOFF, 32'h0000_0007, 3'd0);
      write_register(ADDR_SCALE, 32'h0000_0007, 3'd1);
      write_register(ADDR_ORIGIN, 32'h0000_0007, 3'd3);
      write_register(ADDR_STATUS, 32'h0000_0007);
      write_register(ADDR_STATUS, {24'b0, ~METAL_REVISION, 4'b0});
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      write_register(ADDR_CTRL, 32'h0000_0003, 3'd1);
      read_register(8'h14, rdata);
      read_register(8'h20, rdata);
      read_register(8'h02, rdata);
      read_register(ADDR_SCALE, rdata, 3'd0);
      read_register(ADDR_STATUS, rdata, 3'd1);
      check_register(ADDR_CTRL);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
      check_status(0, 0, 0);

      // IDLE, BUSY and unselected transfers do nothing
      ahb_transfer(1'b1, ADDR_SCALE, 32'h0000_4444, 3'd2, IDLE, rdata, failed);
      if (failed)
        error("ERROR on an IDLE transfer");
      ahb_transfer(1'b1, ADDR_SCALE, 32'h0000_5555, 3'd2, BUSY, rdata, failed);
      if (failed)
        error("ERROR on a BUSY transfer");
      ahb_transfer(1'b1, ADDR_SCALE, 32'h0000_6666, 3'd2, NONSEQ, rdata, failed, 1'b0);
      ahb_transfer(1'b1, 8'h40, 32'h0000_6666, 3'd2, NONSEQ, rdata, failed, 1'b0);
      if (failed)
        error("ERROR on a transfer to another slave");
      check_register(ADDR_SCALE);

      // Back-to-back transfers
      back_to_back();
      status_reads(status_value(0, 0, 0));
      status_between_writes();

      // Commit while one is pending: ERROR, and later writes wait for the next commit
      first = make_config(1, 19'h3E000, 16'h1200, 8'd0, 8'd1, 8'd2);
      write_config(first);
      commit(1, 1);
      wait_applied();
      core_cycles(140);
      random_potentials(1 << 20);
      load_grid();
      start_load(0, 10);
      for (int i = 0; i < 1000 && load_taken < 10; i++)
        core_cycles(1);
      first = make_config(1, 19'h3F000, 16'h1300, 8'd0, 8'd0, 8'd1);
      write_config(first);
      commit(1, 0);
      core_cycles(20);
      check_status(1, 0, 1);
      check_register(ADDR_CTRL);
      status_reads(status_value(1, 0, 1));
      cfg = make_config(0, 19'h21000, 16'h0700, 8'd1, 8'd1, 8'd1);
      write_config(cfg);
      write_register(ADDR_CTRL, 32'h0000_0002);
      write_register(ADDR_CTRL, 32'h0000_0006);
      write_register(ADDR_CTRL, 32'h0000_0000);
      check_register(ADDR_CTRL);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
      check_status(1, 0, 1);
      load_pause_at = -1;
      wait_load();
      wait_applied();
      results_taken = 0;
      send_covering(first, 1 << 12);
      drain();
      if (results_taken != 128)
        error("the first commit was not the one applied");
      commit(0, 0);
      wait_applied();
      send_random(cfg, 10, 1 << 12);
      drain();
      unload_grid();

      // Register access while the core is in reset
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      core_cycles(6);
      check_status(0, 1, 0);
      write_register(ADDR_SCALE, 32'h0000_0F00);
      check_register(ADDR_SCALE);
      commit(0, 1);
      check_status(1, 1, 0);
      core_cycles(30);
      check_status(1, 1, 0);
      status_reads(status_value(1, 1, 0));
      release_core_reset_reading_status();
      wait_applied();
      check_status(0, 0, 1);
      core_cycles(140);
      unload_grid();
      commit_after_commit();

      // Core reset with no commit pending
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      core_cycles(10);
      check_status(0, 1, 0);
      release_core_reset_reading_status();
      core_cycles(20);
      check_status(0, 0, 0);
      status_reads(status_value(0, 0, 0));
    endtask

    // A commit written in the cycle after STATUS first shows the previous one
    // applied, while its acknowledge is still on its way back
    task commit_after_commit();
      config_t cfg;
      bit      seen_applied;

      random_potentials(1 << 20);
      load_grid();
      cfg = make_config(0, 19'h40000, 16'h1000);
      write_config(cfg);
      commit(0, 1);

      // STATUS read in every cycle, then the CTRL write at once
      @(posedge hclk);
      #0.5;
      manual_bus = '{sel: 1'b1, addr: ADDR_STATUS, trans: NONSEQ, write: 1'b0, size: 3'd2, wdata: 32'h0};
      ahb_manual = 1;
      seen_applied = 0;
      for (int i = 0; i < 400 && !seen_applied; i++) begin
        @(posedge hclk);
        #0.5;
        seen_applied = hreadyout === 1'b1 && hrdata[STATUS_PENDING] === 1'b0;
      end
      if (!seen_applied)
        error("commit not applied");
      manual_bus = '{sel: 1'b1, addr: ADDR_CTRL, trans: NONSEQ, write: 1'b1, size: 3'd2, wdata: 32'h0};
      @(posedge hclk);
      #0.5;
      manual_bus = '{sel: 1'b0, addr: ADDR_CTRL, trans: IDLE, write: 1'b0, size: 3'd2, wdata: 32'h0000_0003};
      @(posedge hclk);
      if (hresp !== 1'b0)
        error("ERROR on a commit written after the previous one was applied");
      #0.5;
      ahb_manual = 0;
      apply_commit();
      register_write_model(ADDR_CTRL, 32'h0000_0003);

      // The second commit selects interpolate mode
      wait_applied();
      results_taken = 0;
      send_covering(make_config(1), 1 << 12);
      drain();
      if (results_taken != 128)
        error($sformatf("%0d results after the second commit, expected 128", results_taken));
    endtask

    // Pipelined transfers: the read in the write's data phase sees the new value
    task back_to_back();
      int first;
      int last;

      first = ahb_request(1'b1, ADDR_CUTOFF, 32'h0001_ABCD, 3'd2, NONSEQ, 1'b1, 1'b0, 1'b1);
      void'(ahb_request(1'b0, ADDR_CUTOFF, 32'h0, 3'd2, NONSEQ, 1'b1, 1'b1));
      void'(ahb_request(1'b1, ADDR_SCALE, 32'h0000_3456, 3'd2, NONSEQ, 1'b1, 1'b1, 1'b1));
      void'(ahb_request(1'b0, ADDR_SCALE, 32'h0, 3'd2, NONSEQ, 1'b1, 1'b1));
      void'(ahb_request(1'b1, ADDR_ORIGIN, 32'h0001_0203, 3'd2, NONSEQ, 1'b1, 1'b1, 1'b1));
      last = ahb_request(1'b1, ADDR_ORIGIN, 32'h0002_0304, 3'd2, NONSEQ, 1'b1, 1'b1, 1'b1);
      ahb_wait(last);
      for (int id = first; id <= last; id++)
        if (ahb_failed[id])
          error($sformatf("ERROR on back-to-back transfer %0d", id - first));
      if (ahb_rdata[first + 1] !== 32'h0001_ABCD)
        error($sformatf("read after a back-to-back write gives %08h, expected 0001abcd", ahb_rdata[first + 1]));
      if (ahb_rdata[first + 3] !== 32'h0000_3456)
        error($sformatf("read after a back-to-back write gives %08h, expected 00003456", ahb_rdata[first + 3]));
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
    endtask

    function ahb_request_t transfer(bit write, logic [7:0] addr, logic [31:0] wdata = 32'h0);
      ahb_request_t request;
      request.write = write;
      request.addr  = addr;
      request.wdata = wdata;
      request.size  = 3'd2;
      return request;
    endfunction

    // Pipelined transfers, each checked for its response, its read data and
    // the edge at which it ended. With no wait state a transfer ends one edge
    // after the one before, and an ERROR response takes one edge more.
    task check_burst(ahb_request_t transfers [$], logic [31:0] status);
      int          first;
      int          id;
      bit          expect_error [$];
      logic [31:0] expected;

      first = ahb_requested;
      foreach (transfers[i]) begin
        expect_error.push_back(transfers[i].write && write_is_error(transfers[i].addr, transfers[i].wdata, 3'd2));
        void'(ahb_request(transfers[i].write, transfers[i].addr, transfers[i].wdata, 3'd2, NONSEQ, 1'b1, i > 0,
                          transfers[i].write));
      end
      ahb_wait(first + transfers.size() - 1);

      foreach (transfers[i]) begin
        id = first + i;
        if (ahb_failed[id] !== expect_error[i])
          error($sformatf("%s of %02h in a burst: response %s, expected %s", transfers[i].write ? "write" : "read",
                          transfers[i].addr, ahb_failed[id] ? "ERROR" : "OKAY", expect_error[i] ? "ERROR" : "OKAY"));
        if (i > 0 && ahb_done_edge[id] != ahb_done_edge[id - 1] + (expect_error[i] ? 2 : 1))
          error($sformatf("%s of %02h in a burst ended %0d edges after the transfer before it",
                          transfers[i].write ? "write" : "read", transfers[i].addr,
                          ahb_done_edge[id] - ahb_done_edge[id - 1]));
        if (!transfers[i].write) begin
          expected = transfers[i].addr == ADDR_STATUS ? status : register_value(transfers[i].addr);
          if (ahb_rdata[id] !== expected)
            error($sformatf("read of %02h in a burst gives %08h, expected %08h", transfers[i].addr, ahb_rdata[id],
                            expected));
        end
      end
    endtask

    // STATUS back to back with every register. Each ordered pair of the five
    // registers occurs once in this order.
    task status_reads(logic [31:0] status);
      logic [7:0]   order [26];
      ahb_request_t transfers [$];

      order = '{ADDR_STATUS, ADDR_STATUS, ADDR_CTRL, ADDR_STATUS, ADDR_CUTOFF, ADDR_STATUS, ADDR_SCALE, ADDR_STATUS,
                ADDR_ORIGIN, ADDR_CTRL, ADDR_CTRL, ADDR_CUTOFF, ADDR_CTRL, ADDR_SCALE, ADDR_CTRL, ADDR_ORIGIN,
                ADDR_CUTOFF, ADDR_CUTOFF, ADDR_SCALE, ADDR_CUTOFF, ADDR_ORIGIN, ADDR_SCALE, ADDR_SCALE, ADDR_ORIGIN,
                ADDR_ORIGIN, ADDR_STATUS};
      foreach (order[i])
        transfers.push_back(transfer(1'b0, order[i]));
      check_burst(transfers, status);
    endtask

    // STATUS reads between writes of every register, STATUS included
    task status_between_writes();
      ahb_request_t transfers [$];

      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_CTRL, 32'h0000_0001));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_CUTOFF, 32'h0002_1234));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_SCALE, 32'h0000_0ABC));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_ORIGIN, 32'h0003_0201));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      transfers.push_back(transfer(1'b1, ADDR_STATUS, {24'b0, ~METAL_REVISION, 4'b0}));
      transfers.push_back(transfer(1'b0, ADDR_STATUS));
      check_burst(transfers, status_value(commit_outstanding, 1'b0, configured));
      check_register(ADDR_CTRL);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
    endtask

    // Core reset released just after a fabric clock edge, with a STATUS read
    // whose address phase is taken at the next edge. The synchronizers decide
    // when CORE_RESET falls and when a pending commit is applied, so those
    // bits may read either value in that cycle.
    task release_core_reset_reading_status();
      logic [31:0] mask;
      logic [31:0] expected;

      mask     = commit_outstanding ? 32'hFFFF_FFF8 : 32'hFFFF_FFFD;
      expected = status_value(commit_outstanding, 1'b0, 1'b0) & mask;

      @(posedge hclk);
      #0.3;
      core_rst_n = 1'b1;
      manual_bus = '{sel: 1'b1, addr: ADDR_STATUS, trans: NONSEQ, write: 1'b0, size: 3'd2, wdata: 32'h0};
      ahb_manual = 1;
      @(posedge hclk);
      #0.5;
      manual_bus = '{sel: 1'b0, addr: ADDR_STATUS, trans: IDLE, write: 1'b0, size: 3'd2, wdata: 32'h0};
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        error($sformatf("STATUS read in the first cycle after the core reset: hreadyout %b hresp %b", hreadyout,
                        hresp));
      if ($isunknown(hrdata) || (hrdata & mask) !== expected)
        error($sformatf("STATUS reads %08h in the first cycle after the core reset, expected %08h (mask %08h)",
                        hrdata, expected, mask));
      @(posedge hclk);
      #0.5;
      ahb_manual = 0;
    endtask

    // ==========================================================================
    // Run: edges
    // ==========================================================================

    task spread_one(config_t cfg, logic [PARTICLE_BITS-1:0] record);
      particle_queue.push_back(record);
      drain();
    endtask

    // Walking ones, then values whose three-bit windows take every radix-4
    // digit at every position of the factor
    function logic [31:0] digit_pattern(int index);
      logic [31:0] patterns [15];
      patterns = '{32'h5555_5555, 32'hAAAA_AAAA, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h3333_3333,
                   32'hCCCC_CCCC, 32'h4924_9249, 32'h9249_2492, 32'h2492_4924, 32'hB6DB_6DB6, 32'h6DB6_DB6D,
                   32'hDB6D_B6DB, 32'h8000_0001, 32'hFFFF_FFFE};
      index = index % 47;
      if (index < 32)
        return 32'h1 << index;
      return patterns[index - 32];
    endfunction

    // Charge of the same pattern, sign bit at bit 23
    function longint digit_charge(int index);
      logic [31:0] pattern;
      pattern = digit_pattern(index);
      if (index % 47 < 32)
        pattern = 32'h1 << (index % 24);
      return longint'(signed'(pattern[23:0]));
    endfunction

    task digit_patterns();
      config_t cfg;

      // Spread charges
      cfg = make_config(0, 19'h40000, 16'h0C00);
      configure(cfg, 1);
      for (int i = 0; i < 47; i++)
        particle_queue.push_back(local_particle(cfg, random_range(0, 8 * 65536 - 1), random_range(0, 8 * 65536 - 1),
                                                random_range(0, 16 * 65536 - 1), digit_charge(i), i));
      drain();
      unload_grid();

      // Potentials, with charges small enough that few results saturate
      for (int n = 0; n < WORDS; n++)
        for (int b = 0; b < BANKS; b++)
          load_beats[n][32*b +: 32] = digit_pattern(n * BANKS + b);
      load_grid();
      cfg.interp = 1;
      configure(cfg);
      for (int z = 0; z < 16; z += 2)
        for (int y = 0; y < 8; y += 2)
          for (int x = 0; x < 8; x += 2)
            particle_queue.push_back(local_particle(cfg, x * 65536 + random_range(0, 65535), y * 65536 + random_range(0, 65535),
                                                    z * 65536 + random_range(0, 65535),
                                                    ((x + y + z) % 4 == 0 ? -1 : 1) * (1 << ((x + 3 * y + z) % 12)),
                                                    x + 8 * y + 64 * z));
      drain();
    endtask

    task test_edges();
      config_t cfg;
      logic [BEAT_BITS-1:0] beat;

      // Full weight on a grid point
      cfg = make_config(0);
      configure(cfg, 1);
      spread_one(cfg, local_particle(cfg, 3 * 65536, 3 * 65536, 3 * 65536, 256, 0));
      unload_grid();
      beat = grid.unload_beat(21);
      if (beat[255:224] !== 32'd65535)
        error($sformatf("addend at the particle's own point %08h, expected 0000ffff", beat[255:224]));
      $display("DR-9 checked");

      // Largest charges on a grid point, twice, so the word wraps
      configure(cfg, 1);
      spread_one(cfg, local_particle(cfg, 5 * 65536, 5 * 65536, 11 * 65536, -(1 << 23), 0));
      unload_grid();
      beat = grid.unload_beat(7'b101_10_10);
      if (beat[255:224] !== 32'h8000_8000)
        error($sformatf("largest negative addend %08h, expected 80008000", beat[255:224]));
      spread_one(cfg, local_particle(cfg, 5 * 65536, 5 * 65536, 11 * 65536, -(1 << 23), 0));
      spread_one(cfg, local_particle(cfg, 5 * 65536 + 1, 5 * 65536, 11 * 65536, (1 << 23) - 1, 0));
      unload_grid();

      // Grid edges, outside the grid, and an origin offset that puts particles below it
      cfg = make_config(0, 19'h40000, 16'h1000, 8'd100, 8'd7, 8'd250);
      configure(cfg, 1);
      for (int i = 0; i < 12; i++) begin
        particle_queue.push_back(local_particle(cfg, random_range(-3 * 65536, 65536), random_range(0, 8 * 65536),
                                                random_range(0, 6 * 65536), random_range(-(1 << 23), (1 << 23) - 1), i));
        particle_queue.push_back(local_particle(cfg, random_range(7 * 65536, 10 * 65536), random_range(-65536, 65536),
                                                random_range(-250 * 65536, 6 * 65536 - 1), random_range(-(1 << 23), (1 << 23) - 1), i));
      end
      particle_queue.push_back(particle_record(24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, 1000, 1));
      particle_queue.push_back(particle_record(0, 0, 0, 1000, 2));
      particle_queue.push_back(local_particle(cfg, 7 * 65536 + 65535, 7 * 65536 + 65535, 5 * 65536 + 65535, 99999, 3));
      particle_queue.push_back(local_particle(cfg, -65536, -65536, -65536, 99999, 4));
      drain();
      unload_grid();
      cfg = make_config(0, 19'h40000, 16'h1000, 8'd0, 8'd0, 8'd0);
      configure(cfg);
      for (int i = 0; i < 10; i++) begin
        particle_queue.push_back(local_particle(cfg, random_range(-2 * 65536, 65536), random_range(6 * 65536, 9 * 65536),
                                                random_range(14 * 65536, 17 * 65536), random_range(-(1 << 23), (1 << 23) - 1), i));
        particle_queue.push_back(local_particle(cfg, random_range(-65536, 9 * 65536), random_range(-65536, 9 * 65536),
                                                random_range(-65536, 17 * 65536), random_range(-(1 << 23), (1 << 23) - 1), i));
      end
      drain();
      unload_grid();

      // Cutoff and scale corners, then random ones, with reserved record bits set
      for (int corner = 0; corner < 12; corner++) begin
        case (corner)
          0: cfg = make_config(0, 19'h00000, 16'h1000);
          1: cfg = make_config(0, 19'h00001, 16'h1000);
          2: cfg = make_config(0, 19'h10000, 16'h0000);
          3: cfg = make_config(0, 19'h3FFFF, 16'hFFFF);
          4: cfg = make_config(0, 19'h40000, 16'h2001);
          5: cfg = make_config(0, 19'h40000, 16'h0001);
          default: cfg = make_config(0, 19'(random_range(19'h08000, 19'h40000)), 16'(random64()));
        endcase
        configure(cfg, 1);
        for (int i = 0; i < 8; i++) begin
          logic [PARTICLE_BITS-1:0] record;
          record = random_particle(cfg, 1 << 23);
          record[127:112] = 16'(random64());
          particle_queue.push_back(record);
        end
        particle_queue.push_back(local_particle(cfg, 4 * 65536, 4 * 65536, 8 * 65536, 77777, 9));
        drain();
        unload_grid();
      end

      // Uniform potential: a particle on a grid point sees no gradient
      cfg = make_config(1);
      configure(cfg, 1);
      uniform_potentials(32'h0001_0000);
      load_grid();
      results_taken = 0;
      particle_queue.push_back(local_particle(cfg, 3 * 65536, 3 * 65536, 3 * 65536, 4096, 16'h0D08));
      drain();
      if (results_taken != 1)
        error("no result for the particle on a grid point");
      else if (last_result[143:48] !== '0)
        error($sformatf("gradient in a uniform potential: %s", result_text(last_result)));
      $display("DR-8 checked");

      // Saturated results, both signs
      uniform_potentials(32'h7FFF_FFFF);
      load_grid();
      for (int i = 0; i < 6; i++)
        particle_queue.push_back(local_particle(cfg, random_range(65536, 6 * 65536), random_range(65536, 6 * 65536),
                                                random_range(65536, 14 * 65536), (i & 1) ? (1 << 23) - 1 : -(1 << 23), i));
      drain();
      uniform_potentials(32'h8000_0000);
      load_grid();
      for (int i = 0; i < 6; i++)
        particle_queue.push_back(local_particle(cfg, random_range(65536, 6 * 65536), random_range(65536, 6 * 65536),
                                                random_range(65536, 14 * 65536), (i & 1) ? (1 << 23) - 1 : -(1 << 23), i));
      drain();
      random_potentials(64'sd2147483647);
      load_grid();
      send_random(cfg, 20, 1 << 23, 2 * 65536);
      drain();

      // Scale so large that most points lie past the end of the table, then random scales
      cfg = make_config(1, 19'h40000, 16'hFFFF);
      configure(cfg);
      send_random(cfg, 10, 1 << 20);
      drain();
      for (int i = 0; i < 6; i++) begin
        cfg = make_config(1, 19'(random_range(19'h08000, 19'h40000)), 16'(random64()));
        configure(cfg);
        send_random(cfg, 8, 1 << 23);
        drain();
      end

      digit_patterns();
    endtask

    // ==========================================================================
    // Run: unload_start
    // ==========================================================================

    task test_unload_start();
      config_t cfg;
      int      accepted;
      int      request_cycle;

      cfg = make_config(0, 19'h40000, 16'h1000, 8'd0, 8'd0, 8'd0);
      configure(cfg, 1);

      // The sink is ready from here on, which alone must never start an unload
      unload_sink_open = 1;
      send_random(cfg, 24, 1 << 20);
      drain();
      core_cycles(300);
      if (unloads_done != 0 || unload_started)
        error("unload started without a request");

      // One request, one unload
      unload_grid();
      if (unload_nonzero == 0)
        error("unload carried no charge");
      core_cycles(400);
      if (unloads_done != 1)
        error($sformatf("%0d unloads after one request", unloads_done));

      // Particles are taken again with the sink still ready
      accepted = particles_accepted;
      send_random(cfg, 12, 1 << 20);
      wait_particles(2000);
      drain();
      if (particles_accepted - accepted != 12)
        error($sformatf("%0d of 12 particles taken after the unload", particles_accepted - accepted));

      // Unload with a clear: the charges leave first, then the grid reads zero
      unload_grid(0, 8, 1);
      if (unload_nonzero == 0)
        error("unload ahead of the clear carried no charge");
      core_cycles(140);
      unload_grid();
      if (unload_nonzero != 0)
        error($sformatf("%0d beats not zero after the unload's clear", unload_nonzero));

      // A request in a spread stream starts once the engine is idle, ahead of waiting particles
      send_random(cfg, 30, 1 << 20);
      for (int i = 0; i < 5000 && particle_queue.size() > 24; i++)
        core_cycles(1);
      start_unload();
      request_cycle = cycle;
      wait_unload();
      drain();
      foreach (accept_cycles[i])
        if (accept_cycles[i] >= request_cycle + COMMIT_SEEN_CYCLES && accept_cycles[i] <= unload_first_valid_cycle)
          error($sformatf("particle accepted at cycle %0d, after the request and before the unload", accept_cycles[i]));
      if (accept_cycles[accept_cycles.size() - 1] <= unload_first_valid_cycle)
        error("particles not taken after the unload");
      unload_grid();

      // A request while a commit is pending is refused, as a commit is
      random_potentials(1 << 20);
      start_load(0, 10);
      for (int i = 0; i < 1000 && load_taken < 10; i++)
        core_cycles(1);
      commit(0, 0);
      write_register(ADDR_CTRL, unload_word());
      check_status(1, 0, 1);
      load_pause_at = -1;
      wait_load();
      wait_applied();
      accepted = unloads_done;
      core_cycles(400);
      if (unloads_done != accepted || unload_started)
        error("refused unload request started an unload");
      unload_sink_open = 0;
      unload_behind_unload(cfg);
      $display("R2-1 checked");
    endtask

    // The station stops four beats before the end of an unload, so the
    // engine is idle with those beats in the unload FIFO when a second
    // unload is requested. The second must not start its reads until they
    // have left the port, and particles wait until it has started.
    task unload_behind_unload(config_t cfg);
      int first_done;
      int accepted;
      int follow;

      send_random(cfg, 6, 1 << 20);
      drain();
      start_unload(0, 8, WORDS - 4);
      for (int i = 0; i < 2000 && unload_taken < WORDS - 4; i++)
        core_cycles(1);
      core_cycles(40);
      write_register(ADDR_CTRL, unload_word());
      unload_queued = 1;
      wait_applied();
      accepted = particles_accepted;
      particle_queue.push_back(random_particle(cfg, 1 << 20));
      core_cycles(100);
      if (unload_taken != WORDS - 4 || grid_unload_valid !== 1'b1)
        error($sformatf("unload at beat %0d, valid %b, with the station stopped", unload_taken, grid_unload_valid));
      if (particles_accepted != accepted)
        error("particle taken while an unload waited behind the beats of another");

      unload_pause_at = -1;
      for (int i = 0; i < 200 && unload_queued; i++)
        core_cycles(1);
      first_done = unload_done_cycle;
      wait_unload();
      drain();
      follow = unload_first_valid_cycle - first_done;
      note($sformatf("second unload offered its first beat %0d cycles after the last beat of the first", follow));
      if (follow < UNLOAD_FOLLOW_MIN)
        error($sformatf("second unload offered its first beat %0d cycles after the last beat of the first, expected at least %0d",
                        follow, UNLOAD_FOLLOW_MIN));
      if (particles_accepted != accepted + 1 || accept_cycles[accept_cycles.size() - 1] <= unload_first_valid_cycle)
        error("particle not served after the second unload started");
    endtask

    // ==========================================================================
    // Run: periodic
    // ==========================================================================

    // Sums over the wrapped points of a particle on whole x and y and at
    // z = 255.5 with the z origin at 0, from the specification's formulas.
    // Only the stencil points that wrap to local z 0 and 1 lie in the grid.
    function void wrapped_sums(config_t cfg, output longint weight_sum, output longint moment_sum);
      longint dx;
      longint dy;
      longint dz;
      longint r2;
      longint weight;
      weight_sum = 0;
      moment_sum = 0;
      for (int kx = 0; kx < 4; kx++)
        for (int ky = 0; ky < 4; ky++)
          for (int kz = 2; kz < 4; kz++) begin
            dx = (kx - 1) * 65536;
            dy = (ky - 1) * 65536;
            dz = (kz - 1) * 65536 - 32768;
            r2 = ((dx * dx) >> 16) + ((dy * dy) >> 16) + ((dz * dz) >> 16);
            if (r2 < longint'(cfg.cutoff)) begin
              weight = weight_of((longint'(cfg.scale) * r2) >> 12);
              weight_sum += weight;
              moment_sum += (dz * weight) >>> 16;
            end
          end
    endfunction

    function longint addend_at(config_t cfg, longint charge, longint r2);
      return (charge * weight_of((longint'(cfg.scale) * r2) >> 12)) >>> 8;
    endfunction

    task check_word(int word, int bank, longint expected, string what);
      logic [31:0] value;
      value = unload_seen[word][32*bank +: 32];
      if (value !== 32'(expected) || expected == 0)
        error($sformatf("%s: word %0d of bank %0d holds %08h, expected %08h", what, word, bank, value, 32'(expected)));
    endtask

    // Wrapped points in the model's stencil, so that a model without the wrap fails here
    function void check_model_wraps(config_t cfg, logic [PARTICLE_BITS-1:0] record, int axis);
      point_t point;
      int     reached;
      reached = 0;
      for (int index = 0; index < 64; index++) begin
        point = stencil_point(cfg, record, index / 8, index % 8);
        if (!point.masked)
          reached++;
      end
      if (reached == 0)
        error($sformatf("model reaches no point of the particle wrapped on axis %0d", axis));
    endfunction

    task test_periodic();
      config_t                  cfg;
      logic [PARTICLE_BITS-1:0] z_particle;
      logic [PARTICLE_BITS-1:0] x_low;
      logic [PARTICLE_BITS-1:0] x_high;
      longint                   weight_sum;
      longint                   moment_sum;
      longint                   charge;

      // Spread over the z wrap, origin 0
      cfg        = make_config(0);
      charge     = 1 << 20;
      z_particle = particle_record(3 * 65536, 3 * 65536, 255 * 65536 + 32768, charge, 1);
      check_model_wraps(cfg, z_particle, 2);
      configure(cfg, 1);
      spread_one(cfg, z_particle);
      unload_grid();

      // Points (3, 3, 0) and (3, 3, 1) sit at 0.5 and 1.5 from the particle
      check_word(7'b000_01_01, 3, addend_at(cfg, charge, 16384), "z wrap to local point 0");
      check_word(7'b000_01_01, 7, addend_at(cfg, charge, 147456), "z wrap to local point 1");

      // Spread over the x wrap, origin 250: x = 249.5 is local 255.5, x = 1.5 is local 7.5
      cfg    = make_config(0, 19'h40000, 16'h1000, 8'd250, 8'd0, 8'd0);
      x_low  = particle_record(249 * 65536 + 32768, 3 * 65536, 5 * 65536, charge, 2);
      x_high = particle_record(1 * 65536 + 32768, 3 * 65536, 5 * 65536, -3 * charge, 3);
      check_model_wraps(cfg, x_low, 0);
      check_model_wraps(cfg, x_high, 0);
      configure(cfg, 1);
      spread_one(cfg, x_low);
      spread_one(cfg, x_high);
      unload_grid();
      check_word(7'b010_01_00, 6, addend_at(cfg, charge, 16384), "x wrap to local point 0");
      check_word(7'b010_01_00, 7, addend_at(cfg, charge, 147456), "x wrap to local point 1");
      check_word(7'b010_01_11, 7, addend_at(cfg, -3 * charge, 16384), "x origin wrap to local point 7");

      // Interpolate in a uniform potential of 1.0: energy and z gradient from the wrapped points
      cfg = make_config(1);
      configure(cfg, 1);
      uniform_potentials(32'h0001_0000);
      load_grid();
      results_taken = 0;
      particle_queue.push_back(z_particle);
      drain();
      wrapped_sums(cfg, weight_sum, moment_sum);
      if (results_taken != 1) begin
        error("no result for the particle over the z wrap");
      end else begin
        if (last_result[47:16] !== 32'(sat32((charge * weight_sum) >>> 16)))
          error($sformatf("energy over the z wrap %08h, expected %08h", last_result[47:16],
                          32'(sat32((charge * weight_sum) >>> 16))));
        if (last_result[143:112] !== 32'(sat32((charge * moment_sum) >>> 16)))
          error($sformatf("z gradient over the z wrap %08h, expected %08h", last_result[143:112],
                          32'(sat32((charge * moment_sum) >>> 16))));
      end

      // Random potentials, both wraps and the corners of the coordinate range, against the model
      random_potentials(1 << 24);
      load_grid();
      particle_queue.push_back(z_particle);
      particle_queue.push_back(particle_record(random_range(0, 8 * 65536 - 1), random_range(0, 8 * 65536 - 1),
                                               255 * 65536 + random_range(0, 65535), 50000, 4));
      particle_queue.push_back(particle_record(24'hFFFFFF, 24'hFFFFFF, 24'hFFFFFF, -50000, 5));
      drain();
      cfg = make_config(1, 19'h40000, 16'h1000, 8'd250, 8'd0, 8'd0);
      configure(cfg);
      results_taken = 0;
      particle_queue.push_back(x_low);
      particle_queue.push_back(x_high);
      for (int i = 0; i < 6; i++)
        particle_queue.push_back(particle_record(random_range(247 * 65536, 256 * 65536 - 1),
                                                 random_range(0, 8 * 65536 - 1), random_range(0, 16 * 65536 - 1),
                                                 random_range(-(1 << 20), 1 << 20), 10 + i));
      drain();
      if (results_taken != 8)
        error($sformatf("%0d of 8 results over the x wrap", results_taken));
      $display("R2-2 checked");
    endtask

    // ==========================================================================
    // Run: same_cycle
    // ==========================================================================

    task load_in_stream(config_t cfg);
      int wait_cycles;
      send_random(cfg, 20, 1 << 16);
      for (int i = 0; i < 5000 && particle_queue.size() > 14; i++)
        core_cycles(1);
      random_potentials(1 << 22);
      start_load();
      wait_load();
      wait_cycles = load_beat_cycle[0] - load_offer_cycle;
      note($sformatf("load waited %0d cycles behind the particle stream, bound %0d", wait_cycles, LOAD_WAIT_BOUND));
      if (wait_cycles > LOAD_WAIT_BOUND)
        error($sformatf("load waited %0d cycles behind particles, bound %0d", wait_cycles, LOAD_WAIT_BOUND));
      foreach (accept_cycles[i])
        if (accept_cycles[i] > load_offer_cycle + 1 && accept_cycles[i] <= load_done_cycle)
          error($sformatf("particle accepted at cycle %0d while the load waited or ran", accept_cycles[i]));
      drain();
    endtask

    task test_same_cycle();
      config_t                  cfg;
      logic [PARTICLE_BITS-1:0] record;
      logic [RESULT_BITS-1:0]   earlier_result;

      cfg = make_config(1);
      configure(cfg, 1);
      random_potentials(1 << 22);
      load_grid();
      record = local_particle(cfg, 3 * 65536 + 1000, 4 * 65536 + 2000, 7 * 65536 + 3000, 40000, 16'h5A5A);
      earlier_result = grid.interpolate(cfg, record);
      random_potentials(1 << 22);
      core_cycles(20);

      // Particle and first load beat offered in one cycle of an idle engine
      results_taken = 0;
      @(posedge core_clk);
      start_load();
      particle_queue.push_back(record);
      wait_load();
      drain();
      if (particle_offer_cycle != load_offer_cycle)
        error($sformatf("particle offered at %0d, load at %0d", particle_offer_cycle, load_offer_cycle));
      if (accept_cycles[accept_cycles.size() - 1] <= load_done_cycle)
        error("particle accepted ahead of the load offered with it");
      if (results_taken != 1)
        error("no result for the particle offered with the load");
      else if (last_result === earlier_result)
        error("result from the potentials before the load");

      // Load requested in a particle stream, interpolate and spread
      load_in_stream(cfg);
      cfg.interp = 0;
      configure(cfg);
      load_in_stream(cfg);
      $display("R2-3 checked");
    endtask

    // ==========================================================================
    // Run: reset_in_load
    // ==========================================================================

    task test_reset_in_load();
      config_t cfg;

      cfg = make_config(1);
      configure(cfg, 1);
      random_potentials(1 << 20);
      load_grid();

      // Core reset alone after 60 beats, with the station holding valid
      random_potentials(1 << 21);
      start_load();
      for (int i = 0; i < 1000 && load_taken < 60; i++)
        core_cycles(1);
      note($sformatf("core reset after %0d load beats", load_taken));
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      #(core_period * 0.1);

      // The station restarts its transfer at beat 0 and keeps valid high
      start_load();
      load_restart = 1;
      core_cycles(4);
      #(core_period * 0.55);
      core_rst_n = 1'b1;

      // No beat until a commit is applied
      load_ready_cycles = 0;
      core_cycles(200);
      if (load_ready_cycles != 0 || load_taken != 0)
        error($sformatf("grid_load_ready high for %0d cycles, %0d beats taken, before a commit", load_ready_cycles,
                        load_taken));
      if (grid_load_valid !== 1'b1)
        error("station dropped valid");
      check_status(0, 0, 0);
      commit(1, 0);
      wait_applied();
      wait_load();

      // A commit after the load applies, and particles flow
      cfg.scale = 16'h0E00;
      write_config(cfg);
      commit(1, 0);
      wait_applied();
      check_status(0, 0, 1);
      results_taken = 0;
      send_covering(cfg, 1 << 12);
      drain();
      if (results_taken != 128)
        error($sformatf("%0d of 128 results after the restarted load", results_taken));
      $display("R2-4 checked");
    endtask

    // ==========================================================================
    // Run: ahb_after_reset
    // ==========================================================================

    task test_ahb_after_reset();
      bit          done;
      logic [31:0] expected;
      string       access;

      configure(make_config(0), 1);
      for (int variant = 0; variant < 2; variant++) begin
        access = variant ? "read" : "write";

        // Register reset of three fabric cycles, released between a rising and a falling edge
        @(negedge hclk);
        hresetn       = 1'b0;
        release_write = !variant;
        release_wdata = 32'h0001_2340;
        release_requests++;
        repeat (3) @(posedge hclk);
        #0.5;
        hresetn      = 1'b1;
        register_cfg = CONFIG_DEFAULT;

        // Write or read of CUTOFF in the first cycle after the reset
        done = 0;
        for (int i = 0; i < 40 && !done; i++) begin
          @(posedge hclk);
          done = release_step == RELEASE_DONE && release_served == release_requests;
        end
        note($sformatf("%s in the first cycle after the register reset took %0d wait states", access,
                       release_waits));
        if (!done || !release_completed)
          error("access after the register reset never completed");
        else if (release_waits == 0)
          error("access after the register reset completed while the internal reset lasted");
        if (release_hresp !== 1'b0)
          error("ERROR on the access after the register reset");
        if (!variant)
          register_write_model(ADDR_CUTOFF, release_wdata);
        expected = register_value(ADDR_CUTOFF);
        if (variant && release_hrdata !== expected)
          error($sformatf("read after the register reset gives %08h, expected %08h", release_hrdata, expected));
        check_register(ADDR_CUTOFF);
        check_register(ADDR_SCALE);
        check_register(ADDR_CTRL);
      end

      // The core kept its configuration, and commits still apply
      check_status(0, 0, 1);
      configure(make_config(0, 19'h30000), 1);
      send_random(make_config(0, 19'h30000), 8, 1 << 16);
      drain();
      unload_grid();
      held_errors();
      held_commit();
      $display("R2-5 checked");
    endtask

    // Register reset of three fabric cycles with an access held across its end
    task held_access(bit write, logic [7:0] addr, logic [31:0] wdata);
      bit done;

      @(negedge hclk);
      hresetn       = 1'b0;
      release_write = write;
      release_addr  = addr;
      release_wdata = wdata;
      release_requests++;
      repeat (3) @(posedge hclk);
      #0.5;
      hresetn      = 1'b1;
      register_cfg = CONFIG_DEFAULT;

      done = 0;
      for (int i = 0; i < 40 && !done; i++) begin
        @(posedge hclk);
        done = release_step == RELEASE_DONE && release_served == release_requests;
      end
      if (!done || !release_completed)
        error($sformatf("access to %02h held across the register reset never completed", addr));
      release_addr = ADDR_CUTOFF;
    endtask

    // A held access in error gets the two-cycle ERROR response after the
    // hold, so it takes one wait state more than a held access that passes
    task held_errors();
      int okay_waits;

      held_access(1'b1, ADDR_CUTOFF, 32'h0002_2000);
      okay_waits = release_waits;
      if (release_hresp !== 1'b0)
        error("ERROR on a held write of CUTOFF");
      else
        register_write_model(ADDR_CUTOFF, 32'h0002_2000);

      // The status synchronizers restart with the register reset, so
      // CORE_RESET and CONFIGURED may read either value in a held read
      held_access(1'b0, ADDR_STATUS, 32'h0);
      if (release_hresp !== 1'b0 || release_waits != okay_waits || $isunknown(release_hrdata)
          || (release_hrdata & 32'hFFFF_FFF9) !== status_value(0, 0, 0))
        error($sformatf("held read of STATUS: hresp %b after %0d wait states with %08h, expected OKAY after %0d with %08h (mask fffffff9)",
                        release_hresp, release_waits, release_hrdata, okay_waits, status_value(0, 0, 0)));

      held_access(1'b1, ADDR_STATUS, 32'h0000_0007);
      if (release_hresp !== 1'b1 || release_waits != okay_waits + 1)
        error($sformatf("held write of STATUS: hresp %b after %0d wait states, expected ERROR after %0d",
                        release_hresp, release_waits, okay_waits + 1));
      held_access(1'b0, 8'h14, 32'h0);
      if (release_hresp !== 1'b1 || release_waits != okay_waits + 1)
        error($sformatf("held read of offset 14: hresp %b after %0d wait states, expected ERROR after %0d",
                        release_hresp, release_waits, okay_waits + 1));
      check_register(ADDR_CTRL);
      check_register(ADDR_CUTOFF);
      check_register(ADDR_SCALE);
      check_register(ADDR_ORIGIN);
      check_status(0, 0, 1);
    endtask

    // A commit waits behind a paused load when a register reset cuts it, and
    // a CTRL write with COMMIT is held across the end of that reset. The
    // reset cleared PENDING, so the write takes no check cycle and no ERROR,
    // and its commit is the one applied after the load.
    task held_commit();
      int okay_waits;

      configure(make_config(0), 1);
      held_access(1'b1, ADDR_SCALE, 32'h0000_1000);
      okay_waits = release_waits;

      random_potentials(1 << 20);
      start_load(0, 10);
      for (int i = 0; i < 1000 && load_taken < 10; i++)
        core_cycles(1);
      write_config(make_config(0, 19'h2C000, 16'h0B00, 8'd1, 8'd0, 8'd0));
      commit(0, 1);
      core_cycles(20);
      check_status(1, 0, 1);

      // The reset cuts that commit, which is then applied whole or not at
      // all, and its clear leaves the charges unknown
      commit_outstanding = 0;
      grid.forget_charges();
      held_access(1'b1, ADDR_CTRL, 32'h0000_0003);
      if (release_hresp !== 1'b0 || release_waits != okay_waits)
        error($sformatf("held commit after the register reset: hresp %b after %0d wait states, expected OKAY after %0d",
                        release_hresp, release_waits, okay_waits));
      else
        register_write_model(ADDR_CTRL, 32'h0000_0003);
      check_status(1, 0, 1);
      check_register(ADDR_CTRL);

      load_pause_at = -1;
      wait_load();
      wait_applied();
      results_taken = 0;
      send_covering(make_config(1), 1 << 12);
      drain();
      if (results_taken != 128)
        error($sformatf("%0d of 128 results after the held commit", results_taken));
    endtask

  endclass

  bench_runner run = new();

  // ==========================================================================
  // Core side scoreboard and drivers
  // ==========================================================================

  // A core reset drops everything in flight
  always @(negedge core_rst_n) begin
    core_reset_applied = 1;
    core_release_edges = 0;

    result_queue.delete();
    if (int'(cycle) - last_spread_cycle < 60)
      grid.forget_charges();
    if (commit_outstanding && snapshot_clear)
      grid.forget_charges();
    for (int n = 0; n < WORDS; n++)
      if (int'(cycle) - load_beat_cycle[n] < 32)
        grid.forget_potentials(n);
    applied_cfg        = CONFIG_DEFAULT;
    configured         = 0;
    load_active        = 0;
    load_taken         = 0;
    unload_active      = 0;
    unload_started     = 0;
    unload_taken       = 0;
    latency_value      = -1;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLE) begin
      run.error("watchdog");
      run.finish_fail();
    end

    // Outputs in and just after reset
    if (core_rst_n !== 1'b1 || core_release_edges < 3) begin
      if (particle_ready === 1'b1 || result_valid === 1'b1 || grid_load_ready === 1'b1
          || grid_unload_valid === 1'b1)
        run.error($sformatf("core output high in reset: particle_ready %b result_valid %b grid_load_ready %b grid_unload_valid %b",
                        particle_ready, result_valid, grid_load_ready, grid_unload_valid));
      if ((particle_valid && particle_ready) || (grid_load_valid && grid_load_ready)
          || (grid_unload_valid && grid_unload_ready) || (result_valid && result_ready))
        handshakes_in_reset++;
    end
    if (core_reset_applied && $isunknown({particle_ready, result_valid, grid_load_ready, grid_unload_valid}))
      run.error("core control output unknown after reset");
    if (core_rst_n === 1'b1 && core_release_edges < 3)
      core_release_edges++;

    // Unload beats
    if (grid_unload_valid === 1'b1) begin
      if (!unload_active) begin
        run.error("unload beat offered without a request");
      end else begin
        if (!unload_started) begin
          unload_started           = 1;
          unload_first_valid_cycle = cycle;
          if (load_active)
            run.error("unload started while a load is in progress");

          // The unload's own commit is applied before it starts, and its clear follows it
          for (int n = 0; n < WORDS; n++)
            unload_expected[n] = grid.unload_beat(n);
          if (commit_outstanding && snapshot_unload)
            run.apply_commit();
        end
        if (grid_unload_ready) begin
          if (!grid.beat_known(unload_taken))
            unload_skipped++;
          else if (grid_unload_data !== unload_expected[unload_taken])
            run.error($sformatf("unload beat %0d mismatch\n  got      %h\n  expected %h", unload_taken,
                            grid_unload_data, unload_expected[unload_taken]));
          unload_seen[unload_taken] = grid_unload_data;
          if (grid_unload_data != '0)
            unload_nonzero++;
          unload_taken++;
          if (unload_taken == WORDS) begin
            unload_active     = 0;
            unload_started    = 0;
            unload_done_cycle = cycle;
            unloads_done++;
            if (unload_queued) begin
              unload_queued = 0;
              unload_active = 1;
              unload_taken  = 0;
            end
          end
        end
      end
    end

    // Load beats
    if (grid_load_ready === 1'b1)
      load_ready_cycles++;
    if (grid_load_valid && grid_load_ready === 1'b1 && !load_active) begin
      run.error("load beat taken without a load");
    end else if (grid_load_valid && grid_load_ready === 1'b1) begin
      if (load_taken == 0)
        run.apply_commit_before(load_offer_cycle);
      grid.load_beat(load_taken, grid_load_data);
      load_beat_cycle[load_taken] = cycle;
      load_taken++;
      if (load_taken == WORDS) begin
        load_active     = 0;
        load_done_cycle = cycle;
      end
    end else if (int'(cycle) == load_done_cycle + 1 && grid_load_ready === 1'b1) begin
      run.error("grid_load_ready still high after the 128th beat");
    end

    // Particles
    if (port_open_cycle < 0 && particle_ready === 1'b1)
      port_open_cycle = cycle;
    if (particle_valid && particle_ready === 1'b1) begin
      run.accept_particle(particle_data);
      void'(particle_queue.pop_front());
    end

    // Results
    if (result_valid === 1'b1) begin
      if (result_queue.size() == 0) begin
        run.error($sformatf("unexpected result: %s", run.result_text(result_data)));
      end else begin
        if (!result_queue[0].seen) begin
          int latency;
          result_queue[0].seen = 1;
          latency              = cycle - result_queue[0].accept_cycle;
          if (latency_fixed) begin
            if (latency_value < 0)
              latency_value = latency;
            else if (latency != latency_value)
              run.error($sformatf("interpolate latency %0d, earlier %0d", latency, latency_value));
          end
        end
        if (result_ready) begin
          run.take_result();
          if (result_grants > 0)
            result_grants--;
        end
      end
    end
    if (result_queue.size() > RESULT_ENTRIES)
      run.error($sformatf("%0d results held or in flight, above the %0d FIFO entries", result_queue.size(),
                          RESULT_ENTRIES));

    // Particle driver
    if (!(particle_valid && particle_ready !== 1'b1)) begin
      if (particle_queue.size() > 0 && !run.chance(particle_idle_percent)) begin
        particle_valid       <= 1'b1;
        particle_data        <= particle_queue[0];
        particle_offer_cycle  = cycle;
      end else begin
        particle_valid <= 1'b0;
      end
    end

    // Load driver
    if (!load_active) begin
      grid_load_valid <= 1'b0;
    end else if (load_restart) begin
      grid_load_valid  <= 1'b1;
      grid_load_data   <= load_beats[0];
      load_offer_cycle  = cycle;
      load_restart      = 0;
    end else if (!(grid_load_valid && grid_load_ready !== 1'b1)) begin
      if (load_active && load_taken != load_pause_at && !run.chance(load_idle_percent)) begin
        grid_load_valid <= 1'b1;
        grid_load_data  <= load_beats[load_taken];
        if (load_taken == 0 && !grid_load_valid)
          load_offer_cycle = cycle;
      end else begin
        grid_load_valid <= 1'b0;
      end
    end

    // Unload and result backpressure
    if (unload_stall_left > 0)
      unload_stall_left--;
    else if (unload_started && run.chance(unload_stall_percent))
      unload_stall_left = run.random_range(1, unload_stall_burst);
    grid_unload_ready <= unload_sink_open || (unload_active && unload_stall_left == 0 && unload_taken != unload_pause_at);

    if (result_stall_left > 0)
      result_stall_left--;
    else if (run.chance(result_stall_percent))
      result_stall_left = run.random_range(1, result_stall_burst);
    result_ready <= result_hold ? result_grants > 0 : result_stall_left == 0;
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // A valid output is held with its data until taken
  property held(logic valid, logic ready, logic [BEAT_BITS-1:0] data);
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      valid && !ready |=> valid && $stable(data);
  endproperty

  result_held : assert property (held(result_valid, result_ready, BEAT_BITS'(result_data)))
    else run.error("result_valid or result_data changed before the result was taken");
  unload_held : assert property (held(grid_unload_valid, grid_unload_ready, grid_unload_data))
    else run.error("grid_unload_valid or grid_unload_data changed before the beat was taken");

  // Register slave responses
  always @(negedge hresetn) begin
    hresetn_applied       = 1;
    hresetn_release_edges = 0;
    commit_may_be_pending = 0;
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && hresetn_release_edges >= 3) begin
      if ($isunknown({hreadyout, hresp}))
        run.error("hreadyout or hresp unknown");
      if (hresp_last === 1'b1 && hreadyout_last === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1))
        run.error("ERROR response without its second cycle");
      if (hresp === 1'b1 && hreadyout === 1'b1 && !(hresp_last === 1'b1 && hreadyout_last === 1'b0))
        run.error("ERROR response without its first cycle");
      // A CTRL write while a commit may be pending takes one wait state,
      // because its COMMIT bit arrives with the write data
      if (hresp === 1'b0 && hreadyout === 1'b0 && data_busy) begin
        if (data_request.write && data_request.addr == ADDR_CTRL && commit_may_be_pending && data_waits == 0)
          data_waits++;
        else
          run.error($sformatf("wait state on the register slave (transfer to %02h, trans %0d, sel %0d, write %0d)",
                              data_request.addr, data_request.kind, data_request.select, data_request.write));
      end
    end else if (hresetn_applied && $isunknown({hreadyout, hresp})) begin
      run.error("hreadyout or hresp unknown in reset");
    end
    if (hresetn === 1'b1 && hresetn_release_edges < 3)
      hresetn_release_edges++;
    hresp_last     = hresp;
    hreadyout_last = hreadyout;
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================

  always @(posedge hclk) begin
    hclk_edges++;
    sampled_hready = hready;
    sampled_hresp  = hresp;
    if (!ahb_manual && hready === 1'b1) begin
      if (data_busy) begin
        if (data_request.checked)
          run.complete_write(data_request, hresp);
        if (data_request.write && data_request.addr == ADDR_CTRL && hresp === 1'b0
            && (data_request.wdata[CTRL_COMMIT] || data_request.wdata[CTRL_UNLOAD]))
          commit_may_be_pending = 1;
        if (!data_request.write && data_request.addr == ADDR_STATUS && hrdata[STATUS_PENDING] === 1'b0)
          commit_may_be_pending = 0;
        data_waits = 0;
        ahb_rdata[data_request.id]     = hrdata;
        ahb_failed[data_request.id]    = hresp;
        ahb_done_edge[data_request.id] = hclk_edges;
        ahb_completed++;
        data_busy = 0;
      end
      if (address_busy) begin
        data_request = address_request;
        data_busy    = 1;
        address_busy = 0;
        master_bus.wdata <= data_request.write ? data_request.wdata : 32'h0;
      end
      if (ahb_queue.size() > 0 && (!data_busy || ahb_queue[0].pipelined)) begin
        address_request = ahb_queue.pop_front();
        address_busy    = 1;
        master_bus.sel   <= address_request.select;
        master_bus.addr  <= address_request.addr;
        master_bus.trans <= address_request.kind;
        master_bus.write <= address_request.write;
        master_bus.size  <= address_request.size;
      end else begin
        master_bus.sel   <= 1'b0;
        master_bus.trans <= IDLE;
        master_bus.write <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Access across the end of a register reset
  // ==========================================================================

  // A run pulls hresetn low, makes a request and raises hresetn between a
  // rising and a falling edge. The address phase goes out at that falling
  // edge, so it completes at the first rising edge after the release.
  always @(posedge hclk or negedge hclk) begin
    if (hclk === 1'b0) begin
      if (release_step == RELEASE_RESET && hresetn === 1'b1) begin
        release_bus  <= '{sel: 1'b1, addr: release_addr, trans: NONSEQ, write: release_write, size: 3'd2,
                          wdata: 32'h0};
        release_step <= RELEASE_ADDRESS;
      end

    // Bus idle, the fabric's hready high
    end else if (release_requests != release_served || release_step == RELEASE_RESET) begin
      release_served      <= release_requests;
      release_step        <= RELEASE_RESET;
      release_active      <= 1'b1;
      release_ready_high  <= 1'b1;
      release_low_at_edge <= hresetn !== 1'b1;
      if (hresetn !== 1'b1 && hreadyout !== 1'b1)
        run.error($sformatf("hreadyout %b in the register reset", hreadyout));

    // Address phase taken, hready from the block from here on
    end else if (release_step == RELEASE_ADDRESS) begin
      if (!release_low_at_edge || hready !== 1'b1)
        run.error("address phase not taken at the first edge after the register reset");
      release_bus        <= '{sel: 1'b0, addr: 8'h0, trans: IDLE, write: 1'b0, size: 3'd2,
                              wdata: release_write ? release_wdata : 32'h0};
      release_ready_high <= 1'b0;
      release_waits      <= 0;
      release_completed  <= 1'b0;
      release_step       <= RELEASE_DATA;

    // Data phase
    end else if (release_step == RELEASE_DATA) begin
      if (release_write && hwdata !== release_wdata)
        run.error($sformatf("hwdata %08h in the held data phase", hwdata));
      if (hready === 1'b1 || release_waits >= 20) begin
        release_completed <= hready === 1'b1;
        release_hresp     <= hresp;
        release_hrdata    <= hrdata;
        release_active    <= 1'b0;
        release_step      <= RELEASE_DONE;
      end else begin
        release_waits <= release_waits + 1;
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random.seed(seed);
    $display("test %s seed %0d period %0.3f ns lanes %0d", test_name, seed, core_period, LANES);

    run.power_up();
    case (test_name)
      "workload":        run.test_workload();
      "forwarding":      run.test_forwarding();
      "forward_ages":    run.test_forward_ages();
      "backpressure":    run.test_backpressure();
      "transfers":       run.test_transfers();
      "commits":         run.test_commits();
      "load_unload":     run.test_load_unload();
      "core_reset":      run.test_core_reset();
      "paused_reset":    run.test_paused_reset();
      "reset_edge":      run.test_reset_edge();
      "registers":       run.test_registers();
      "edges":           run.test_edges();
      "unload_start":    run.test_unload_start();
      "periodic":        run.test_periodic();
      "same_cycle":      run.test_same_cycle();
      "reset_in_load":   run.test_reset_in_load();
      "ahb_after_reset": run.test_ahb_after_reset();
      "review": begin
        // The second review's cases in one run, each from power-up
        run.test_unload_start();
        run.power_up();
        run.test_periodic();
        run.power_up();
        run.test_same_cycle();
        run.power_up();
        run.test_reset_in_load();
        run.power_up();
        run.test_ahb_after_reset();
      end
      default:           run.error($sformatf("unknown test %s", test_name));
    endcase
    run.pass_run();
  end

endmodule
