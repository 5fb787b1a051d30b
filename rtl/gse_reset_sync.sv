// ============================================================================
// gse_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module gse_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic first_qn;
  logic second_qn;

  // First stage clears on the pin and then clocks in a one
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // Second stage sets on the pin, so its QN is the active-low reset
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN     (second_qn),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .CLK    (clk)
  );

  assign rst = ~second_qn;

endmodule
