// ============================================================================
// bank_reset_top.sv  Both banks from one start, compared every step
// ============================================================================

// The miter's inputs are left open, so every input of the two banks is free
// in every step, within the assumptions of bank_reset_view
module bank_reset_top;

  logic trigger;
  logic cmp_read_value;
  logic cmp_busy;

  bank_reset_miter u_miter (
    .trigger        (trigger),
    .cmp_read_value (cmp_read_value),
    .cmp_busy       (cmp_busy)
  );

  // Both banks start in one state, any state. The compared points are the
  // bank's outputs, the macro's pins, every register but read_out, and
  // read_out outside the first cycle of a reset.
  always @* begin
    if ($initstate) begin
      assume (!trigger);
    end
    bank_outputs: assert (cmp_read_value && cmp_busy);
    bank_state: assert (!trigger);
  end

endmodule
