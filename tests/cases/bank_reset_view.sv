// ============================================================================
// bank_reset_view.sv  One bank with its reset assumptions
// ============================================================================

module bank_reset_view
  import gse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         cfg_interp,
  input  logic                         point_request,
  input  logic [ADDR_BITS-1:0]         point_addr,
  input  logic signed [VALUE_BITS-1:0] addend,
  input  logic                         grid_write,
  input  logic                         grid_potential,
  input  logic                         grid_read,
  input  logic [ADDR_BITS-1:0]         grid_addr,
  input  logic [VALUE_BITS-1:0]        grid_wdata,
  output logic [VALUE_BITS-1:0]        read_value,
  output logic                         busy,
  output logic                         read_out_checked
);

  // The script makes read_out a port of the bank before this is read
  logic read_out;

  gse_bank u_bank (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_interp     (cfg_interp),
    .point_request  (point_request),
    .point_addr     (point_addr),
    .addend         (addend),
    .read_value     (read_value),
    .grid_write     (grid_write),
    .grid_potential (grid_potential),
    .grid_read      (grid_read),
    .grid_addr      (grid_addr),
    .grid_wdata     (grid_wdata),
    .busy           (busy),
    .read_out       (read_out)
  );

  logic reset_last;
  logic reset_first;

  bank_reset_edges u_edges (
    .clk         (clk),
    .rst         (rst),
    .reset_last  (reset_last),
    .reset_first (reset_first)
  );

  // Reset held for two edges, and no request after a reset edge. Each is
  // the assertion of a proof of its own on the module that drives it.
  always_comb begin
    assume (!reset_first || rst);
    assume (!reset_last || (!point_request && !grid_read));
  end

  // The two banks may hold different read_out values only between the
  // first and the second edge of a reset, when data_out takes 0 next
  assign read_out_checked = read_out & ~reset_first;

endmodule
