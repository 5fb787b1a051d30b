// ============================================================================
// gse_control.sv  Engine state, arbitration and applied configuration
// ============================================================================

module gse_control
  import gse_pkg::*;
#(
  parameter int ORIGIN_BITS  = 24,
  parameter int RESULT_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Commit
  input  logic                   commit_request,
  output logic                   commit_apply,
  input  logic                   snap_interp,
  input  logic                   snap_clear,
  input  logic                   snap_unload,
  input  logic [CUTOFF_BITS-1:0] snap_cutoff,
  input  logic [SCALE_BITS-1:0]  snap_scale,
  input  logic [ORIGIN_BITS-1:0] snap_origin,

  // Applied configuration
  output logic                   configured,
  output logic                   cfg_interp,
  output logic [CUTOFF_BITS-1:0] cfg_cutoff,
  output logic [SCALE_BITS-1:0]  cfg_scale,
  output logic [ORIGIN_BITS-1:0] cfg_origin,

  // Particle port
  input  logic                   particle_valid,
  input  logic                   particle_accept,
  output logic                   particle_open,

  // Grid ports
  input  logic                   grid_load_valid,
  input  logic                   unload_port_busy,
  input  logic                   grid_busy,
  output logic                   load_start,
  output logic                   unload_start,
  output logic                   clear_start,

  // Datapath
  input  logic [LANES-1:0]       slice_busy,
  input  logic                   reduce_busy,
  input  logic                   result_taken
);

  localparam int SPACING_BITS = $clog2(POINT_CYCLES);
  localparam int CREDIT_BITS  = $clog2(RESULT_DEPTH + 1);

  // Ready rises one cycle ahead of the accepting edge, so the count starts
  // two short of the particle spacing.
  localparam logic [SPACING_BITS-1:0] SPACING_LOAD = SPACING_BITS'(POINT_CYCLES - 2);

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_PARTICLE,
    OP_GRID
  } operation_t;

  operation_t              operation;
  logic [SPACING_BITS-1:0] spacing;
  logic [CREDIT_BITS-1:0]  results_held;
  logic                    unload_waiting;
  logic                    clear_waiting;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic idle;
  logic engine_busy;
  logic grid_waiting;
  logic credit_free;

  assign idle = (operation == OP_IDLE);

  assign engine_busy = (spacing != '0) | grid_busy | (|slice_busy) | reduce_busy;

  // An unload or clear requested by an applied commit
  assign grid_waiting = unload_waiting | clear_waiting;

  assign commit_apply = idle & commit_request & ~particle_accept & ~grid_waiting;

  // Both grid ports stay closed until a commit has been applied, so a station
  // that restarts its transfer after a core reset is not taken mid-transfer.
  assign load_start = idle & configured & ~commit_request & ~particle_accept & ~grid_waiting & grid_load_valid;

  // A new unload waits until the previous one has delivered its last beat
  assign unload_start = idle & ~particle_accept & unload_waiting & ~unload_port_busy;

  // A clear with an unload follows the unload, so the charges are read first
  assign clear_start = (commit_apply & snap_clear & ~snap_unload) |
                       (idle & ~particle_accept & clear_waiting & ~unload_waiting);

  assign credit_free = ~cfg_interp | (results_held < CREDIT_BITS'(RESULT_DEPTH));

  // Ready opens only for a particle already offered, so a grid request
  // offered in the same cycle still wins the arbitration.
  assign particle_open = particle_valid &
                         ~particle_accept &
                         configured &
                         ~commit_request &
                         ~grid_load_valid &
                         ~grid_waiting &
                         (idle | (operation == OP_PARTICLE)) &
                         (spacing == '0) &
                         credit_free;

  // ==========================================================================
  // Engine state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= OP_IDLE;
    end else begin
      case (operation)
        OP_IDLE: begin
          if (particle_accept) begin
            operation <= OP_PARTICLE;
          end else if (load_start | unload_start | clear_start) begin
            operation <= OP_GRID;
          end
        end
        default: begin
          if (~engine_busy & ~particle_accept) begin
            operation <= OP_IDLE;
          end
        end
      endcase
    end
  end

  // Unload and clear requested by the applied commit
  always_ff @(posedge clk) begin
    if (rst) begin
      unload_waiting <= 1'b0;
      clear_waiting  <= 1'b0;
    end else begin
      if (commit_apply & snap_unload) begin
        unload_waiting <= 1'b1;
      end else if (unload_start) begin
        unload_waiting <= 1'b0;
      end

      if (commit_apply & snap_unload & snap_clear) begin
        clear_waiting <= 1'b1;
      end else if (clear_start) begin
        clear_waiting <= 1'b0;
      end
    end
  end

  // Particle spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= '0;
    end else if (particle_accept) begin
      spacing <= SPACING_LOAD;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end
  end

  // Result credits, counting results in the pipeline and in the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      results_held <= '0;
    end else if ((particle_accept & cfg_interp) & ~result_taken) begin
      results_held <= results_held + 1'b1;
    end else if (~(particle_accept & cfg_interp) & result_taken) begin
      results_held <= results_held - 1'b1;
    end
  end

  // ==========================================================================
  // Applied configuration
  // ==========================================================================

  logic config_clk;

  gse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (commit_apply | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      configured <= 1'b0;
      cfg_interp <= 1'b0;
      cfg_cutoff <= CUTOFF_DEFAULT;
      cfg_scale  <= SCALE_DEFAULT;
      cfg_origin <= '0;
    end else if (commit_apply) begin
      configured <= 1'b1;
      cfg_interp <= snap_interp;
      cfg_cutoff <= snap_cutoff;
      cfg_scale  <= snap_scale;
      cfg_origin <= snap_origin;
    end
  end

endmodule
