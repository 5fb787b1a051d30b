// ============================================================================
// gse_config_sync.sv  Commit handshake and status crossing
// ============================================================================

module gse_config_sync (
  // Register domain
  input  logic hclk,
  input  logic bus_rst,
  input  logic commit_pending,
  output logic commit_done,
  output logic status_core_reset,
  output logic status_configured,

  // Core domain
  input  logic core_clk,
  input  logic core_rst,
  input  logic commit_apply,
  input  logic configured,
  output logic commit_request
);

  localparam int SETTLE_EDGES = 8;

  logic                    request;
  logic                    acknowledge_bus;
  logic                    request_core;
  logic                    acknowledge;
  logic [SETTLE_EDGES-1:0] settle;

  // ==========================================================================
  // Register domain
  // ==========================================================================

  // The request holds until its commit is retired, and a new one rises only
  // once the previous acknowledge has fallen, so a commit written during the
  // return phase waits for it.
  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      request <= 1'b0;
    end else if (request) begin
      request <= ~commit_done;
    end else begin
      request <= commit_pending & ~acknowledge_bus;
    end
  end

  // An acknowledge seen while the core shows reset may answer an apply that
  // the reset has undone, so it retires nothing. The request then stays up,
  // and the core applies the commit again once it leaves reset.
  assign commit_done = request & acknowledge_bus & ~status_core_reset;

  gse_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .rst (bus_rst),
    .d   (acknowledge),
    .q   (acknowledge_bus)
  );

  gse_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (hclk),
    .rst (bus_rst),
    .d   ({configured, core_rst}),
    .q   ({status_configured, status_core_reset})
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  gse_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_core)
  );

  // Acknowledge holds from the apply until the request falls
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= commit_apply | (acknowledge & request_core);
    end
  end

  // Request ignored for eight edges after a core reset
  // A reset too short for the register domain to show can follow an apply
  // whose acknowledge retires the commit there, and the request then falls
  // up to about 4.2 ns after the reset began. Taken before it falls, that
  // request would apply the retired commit again, and capture a snapshot
  // that the next commit write may be changing.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle <= '0;
    end else begin
      settle <= {settle[SETTLE_EDGES-2:0], 1'b1};
    end
  end

  assign commit_request = request_core & ~acknowledge & settle[SETTLE_EDGES-1];

endmodule
