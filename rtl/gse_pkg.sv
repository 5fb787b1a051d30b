// ============================================================================
// gse_pkg.sv  Sizes, record fields and register map
// ============================================================================

package gse_pkg;

  // Lanes and banks
`ifdef GSE_LANES
  localparam int LANES           = `GSE_LANES;
`else
  localparam int LANES           = 2;
`endif
  localparam int BANKS           = 8;
  localparam int BANKS_PER_SLICE = BANKS / LANES;
  localparam int POINT_CYCLES    = 64 / LANES;
  localparam int WORDS           = 128;
  localparam int ADDR_BITS       = 7;

  // Number formats
  localparam int COORD_BITS  = 24;
  localparam int CHARGE_BITS = 24;
  localparam int TAG_BITS    = 16;
  localparam int BASE_BITS   = 8;
  localparam int FRAC_BITS   = 16;
  localparam int OFFSET_BITS = 19;
  localparam int R2_BITS     = 20;
  localparam int CUTOFF_BITS = 19;
  localparam int SCALE_BITS  = 16;
  localparam int WEIGHT_BITS = 16;
  localparam int VALUE_BITS  = 32;
  localparam int SUM_E_BITS  = 38;
  localparam int SUM_G_BITS  = 40;

  // Records
  localparam int PARTICLE_BITS = 128;
  localparam int RESULT_BITS   = 144;
  localparam int BEAT_BITS     = BANKS * VALUE_BITS;

  localparam int PARTICLE_X_LSB      = 0;
  localparam int PARTICLE_Y_LSB      = 24;
  localparam int PARTICLE_Z_LSB      = 48;
  localparam int PARTICLE_CHARGE_LSB = 72;
  localparam int PARTICLE_TAG_LSB    = 96;

  localparam int RESULT_TAG_LSB    = 0;
  localparam int RESULT_ENERGY_LSB = 16;
  localparam int RESULT_X_LSB      = 48;
  localparam int RESULT_Y_LSB      = 80;
  localparam int RESULT_Z_LSB      = 112;

  // Grid read latency, cycles from a read at the slice inputs to its data at the slice outputs
  localparam int GRID_READ_LATENCY = 3;

  // Scan chains
  localparam int CORE_CHAINS = 16;
  localparam int SCAN_CHAINS = CORE_CHAINS + 1;

  // Register map
  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_CUTOFF = 8'h04;
  localparam logic [7:0] ADDR_SCALE  = 8'h08;
  localparam logic [7:0] ADDR_ORIGIN = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;

  localparam int CTRL_MODE   = 0;
  localparam int CTRL_COMMIT = 1;
  localparam int CTRL_CLEAR  = 2;
  localparam int CTRL_UNLOAD = 3;

  localparam int STATUS_PENDING    = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_CONFIGURED = 2;

  localparam logic [CUTOFF_BITS-1:0] CUTOFF_MAX     = 19'h40000;
  localparam logic [CUTOFF_BITS-1:0] CUTOFF_DEFAULT = 19'h40000;
  localparam logic [SCALE_BITS-1:0]  SCALE_DEFAULT  = 16'h1000;

endpackage
