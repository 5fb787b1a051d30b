// ============================================================================
// gse_sram.sv  Grid bank macro with half-word writes
// ============================================================================

module gse_sram
  import gse_pkg::*;
(
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [ADDR_BITS-1:0]  read_addr,
  output logic [63:0]           read_data,
  input  logic                  write_enable,
  input  logic [ADDR_BITS-1:0]  write_addr,
  input  logic                  write_upper,
  input  logic [VALUE_BITS-1:0] write_data
);

  logic [63:0] write_mask;

  assign write_mask = {{VALUE_BITS{write_upper}}, {VALUE_BITS{~write_upper}}};

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  ({write_data, write_data}),
    .wmask_in  (write_mask)
  );

endmodule
