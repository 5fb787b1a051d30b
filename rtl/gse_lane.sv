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
  input  logic [BASE_BITS-1:0]          base_x,
  input  logic [BASE_BITS-1:0]          base_y,
  input  logic [BASE_BITS-1:0]          base_z,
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
  localparam int PART_DIGITS   = PART_BITS / 2;
  localparam int SCALE_DIGITS  = SCALE_BITS / 2 + 1;
  localparam int SCALED_BITS   = R2_BITS + PART_BITS + 2;
  localparam int SEGMENT_BITS  = 6;
  localparam int FRACTION_BITS = 13;
  localparam int TABLE_BITS    = 17;
  localparam int SLOPE_BITS    = 13;
  localparam int MOMENT_BITS   = 18;
  localparam int TERM_BITS     = R2_BITS + 1;
  localparam int DIGIT_BITS    = 8;
  localparam int DIGITS        = VALUE_BITS / DIGIT_BITS;
  localparam int RADIX4_DIGITS = VALUE_BITS / 2;
  localparam int ROWS          = DIGIT_BITS / 2;
  localparam int OFFSET_DIGITS = (OFFSET_BITS + 1) / 2;
  localparam int LOW_DIGITS    = FRAC_BITS / 2;
  localparam int PRODUCT_BITS  = OFFSET_BITS + WEIGHT_BITS + 1;
  localparam int HALF_DIGITS   = OFFSET_DIGITS / 2;
  localparam int HALF_BITS     = WEIGHT_BITS + 2 * HALF_DIGITS + 1;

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
  logic [BASE_BITS-1:0]          s0_base [3];
  logic [FRAC_BITS-1:0]          s0_frac [3];
  logic signed [CHARGE_BITS-1:0] s0_charge;
  logic [CUTOFF_BITS-1:0]        s0_cutoff;
  logic [SCALE_BITS-1:0]         s0_scale;

  // The configuration is static while the engine is busy, so it is copied
  // with the particle to keep its long wires out of stage 2
  always_ff @(posedge lane_clk) begin
    if (start) begin
      s0_cutoff  <= cfg_cutoff;
      s0_scale   <= cfg_scale;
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
  logic [BASE_BITS-1:0]        point    [3];
  logic signed [TERM_BITS-1:0] term     [3];
  logic [2*FRAC_BITS-1:0]      square   [3];
  logic                        in_grid;
  logic [ADDR_BITS-1:0]        addr;

  assign bank = 3'(SLICE * BANKS_PER_SLICE) + 3'(phase);

  // The square of d = (k - 1) * 65536 - f, shifted right 16, is exactly
  // (k - 1)^2 * 65536 - 2 * (k - 1) * f + (f * f >> 16), so only f is
  // squared. The terms are kept signed, so that r2 is an exact sum that
  // the scale digits can multiply term by term. The square is written as
  // its diagonal and the doubled products above it, half the rows of a
  // product, because the multiplier of synthesis was late.
  for (genvar axis = 0; axis < 3; axis++) begin : g_offset
    assign offset[axis] = {subcube[axis], bank[axis] ^ s0_base[axis][0]};
    assign point[axis]  = s0_base[axis] + BASE_BITS'(offset[axis]);

    logic [2*FRAC_BITS-1:0] diagonal;

    always_comb begin
      diagonal = '0;
      for (int index = 0; index < FRAC_BITS; index++) begin
        diagonal[2*index] = s0_frac[axis][index];
      end
      square[axis] = diagonal;
      for (int index = 0; index < FRAC_BITS - 1; index++) begin
        square[axis] = square[axis]
                     + (((2*FRAC_BITS)'(s0_frac[axis] & {FRAC_BITS{s0_frac[axis][index]}}) >> (index + 1)) << (2 * index + 2));
      end
    end

    always_comb begin
      case (offset[axis])
        2'd0    : term[axis] = 21'sh10000 + $signed({4'b0, s0_frac[axis], 1'b0});
        2'd1    : term[axis] = '0;
        2'd2    : term[axis] = 21'sh10000 - $signed({4'b0, s0_frac[axis], 1'b0});
        default : term[axis] = 21'sh40000 - $signed({3'b0, s0_frac[axis], 2'b0});
      endcase
    end
  end

  // Points wrap modulo 256 on every axis, so a stencil that crosses the
  // periodic face reaches the points at the far side of the local grid.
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
  logic [FRAC_BITS-1:0]        s1_square_copy [2][3];
  logic [SCALE_DIGITS-1:0]     s1_scale_negate_copy [4];
  logic [SCALE_DIGITS-1:0]     s1_scale_once_copy   [4];
  logic [SCALE_DIGITS-1:0]     s1_scale_twice_copy  [4];

  // Scale in radix-4 digits of -2 to +2, the last one taken from the top
  // bit alone because the scale is unsigned. It is static, so the recoding
  // stays out of stage 2. Each row of the stage 2 products reads its own copy.
  logic [SCALE_BITS+2:0]   scale_window;
  logic [SCALE_DIGITS-1:0] scale_negate;
  logic [SCALE_DIGITS-1:0] scale_once;
  logic [SCALE_DIGITS-1:0] scale_twice;

  assign scale_window = {2'b00, s0_scale, 1'b0};

  always_comb begin
    for (int index = 0; index < SCALE_DIGITS; index++) begin
      scale_negate[index] = scale_window[2*index+2] & ~(scale_window[2*index+1] & scale_window[2*index]);
      scale_once[index]   = scale_window[2*index+1] ^ scale_window[2*index];
      scale_twice[index]  = (scale_window[2*index +: 3] == 3'b100) | (scale_window[2*index +: 3] == 3'b011);
    end
  end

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
    for (int copy = 0; copy < 2; copy++) begin
      for (int axis = 0; axis < 3; axis++) begin
        s1_square_copy[copy][axis] <= square[axis][2*FRAC_BITS-1:FRAC_BITS];
      end
    end
    for (int row = 0; row < 4; row++) begin
      s1_scale_negate_copy[row] <= scale_negate;
      s1_scale_once_copy[row]   <= scale_once;
      s1_scale_twice_copy[row]  <= scale_twice;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2  distance, cutoff and scale digits
  // --------------------------------------------------------------------------

  logic signed [TERM_BITS-1:0]     r2_terms [4];
  logic [R2_BITS-1:0]              r2;
  logic                            masked;

  assign r2_terms[0] = s1_term_copy[0];
  assign r2_terms[1] = $signed({5'b0, s1_square_copy[0][0]});
  assign r2_terms[2] = $signed({5'b0, s1_square_copy[0][1]});
  assign r2_terms[3] = $signed({5'b0, s1_square_copy[0][2]});

  assign r2     = R2_BITS'(r2_terms[0] + r2_terms[1] + r2_terms[2] + r2_terms[3]);
  assign masked = ~s1_in_grid | (r2 >= R2_BITS'(s0_cutoff));

  logic                            s2_valid;
  logic                            s2_first;
  logic                            s2_last;
  logic [PHASE_BITS-1:0]           s2_phase;
  logic [1:0]                      s2_offset [3];
  logic [ADDR_BITS-1:0]            s2_addr;
  logic                            s2_masked;
  logic signed [SCALED_BITS-1:0]   s2_scaled [SCALE_PARTS];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // Scale split into four parts of two radix-4 digits, whose products are
  // added in stage 3. Each part takes the four terms of r2 as rows of one
  // sum, so r2 is never carried out ahead of the products. Every part reads
  // its own copy of the term and every two parts a copy of the squares,
  // because single registers were late across the placed lane. A negated
  // row is its complement plus a one at its lowest bit.
  logic signed [TERM_BITS-1:0] part_terms      [SCALE_PARTS][4];
  logic [SCALED_BITS-1:0]      scale_operand   [SCALE_PARTS][4];
  logic [SCALED_BITS-1:0]      scale_magnitude [SCALE_PARTS][4][PART_DIGITS+1];
  logic [SCALED_BITS-1:0]      scaled_part     [SCALE_PARTS];

  always_comb begin
    for (int part = 0; part < SCALE_PARTS; part++) begin
      part_terms[part][0] = s1_term_copy[part];
      for (int axis = 0; axis < 3; axis++) begin
        part_terms[part][axis + 1] = $signed({5'b0, s1_square_copy[part / 2][axis]});
      end
      scaled_part[part] = '0;
      for (int row = 0; row < 4; row++) begin
        scale_operand[part][row] = SCALED_BITS'(part_terms[part][row]);
        for (int index = 0; index < PART_DIGITS + 1; index++) begin
          scale_magnitude[part][row][index] = '0;
          // The top part also takes the last digit, one place above its own
          if (index < PART_DIGITS || part == SCALE_PARTS - 1) begin
            scale_magnitude[part][row][index] = ({SCALED_BITS{s1_scale_once_copy[row][part*PART_DIGITS+index]}} & scale_operand[part][row])
                                              | ({SCALED_BITS{s1_scale_twice_copy[row][part*PART_DIGITS+index]}} & (scale_operand[part][row] << 1));
            scaled_part[part] = scaled_part[part]
                              + (({SCALED_BITS{s1_scale_negate_copy[row][part*PART_DIGITS+index]}} ^ scale_magnitude[part][row][index]) << (2 * index))
                              + (SCALED_BITS'(s1_scale_negate_copy[row][part*PART_DIGITS+index]) << (2 * index));
          end
        end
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
  logic [ADDR_BITS-1:0]      s4_addr;
  logic                      s4_masked;
  logic [WEIGHT_BITS-1:0]    s4_weight;
  logic [WEIGHT_BITS-1:0]    s4_weight_copy [3];
  logic [OFFSET_DIGITS-1:0]  s4_offset_negate [3];
  logic [OFFSET_DIGITS-1:0]  s4_offset_once   [3];
  logic [OFFSET_DIGITS-1:0]  s4_offset_twice  [3];
  logic                      s4_offset_sign   [3];
  logic                      s4_frac_nonzero  [3];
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
  // k - 1, less one where f is not zero. It is held as radix-4 digits of
  // -2 to +2, so that stage 5 starts at the row selects. The low half is
  // the particle's, and the copy holds a particle only until the next
  // start, so its digits, its top bit and the charge are taken when the
  // particle's first point reaches this stage. The top two digits take the
  // high part and follow every point.
  logic [FRAC_BITS-1:0]     offset_low   [3];
  logic [FRAC_BITS:0]       low_window   [3];
  logic [LOW_DIGITS-1:0]    low_negate   [3];
  logic [LOW_DIGITS-1:0]    low_once     [3];
  logic [LOW_DIGITS-1:0]    low_twice    [3];
  logic                     frac_nonzero [3];
  logic                     offset_sign  [3];
  logic signed [2:0]        offset_high  [3];
  logic [4:0]               high_window  [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      offset_low[axis] = -s0_frac[axis];
      low_window[axis] = {offset_low[axis], 1'b0};
      for (int index = 0; index < LOW_DIGITS; index++) begin
        low_negate[axis][index] = low_window[axis][2*index+2] & ~(low_window[axis][2*index+1] & low_window[axis][2*index]);
        low_once[axis][index]   = low_window[axis][2*index+1] ^ low_window[axis][2*index];
        low_twice[axis][index]  = (low_window[axis][2*index +: 3] == 3'b100) | (low_window[axis][2*index +: 3] == 3'b011);
      end

      frac_nonzero[axis] = s3_first ? (s0_frac[axis] != '0) : s4_frac_nonzero[axis];
      offset_sign[axis]  = s3_first ? offset_low[axis][FRAC_BITS-1] : s4_offset_sign[axis];
      offset_high[axis]  = $signed({1'b0, s3_offset[axis]}) - 3'sd1 - $signed({2'b0, frac_nonzero[axis]});
      high_window[axis]  = {offset_high[axis][2], offset_high[axis], offset_sign[axis]};
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int index = LOW_DIGITS; index < OFFSET_DIGITS; index++) begin
        s4_offset_negate[axis][index] <= high_window[axis][2*(index-LOW_DIGITS)+2] & ~(high_window[axis][2*(index-LOW_DIGITS)+1] & high_window[axis][2*(index-LOW_DIGITS)]);
        s4_offset_once[axis][index]   <= high_window[axis][2*(index-LOW_DIGITS)+1] ^ high_window[axis][2*(index-LOW_DIGITS)];
        s4_offset_twice[axis][index]  <= (high_window[axis][2*(index-LOW_DIGITS) +: 3] == 3'b100) | (high_window[axis][2*(index-LOW_DIGITS) +: 3] == 3'b011);
      end
    end
    if (s3_valid & s3_first) begin
      for (int axis = 0; axis < 3; axis++) begin
        s4_offset_negate[axis][LOW_DIGITS-1:0] <= low_negate[axis];
        s4_offset_once[axis][LOW_DIGITS-1:0]   <= low_once[axis];
        s4_offset_twice[axis][LOW_DIGITS-1:0]  <= low_twice[axis];
        s4_offset_sign[axis]                   <= offset_low[axis][FRAC_BITS-1];
        s4_frac_nonzero[axis]                  <= (s0_frac[axis] != '0);
      end
      s4_charge <= cfg_interp ? '0 : s0_charge;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5  moments d * w
  // --------------------------------------------------------------------------

  // The ten rows are added as two halves of five digits, and the halves
  // are then added at their places, because the equivalence check could
  // not match one tree over all ten rows. A negated row is its complement
  // plus a one at its lowest bit. That one fills a free low bit of the next
  // row of its half, and the one of the top row of a half is added with the
  // halves.
  logic [HALF_BITS-1:0]    moment_row  [3][OFFSET_DIGITS];
  logic [HALF_BITS-1:0]    moment_half [3][2];
  logic [PRODUCT_BITS-1:0] moment_full [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int index = 0; index < OFFSET_DIGITS; index++) begin
        moment_row[axis][index] = {HALF_BITS{s4_offset_negate[axis][index]}}
                                ^ (({HALF_BITS{s4_offset_once[axis][index]}} & HALF_BITS'(s4_weight_copy[axis]))
                                 | ({HALF_BITS{s4_offset_twice[axis][index]}} & (HALF_BITS'(s4_weight_copy[axis]) << 1)));
      end

      moment_full[axis] = '0;
      for (int half = 0; half < 2; half++) begin
        moment_half[axis][half] = moment_row[axis][half * HALF_DIGITS];
        for (int index = 1; index < HALF_DIGITS; index++) begin
          moment_half[axis][half] = moment_half[axis][half]
                                  + ((moment_row[axis][half * HALF_DIGITS + index] << (2 * index))
                                   | (HALF_BITS'(s4_offset_negate[axis][half * HALF_DIGITS + index - 1]) << (2 * index - 2)));
        end
        moment_full[axis] = moment_full[axis]
                          + (PRODUCT_BITS'($signed(moment_half[axis][half])) << (2 * half * HALF_DIGITS))
                          + (PRODUCT_BITS'(s4_offset_negate[axis][(half + 1) * HALF_DIGITS - 1]) << (2 * (half + 1) * HALF_DIGITS - 2));
      end
    end
  end

  logic                          s5_valid;
  logic                          s5_first;
  logic                          s5_last;
  logic [PHASE_BITS-1:0]         s5_phase;
  logic [ADDR_BITS-1:0]          s5_addr;
  logic                          s5_masked;
  logic [WEIGHT_BITS-1:0]        s5_weight_copy [2];
  logic signed [MOMENT_BITS-1:0] s5_moment_copy [3][DIGITS];
  logic [RADIX4_DIGITS-1:0]      s5_negate_copy [4];
  logic [RADIX4_DIGITS-1:0]      s5_once_copy   [4];
  logic [RADIX4_DIGITS-1:0]      s5_twice_copy  [4];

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

  // The factor is recoded here into radix-4 digits of -2 to +2 (negate,
  // once, twice), so that stage 6 starts at the row selects. The charge
  // copy is zero in interpolate mode and the banks return zero in spread
  // mode, so an OR selects the factor. Every product reads its own copy of
  // the digits and of the moment, and every two weight products share a
  // weight copy, because single registers were late across the placed lane.
  logic [VALUE_BITS-1:0]    factor;
  logic [VALUE_BITS:0]      factor_window;
  logic [RADIX4_DIGITS-1:0] negate;
  logic [RADIX4_DIGITS-1:0] once;
  logic [RADIX4_DIGITS-1:0] twice;

  assign factor        = potential | VALUE_BITS'(s4_charge);
  assign factor_window = {factor, 1'b0};

  always_comb begin
    for (int index = 0; index < RADIX4_DIGITS; index++) begin
      negate[index] = factor_window[2*index+2] & ~(factor_window[2*index+1] & factor_window[2*index]);
      once[index]   = factor_window[2*index+1] ^ factor_window[2*index];
      twice[index]  = (factor_window[2*index +: 3] == 3'b100) | (factor_window[2*index +: 3] == 3'b011);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      s5_weight_copy[copy] <= s4_weight;
    end
    for (int product = 0; product < 4; product++) begin
      s5_negate_copy[product] <= negate;
      s5_once_copy[product]   <= once;
      s5_twice_copy[product]  <= twice;
    end
    for (int axis = 0; axis < 3; axis++) begin
      for (int index = 0; index < DIGITS; index++) begin
        s5_moment_copy[axis][index] <= moment_full[axis][16 +: MOMENT_BITS];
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
  // Each byte of the factor is four radix-4 digits, a signed value of
  // -170 to 170, and its product is four selected rows. The byte products
  // are summed in stage 7. Product 0 is the energy, products 1 to 3 the
  // gradient.
  localparam int WEIGHT_WIDE = WEIGHT_BITS + DIGIT_BITS + 1;
  localparam int MOMENT_WIDE = MOMENT_BITS + DIGIT_BITS + 1;

  logic [MOMENT_WIDE-1:0] operand     [4][DIGITS];
  logic [MOMENT_WIDE-1:0] magnitude   [4][RADIX4_DIGITS];
  logic [MOMENT_WIDE-1:0] digit_rows  [4][DIGITS];
  logic [MOMENT_WIDE-1:0] digit_signs [4][DIGITS];

  always_comb begin
    for (int index = 0; index < DIGITS; index++) begin
      operand[0][index] = MOMENT_WIDE'(s5_weight_copy[index / 2]);
      for (int axis = 0; axis < 3; axis++) begin
        operand[axis + 1][index] = MOMENT_WIDE'(s5_moment_copy[axis][index]);
      end
    end
  end

  // A negated row is its complement here and a one at its lowest bit in
  // the sign row, so the tree adds both in one carry network
  always_comb begin
    for (int product = 0; product < 4; product++) begin
      for (int index = 0; index < DIGITS; index++) begin
        digit_rows[product][index]  = '0;
        digit_signs[product][index] = '0;
        for (int row = 0; row < ROWS; row++) begin
          magnitude[product][index*ROWS+row] = ({MOMENT_WIDE{s5_once_copy[product][index*ROWS+row]}} & operand[product][index])
                                             | ({MOMENT_WIDE{s5_twice_copy[product][index*ROWS+row]}} & (operand[product][index] << 1));
          digit_rows[product][index]         = digit_rows[product][index]
                                             + (({MOMENT_WIDE{s5_negate_copy[product][index*ROWS+row]}} ^ magnitude[product][index*ROWS+row]) << (2 * row));
          digit_signs[product][index][2*row] = s5_negate_copy[product][index*ROWS+row];
        end
      end
    end
  end

  logic                          s6_valid;
  logic                          s6_first;
  logic                          s6_last;
  logic signed [WEIGHT_WIDE-1:0] s6_weight_digit [DIGITS];
  logic signed [MOMENT_WIDE-1:0] s6_moment_digit [3][DIGITS];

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
      s6_weight_digit[index] <= WEIGHT_WIDE'(digit_rows[0][index] + digit_signs[0][index]);
      for (int axis = 0; axis < 3; axis++) begin
        s6_moment_digit[axis][index] <= digit_rows[axis + 1][index] + digit_signs[axis + 1][index];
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
