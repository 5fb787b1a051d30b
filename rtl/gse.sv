// ============================================================================
// gse.sv  Charge spread engine top level
// ============================================================================

module gse
  import gse_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // Particle in
  input  logic                     particle_valid,
  output logic                     particle_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTICLE_BITS-1:0] particle_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Result out
  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [RESULT_BITS-1:0]   result_data,

  // Grid load
  input  logic                     grid_load_valid,
  output logic                     grid_load_ready,
  input  logic [BEAT_BITS-1:0]     grid_load_data,

  // Grid unload
  output logic                     grid_unload_valid,
  input  logic                     grid_unload_ready,
  output logic [BEAT_BITS-1:0]     grid_unload_data,

  // Register slave
  input  logic                     hsel,
  input  logic [7:0]               haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic                     hresp,
  output logic [31:0]              hrdata,

  // Scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int ORIGIN_BITS  = 24;
  localparam int SLICE_BITS   = BANKS_PER_SLICE * VALUE_BITS;

  // Results in flight at the latency limit of 24 + POINT_CYCLES cycles,
  // with one entry to spare
  localparam int RESULT_DEPTH = 24 / POINT_CYCLES + 3;

  // Bits above the tag are reserved
  localparam int PARTICLE_FIELD_BITS = PARTICLE_TAG_LSB + TAG_BITS;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic bus_rst;

  gse_reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  gse_reset_sync u_bus_reset (
    .clk     (hclk),
    .reset_n (hresetn),
    .rst     (bus_rst)
  );

  // ==========================================================================
  // Registers and commit
  // ==========================================================================

  logic                   commit_pending;
  logic                   commit_done;
  logic                   status_core_reset;
  logic                   status_configured;
  logic                   commit_request;
  logic                   commit_apply;
  logic                   snap_interp;
  logic                   snap_clear;
  logic                   snap_unload;
  logic [CUTOFF_BITS-1:0] snap_cutoff;
  logic [SCALE_BITS-1:0]  snap_scale;
  logic [ORIGIN_BITS-1:0] snap_origin;
  logic                   configured;

  gse_ahb_regs #(
    .ORIGIN_BITS (ORIGIN_BITS)
  ) u_regs (
    .clk               (hclk),
    .rst               (bus_rst),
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
    .commit_pending    (commit_pending),
    .commit_done       (commit_done),
    .status_core_reset (status_core_reset),
    .status_configured (status_configured),
    .snap_interp       (snap_interp),
    .snap_clear        (snap_clear),
    .snap_unload       (snap_unload),
    .snap_cutoff       (snap_cutoff),
    .snap_scale        (snap_scale),
    .snap_origin       (snap_origin)
  );

  gse_config_sync u_config_sync (
    .hclk              (hclk),
    .bus_rst           (bus_rst),
    .commit_pending    (commit_pending),
    .commit_done       (commit_done),
    .status_core_reset (status_core_reset),
    .status_configured (status_configured),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .commit_apply      (commit_apply),
    .configured        (configured),
    .commit_request    (commit_request)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                   cfg_interp;
  logic [CUTOFF_BITS-1:0] cfg_cutoff;
  logic [SCALE_BITS-1:0]  cfg_scale;
  logic [ORIGIN_BITS-1:0] cfg_origin;
  logic                   particle_accept;
  logic                   particle_open;
  logic                   unload_port_busy;
  logic                   grid_busy;
  logic                   load_start;
  logic                   unload_start;
  logic                   clear_start;
  logic [LANES-1:0]       slice_busy;
  logic                   reduce_busy;
  logic                   result_taken;

  gse_control #(
    .ORIGIN_BITS  (ORIGIN_BITS),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_control (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .commit_request    (commit_request),
    .commit_apply      (commit_apply),
    .snap_interp       (snap_interp),
    .snap_clear        (snap_clear),
    .snap_unload       (snap_unload),
    .snap_cutoff       (snap_cutoff),
    .snap_scale        (snap_scale),
    .snap_origin       (snap_origin),
    .configured        (configured),
    .cfg_interp        (cfg_interp),
    .cfg_cutoff        (cfg_cutoff),
    .cfg_scale         (cfg_scale),
    .cfg_origin        (cfg_origin),
    .particle_valid    (particle_valid),
    .particle_accept   (particle_accept),
    .particle_open     (particle_open),
    .grid_load_valid   (grid_load_valid),
    .unload_port_busy  (unload_port_busy),
    .grid_busy         (grid_busy),
    .load_start        (load_start),
    .unload_start      (unload_start),
    .clear_start       (clear_start),
    .slice_busy        (slice_busy),
    .reduce_busy       (reduce_busy),
    .result_taken      (result_taken)
  );

  // ==========================================================================
  // Particle port
  // ==========================================================================

  logic                          start;
  logic [BASE_BITS-1:0]          base_x;
  logic [BASE_BITS-1:0]          base_y;
  logic [BASE_BITS-1:0]          base_z;
  logic [FRAC_BITS-1:0]          frac_x;
  logic [FRAC_BITS-1:0]          frac_y;
  logic [FRAC_BITS-1:0]          frac_z;
  logic signed [CHARGE_BITS-1:0] charge;
  logic [TAG_BITS-1:0]           tag;

  gse_particle_in #(
    .ORIGIN_BITS (ORIGIN_BITS)
  ) u_particle_in (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .particle_valid  (particle_valid),
    .particle_ready  (particle_ready),
    .particle_data   (particle_data[PARTICLE_FIELD_BITS-1:0]),
    .particle_open   (particle_open),
    .particle_accept (particle_accept),
    .cfg_origin      (cfg_origin),
    .start           (start),
    .base_x          (base_x),
    .base_y          (base_y),
    .base_z          (base_z),
    .frac_x          (frac_x),
    .frac_y          (frac_y),
    .frac_z          (frac_z),
    .charge          (charge),
    .tag             (tag)
  );

  // ==========================================================================
  // Grid port
  // ==========================================================================

  logic                 grid_write;
  logic                 grid_potential;
  logic                 grid_read;
  logic [ADDR_BITS-1:0] grid_addr;
  logic [BEAT_BITS-1:0] grid_wdata;
  logic [LANES-1:0]     grid_rvalid;
  logic [BEAT_BITS-1:0] grid_rdata;

  gse_grid_port u_grid_port (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .load_start        (load_start),
    .unload_start      (unload_start),
    .clear_start       (clear_start),
    .busy              (grid_busy),
    .unload_port_busy  (unload_port_busy),
    .grid_load_valid   (grid_load_valid),
    .grid_load_ready   (grid_load_ready),
    .grid_load_data    (grid_load_data),
    .grid_unload_valid (grid_unload_valid),
    .grid_unload_ready (grid_unload_ready),
    .grid_unload_data  (grid_unload_data),
    .grid_write        (grid_write),
    .grid_potential    (grid_potential),
    .grid_read         (grid_read),
    .grid_addr         (grid_addr),
    .grid_wdata        (grid_wdata),
    .grid_rvalid       (grid_rvalid),
    .grid_rdata        (grid_rdata)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [LANES-1:0]                  sum_valid;
  logic [LANES-1:0][SUM_E_BITS-1:0]  sum_e;
  logic [LANES-1:0][SUM_G_BITS-1:0]  sum_x;
  logic [LANES-1:0][SUM_G_BITS-1:0]  sum_y;
  logic [LANES-1:0][SUM_G_BITS-1:0]  sum_z;

  for (genvar k = 0; k < LANES; k++) begin : g_slice
    gse_slice #(
      .SLICE (k)
    ) u_slice (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .cfg_interp     (cfg_interp),
      .cfg_cutoff     (cfg_cutoff),
      .cfg_scale      (cfg_scale),
      .start          (start),
      .base_x         (base_x),
      .base_y         (base_y),
      .base_z         (base_z),
      .frac_x         (frac_x),
      .frac_y         (frac_y),
      .frac_z         (frac_z),
      .charge         (charge),
      .grid_write     (grid_write),
      .grid_potential (grid_potential),
      .grid_read      (grid_read),
      .grid_addr      (grid_addr),
      .grid_wdata     (grid_wdata[k*SLICE_BITS +: SLICE_BITS]),
      .grid_rvalid    (grid_rvalid[k]),
      .grid_rdata     (grid_rdata[k*SLICE_BITS +: SLICE_BITS]),
      .sum_valid      (sum_valid[k]),
      .sum_e          (sum_e[k]),
      .sum_x          (sum_x[k]),
      .sum_y          (sum_y[k]),
      .sum_z          (sum_z[k]),
      .busy           (slice_busy[k])
    );
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic                   result_write;
  logic [RESULT_BITS-1:0] result_write_data;

  gse_reduce u_reduce (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cfg_interp   (cfg_interp),
    .start        (start),
    .charge       (charge),
    .tag          (tag),
    .sum_valid    (sum_valid),
    .sum_e        (sum_e),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_z        (sum_z),
    .result_write (result_write),
    .result_data  (result_write_data),
    .busy         (reduce_busy)
  );

  gse_result_fifo #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .result_write      (result_write),
    .result_write_data (result_write_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_taken      (result_taken)
  );

endmodule
