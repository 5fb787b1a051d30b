// ============================================================================
// gse_lane.sv  Point datapath from offset to partial sums
// ============================================================================

module gse_lane
  import gse_pkg::*;
#(
  parameter  int SLICE      = 0,
  localparam int PHASE_BITS = (BANKS_PER_SLICE > 1) ? $clog2(BANKS_PER_SLICE) : 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Applied configuration
  input  logic                          cfg_interp,
  input  logic [CUTOFF_BITS-1:0]        cfg_cutoff,
  input  logic [SCALE_BITS-1:0]         cfg_scale,

  // Point from the sequencer
  input  logic                          issue,
  input  logic                          first,
  input  logic                          last,
  input  logic [2:0]                    subcube,
  input  logic [PHASE_BITS-1:0]         phase,

  // Particle held by the slice
  input  logic signed [BASE_BITS-1:0]   base_x,
  input  logic signed [BASE_BITS-1:0]   base_y,
  input  logic signed [BASE_BITS-1:0]   base_z,
  input  logic [FRAC_BITS-1:0]          frac_x,
  input  logic [FRAC_BITS-1:0]          frac_y,
  input  logic [FRAC_BITS-1:0]          frac_z,
  input  logic signed [CHARGE_BITS-1:0] charge,

  // Banks of the slice
  output logic [BANKS_PER_SLICE-1:0]    bank_request,
  output logic [ADDR_BITS-1:0]          bank_addr,
  output logic signed [VALUE_BITS-1:0]  addend,
  input  logic signed [VALUE_BITS-1:0]  potential,

  // Partial sums of one particle
  output logic                          sum_valid,
  output logic signed [SUM_E_BITS-1:0]  sum_e,
  output logic signed [SUM_G_BITS-1:0]  sum_x,
  output logic signed [SUM_G_BITS-1:0]  sum_y,
  output logic signed [SUM_G_BITS-1:0]  sum_z,
  output logic                          busy
);

  localparam int SCALE_PARTS   = 4;
  localparam int PART_BITS     = SCALE_BITS / SCALE_PARTS;
  localparam int SEGMENT_BITS  = 6;
  localparam int FRACTION_BITS = 13;
  localparam int TABLE_BITS    = 17;
  localparam int SLOPE_BITS    = 13;
  localparam int MOMENT_BITS   = 18;
  localparam int LOW_BITS      = 24;
  localparam int HIGH_BITS     = 33;
  localparam int GRAD_BITS     = 34;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic lane_clk;
  logic lane_enable;

  assign lane_enable = rst | issue | busy;

  gse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1  offsets, squares and address
  // --------------------------------------------------------------------------

  logic [2:0]                  bank;
  logic signed [BASE_BITS-1:0] base     [3];
  logic [FRAC_BITS-1:0]        frac     [3];
  logic [1:0]                  offset   [3];
  logic signed [BASE_BITS-1:0] point    [3];
  logic [R2_BITS-1:0]          term     [3];
  logic [2*FRAC_BITS-1:0]      square   [3];
  logic                        in_grid;
  logic [ADDR_BITS-1:0]        addr;

  assign bank    = 3'(SLICE * BANKS_PER_SLICE) + 3'(phase);
  assign base[0] = base_x;
  assign base[1] = base_y;
  assign base[2] = base_z;
  assign frac[0] = frac_x;
  assign frac[1] = frac_y;
  assign frac[2] = frac_z;

  // The square of d = (k - 1) * 65536 - f, shifted right 16, is exactly
  // (k - 1)^2 * 65536 - 2 * (k - 1) * f + (f * f >> 16), so only f is
  // squared. The terms are summed modulo 2^20, where r2 lands exactly.
  for (genvar axis = 0; axis < 3; axis++) begin : g_offset
    assign offset[axis] = {subcube[axis], bank[axis] ^ base[axis][0]};
    assign point[axis]  = base[axis] + $signed(BASE_BITS'(offset[axis]));
    assign square[axis] = frac[axis] * frac[axis];

    always_comb begin
      case (offset[axis])
        2'd0    : term[axis] = 20'h10000 + {3'b0, frac[axis], 1'b0};
        2'd1    : term[axis] = '0;
        2'd2    : term[axis] = 20'h10000 - {3'b0, frac[axis], 1'b0};
        default : term[axis] = 20'h40000 - {2'b0, frac[axis], 2'b0};
      endcase
    end
  end

  assign in_grid = (point[0][BASE_BITS-1:3] == '0)
                 & (point[1][BASE_BITS-1:3] == '0)
                 & (point[2][BASE_BITS-1:4] == '0);
  assign addr    = {point[2][3:1], point[1][2:1], point[0][2:1]};

  logic                        s1_valid;
  logic                        s1_first;
  logic                        s1_last;
  logic [PHASE_BITS-1:0]       s1_phase;
  logic [1:0]                  s1_offset [3];
  logic [ADDR_BITS-1:0]        s1_addr;
  logic                        s1_in_grid;
  logic [R2_BITS-1:0]          s1_term;
  logic [FRAC_BITS-1:0]        s1_square [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge lane_clk) begin
    s1_first   <= first;
    s1_last    <= last;
    s1_phase   <= phase;
    s1_offset  <= offset;
    s1_addr    <= addr;
    s1_in_grid <= in_grid;
    s1_term    <= term[0] + term[1] + term[2];
    for (int axis = 0; axis < 3; axis++) begin
      s1_square[axis] <= square[axis][2*FRAC_BITS-1:FRAC_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2  distance, cutoff and scale digits
  // --------------------------------------------------------------------------

  logic [R2_BITS-1:0]              r2;
  logic                            masked;

  assign r2     = s1_term
                + R2_BITS'(s1_square[0])
                + R2_BITS'(s1_square[1])
                + R2_BITS'(s1_square[2]);
  assign masked = ~s1_in_grid | (r2 >= R2_BITS'(cfg_cutoff));

  logic                            s2_valid;
  logic                            s2_first;
  logic                            s2_last;
  logic [PHASE_BITS-1:0]           s2_phase;
  logic [1:0]                      s2_offset [3];
  logic [ADDR_BITS-1:0]            s2_addr;
  logic                            s2_masked;
  logic [R2_BITS+PART_BITS-1:0]    s2_scaled [SCALE_PARTS];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Scale split into four digits, added up in stage 3
  always_ff @(posedge lane_clk) begin
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_phase  <= s1_phase;
    s2_offset <= s1_offset;
    s2_addr   <= s1_addr;
    s2_masked <= masked;
    for (int part = 0; part < SCALE_PARTS; part++) begin
      s2_scaled[part] <= r2 * cfg_scale[part*PART_BITS +: PART_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3  scaled distance and table
  // --------------------------------------------------------------------------

  logic [R2_BITS+SCALE_BITS-1:0] scaled;
  logic [23:0]                   position;
  logic                          beyond_table;
  logic [TABLE_BITS-1:0]         table_base;
  logic [SLOPE_BITS-1:0]         table_slope;

  always_comb begin
    scaled = '0;
    for (int part = 0; part < SCALE_PARTS; part++) begin
      scaled = scaled + ((R2_BITS+SCALE_BITS)'(s2_scaled[part]) << (part * PART_BITS));
    end
  end

  assign position     = scaled[R2_BITS+SCALE_BITS-1:12];
  assign beyond_table = |position[23:19];

  gse_exp_table u_exp_table (
    .segment (position[18 -: SEGMENT_BITS]),
    .base    (table_base),
    .slope   (table_slope)
  );

  logic                      s3_valid;
  logic                      s3_first;
  logic                      s3_last;
  logic [PHASE_BITS-1:0]     s3_phase;
  logic [1:0]                s3_offset [3];
  logic [ADDR_BITS-1:0]      s3_addr;
  logic                      s3_masked;
  logic                      s3_zero;
  logic [TABLE_BITS-1:0]     s3_base;
  logic [SLOPE_BITS-1:0]     s3_slope;
  logic [FRACTION_BITS-1:0]  s3_fraction;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s3_first    <= s2_first;
    s3_last     <= s2_last;
    s3_phase    <= s2_phase;
    s3_offset   <= s2_offset;
    s3_addr     <= s2_addr;
    s3_masked   <= s2_masked;
    s3_zero     <= s2_masked | beyond_table;
    s3_base     <= table_base;
    s3_slope    <= table_slope;
    s3_fraction <= position[FRACTION_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4  weight
  // --------------------------------------------------------------------------

  logic [TABLE_BITS+FRACTION_BITS-1:0] weight_sum;
  logic [TABLE_BITS-1:0]               weight_raw;
  logic [WEIGHT_BITS-1:0]              weight;

  // E * 8192 + 4096 - D * u, rounded half up by the 4096
  assign weight_sum = {s3_base, 13'h1000} - s3_slope * s3_fraction;
  assign weight_raw = TABLE_BITS'(weight_sum >> FRACTION_BITS);

  always_comb begin
    if (s3_zero) begin
      weight = '0;
    end else if (weight_raw[TABLE_BITS-1]) begin
      weight = '1;
    end else begin
      weight = weight_raw[WEIGHT_BITS-1:0];
    end
  end

  logic                      s4_valid;
  logic                      s4_first;
  logic                      s4_last;
  logic [PHASE_BITS-1:0]     s4_phase;
  logic [1:0]                s4_offset [3];
  logic [ADDR_BITS-1:0]      s4_addr;
  logic                      s4_masked;
  logic [WEIGHT_BITS-1:0]    s4_weight;
  logic [FRAC_BITS-1:0]      s4_offset_low   [3];
  logic                      s4_frac_nonzero [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s4_first  <= s3_first;
    s4_last   <= s3_last;
    s4_phase  <= s3_phase;
    s4_offset <= s3_offset;
    s4_addr   <= s3_addr;
    s4_masked <= s3_masked;
    s4_weight <= weight;
  end

  // The slice holds a particle only until the next start, so the low half
  // of every offset (-f modulo 65536) is copied when the particle's first
  // point reaches this stage.
  always_ff @(posedge lane_clk) begin
    if (s3_valid & s3_first) begin
      for (int axis = 0; axis < 3; axis++) begin
        s4_offset_low[axis]   <= -frac[axis];
        s4_frac_nonzero[axis] <= (frac[axis] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5  moments d * w
  // --------------------------------------------------------------------------

  logic signed [2:0]               offset_high [3];
  logic signed [OFFSET_BITS-1:0]   offset_full [3];
  logic signed [OFFSET_BITS+16:0]  moment_full [3];

  // d = (k - 1) * 65536 - f has the low half -f and the high part
  // k - 1, less one where f is not zero.
  for (genvar axis = 0; axis < 3; axis++) begin : g_moment
    assign offset_high[axis] = $signed({1'b0, s4_offset[axis]}) - 3'sd1 - $signed({2'b0, s4_frac_nonzero[axis]});
    assign offset_full[axis] = {offset_high[axis], s4_offset_low[axis]};
    assign moment_full[axis] = offset_full[axis] * $signed({1'b0, s4_weight});
  end

  logic                          s5_valid;
  logic                          s5_first;
  logic                          s5_last;
  logic [PHASE_BITS-1:0]         s5_phase;
  logic [ADDR_BITS-1:0]          s5_addr;
  logic                          s5_masked;
  logic [WEIGHT_BITS-1:0]        s5_weight;
  logic signed [MOMENT_BITS-1:0] s5_moment [3];
  logic signed [CHARGE_BITS-1:0] s5_charge;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s5_first  <= s4_first;
    s5_last   <= s4_last;
    s5_phase  <= s4_phase;
    s5_addr   <= s4_addr;
    s5_masked <= s4_masked;
    s5_weight <= s4_weight;
    for (int axis = 0; axis < 3; axis++) begin
      s5_moment[axis] <= MOMENT_BITS'(moment_full[axis] >>> 16);
    end
  end

  // Charge copied like the fraction, for the spread product
  always_ff @(posedge lane_clk) begin
    if (s4_valid & s4_first) begin
      s5_charge <= cfg_interp ? '0 : charge;
    end
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // Interpolate reads the potential from stage 2 so that it is back for
  // stage 6. Spread reads the charge from stage 5, one cycle before its add.
  logic                  request_valid;
  logic [PHASE_BITS-1:0] request_phase;

  assign request_valid = cfg_interp ? (s2_valid & ~s2_masked) : (s5_valid & ~s5_masked);
  assign request_phase = cfg_interp ? s2_phase : s5_phase;
  assign bank_addr     = cfg_interp ? s2_addr : s5_addr;

  for (genvar bank_index = 0; bank_index < BANKS_PER_SLICE; bank_index++) begin : g_request
    assign bank_request[bank_index] = request_valid & (request_phase == PHASE_BITS'(bank_index));
  end

  // --------------------------------------------------------------------------
  // Stage 6  products with the potential or the charge
  // --------------------------------------------------------------------------

  // One multiplier pair serves w * q in spread and w * phi in interpolate.
  // The charge copy is zero in interpolate mode and the banks return zero
  // in spread mode, so an OR selects the factor. It is split at bit 16,
  // where the interpolate shift falls.
  logic signed [VALUE_BITS-1:0] factor;
  logic [15:0]                  factor_low;
  logic signed [15:0]           factor_high;
  logic [31:0]                  weight_low;
  logic signed [HIGH_BITS-1:0]  weight_high;

  assign factor      = potential | VALUE_BITS'(s5_charge);
  assign factor_low  = factor[15:0];
  assign factor_high = factor[31:16];
  assign weight_low  = s5_weight * factor_low;
  assign weight_high = $signed({1'b0, s5_weight}) * factor_high;

  logic signed [MOMENT_BITS+16:0] moment_low  [3];
  logic signed [GRAD_BITS-1:0]    moment_high [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_gradient_product
    assign moment_low[axis]  = s5_moment[axis] * $signed({1'b0, factor_low});
    assign moment_high[axis] = s5_moment[axis] * factor_high;
  end

  logic                          s6_valid;
  logic                          s6_first;
  logic                          s6_last;
  logic [LOW_BITS-1:0]           s6_weight_low;
  logic signed [HIGH_BITS-1:0]   s6_weight_high;
  logic signed [MOMENT_BITS-1:0] s6_moment_low  [3];
  logic signed [GRAD_BITS-1:0]   s6_moment_high [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s6_first       <= s5_first;
    s6_last        <= s5_last;
    s6_weight_low  <= LOW_BITS'(weight_low >> 8);
    s6_weight_high <= weight_high;
    for (int axis = 0; axis < 3; axis++) begin
      s6_moment_low[axis]  <= MOMENT_BITS'(moment_low[axis] >>> 16);
      s6_moment_high[axis] <= moment_high[axis];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7  final adds and accumulation
  // --------------------------------------------------------------------------

  logic signed [VALUE_BITS-1:0] energy;
  logic signed [VALUE_BITS-1:0] spread_sum;
  logic signed [GRAD_BITS-1:0]  gradient [3];

  // Both fit 32 bits, so the adds are taken modulo 2^32
  assign energy     = VALUE_BITS'(s6_weight_high) + VALUE_BITS'(s6_weight_low >> 8);
  assign spread_sum = VALUE_BITS'(s6_weight_high <<< 8) + VALUE_BITS'(s6_weight_low);

  for (genvar axis = 0; axis < 3; axis++) begin : g_gradient
    assign gradient[axis] = s6_moment_high[axis] + GRAD_BITS'(s6_moment_low[axis]);
  end

  logic                          s7_sum_valid;
  logic signed [SUM_E_BITS-1:0]  s7_energy;
  logic signed [SUM_G_BITS-1:0]  s7_gradient [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s7_sum_valid <= 1'b0;
    end else begin
      s7_sum_valid <= s6_valid & s6_last & cfg_interp;
    end
  end

  // The sums are read in the cycle after the last point and restart at the
  // next first point, so they need no hold between particles. In spread
  // mode the energy register carries the addend to the banks, because the
  // energy sum is idle there.
  always_ff @(posedge lane_clk) begin
    if (!cfg_interp) begin
      s7_energy <= SUM_E_BITS'(spread_sum);
    end else if (s6_first) begin
      s7_energy <= SUM_E_BITS'(energy);
    end else begin
      s7_energy <= s7_energy + SUM_E_BITS'(energy);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (s6_first) begin
        s7_gradient[axis] <= SUM_G_BITS'(gradient[axis]);
      end else begin
        s7_gradient[axis] <= s7_gradient[axis] + SUM_G_BITS'(gradient[axis]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign addend    = s7_energy[VALUE_BITS-1:0];
  assign sum_valid = s7_sum_valid;
  assign sum_e     = s7_energy;
  assign sum_x     = s7_gradient[0];
  assign sum_y     = s7_gradient[1];
  assign sum_z     = s7_gradient[2];
  assign busy      = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_sum_valid;

endmodule
