// ============================================================================
// gse_particle_in.sv  Particle port register and stencil base
// ============================================================================

module gse_particle_in
  import gse_pkg::*;
#(
  parameter int ORIGIN_BITS         = 24,
  parameter int PARTICLE_FIELD_BITS = PARTICLE_TAG_LSB + TAG_BITS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Particle port
  input  logic                          particle_valid,
  output logic                          particle_ready,
  input  logic [PARTICLE_FIELD_BITS-1:0] particle_data,

  // Control
  input  logic                          particle_open,
  output logic                          particle_accept,
  input  logic [ORIGIN_BITS-1:0]        cfg_origin,

  // Broadcast to the slices and the reduction unit
  output logic                          start,
  output logic [BASE_BITS-1:0]          base_x,
  output logic [BASE_BITS-1:0]          base_y,
  output logic [BASE_BITS-1:0]          base_z,
  output logic [FRAC_BITS-1:0]          frac_x,
  output logic [FRAC_BITS-1:0]          frac_y,
  output logic [FRAC_BITS-1:0]          frac_z,
  output logic signed [CHARGE_BITS-1:0] charge,
  output logic [TAG_BITS-1:0]           tag
);

  localparam int WHOLE_BITS = COORD_BITS - FRAC_BITS;
  localparam int AXIS_BITS  = ORIGIN_BITS / 3;

  logic ready;
  logic accepted;

  logic [WHOLE_BITS-1:0] whole_x;
  logic [WHOLE_BITS-1:0] whole_y;
  logic [WHOLE_BITS-1:0] whole_z;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  assign particle_ready  = ready & ~rst;
  assign particle_accept = particle_valid & particle_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready    <= 1'b0;
      accepted <= 1'b0;
      start    <= 1'b0;
    end else begin
      ready    <= particle_open;
      accepted <= particle_accept;
      start    <= accepted;
    end
  end

  // ==========================================================================
  // Particle registers
  // ==========================================================================

  logic particle_clk;

  gse_clock_gate u_particle_gate (
    .clk         (clk),
    .enable      (particle_accept | accepted | rst),
    .test_enable (scan_en),
    .gated_clk   (particle_clk)
  );

  // Fractions, charge and tag go out from the port register itself. They
  // are loaded one cycle before start and hold until the next particle.
  always_ff @(posedge particle_clk) begin
    if (particle_accept) begin
      whole_x <= particle_data[PARTICLE_X_LSB+FRAC_BITS +: WHOLE_BITS];
      whole_y <= particle_data[PARTICLE_Y_LSB+FRAC_BITS +: WHOLE_BITS];
      whole_z <= particle_data[PARTICLE_Z_LSB+FRAC_BITS +: WHOLE_BITS];
      frac_x  <= particle_data[PARTICLE_X_LSB +: FRAC_BITS];
      frac_y  <= particle_data[PARTICLE_Y_LSB +: FRAC_BITS];
      frac_z  <= particle_data[PARTICLE_Z_LSB +: FRAC_BITS];
      charge  <= particle_data[PARTICLE_CHARGE_LSB +: CHARGE_BITS];
      tag     <= particle_data[PARTICLE_TAG_LSB +: TAG_BITS];
    end
  end

  // Stencil base, one below the whole local position, modulo 256
  always_ff @(posedge particle_clk) begin
    if (accepted) begin
      base_x <= BASE_BITS'(whole_x) - BASE_BITS'(cfg_origin[0*AXIS_BITS +: AXIS_BITS]) - BASE_BITS'(1);
      base_y <= BASE_BITS'(whole_y) - BASE_BITS'(cfg_origin[1*AXIS_BITS +: AXIS_BITS]) - BASE_BITS'(1);
      base_z <= BASE_BITS'(whole_z) - BASE_BITS'(cfg_origin[2*AXIS_BITS +: AXIS_BITS]) - BASE_BITS'(1);
    end
  end

endmodule
