// ============================================================================
// gse_result_fifo.sv  Result record FIFO toward the result port
// ============================================================================

module gse_result_fifo
  import gse_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // From the reduction unit
  input  logic                   result_write,
  input  logic [RESULT_BITS-1:0] result_write_data,

  // Result port
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [RESULT_BITS-1:0] result_data,
  output logic                   result_taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [RESULT_BITS-1:0]  entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // The engine takes a credit per particle, so a write never finds it full
  assign result_valid = (count != '0) & ~rst;
  assign result_taken = result_valid & result_ready;
  assign result_data  = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (result_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (result_taken) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (result_write & ~result_taken) begin
        count <= count + 1'b1;
      end else if (~result_write & result_taken) begin
        count <= count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic storage_clk;

  gse_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (result_write | rst),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (result_write) begin
      entries[write_pointer] <= result_write_data;
    end
  end

endmodule
