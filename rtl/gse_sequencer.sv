// ============================================================================
// gse_sequencer.sv  Sub-cube and phase count of one slice
// ============================================================================

module gse_sequencer
  import gse_pkg::*;
#(
  localparam int PHASE_BITS = (BANKS_PER_SLICE > 1) ? $clog2(BANKS_PER_SLICE) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  output logic                  issue,
  output logic                  first,
  output logic                  last,
  output logic [2:0]            subcube,
  output logic [PHASE_BITS-1:0] phase
);

  localparam int POINT_BITS = $clog2(POINT_CYCLES);

  logic                  running;
  logic [POINT_BITS-1:0] count;
  logic [POINT_BITS-1:0] point;

  // The first point issues in the cycle of start, so the lane reads the
  // particle fields while the slice still holds them.
  assign point = start ? '0 : count;
  assign issue = start | running;
  assign first = start;
  assign last  = issue & (point == POINT_BITS'(POINT_CYCLES - 1));

  assign subcube = point[POINT_BITS-1 -: 3];

  if (BANKS_PER_SLICE > 1) begin : g_phase
    assign phase = point[PHASE_BITS-1:0];
  end else begin : g_single_phase
    assign phase = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count   <= '0;
    end else if (issue) begin
      running <= ~last;
      count   <= point + 1'b1;
    end
  end

endmodule
