// =============================================================================
// gpb_tile_regs.sv  Top-level status and control registers
// =============================================================================

module gpb_tile_regs
  import gpb_pkg::*;
#(
  parameter int NUM_QUEUES = gpb_pkg::QUEUES
) (
  input  logic                               clk,
  input  logic                               core_reset,

  input  logic                               reg_valid,
  input  logic                               reg_write,
  input  logic [7:0]                         reg_addr,
  input  logic [31:0]                        reg_wdata,
  output logic [31:0]                        reg_rdata,
  output logic                               reg_error,

  input  logic [PORTS-1:0]                   overflow,
  output logic [PORTS-1:0]                   overflow_clear,
  input  logic [NUM_QUEUES-1:0]              queue_failed,
  input  logic [NUM_QUEUES*(ADDR_BITS+1)-1:0] queue_length,
  input  logic [PORTS*(ADDR_BITS+1)-1:0]     away_count,
  output logic [ADDR_BITS:0]                 away_limit
);

  localparam int LENGTH_BITS = ADDR_BITS + 1;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_STATUS     = 8'h01;
  localparam logic [7:0]  ADDR_FAILED     = 8'h02;
  localparam logic [7:0]  ADDR_AWAY_LIMIT = 8'h03;
  localparam logic [7:0]  ADDR_AWAY_COUNT = 8'h04;
  localparam logic [7:0]  ADDR_LENGTH     = 8'h10;

  localparam logic [31:0] TILE_ID         = 32'h6B50_0001 | (32'(NUM_QUEUES) << 8);

  // ---------------------------------------------------------------------------
  // Read decode
  // ---------------------------------------------------------------------------
  logic [7:0] away_index;
  logic [7:0] length_index;

  assign away_index   = reg_addr - ADDR_AWAY_COUNT;
  assign length_index = reg_addr - ADDR_LENGTH;

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (reg_addr == ADDR_ID) begin
      reg_rdata = TILE_ID;
    end else if (reg_addr == ADDR_STATUS) begin
      reg_rdata[PORTS-1:0] = overflow;
    end else if (reg_addr == ADDR_FAILED) begin
      reg_rdata[NUM_QUEUES-1:0] = queue_failed;
    end else if (reg_addr == ADDR_AWAY_LIMIT) begin
      reg_rdata[LENGTH_BITS-1:0] = away_limit;
    end else if (away_index < 8'(PORTS)) begin
      reg_rdata[LENGTH_BITS-1:0] = away_count[away_index[1:0]*LENGTH_BITS +: LENGTH_BITS];
    end else if (length_index < 8'(NUM_QUEUES)) begin
      reg_rdata[LENGTH_BITS-1:0] = queue_length[length_index[$clog2(NUM_QUEUES)-1:0]*LENGTH_BITS +: LENGTH_BITS];
    end else begin
      reg_error = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  // Writes to read-only registers are ignored without an error.
  logic write_strobe;

  assign write_strobe   = reg_valid & reg_write;
  assign overflow_clear = (write_strobe & (reg_addr == ADDR_STATUS)) ? reg_wdata[PORTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      away_limit <= LENGTH_BITS'(AWAY_LIMIT_RESET);
    end else if (write_strobe & (reg_addr == ADDR_AWAY_LIMIT)) begin
      away_limit <= reg_wdata[LENGTH_BITS-1:0];
    end
  end

endmodule
