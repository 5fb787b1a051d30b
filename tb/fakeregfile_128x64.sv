// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the grid bank macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word that is written at the same edge returns unknown
  // data. Both clock pins are tied to one clock in this design, so the
  // write port is sampled at the read edge.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
