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
  // Charge fetch
  // --------------------------------------------------------------------------

  logic                  fetch_valid;
  logic [ADDR_BITS-1:0]  fetch_addr;
  logic                  add_valid;
  logic [ADDR_BITS-1:0]  add_addr;
  logic [VALUE_BITS-1:0] read_charge;
  logic [VALUE_BITS-1:0] addend_held;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      add_valid   <= 1'b0;
    end else begin
      fetch_valid <= read_spread;
      add_valid   <= fetch_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    fetch_addr <= read_addr;
    add_addr   <= fetch_addr;
  end

  // The addend is registered here, so that the loop starts and ends in the bank
  always_ff @(posedge bank_clk) begin
    if (fetch_valid) begin
      read_charge <= read_data[VALUE_BITS-1:0];
      addend_held <= addend;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding among writes in flight
  // --------------------------------------------------------------------------

  // The charge read misses the three adds before it. The newest sits in sum,
  // the next in sum_older[0], and the oldest in sum_older[1], whose write
  // lands at the edge that samples the read, where the macro returns an
  // unknown word. The select is decoded one cycle ahead, newest first, and
  // held one-hot in one copy per byte of the sum, so no select flop drives
  // more than a byte of the loop.
  localparam int DEPTH      = 3;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = VALUE_BITS / GROUPS;

  logic                  added      [DEPTH-1];
  logic [ADDR_BITS-1:0]  added_addr [DEPTH-1];
  logic [DEPTH-1:0]      match;
  logic [DEPTH:0]        select;
  logic [DEPTH:0]        hit_copy   [GROUPS];
  logic [VALUE_BITS-1:0] sum;
  logic [VALUE_BITS-1:0] sum_older  [DEPTH-1];
  logic [VALUE_BITS-1:0] loop_value;

  // A lane reaches its bank once every BANKS_PER_SLICE cycles at the most,
  // so a write of age k can meet a read only where that spacing is at most
  // k + 1. The ages that cannot meet are tied off, and at two lanes the loop
  // takes the read register alone.
  localparam bit REACH_NEWEST = BANKS_PER_SLICE <= 1;
  localparam bit REACH_MIDDLE = BANKS_PER_SLICE <= 2;
  localparam bit REACH_OLDEST = BANKS_PER_SLICE <= 3;

  assign match[0] = REACH_NEWEST & add_valid & (fetch_addr == add_addr);
  assign match[1] = REACH_MIDDLE & added[0] & (fetch_addr == added_addr[0]);
  assign match[2] = REACH_OLDEST & added[1] & (fetch_addr == added_addr[1]);

  assign select[0] = match[0];
  assign select[1] = match[1] & ~match[0];
  assign select[2] = match[2] & ~match[1] & ~match[0];
  assign select[3] = ~|match;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      added[0] <= 1'b0;
      added[1] <= 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        hit_copy[group] <= '0;
      end
    end else begin
      added[0] <= add_valid;
      added[1] <= added[0];
      for (int group = 0; group < GROUPS; group++) begin
        hit_copy[group] <= select;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    added_addr[0] <= add_addr;
    added_addr[1] <= added_addr[0];
  end

  // --------------------------------------------------------------------------
  // Accumulate loop
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    localparam int LOW = group * GROUP_BITS;

    assign loop_value[LOW +: GROUP_BITS] = ({GROUP_BITS{hit_copy[group][0]}} & sum[LOW +: GROUP_BITS])
                                         | ({GROUP_BITS{hit_copy[group][1]}} & sum_older[0][LOW +: GROUP_BITS])
                                         | ({GROUP_BITS{hit_copy[group][2]}} & sum_older[1][LOW +: GROUP_BITS])
                                         | ({GROUP_BITS{hit_copy[group][3]}} & read_charge[LOW +: GROUP_BITS]);
  end

  always_ff @(posedge bank_clk) begin
    sum          <= loop_value + addend_held;
    sum_older[0] <= sum;
    sum_older[1] <= sum_older[0];
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  logic                  write_enable;
  logic [ADDR_BITS-1:0]  write_addr;
  logic                  write_upper;
  logic                  write_grid;
  logic [VALUE_BITS-1:0] grid_data;
  logic [VALUE_BITS-1:0] write_data;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_grid   <= 1'b0;
    end else begin
      write_enable <= add_valid | grid_write;
      write_grid   <= grid_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    write_addr  <= grid_write ? grid_addr : add_addr;
    write_upper <= grid_write & grid_potential;
  end

  // Grid data bypasses the loop on its own register
  always_ff @(posedge bank_clk) begin
    if (grid_write) begin
      grid_data <= grid_wdata;
    end
  end

  assign write_data = write_grid ? grid_data : sum;

  gse_sram u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_upper  (write_upper),
    .write_data   (write_data)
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

  assign busy = read_enable | fetch_valid | add_valid | added[0] | added[1] | write_enable | data_out | value_held;

endmodule
