// ============================================================================
// gse_bank.sv  Accumulate loop and grid paths of one bank
// ============================================================================

module gse_bank
  import gse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         cfg_interp,

  // Lane side
  input  logic                         point_request,
  input  logic [ADDR_BITS-1:0]         point_addr,
  input  logic signed [VALUE_BITS-1:0] addend,
  output logic [VALUE_BITS-1:0]        read_value,

  // Grid side
  input  logic                         grid_write,
  input  logic                         grid_potential,
  input  logic                         grid_read,
  input  logic [ADDR_BITS-1:0]         grid_addr,
  input  logic [VALUE_BITS-1:0]        grid_wdata,

  output logic                         busy
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic bank_clk;
  logic bank_enable;

  assign bank_enable = rst | point_request | grid_write | grid_read | busy;

  gse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic                  read_enable;
  logic [ADDR_BITS-1:0]  read_addr;
  logic                  read_spread;
  logic                  read_out;
  logic                  read_potential;
  logic [63:0]           read_data;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      read_enable    <= 1'b0;
      read_spread    <= 1'b0;
      read_out       <= 1'b0;
      read_potential <= 1'b0;
    end else begin
      read_enable    <= point_request | grid_read;
      read_spread    <= point_request & ~cfg_interp;
      read_out       <= (point_request & cfg_interp) | grid_read;
      read_potential <= point_request & cfg_interp;
    end
  end

  always_ff @(posedge bank_clk) begin
    read_addr <= grid_read ? grid_addr : point_addr;
  end

  // --------------------------------------------------------------------------
  // Accumulate loop
  // --------------------------------------------------------------------------

  logic                  add_valid;
  logic [ADDR_BITS-1:0]  add_addr;
  logic                  hit_newest;
  logic                  hit_older;
  logic                  write_enable;
  logic [ADDR_BITS-1:0]  write_addr;
  logic                  write_upper;
  logic [VALUE_BITS-1:0] sum;
  logic [VALUE_BITS-1:0] sum_previous;
  logic [VALUE_BITS-1:0] loop_value;

  // A read misses the two writes still in flight. The newest is written
  // after the read and sits in sum. The older one is written at the edge
  // that samples the read, where the macro returns an unknown word, and
  // sits in sum_previous.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      add_valid  <= 1'b0;
      hit_newest <= 1'b0;
      hit_older  <= 1'b0;
    end else begin
      add_valid  <= read_spread;
      hit_newest <= read_spread & add_valid & (read_addr == add_addr);
      hit_older  <= read_spread & write_enable & (read_addr == write_addr);
    end
  end

  always_ff @(posedge bank_clk) begin
    add_addr <= read_addr;
  end

  always_comb begin
    if (hit_newest) begin
      loop_value = sum;
    end else if (hit_older) begin
      loop_value = sum_previous;
    end else begin
      loop_value = read_data[VALUE_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= add_valid | grid_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    write_addr   <= grid_write ? grid_addr : add_addr;
    write_upper  <= grid_write & grid_potential;
    sum          <= grid_write ? grid_wdata : loop_value + addend;
    sum_previous <= sum;
  end

  gse_sram u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_upper  (write_upper),
    .write_data   (sum)
  );

  // --------------------------------------------------------------------------
  // Read data to the lane and the grid port
  // --------------------------------------------------------------------------

  logic data_out;
  logic data_potential;
  logic value_held;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      data_out       <= 1'b0;
      data_potential <= 1'b0;
      value_held     <= 1'b0;
    end else begin
      data_out       <= read_out;
      data_potential <= read_potential;
      value_held     <= data_out;
    end
  end

  // Zero when this bank did not read, so the slice can OR its banks
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      read_value <= '0;
    end else if (!data_out) begin
      read_value <= '0;
    end else if (data_potential) begin
      read_value <= read_data[63:32];
    end else begin
      read_value <= read_data[VALUE_BITS-1:0];
    end
  end

  assign busy = read_enable | add_valid | write_enable | data_out | value_held;

endmodule
