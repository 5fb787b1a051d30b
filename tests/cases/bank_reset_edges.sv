// ============================================================================
// bank_reset_edges.sv  Core reset as sampled at the last two edges
// ============================================================================

module bank_reset_edges (
  input  logic clk,
  input  logic rst,
  output logic reset_last,
  output logic reset_first
);

  // No edge has been seen at the start
  logic at_last_edge   = 1'b0;
  logic at_edge_before = 1'b0;

  always @(posedge clk) begin
    at_last_edge   <= rst;
    at_edge_before <= at_last_edge;
  end

  assign reset_last  = at_last_edge;
  assign reset_first = at_last_edge & ~at_edge_before;

endmodule
