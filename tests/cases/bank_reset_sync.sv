// ============================================================================
// bank_reset_sync.sv  Synchronizer holds reset for two core edges
// ============================================================================

module bank_reset_sync (
  input logic clk,
  input logic reset_n
);

  // The script makes the first stage's output a port before this is read
  logic rst;
  logic first_qn;

  gse_reset_sync u_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .rst      (rst),
    .first_qn (first_qn)
  );

  logic reset_last;
  logic reset_first;

  bank_reset_edges u_edges (
    .clk         (clk),
    .rst         (rst),
    .reset_last  (reset_last),
    .reset_first (reset_first)
  );

  // The pin is low at power-up, and may then move at any step, clock edges
  // included. The flops start in any state.
  always @* begin
    if ($initstate) begin
      assume (!reset_n);
    end
    reset_held: assert (!reset_first || rst);
  end

  // Induction helpers: a cleared first stage means reset, and reset that no
  // edge has sampled yet came from the pin, which also cleared the first
  // stage
  always @* begin
    first_stage: assert (!first_qn || rst);
    pin_reset: assert (reset_last || !rst || first_qn);
  end

endmodule
