// ============================================================================
// gse_slice.sv  One lane with its banks and sequencer
// ============================================================================

module gse_slice
  import gse_pkg::*;
#(
  parameter  int SLICE      = 0,
  localparam int PHASE_BITS = (BANKS_PER_SLICE > 1) ? $clog2(BANKS_PER_SLICE) : 1
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // Applied configuration
  input  logic                                    cfg_interp,
  input  logic [CUTOFF_BITS-1:0]                  cfg_cutoff,
  input  logic [SCALE_BITS-1:0]                   cfg_scale,

  // Particle broadcast
  input  logic                                    start,
  input  logic [BASE_BITS-1:0]                    base_x,
  input  logic [BASE_BITS-1:0]                    base_y,
  input  logic [BASE_BITS-1:0]                    base_z,
  input  logic [FRAC_BITS-1:0]                    frac_x,
  input  logic [FRAC_BITS-1:0]                    frac_y,
  input  logic [FRAC_BITS-1:0]                    frac_z,
  input  logic signed [CHARGE_BITS-1:0]           charge,

  // Grid operations
  input  logic                                    grid_write,
  input  logic                                    grid_potential,
  input  logic                                    grid_read,
  input  logic [ADDR_BITS-1:0]                    grid_addr,
  input  logic [BANKS_PER_SLICE*VALUE_BITS-1:0]   grid_wdata,
  output logic                                    grid_rvalid,
  output logic [BANKS_PER_SLICE*VALUE_BITS-1:0]   grid_rdata,

  // Interpolate partial sums
  output logic                                    sum_valid,
  output logic signed [SUM_E_BITS-1:0]            sum_e,
  output logic signed [SUM_G_BITS-1:0]            sum_x,
  output logic signed [SUM_G_BITS-1:0]            sum_y,
  output logic signed [SUM_G_BITS-1:0]            sum_z,

  output logic                                    busy
);

  // --------------------------------------------------------------------------
  // Particle start
  // --------------------------------------------------------------------------

  // The lane copies the particle at start, and the sequencer issues its
  // first point in the next cycle
  logic particle_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      particle_start <= 1'b0;
    end else begin
      particle_start <= start;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                  issue;
  logic                  first;
  logic                  last;
  logic [2:0]            subcube;
  logic [PHASE_BITS-1:0] phase;

  gse_sequencer u_sequencer (
    .clk     (clk),
    .rst     (rst),
    .start   (particle_start),
    .issue   (issue),
    .first   (first),
    .last    (last),
    .subcube (subcube),
    .phase   (phase)
  );

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  logic [BANKS_PER_SLICE-1:0]   bank_request;
  logic [ADDR_BITS-1:0]         bank_addr;
  logic signed [VALUE_BITS-1:0] addend;
  logic [VALUE_BITS-1:0]        read_value [BANKS_PER_SLICE];
  logic [VALUE_BITS-1:0]        potential;
  logic                         lane_busy;

  always_comb begin
    potential = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      potential = potential | read_value[bank];
    end
  end

  gse_lane #(
    .SLICE (SLICE)
  ) u_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_interp   (cfg_interp),
    .cfg_cutoff   (cfg_cutoff),
    .cfg_scale    (cfg_scale),
    .issue        (issue),
    .first        (first),
    .last         (last),
    .subcube      (subcube),
    .phase        (phase),
    .start        (start),
    .base_x       (base_x),
    .base_y       (base_y),
    .base_z       (base_z),
    .frac_x       (frac_x),
    .frac_y       (frac_y),
    .frac_z       (frac_z),
    .charge       (charge),
    .bank_request (bank_request),
    .bank_addr    (bank_addr),
    .addend       (addend),
    .potential    (potential),
    .sum_valid    (sum_valid),
    .sum_e        (sum_e),
    .sum_x        (sum_x),
    .sum_y        (sum_y),
    .sum_z        (sum_z),
    .busy         (lane_busy)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS_PER_SLICE-1:0] bank_busy;

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_bank
    gse_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .cfg_interp     (cfg_interp),
      .point_request  (bank_request[bank]),
      .point_addr     (bank_addr),
      .addend         (addend),
      .read_value     (read_value[bank]),
      .grid_write     (grid_write),
      .grid_potential (grid_potential),
      .grid_read      (grid_read),
      .grid_addr      (grid_addr),
      .grid_wdata     (grid_wdata[bank*VALUE_BITS +: VALUE_BITS]),
      .busy           (bank_busy[bank])
    );

    assign grid_rdata[bank*VALUE_BITS +: VALUE_BITS] = read_value[bank];
  end

  // --------------------------------------------------------------------------
  // Grid read valid and busy
  // --------------------------------------------------------------------------

  // Follows the bank's read register, the macro and the bank's value register
  logic [GRID_READ_LATENCY-1:0] grid_read_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_read_pipe <= '0;
      busy           <= 1'b0;
    end else begin
      grid_read_pipe <= {grid_read_pipe[GRID_READ_LATENCY-2:0], grid_read};
      busy           <= start | grid_write | grid_read | issue | lane_busy | (|bank_busy) | (|grid_read_pipe);
    end
  end

  assign grid_rvalid = grid_read_pipe[GRID_READ_LATENCY-1];

endmodule
