// ============================================================================
// gse_reduce.sv  Cross-lane sums, charge product and result record
// ============================================================================

module gse_reduce
  import gse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 cfg_interp,

  // Particle broadcast
  input  logic                                 start,
  input  logic signed [CHARGE_BITS-1:0]        charge,
  input  logic [TAG_BITS-1:0]                  tag,

  // Lane partial sums
  input  logic [LANES-1:0]                     sum_valid,
  input  logic signed [LANES-1:0][SUM_E_BITS-1:0] sum_e,
  input  logic signed [LANES-1:0][SUM_G_BITS-1:0] sum_x,
  input  logic signed [LANES-1:0][SUM_G_BITS-1:0] sum_y,
  input  logic signed [LANES-1:0][SUM_G_BITS-1:0] sum_z,

  // Result FIFO
  output logic                                 result_write,
  output logic [RESULT_BITS-1:0]               result_data,

  output logic                                 busy
);

  localparam int CHANNELS     = 4;
  localparam int LOW_BITS     = 12;
  localparam int PRODUCT_BITS = SUM_G_BITS + CHARGE_BITS - LOW_BITS;
  localparam int SCALED_BITS  = SUM_G_BITS + CHARGE_BITS - 16;
  localparam int FIELDS_BITS  = CHANNELS * VALUE_BITS;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic reduce_clk;
  logic reduce_enable;
  logic lanes_done;

  assign lanes_done    = &sum_valid;
  assign reduce_enable = rst | start | lanes_done | busy;

  gse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reduce_enable),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  // --------------------------------------------------------------------------
  // Charge and tag queue
  // --------------------------------------------------------------------------

  // Start to lane sums takes under two particle periods, so two entries hold
  // every particle in flight.
  localparam int QUEUE_BITS = CHARGE_BITS + TAG_BITS;

  logic                  push;
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            queue_count;
  logic [QUEUE_BITS-1:0] queue [2];

  assign push = start & cfg_interp;

  always_ff @(posedge reduce_clk) begin
    if (rst) begin
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      queue_count <= '0;
    end else begin
      write_slot  <= write_slot ^ push;
      read_slot   <= read_slot ^ lanes_done;
      queue_count <= queue_count + 2'(push) - 2'(lanes_done);
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (push) begin
      queue[write_slot] <= {charge, tag};
    end
  end

  // --------------------------------------------------------------------------
  // Lane sums of one particle
  // --------------------------------------------------------------------------

  // Each lane's four sums are loaded into a shift line in record order
  // (energy, x, y and z gradient) and move up one place per cycle, so the
  // channel adder always reads the head and needs no select. The lanes run
  // in step, so each line loads on its own lane's valid, which keeps the
  // load select off the wide AND of all lanes.
  logic signed [CHARGE_BITS-1:0] particle_charge;
  logic [TAG_BITS-1:0]           particle_tag;
  logic signed [SUM_G_BITS-1:0]  held [LANES][CHANNELS];

  always_ff @(posedge reduce_clk) begin
    if (lanes_done) begin
      {particle_charge, particle_tag} <= queue[read_slot];
    end
  end

  always_ff @(posedge reduce_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_valid[lane]) begin
        held[lane][0] <= SUM_G_BITS'($signed(sum_e[lane]));
        held[lane][1] <= sum_x[lane];
        held[lane][2] <= sum_y[lane];
        held[lane][3] <= sum_z[lane];
      end else begin
        for (int index = 0; index < CHANNELS - 1; index++) begin
          held[lane][index] <= held[lane][index + 1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel sums, one channel per cycle
  // --------------------------------------------------------------------------

  logic                         channel_active;
  logic [1:0]                   channel;
  logic signed [SUM_G_BITS-1:0] channel_sum;

  always_ff @(posedge reduce_clk) begin
    if (rst) begin
      channel_active <= 1'b0;
      channel        <= '0;
    end else if (lanes_done) begin
      channel_active <= 1'b1;
      channel        <= '0;
    end else if (channel_active) begin
      channel_active <= (channel != 2'(CHANNELS - 1));
      channel        <= channel + 1'b1;
    end
  end

  always_comb begin
    channel_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      channel_sum = channel_sum + held[lane][0];
    end
  end

  // One copy of the total per charge part, because a single register
  // driving both products was late in the placed block
  localparam int CHARGE_PARTS = 2;

  logic                         total_valid;
  logic                         total_last;
  logic signed [SUM_G_BITS-1:0] total_copy [CHARGE_PARTS];

  always_ff @(posedge reduce_clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= channel_active;
    end
  end

  always_ff @(posedge reduce_clk) begin
    total_last <= (channel == 2'(CHANNELS - 1));
    for (int part = 0; part < CHARGE_PARTS; part++) begin
      total_copy[part] <= channel_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Charge product
  // --------------------------------------------------------------------------

  // The charge is split at bit 12. The low product keeps only what can
  // carry into the bits above the shift of 16.
  logic signed [SUM_G_BITS+LOW_BITS:0]   product_low_full;
  logic signed [PRODUCT_BITS-1:0]        product_high_full;

  assign product_low_full  = total_copy[0] * $signed({1'b0, particle_charge[LOW_BITS-1:0]});
  assign product_high_full = total_copy[1] * $signed(particle_charge[CHARGE_BITS-1:LOW_BITS]);

  logic                            product_valid;
  logic                            product_last;
  logic signed [SUM_G_BITS:0]      product_low;
  logic signed [PRODUCT_BITS-1:0]  product_high;

  always_ff @(posedge reduce_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= total_valid;
    end
  end

  always_ff @(posedge reduce_clk) begin
    product_last <= total_last;
    product_low  <= (SUM_G_BITS+1)'(product_low_full >>> LOW_BITS);
    product_high <= product_high_full;
  end

  // --------------------------------------------------------------------------
  // Shift, saturation and result record
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] product_sum;
  logic signed [SCALED_BITS-1:0]  scaled;
  logic [VALUE_BITS-1:0]          field;

  assign product_sum = product_high + PRODUCT_BITS'(product_low);
  assign scaled      = SCALED_BITS'(product_sum >>> 4);

  always_comb begin
    if (scaled > SCALED_BITS'(64'sh7fff_ffff)) begin
      field = 32'h7fff_ffff;
    end else if (scaled < SCALED_BITS'(-64'sh8000_0000)) begin
      field = 32'h8000_0000;
    end else begin
      field = scaled[VALUE_BITS-1:0];
    end
  end

  logic [FIELDS_BITS-1:0] result_fields;
  logic [TAG_BITS-1:0]    result_tag;

  // Each channel enters at the top, so energy ends at the bottom
  always_ff @(posedge reduce_clk) begin
    if (product_valid) begin
      result_fields <= {field, result_fields[FIELDS_BITS-1:VALUE_BITS]};
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (product_valid & product_last) begin
      result_tag <= particle_tag;
    end
  end

  always_ff @(posedge reduce_clk) begin
    if (rst) begin
      result_write <= 1'b0;
    end else begin
      result_write <= product_valid & product_last;
    end
  end

  always_comb begin
    result_data                                    = '0;
    result_data[RESULT_TAG_LSB    +: TAG_BITS]     = result_tag;
    result_data[RESULT_ENERGY_LSB +: VALUE_BITS]   = result_fields[0*VALUE_BITS +: VALUE_BITS];
    result_data[RESULT_X_LSB      +: VALUE_BITS]   = result_fields[1*VALUE_BITS +: VALUE_BITS];
    result_data[RESULT_Y_LSB      +: VALUE_BITS]   = result_fields[2*VALUE_BITS +: VALUE_BITS];
    result_data[RESULT_Z_LSB      +: VALUE_BITS]   = result_fields[3*VALUE_BITS +: VALUE_BITS];
  end
  assign busy        = (queue_count != '0) | channel_active | total_valid | product_valid | result_write;

endmodule
