// ============================================================================
// gse_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module gse_scan_tb;

  // Chain lengths and clocks, written from the stitch log by the build
  `include "scan_chains.svh"

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  // Both clocks shift at 100 MHz, with hclk offset so that the two domains
  // never share an edge.
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime FABRIC_PHASE = 3.7;

  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  // Functional inputs are held at rest, since the scan flops ignore D while
  // scan_en is high.
  gse dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .particle_valid    (1'b0),
    .particle_ready    (),
    .particle_data     ('0),
    .result_valid      (),
    .result_ready      (1'b0),
    .result_data       (),
    .grid_load_valid   (1'b0),
    .grid_load_ready   (),
    .grid_load_data    ('0),
    .grid_unload_valid (),
    .grid_unload_ready (1'b0),
    .grid_unload_data  (),
    .hsel              (1'b0),
    .haddr             ('0),
    .htrans            ('0),
    .hwrite            (1'b0),
    .hsize             ('0),
    .hwdata            ('0),
    .hready            (1'b1),
    .hreadyout         (),
    .hresp             (),
    .hrdata            (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Shift length
  // ==========================================================================

  int longest_chain = 0;
  int shift_cycles;

  initial begin
    if (CHAIN_COUNT != gse_pkg::SCAN_CHAINS) begin
      $fatal(1, "stitch log lists %0d chains, the block has %0d", CHAIN_COUNT,
             gse_pkg::SCAN_CHAINS);
    end
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      if (CHAIN_LENGTH[chain] > longest_chain) begin
        longest_chain = CHAIN_LENGTH[chain];
      end
    end
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 2 * longest_chain + 64;
    end
    if (shift_cycles <= longest_chain) begin
      $fatal(1, "%0d shift cycles do not pass the longest chain of %0d", shift_cycles,
             longest_chain);
    end
  end

  // ==========================================================================
  // Reset and shift start
  // ==========================================================================

  // The resets are pulsed once so that both reset synchronizers leave their
  // unknown start state, and then stay released for the whole shift. The
  // synchronizers sit outside the chains.
  logic shifting = 1'b0;

  initial begin
    repeat (4) @(posedge core_clk);
    #(SHIFT_PERIOD / 4);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    repeat (4) @(posedge core_clk);
    shifting = 1'b1;
  end

  // ==========================================================================
  // Shift and compare, one process per chain
  // ==========================================================================

  // Each chain shifts on its own clock. A bit is driven at the falling edge,
  // and the chain's output is sampled at the falling edge that follows the
  // bit's last stage. Every flop drives QN, so a chain of odd length returns
  // the bit inverted.
  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns   [CHAIN_COUNT];
  int first_wrong[CHAIN_COUNT];
  bit finished   [CHAIN_COUNT];

  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wire clock = CHAIN_ON_HCLK[chain] ? hclk : core_clk;

    initial begin
      bit sent[$];
      bit next_bit;
      bit expected;
      logic observed;
      int length;

      length = CHAIN_LENGTH[chain];
      first_wrong[chain] = -1;
      wait (shifting);

      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        @(negedge clock);
        if (cycle >= length) begin
          expected = sent[cycle - length] ^ length[0];
          observed = scan_out[chain];
          checked[chain]++;
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end
          if (observed !== expected) begin
            mismatches[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        next_bit = $urandom_range(1, 0);
        sent.push_back(next_bit);
        scan_in[chain] = next_bit;
      end

      finished[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  initial begin
    int failed_chains;

    wait (shifting);
    foreach (finished[chain]) begin
      wait (finished[chain]);
    end

    failed_chains = 0;
    foreach (finished[chain]) begin
      $display("chain %2d  length %4d  clock %s  checked %5d  mismatches %5d  unknown %5d  %s",
               chain, CHAIN_LENGTH[chain], CHAIN_ON_HCLK[chain] ? "hclk    " : "core_clk",
               checked[chain], mismatches[chain], unknowns[chain],
               mismatches[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failed_chains++;
      end
    end

    foreach (finished[chain]) begin
      if (mismatches[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong (%0d unknown), first at shift cycle %0d",
               chain, mismatches[chain], checked[chain], unknowns[chain], first_wrong[chain]);
      end
    end

    if (failed_chains != 0) begin
      $fatal(1, "%0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait (shifting);
    #(SHIFT_PERIOD * (2 * shift_cycles + 100));
    $fatal(1, "shift did not finish in time");
  end

endmodule
