// ============================================================================
// fakeregfile_128x64.sv  Grid bank macro model with access counters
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
  // data. Both clock pins come from one clock in this design, so the write
  // port is sampled at the read edge.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  int cycles;
  int read_requests;
  int write_requests;
  int rclk_edges;
  int wclk_edges;
  int reads;
  int writes;
  int idle_rclk_edges;
  int idle_wclk_edges;
  int unknown_rclk_edges;
  int unknown_wclk_edges;

  initial begin
    cycles             = 0;
    read_requests      = 0;
    write_requests     = 0;
    rclk_edges         = 0;
    wclk_edges         = 0;
    reads              = 0;
    writes             = 0;
    idle_rclk_edges    = 0;
    idle_wclk_edges    = 0;
    unknown_rclk_edges = 0;
    unknown_wclk_edges = 0;
  end

  // The core clock is taken from the wrapper by an upward reference, because
  // the pins of a level with gated SRAM clocks see only the gated edges. A
  // request is an enable that is high at a core clock edge.
  always @(posedge gse_sram.clk) begin
    cycles++;
    if (ren_in === 1'b1) begin
      read_requests++;
    end
    if (wen_in === 1'b1) begin
      write_requests++;
    end
  end

  // A gate whose latch is unknown before reset gives a step to x, which is
  // counted apart from the edges.
  always @(posedge rclk) begin
    if (rclk !== 1'b1) begin
      unknown_rclk_edges++;
    end else begin
      rclk_edges++;
      if (ren_in === 1'b1) begin
        reads++;
      end else begin
        idle_rclk_edges++;
      end
    end
  end

  always @(posedge wclk) begin
    if (wclk !== 1'b1) begin
      unknown_wclk_edges++;
    end else begin
      wclk_edges++;
      if (wen_in === 1'b1) begin
        writes++;
      end else begin
        idle_wclk_edges++;
      end
    end
  end

  final begin
    $display("SRAM COUNTS %m cycles %0d read_requests %0d write_requests %0d rclk_edges %0d wclk_edges %0d reads %0d writes %0d idle_rclk_edges %0d idle_wclk_edges %0d unknown_rclk_edges %0d unknown_wclk_edges %0d",
             cycles, read_requests, write_requests, rclk_edges, wclk_edges, reads, writes,
             idle_rclk_edges, idle_wclk_edges, unknown_rclk_edges, unknown_wclk_edges);
  end

endmodule
