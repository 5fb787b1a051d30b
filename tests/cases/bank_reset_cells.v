// ============================================================================
// bank_reset_cells.v  Cell models for the reset proofs
// ============================================================================

// Clock gate, after the library's state table: the latch follows ENA or SE
// while CLK is low and holds while it is high
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg state;

  always @* begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule

// Flop with asynchronous set and reset and an inverted output. SETN clears
// QN and RESETN sets it, and SETN wins when both are low, as the library's
// clear_preset_var1 says.
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
