// ============================================================================
// bank_reset_lane.sv  Lane requests are zero after a reset edge
// ============================================================================

// Inputs left open are free in every step
module bank_reset_lane
  import gse_pkg::*;
(
  input logic clk,
  input logic rst
);

  logic [BANKS_PER_SLICE-1:0] bank_request;
  logic                       busy;

  gse_lane #(
    .SLICE (2)
  ) u_lane (
    .clk          (clk),
    .rst          (rst),
    .bank_request (bank_request),
    .busy         (busy)
  );

  logic reset_last;
  logic reset_first;

  bank_reset_edges u_edges (
    .clk         (clk),
    .rst         (rst),
    .reset_last  (reset_last),
    .reset_first (reset_first)
  );

  // busy covers every stage's valid flag, s1_valid and s5_valid among them,
  // so it holds the requests at zero while cfg_interp moves
  always_comb begin
    requests_quiet: assert (!reset_last || bank_request == '0);
    lane_idle: assert (!reset_last || !busy);
  end

endmodule
