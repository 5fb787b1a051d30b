// ============================================================================
// gse_ahb_regs.sv  AHB-Lite register slave and commit snapshot
// ============================================================================

module gse_ahb_regs
  import gse_pkg::*;
#(
  parameter int ORIGIN_BITS = 24
) (
  input  logic                   clk,
  input  logic                   rst,

  // AHB-Lite slave
  input  logic                   hsel,
  input  logic [7:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // Commit handshake and status
  output logic                   commit_pending,
  input  logic                   commit_done,
  input  logic                   status_core_reset,
  input  logic                   status_configured,

  // Snapshot for the core
  output logic                   snap_interp,
  output logic                   snap_clear,
  output logic                   snap_unload,
  output logic [CUTOFF_BITS-1:0] snap_cutoff,
  output logic [SCALE_BITS-1:0]  snap_scale,
  output logic [ORIGIN_BITS-1:0] snap_origin
);

  // ==========================================================================
  // Response states
  // ==========================================================================

  // Bit 0 holds hreadyout low, bit 1 is the ERROR response
  typedef enum logic [1:0] {
    RESP_OKAY        = 2'b00,
    RESP_CHECK       = 2'b01,
    RESP_ERROR_FIRST = 2'b11,
    RESP_ERROR_LAST  = 2'b10
  } response_t;

  localparam logic [2:0] INDEX_CTRL   = ADDR_CTRL[4:2];
  localparam logic [2:0] INDEX_CUTOFF = ADDR_CUTOFF[4:2];
  localparam logic [2:0] INDEX_SCALE  = ADDR_SCALE[4:2];
  localparam logic [2:0] INDEX_ORIGIN = ADDR_ORIGIN[4:2];
  localparam logic [2:0] INDEX_STATUS = ADDR_STATUS[4:2];

  response_t              response;
  logic                   hold_first;
  logic                   hold_second;

  logic                   phase_valid;
  logic                   phase_write;
  logic [7:0]             phase_addr;
  logic [2:0]             phase_size;
  logic [2:0]             phase_index;

  logic                   mode;
  logic [CUTOFF_BITS-1:0] cutoff;
  logic [SCALE_BITS-1:0]  scale;
  logic [ORIGIN_BITS-1:0] origin;

  function automatic logic access_error(logic [7:0] addr, logic [2:0] size, logic write);
    return (addr > ADDR_STATUS) |
           (addr[1:0] != 2'b00) |
           (size != 3'd2) |
           (write & (addr == ADDR_STATUS));
  endfunction

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic request;
  logic address_error;
  logic control_write;

  // NONSEQ or SEQ
  assign request = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));

  assign address_error = access_error(haddr, hsize, hwrite);

  assign control_write = hwrite & (haddr == ADDR_CTRL);

  // These registers take no reset, so that an access taken while the bus
  // reset is still asserted reaches its data phase. A master drives IDLE in
  // reset, so they hold no access once an edge has passed in reset.
  always_ff @(posedge clk) begin
    if (hready) begin
      phase_valid <= hsel & ((htrans == 2'b10) | (htrans == 2'b11));
      phase_write <= hwrite;
      phase_addr  <= haddr;
      phase_size  <= hsize;
    end
  end

  assign phase_index = phase_addr[4:2];

  // Held access
  // An access taken at an edge in reset waits until the reset ends. The
  // synchronizer releases the reset at most two edges later, so two flags
  // cover the wait, and a stale flag at power-on clears in two edges.
  always_ff @(posedge clk) begin
    hold_first  <= rst & request;
    hold_second <= rst & hold_first;
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  logic held;
  logic write_done;
  logic commit_write;
  logic pending_next;

  assign held = hold_first | hold_second;

  assign write_done = phase_valid & phase_write & (response == RESP_OKAY) & ~held & ~rst;

  assign commit_write = write_done &
                        (phase_index == INDEX_CTRL) &
                        (hwdata[CTRL_COMMIT] | hwdata[CTRL_UNLOAD]);

  assign pending_next = commit_write | (commit_pending & ~commit_done);

  // A CTRL write while a commit is pending waits one cycle, because its
  // COMMIT and UNLOAD bits arrive with the data and decide between OKAY and
  // ERROR. A held access is decoded from its capture registers instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= RESP_OKAY;
    end else if (held) begin
      if (access_error(phase_addr, phase_size, phase_write)) begin
        response <= RESP_ERROR_FIRST;
      end else if (phase_write & (phase_addr == ADDR_CTRL) & pending_next) begin
        response <= RESP_CHECK;
      end else begin
        response <= RESP_OKAY;
      end
    end else begin
      case (response)
        RESP_CHECK: begin
          if (hwdata[CTRL_COMMIT] | hwdata[CTRL_UNLOAD]) begin
            response <= RESP_ERROR_FIRST;
          end else begin
            response <= RESP_OKAY;
          end
        end
        RESP_ERROR_FIRST: begin
          response <= RESP_ERROR_LAST;
        end
        default: begin
          if (request & address_error) begin
            response <= RESP_ERROR_FIRST;
          end else if (request & control_write & pending_next) begin
            response <= RESP_CHECK;
          end else begin
            response <= RESP_OKAY;
          end
        end
      endcase
    end
  end

  // High in reset, as AHB-Lite requires, except for a held access
  assign hreadyout = ~held & (~response[0] | rst);
  assign hresp     = response[1] & ~rst;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      mode           <= 1'b0;
      cutoff         <= CUTOFF_DEFAULT;
      scale          <= SCALE_DEFAULT;
      origin         <= '0;
      commit_pending <= 1'b0;
    end else begin
      if (write_done & (phase_index == INDEX_CTRL)) begin
        mode <= hwdata[CTRL_MODE];
      end
      if (write_done & (phase_index == INDEX_CUTOFF)) begin
        if (hwdata[CUTOFF_BITS-1:0] > CUTOFF_MAX) begin
          cutoff <= CUTOFF_MAX;
        end else begin
          cutoff <= hwdata[CUTOFF_BITS-1:0];
        end
      end
      if (write_done & (phase_index == INDEX_SCALE)) begin
        scale <= hwdata[SCALE_BITS-1:0];
      end
      if (write_done & (phase_index == INDEX_ORIGIN)) begin
        origin <= hwdata[ORIGIN_BITS-1:0];
      end
      commit_pending <= pending_next;
    end
  end

  // Snapshot
  // These registers take no reset, so that a bus reset cannot change them
  // while the core may still be capturing them.
  always_ff @(posedge clk) begin
    if (commit_write) begin
      snap_interp <= hwdata[CTRL_MODE];
      snap_clear  <= hwdata[CTRL_CLEAR];
      snap_unload <= hwdata[CTRL_UNLOAD];
      snap_cutoff <= cutoff;
      snap_scale  <= scale;
      snap_origin <= origin;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    hrdata = '0;
    case (phase_index)
      INDEX_CTRL: begin
        hrdata[CTRL_MODE]   = mode;
        hrdata[CTRL_COMMIT] = commit_pending;
      end
      INDEX_CUTOFF: begin
        hrdata[CUTOFF_BITS-1:0] = cutoff;
      end
      INDEX_SCALE: begin
        hrdata[SCALE_BITS-1:0] = scale;
      end
      INDEX_ORIGIN: begin
        hrdata[ORIGIN_BITS-1:0] = origin;
      end
      INDEX_STATUS: begin
        hrdata[STATUS_PENDING]    = commit_pending;
        hrdata[STATUS_CORE_RESET] = status_core_reset;
        hrdata[STATUS_CONFIGURED] = status_configured;
      end
      default: begin
        hrdata = '0;
      end
    endcase
  end

endmodule
