// ============================================================================
// bank_reset_port.sv  Grid port read is zero after a reset edge
// ============================================================================

// Inputs left open are free in every step
module bank_reset_port (
  input logic clk,
  input logic rst
);

  logic grid_read;

  gse_grid_port u_grid_port (
    .clk       (clk),
    .rst       (rst),
    .grid_read (grid_read)
  );

  logic reset_last;
  logic reset_first;

  bank_reset_edges u_edges (
    .clk         (clk),
    .rst         (rst),
    .reset_last  (reset_last),
    .reset_first (reset_first)
  );

  always_comb begin
    read_quiet: assert (!reset_last || !grid_read);
  end

endmodule
