// ============================================================================
// gse_grid_port.sv  Grid load, unload and clear sequencing
// ============================================================================

module gse_grid_port
  import gse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Control
  input  logic                 load_start,
  input  logic                 unload_start,
  input  logic                 clear_start,
  output logic                 busy,
  output logic                 unload_port_busy,

  // Grid load port
  input  logic                 grid_load_valid,
  output logic                 grid_load_ready,
  input  logic [BEAT_BITS-1:0] grid_load_data,

  // Grid unload port
  output logic                 grid_unload_valid,
  input  logic                 grid_unload_ready,
  output logic [BEAT_BITS-1:0] grid_unload_data,

  // Slices
  output logic                 grid_write,
  output logic                 grid_potential,
  output logic                 grid_read,
  output logic [ADDR_BITS-1:0] grid_addr,
  output logic [BEAT_BITS-1:0] grid_wdata,
  input  logic [LANES-1:0]     grid_rvalid,
  input  logic [BEAT_BITS-1:0] grid_rdata
);

  // A slot is held for GRID_READ_LATENCY + 2 cycles from the read to the
  // pop, so this depth lets reads issue every cycle at full port rate.
  localparam int UNLOAD_DEPTH = GRID_READ_LATENCY + 2;
  localparam int POINTER_BITS = $clog2(UNLOAD_DEPTH);
  localparam int COUNT_BITS   = $clog2(UNLOAD_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(UNLOAD_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL       = COUNT_BITS'(UNLOAD_DEPTH);

  logic                 loading;
  logic                 clearing;
  logic                 reading;
  logic                 delivering;
  logic [ADDR_BITS-1:0] word;
  logic [ADDR_BITS-1:0] delivered;

  logic [COUNT_BITS-1:0]   slots;
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [BEAT_BITS-1:0]    entries [UNLOAD_DEPTH];

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  logic load_beat;
  logic unload_beat;
  logic read_issue;
  logic read_return;
  logic last_word;
  logic advance;

  assign grid_load_ready   = loading & ~rst;
  assign grid_unload_valid = (count != '0) & ~rst;
  assign grid_unload_data  = entries[read_pointer];

  assign load_beat   = grid_load_valid & grid_load_ready;
  assign unload_beat = grid_unload_valid & grid_unload_ready;

  // A slot is held from the read until its beat leaves the port
  assign read_issue  = reading & ((slots != FULL) | unload_beat);
  assign read_return = &grid_rvalid;

  assign last_word = &word;
  assign advance   = load_beat | clearing | read_issue;

  assign busy = loading | clearing | reading | grid_write | grid_read | (slots != count);

  assign unload_port_busy = delivering;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      clearing   <= 1'b0;
      reading    <= 1'b0;
      delivering <= 1'b0;
      word       <= '0;
      delivered  <= '0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_beat & last_word) begin
        loading <= 1'b0;
      end

      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing & last_word) begin
        clearing <= 1'b0;
      end

      if (unload_start) begin
        reading <= 1'b1;
      end else if (read_issue & last_word) begin
        reading <= 1'b0;
      end

      if (unload_start) begin
        delivering <= 1'b1;
      end else if (unload_beat & (&delivered)) begin
        delivering <= 1'b0;
      end

      // Every operation ends on word 127, so the count wraps to zero
      if (advance) begin
        word <= word + 1'b1;
      end

      if (unload_beat) begin
        delivered <= delivered + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slice requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_write     <= 1'b0;
      grid_potential <= 1'b0;
      grid_read      <= 1'b0;
      grid_addr      <= '0;
    end else begin
      grid_write     <= load_beat | clearing;
      grid_potential <= load_beat;
      grid_read      <= read_issue;
      if (advance) begin
        grid_addr <= word;
      end
    end
  end

  logic load_clk;

  gse_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (loading | clear_start | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // Load register, zero for a clear
  always_ff @(posedge load_clk) begin
    if (load_beat) begin
      grid_wdata <= grid_load_data;
    end else if (clear_start) begin
      grid_wdata <= '0;
    end
  end

  // ==========================================================================
  // Unload FIFO
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slots         <= '0;
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (read_issue & ~unload_beat) begin
        slots <= slots + 1'b1;
      end else if (~read_issue & unload_beat) begin
        slots <= slots - 1'b1;
      end

      if (read_return & ~unload_beat) begin
        count <= count + 1'b1;
      end else if (~read_return & unload_beat) begin
        count <= count - 1'b1;
      end

      if (read_return) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (unload_beat) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  logic unload_clk;

  gse_clock_gate u_unload_gate (
    .clk         (clk),
    .enable      (read_return | rst),
    .test_enable (scan_en),
    .gated_clk   (unload_clk)
  );

  always_ff @(posedge unload_clk) begin
    if (read_return) begin
      entries[write_pointer] <= grid_rdata;
    end
  end

endmodule
