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

  // Particle broadcast
  input  logic                          start,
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
  localparam int TERM_BITS     = R2_BITS + 1;
  localparam int DIGIT_BITS    = 8;
  localparam int DIGITS        = VALUE_BITS / DIGIT_BITS;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic lane_clk;
  logic lane_enable;

  assign lane_enable = rst | start | issue | busy;

  gse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 0  particle copy
  // --------------------------------------------------------------------------

  // Held from start to the next start, so every point of the particle
  // issues from one copy
  logic signed [BASE_BITS-1:0]   s0_base [3];
  logic [FRAC_BITS-1:0]          s0_frac [3];
  logic signed [CHARGE_BITS-1:0] s0_charge;

  always_ff @(posedge lane_clk) begin
    if (start) begin
      s0_base[0] <= base_x;
      s0_base[1] <= base_y;
      s0_base[2] <= base_z;
      s0_frac[0] <= frac_x;
      s0_frac[1] <= frac_y;
      s0_frac[2] <= frac_z;
      s0_charge  <= charge;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1  offsets, squares and address
  // --------------------------------------------------------------------------

  logic [2:0]                  bank;
  logic [1:0]                  offset   [3];
  logic signed [BASE_BITS-1:0] point    [3];
  logic signed [TERM_BITS-1:0] term     [3];
  logic [2*FRAC_BITS-1:0]      square   [3];
  logic                        in_grid;
  logic [ADDR_BITS-1:0]        addr;

  assign bank = 3'(SLICE * BANKS_PER_SLICE) + 3'(phase);

  // The square of d = (k - 1) * 65536 - f, shifted right 16, is exactly
  // (k - 1)^2 * 65536 - 2 * (k - 1) * f + (f * f >> 16), so only f is
  // squared. The terms are kept signed, so that r2 is an exact sum that
  // the scale digits can multiply term by term.
  for (genvar axis = 0; axis < 3; axis++) begin : g_offset
    assign offset[axis] = {subcube[axis], bank[axis] ^ s0_base[axis][0]};
    assign point[axis]  = s0_base[axis] + $signed(BASE_BITS'(offset[axis]));
    assign square[axis] = s0_frac[axis] * s0_frac[axis];

    always_comb begin
      case (offset[axis])
        2'd0    : term[axis] = 21'sh10000 + $signed({4'b0, s0_frac[axis], 1'b0});
        2'd1    : term[axis] = '0;
        2'd2    : term[axis] = 21'sh10000 - $signed({4'b0, s0_frac[axis], 1'b0});
        default : term[axis] = 21'sh40000 - $signed({3'b0, s0_frac[axis], 2'b0});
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
  logic signed [TERM_BITS-1:0] s1_term_copy [SCALE_PARTS];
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
    for (int part = 0; part < SCALE_PARTS; part++) begin
      s1_term_copy[part] <= term[0] + term[1] + term[2];
    end
    for (int axis = 0; axis < 3; axis++) begin
      s1_square[axis] <= square[axis][2*FRAC_BITS-1:FRAC_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2  distance, cutoff and scale digits
  // --------------------------------------------------------------------------

  logic signed [TERM_BITS-1:0]     r2_terms [4];
  logic [R2_BITS-1:0]              r2;
  logic                            masked;

  assign r2_terms[0] = s1_term_copy[0];
  assign r2_terms[1] = $signed({5'b0, s1_square[0]});
  assign r2_terms[2] = $signed({5'b0, s1_square[1]});
  assign r2_terms[3] = $signed({5'b0, s1_square[2]});

  assign r2     = R2_BITS'(r2_terms[0] + r2_terms[1] + r2_terms[2] + r2_terms[3]);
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

  // Scale split into four digits, added up in stage 3. Each digit takes
  // the four terms of r2 as rows of one sum, so r2 is never carried out
  // ahead of the products. Every digit reads its own copy of the term,
  // because one register across all four was late in the placed lane.
  logic signed [TERM_BITS-1:0]  part_terms  [SCALE_PARTS][4];
  logic [R2_BITS+PART_BITS-1:0] scaled_part [SCALE_PARTS];

  always_comb begin
    for (int part = 0; part < SCALE_PARTS; part++) begin
      part_terms[part]    = r2_terms;
      part_terms[part][0] = s1_term_copy[part];
      scaled_part[part]   = '0;
      for (int row = 0; row < 4; row++) begin
        scaled_part[part] = scaled_part[part]
                          + (R2_BITS+PART_BITS)'(part_terms[part][row] * $signed({1'b0, cfg_scale[part*PART_BITS +: PART_BITS]}));
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_phase  <= s1_phase;
    s2_offset <= s1_offset;
    s2_addr   <= s1_addr;
    s2_masked <= masked;
    for (int part = 0; part < SCALE_PARTS; part++) begin
      s2_scaled[part] <= scaled_part[part];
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
  logic signed [2:0]         s4_offset_high [3];
  logic [ADDR_BITS-1:0]      s4_addr;
  logic                      s4_masked;
  logic [WEIGHT_BITS-1:0]    s4_weight;
  logic [WEIGHT_BITS-1:0]    s4_weight_copy [3];
  logic [FRAC_BITS-1:0]      s4_offset_low  [3];
  logic                      s4_frac_nonzero [3];
  logic signed [CHARGE_BITS-1:0] s4_charge;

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
    s4_addr   <= s3_addr;
    s4_masked <= s3_masked;
    s4_weight <= weight;
    for (int axis = 0; axis < 3; axis++) begin
      s4_weight_copy[axis] <= weight;
    end
  end

  // d = (k - 1) * 65536 - f has the low half -f and the high part
  // k - 1, less one where f is not zero. The copy holds a particle only
  // until the next start, so the low half and the charge are taken when
  // the particle's first point reaches this stage.
  logic frac_nonzero [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      frac_nonzero[axis] = s3_first ? (s0_frac[axis] != '0) : s4_frac_nonzero[axis];
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s4_offset_high[axis] <= $signed({1'b0, s3_offset[axis]}) - 3'sd1 - $signed({2'b0, frac_nonzero[axis]});
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s3_valid & s3_first) begin
      for (int axis = 0; axis < 3; axis++) begin
        s4_offset_low[axis]   <= -s0_frac[axis];
        s4_frac_nonzero[axis] <= (s0_frac[axis] != '0);
      end
      s4_charge <= cfg_interp ? '0 : s0_charge;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5  moments d * w
  // --------------------------------------------------------------------------

  logic signed [OFFSET_BITS-1:0]   offset_full [3];
  logic signed [OFFSET_BITS+16:0]  moment_full [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_moment
    assign offset_full[axis] = {s4_offset_high[axis], s4_offset_low[axis]};
    assign moment_full[axis] = offset_full[axis] * $signed({1'b0, s4_weight_copy[axis]});
  end

  logic                          s5_valid;
  logic                          s5_first;
  logic                          s5_last;
  logic [PHASE_BITS-1:0]         s5_phase;
  logic [ADDR_BITS-1:0]          s5_addr;
  logic                          s5_masked;
  logic [WEIGHT_BITS-1:0]        s5_weight_copy [2];
  logic signed [MOMENT_BITS-1:0] s5_moment_copy [3][DIGITS];
  logic [VALUE_BITS-1:0]         s5_factor_copy [4];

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
  end

  // Stage 6 has sixteen digit products. Every product reads its own copy
  // of the moment and of the factor, and every two weight products share
  // a weight copy, because single registers were late across the placed
  // lane. The charge copy is zero in interpolate mode and the banks return
  // zero in spread mode, so an OR selects the factor.
  always_ff @(posedge lane_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      s5_weight_copy[copy] <= s4_weight;
    end
    for (int product = 0; product < 4; product++) begin
      s5_factor_copy[product] <= potential | VALUE_BITS'(s4_charge);
    end
    for (int axis = 0; axis < 3; axis++) begin
      for (int index = 0; index < DIGITS; index++) begin
        s5_moment_copy[axis][index] <= MOMENT_BITS'(moment_full[axis] >>> 16);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // Interpolate reads the potential from stage 1, before the cutoff is
  // known, so that it is registered here ahead of the stage 6 products.
  // A point beyond the cutoff reads a word it never uses, because its
  // weight is zero. Spread reads the charge from stage 5, three cycles
  // before its add in the bank.
  logic                  request_valid;
  logic [PHASE_BITS-1:0] request_phase;

  assign request_valid = cfg_interp ? (s1_valid & s1_in_grid) : (s5_valid & ~s5_masked);
  assign request_phase = cfg_interp ? s1_phase : s5_phase;
  assign bank_addr     = cfg_interp ? s1_addr : s5_addr;

  for (genvar bank_index = 0; bank_index < BANKS_PER_SLICE; bank_index++) begin : g_request
    assign bank_request[bank_index] = request_valid & (request_phase == PHASE_BITS'(bank_index));
  end

  // --------------------------------------------------------------------------
  // Stage 6  products with the potential or the charge
  // --------------------------------------------------------------------------

  // One multiplier set serves w * q in spread and w * phi in interpolate.
  // The factor is cut into byte digits whose products are summed in
  // stage 7. Product 0 is the energy, products 1 to 3 the gradient.
  logic signed [DIGIT_BITS:0] digit [4][DIGITS];

  for (genvar product = 0; product < 4; product++) begin : g_product
    for (genvar index = 0; index < DIGITS; index++) begin : g_digit
      if (index == DIGITS - 1) begin : g_top
        assign digit[product][index] = $signed({s5_factor_copy[product][VALUE_BITS-1],
                                                s5_factor_copy[product][index*DIGIT_BITS +: DIGIT_BITS]});
      end else begin : g_lower
        assign digit[product][index] = $signed({1'b0, s5_factor_copy[product][index*DIGIT_BITS +: DIGIT_BITS]});
      end
    end
  end

  logic                                  s6_valid;
  logic                                  s6_first;
  logic                                  s6_last;
  logic signed [WEIGHT_BITS+DIGIT_BITS:0] s6_weight_digit [DIGITS];
  logic signed [MOMENT_BITS+DIGIT_BITS:0] s6_moment_digit [3][DIGITS];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s6_first <= s5_first;
    s6_last  <= s5_last;
    for (int index = 0; index < DIGITS; index++) begin
      s6_weight_digit[index] <= $signed({1'b0, s5_weight_copy[index / 2]}) * digit[0][index];
      for (int axis = 0; axis < 3; axis++) begin
        s6_moment_digit[axis][index] <= s5_moment_copy[axis][index] * digit[axis + 1][index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7  digit sums
  // --------------------------------------------------------------------------

  localparam int ENERGY_WIDE = WEIGHT_BITS + VALUE_BITS + 1;
  localparam int GRAD_WIDE   = MOMENT_BITS + VALUE_BITS;

  logic signed [ENERGY_WIDE-1:0] energy_full;
  logic signed [GRAD_WIDE-1:0]   gradient_full [3];

  always_comb begin
    energy_full = '0;
    for (int index = 0; index < DIGITS; index++) begin
      energy_full = energy_full + (ENERGY_WIDE'(s6_weight_digit[index]) <<< (index * DIGIT_BITS));
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_gradient
    always_comb begin
      gradient_full[axis] = '0;
      for (int index = 0; index < DIGITS; index++) begin
        gradient_full[axis] = gradient_full[axis] + (GRAD_WIDE'(s6_moment_digit[axis][index]) <<< (index * DIGIT_BITS));
      end
    end
  end

  logic                                s7_valid;
  logic                                s7_first;
  logic                                s7_last;
  logic signed [VALUE_BITS-1:0]        s7_energy;
  logic signed [GRAD_WIDE-17:0]        s7_gradient [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  // In spread mode the energy register carries the addend to the banks,
  // bits 39:8 of the product.
  always_ff @(posedge lane_clk) begin
    s7_first <= s6_first;
    s7_last  <= s6_last;
    if (!cfg_interp) begin
      s7_energy <= energy_full[8 +: VALUE_BITS];
    end else begin
      s7_energy <= VALUE_BITS'(energy_full >>> 16);
    end
    for (int axis = 0; axis < 3; axis++) begin
      s7_gradient[axis] <= (GRAD_WIDE-16)'(gradient_full[axis] >>> 16);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8  accumulation
  // --------------------------------------------------------------------------

  // The sums are read in the cycle after the last point and restart at the
  // next first point, so they need no hold between particles.
  logic                          s8_sum_valid;
  logic signed [SUM_E_BITS-1:0]  s8_energy;
  logic signed [SUM_G_BITS-1:0]  s8_gradient [3];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s8_sum_valid <= 1'b0;
    end else begin
      s8_sum_valid <= s7_valid & s7_last & cfg_interp;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s7_first) begin
      s8_energy <= SUM_E_BITS'(s7_energy);
    end else begin
      s8_energy <= s8_energy + SUM_E_BITS'(s7_energy);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (s7_first) begin
        s8_gradient[axis] <= SUM_G_BITS'(s7_gradient[axis]);
      end else begin
        s8_gradient[axis] <= s8_gradient[axis] + SUM_G_BITS'(s7_gradient[axis]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign addend    = s7_energy;
  assign sum_valid = s8_sum_valid;
  assign sum_e     = s8_energy;
  assign sum_x     = s8_gradient[0];
  assign sum_y     = s8_gradient[1];
  assign sum_z     = s8_gradient[2];
  assign busy      = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | s8_sum_valid;

endmodule
