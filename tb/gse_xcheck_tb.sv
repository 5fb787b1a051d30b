// ============================================================================
// gse_xcheck_tb.sv  Known control outputs after every reset
// ============================================================================

`timescale 1ns / 1ps

module gse_xcheck_tb;

  import gse_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Data inputs stay unknown except while a beat is offered, so only a fault in
  // the control logic can make a control output unknown.
  logic                     particle_valid    = 1'b0;
  logic                     particle_ready;
  logic [PARTICLE_BITS-1:0] particle_data     = 'x;
  logic                     result_valid;
  logic                     result_ready      = 1'b0;
  logic [RESULT_BITS-1:0]   result_data;
  logic                     grid_load_valid   = 1'b0;
  logic                     grid_load_ready;
  logic [BEAT_BITS-1:0]     grid_load_data    = 'x;
  logic                     grid_unload_valid;
  logic                     grid_unload_ready = 1'b0;
  logic [BEAT_BITS-1:0]     grid_unload_data;
  logic                     hsel              = 1'b0;
  logic [7:0]               haddr             = 'x;
  logic [1:0]               htrans            = 2'b00;
  logic                     hwrite            = 'x;
  logic [2:0]               hsize             = 'x;
  logic [31:0]              hwdata            = 'x;
  logic                     hreadyout;
  logic                     hresp;
  logic [31:0]              hrdata;
  logic [SCAN_CHAINS-1:0]   scan_out;

  gse dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .particle_valid    (particle_valid),
    .particle_ready    (particle_ready),
    .particle_data     (particle_data),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .grid_load_valid   (grid_load_valid),
    .grid_load_ready   (grid_load_ready),
    .grid_load_data    (grid_load_data),
    .grid_unload_valid (grid_unload_valid),
    .grid_unload_ready (grid_unload_ready),
    .grid_unload_data  (grid_unload_data),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors;
  bit  core_checked;
  bit  fabric_checked;

  always @(posedge core_clk)
    if (core_checked && $isunknown({particle_ready, result_valid, grid_load_ready, grid_unload_valid})) begin
      errors++;
      $display("ERROR %0t: core control output unknown: particle_ready %b result_valid %b grid_load_ready %b grid_unload_valid %b",
               $time, particle_ready, result_valid, grid_load_ready, grid_unload_valid);
    end

  always @(posedge hclk)
    if (fabric_checked && $isunknown({hreadyout, hresp})) begin
      errors++;
      $display("ERROR %0t: register control output unknown: hreadyout %b hresp %b", $time, hreadyout, hresp);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #0.7;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.6;
    hresetn = 1'b1;
  endtask

  // Watchdog
  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    // Power-on, both resets from the start
    #4.3;
    core_checked   = 1;
    fabric_checked = 1;
    #6.0;
    hresetn = 1'b1;
    #1.9;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    // Load paused at beat 64 with its gate closed, then a core reset alone
    @(posedge core_clk);
    grid_load_valid <= 1'b1;
    grid_load_data  <= '0;
    for (int beat = 0, wait_cycles = 0; beat < 64 && wait_cycles < 1000; wait_cycles++) begin
      @(posedge core_clk);
      if (grid_load_ready === 1'b1)
        beat++;
    end
    grid_load_valid <= 1'b0;
    grid_load_data  <= 'x;
    repeat (40) @(posedge core_clk);
    core_reset(20);
    repeat (60) @(posedge core_clk);

    // Register reset alone, then both together
    fabric_reset(4);
    repeat (40) @(posedge core_clk);
    fork
      core_reset(12);
      fabric_reset(6);
    join
    repeat (60) @(posedge core_clk);

    if (errors > 0) begin
      $display("BENCH FAIL %0d unknown control outputs", errors);
      $error("control output unknown after reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
