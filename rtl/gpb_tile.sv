// =============================================================================
// gpb_tile.sv  Shared cell buffer tile top level
// =============================================================================

module gpb_tile
  import gpb_pkg::*;
#(
  parameter int NUM_QUEUES = gpb_pkg::QUEUES
) (
  input  logic                                      clk,
  input  logic                                      ring_clk,
  input  logic                                      rst_n,
  input  logic                                      ring_rst_n,

  input  logic [PORTS-1:0]                          ing_valid,
  input  logic [PORTS*$clog2(NUM_QUEUES)-1:0]       ing_qid,
  input  logic [PORTS*CELL_BITS-1:0]                ing_cell,
  output logic [PORTS-1:0]                          ing_credit,

  input  logic [PORTS-1:0]                          egr_req_valid,
  input  logic [PORTS*($clog2(NUM_QUEUES)-2)-1:0]   egr_req_queue,
  output logic [PORTS-1:0]                          egr_req_ready,
  output logic [NUM_QUEUES-1:0]                     egr_req_avail,
  output logic [PORTS-1:0]                          egr_cell_valid,
  output logic [PORTS-1:0]                          egr_cell_done,
  output logic [PORTS*CELL_BITS-1:0]                egr_cell_data,
  output logic [PORTS-1:0]                          egr_cell_error,

  input  logic                                      ring_in_valid,
  input  logic [RING_BITS-1:0]                      ring_in_data,
  output logic                                      ring_in_ready,
  output logic                                      ring_out_valid,
  output logic [RING_BITS-1:0]                      ring_out_data,
  input  logic                                      ring_out_ready,

  input  logic                                      scan_en,
  input  logic [40:0]                               scan_in,
  output logic [40:0]                               scan_out
);

  localparam int QW          = $clog2(NUM_QUEUES);
  localparam int LQW         = QW - 2;
  localparam int LENGTH_BITS = ADDR_BITS + 1;
  localparam int HEAD        = 4;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The partitions take the synchronizer outputs and register them once
  // inside, so they leave reset at the same edge as the top logic.
  logic core_reset_sync;
  logic ring_reset_sync;
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset;
  logic ring_reset;

  gpb_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .reset_sync (core_reset_sync)
  );

  gpb_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .reset_sync (ring_reset_sync)
  );

  // The reset registers hold the active-low level, so a register that starts
  // at zero in simulation starts in reset and assertions stay disabled.
  always_ff @(posedge clk) begin
    core_reset_n <= ~core_reset_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ~ring_reset_sync;
  end

  assign core_reset = ~core_reset_n;
  assign ring_reset = ~ring_reset_n;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic [PORTS*HEAD-1:0]      ing_head_valid;
  logic [PORTS*HEAD*QW-1:0]   ing_head_qid;
  logic [PORTS-1:0]           ing_pop;
  logic [PORTS*CELL_BITS-1:0] arr_data;
  logic [PORTS-1:0]           ing_overflow;
  logic [PORTS-1:0]           ing_overflow_clear;

  for (genvar i = 0; i < PORTS; i++) begin : g_ingress
    gpb_ingress #(
      .QID_BITS     (QW),
      .HEAD_ENTRIES (HEAD)
    ) u_ingress (
      .clk            (clk),
      .core_reset     (core_reset),
      .scan_en        (scan_en),
      .ing_valid      (ing_valid[i]),
      .ing_qid        (ing_qid[i*QW +: QW]),
      .ing_cell       (ing_cell[i*CELL_BITS +: CELL_BITS]),
      .ing_credit     (ing_credit[i]),
      .head_valid     (ing_head_valid[i*HEAD +: HEAD]),
      .head_qid       (ing_head_qid[i*HEAD*QW +: HEAD*QW]),
      .pop            (ing_pop[i]),
      .arr_data       (arr_data[i*CELL_BITS +: CELL_BITS]),
      .overflow       (ing_overflow[i]),
      .overflow_clear (ing_overflow_clear[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]                  req_valid;
  logic [PORTS*LQW-1:0]              req_queue;
  logic [PORTS-1:0]                  req_credit;
  logic [PORTS-1:0]                  tok_valid;
  logic [PORTS-1:0]                  tok_cell;
  logic [PORTS-1:0]                  tok_failed;
  logic [NUM_QUEUES-1:0]             avail;

  logic [PORTS-1:0]                  wr_valid;
  logic [PORTS*BANK_BITS-1:0]        wr_bank;
  logic [PORTS*ROW_BITS-1:0]         wr_row;
  logic [PORTS-1:0]                  rd_valid;
  logic [PORTS*BANK_BITS-1:0]        rd_bank;
  logic [PORTS*ROW_BITS-1:0]         rd_row;
  logic [PORTS-1:0]                  lw_valid;
  logic [PORTS*BANK_BITS-1:0]        lw_bank;
  logic [PORTS*ROW_BITS-1:0]         lw_row;
  logic [PORTS*ADDR_BITS-1:0]        lw_next;

  logic [PARTITIONS-1:0]             link_valid;
  logic [PARTITIONS*ADDR_BITS-1:0]   link_next;
  logic [PARTITIONS-1:0]             link_error;
  logic [BANKS-1:0]                  fr_valid;
  logic [BANKS*ROW_BITS-1:0]         fr_row;
  logic [BANKS-1:0]                  fr_credit;

  logic [NUM_QUEUES*LENGTH_BITS-1:0] queue_length;
  logic [NUM_QUEUES-1:0]             queue_failed;
  logic [PORTS*LENGTH_BITS-1:0]      away_count;
  logic [LENGTH_BITS-1:0]            away_limit;

  gpb_ctrl #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ctrl (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ing_head_valid (ing_head_valid),
    .ing_head_qid   (ing_head_qid),
    .ing_pop        (ing_pop),
    .req_valid      (req_valid),
    .req_queue      (req_queue),
    .req_credit     (req_credit),
    .tok_valid      (tok_valid),
    .tok_cell       (tok_cell),
    .tok_failed     (tok_failed),
    .avail          (avail),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .link_valid     (link_valid),
    .link_next      (link_next),
    .link_error     (link_error),
    .fr_valid       (fr_valid),
    .fr_row         (fr_row),
    .fr_credit      (fr_credit),
    .queue_length   (queue_length),
    .queue_failed   (queue_failed),
    .away_count     (away_count),
    .away_limit     (away_limit)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic                 part_cell_valid [PARTITIONS];
  logic [1:0]           part_cell_tag   [PARTITIONS];
  logic [CELL_BITS-1:0] part_cell_data  [PARTITIONS];
  logic                 part_cell_error [PARTITIONS];

  // Ring links: 0 leaves the top node, P+1 leaves partition P
  logic                 ring_link_valid [PARTITIONS+1];
  logic [RING_BITS-1:0] ring_link_data  [PARTITIONS+1];
  logic                 ring_link_ready [PARTITIONS+1];

  // The eight instances are written out, not generated, because the floorplan
  // scripts and the sign-off configuration name them u_part0 to u_part7.
  gpb_part u_part0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd0),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[0]),
    .cell_tag       (part_cell_tag[0]),
    .cell_data      (part_cell_data[0]),
    .cell_error     (part_cell_error[0]),
    .link_valid     (link_valid[0]),
    .link_next      (link_next[0*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[0]),
    .fr_valid       (fr_valid[0*2 +: 2]),
    .fr_row         (fr_row[0*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[0*2 +: 2]),
    .ring_in_valid  (ring_link_valid[0]),
    .ring_in_data   (ring_link_data[0]),
    .ring_in_ready  (ring_link_ready[0]),
    .ring_out_valid (ring_link_valid[1]),
    .ring_out_data  (ring_link_data[1]),
    .ring_out_ready (ring_link_ready[1]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[32], scan_in[10:8]}),
    .scan_out       ({scan_out[32], scan_out[10:8]})
  );

  gpb_part u_part1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd1),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[1]),
    .cell_tag       (part_cell_tag[1]),
    .cell_data      (part_cell_data[1]),
    .cell_error     (part_cell_error[1]),
    .link_valid     (link_valid[1]),
    .link_next      (link_next[1*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[1]),
    .fr_valid       (fr_valid[1*2 +: 2]),
    .fr_row         (fr_row[1*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[1*2 +: 2]),
    .ring_in_valid  (ring_link_valid[1]),
    .ring_in_data   (ring_link_data[1]),
    .ring_in_ready  (ring_link_ready[1]),
    .ring_out_valid (ring_link_valid[2]),
    .ring_out_data  (ring_link_data[2]),
    .ring_out_ready (ring_link_ready[2]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[33], scan_in[13:11]}),
    .scan_out       ({scan_out[33], scan_out[13:11]})
  );

  gpb_part u_part2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd2),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[2]),
    .cell_tag       (part_cell_tag[2]),
    .cell_data      (part_cell_data[2]),
    .cell_error     (part_cell_error[2]),
    .link_valid     (link_valid[2]),
    .link_next      (link_next[2*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[2]),
    .fr_valid       (fr_valid[2*2 +: 2]),
    .fr_row         (fr_row[2*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[2*2 +: 2]),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_in_data   (ring_link_data[2]),
    .ring_in_ready  (ring_link_ready[2]),
    .ring_out_valid (ring_link_valid[3]),
    .ring_out_data  (ring_link_data[3]),
    .ring_out_ready (ring_link_ready[3]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[34], scan_in[16:14]}),
    .scan_out       ({scan_out[34], scan_out[16:14]})
  );

  gpb_part u_part3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd3),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[3]),
    .cell_tag       (part_cell_tag[3]),
    .cell_data      (part_cell_data[3]),
    .cell_error     (part_cell_error[3]),
    .link_valid     (link_valid[3]),
    .link_next      (link_next[3*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[3]),
    .fr_valid       (fr_valid[3*2 +: 2]),
    .fr_row         (fr_row[3*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[3*2 +: 2]),
    .ring_in_valid  (ring_link_valid[3]),
    .ring_in_data   (ring_link_data[3]),
    .ring_in_ready  (ring_link_ready[3]),
    .ring_out_valid (ring_link_valid[4]),
    .ring_out_data  (ring_link_data[4]),
    .ring_out_ready (ring_link_ready[4]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[35], scan_in[19:17]}),
    .scan_out       ({scan_out[35], scan_out[19:17]})
  );

  gpb_part u_part4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd4),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[4]),
    .cell_tag       (part_cell_tag[4]),
    .cell_data      (part_cell_data[4]),
    .cell_error     (part_cell_error[4]),
    .link_valid     (link_valid[4]),
    .link_next      (link_next[4*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[4]),
    .fr_valid       (fr_valid[4*2 +: 2]),
    .fr_row         (fr_row[4*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[4*2 +: 2]),
    .ring_in_valid  (ring_link_valid[4]),
    .ring_in_data   (ring_link_data[4]),
    .ring_in_ready  (ring_link_ready[4]),
    .ring_out_valid (ring_link_valid[5]),
    .ring_out_data  (ring_link_data[5]),
    .ring_out_ready (ring_link_ready[5]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[36], scan_in[22:20]}),
    .scan_out       ({scan_out[36], scan_out[22:20]})
  );

  gpb_part u_part5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd5),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[5]),
    .cell_tag       (part_cell_tag[5]),
    .cell_data      (part_cell_data[5]),
    .cell_error     (part_cell_error[5]),
    .link_valid     (link_valid[5]),
    .link_next      (link_next[5*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[5]),
    .fr_valid       (fr_valid[5*2 +: 2]),
    .fr_row         (fr_row[5*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[5*2 +: 2]),
    .ring_in_valid  (ring_link_valid[5]),
    .ring_in_data   (ring_link_data[5]),
    .ring_in_ready  (ring_link_ready[5]),
    .ring_out_valid (ring_link_valid[6]),
    .ring_out_data  (ring_link_data[6]),
    .ring_out_ready (ring_link_ready[6]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[37], scan_in[25:23]}),
    .scan_out       ({scan_out[37], scan_out[25:23]})
  );

  gpb_part u_part6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd6),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[6]),
    .cell_tag       (part_cell_tag[6]),
    .cell_data      (part_cell_data[6]),
    .cell_error     (part_cell_error[6]),
    .link_valid     (link_valid[6]),
    .link_next      (link_next[6*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[6]),
    .fr_valid       (fr_valid[6*2 +: 2]),
    .fr_row         (fr_row[6*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[6*2 +: 2]),
    .ring_in_valid  (ring_link_valid[6]),
    .ring_in_data   (ring_link_data[6]),
    .ring_in_ready  (ring_link_ready[6]),
    .ring_out_valid (ring_link_valid[7]),
    .ring_out_data  (ring_link_data[7]),
    .ring_out_ready (ring_link_ready[7]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[38], scan_in[28:26]}),
    .scan_out       ({scan_out[38], scan_out[28:26]})
  );

  gpb_part u_part7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset     (core_reset_sync),
    .ring_reset     (ring_reset_sync),
    .part_id        (3'd7),
    .arr_data       (arr_data),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next),
    .cell_valid     (part_cell_valid[7]),
    .cell_tag       (part_cell_tag[7]),
    .cell_data      (part_cell_data[7]),
    .cell_error     (part_cell_error[7]),
    .link_valid     (link_valid[7]),
    .link_next      (link_next[7*ADDR_BITS +: ADDR_BITS]),
    .link_error     (link_error[7]),
    .fr_valid       (fr_valid[7*2 +: 2]),
    .fr_row         (fr_row[7*2*ROW_BITS +: 2*ROW_BITS]),
    .fr_credit      (fr_credit[7*2 +: 2]),
    .ring_in_valid  (ring_link_valid[7]),
    .ring_in_data   (ring_link_data[7]),
    .ring_in_ready  (ring_link_ready[7]),
    .ring_out_valid (ring_link_valid[8]),
    .ring_out_data  (ring_link_data[8]),
    .ring_out_ready (ring_link_ready[8]),
    .scan_en        (scan_en),
    .scan_in        ({scan_in[39], scan_in[31:29]}),
    .scan_out       ({scan_out[39], scan_out[31:29]})
  );

  // ---------------------------------------------------------------------------
  // Read lanes, north row first
  // ---------------------------------------------------------------------------
  localparam int ROWS_OF_PAIRS = PARTITIONS / 2;

  logic [PORTS-1:0]           lane_valid [ROWS_OF_PAIRS+1];
  logic [PORTS*CELL_BITS-1:0] lane_data  [ROWS_OF_PAIRS+1];
  logic [PORTS-1:0]           lane_error [ROWS_OF_PAIRS+1];

  assign lane_valid[0] = '0;
  assign lane_data[0]  = '0;
  assign lane_error[0] = '0;

  for (genvar r = 0; r < ROWS_OF_PAIRS; r++) begin : g_row
    gpb_lane_merge u_merge (
      .lane_valid_in  (lane_valid[r]),
      .lane_data_in   (lane_data[r]),
      .lane_error_in  (lane_error[r]),
      .west_valid     (part_cell_valid[2*r]),
      .west_tag       (part_cell_tag[2*r]),
      .west_data      (part_cell_data[2*r]),
      .west_error     (part_cell_error[2*r]),
      .east_valid     (part_cell_valid[2*r+1]),
      .east_tag       (part_cell_tag[2*r+1]),
      .east_data      (part_cell_data[2*r+1]),
      .east_error     (part_cell_error[2*r+1]),
      .lane_valid_out (lane_valid[r+1]),
      .lane_data_out  (lane_data[r+1]),
      .lane_error_out (lane_error[r+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Spine foot
  // ---------------------------------------------------------------------------
  gpb_egress_foot #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_egress (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .egr_req_valid  (egr_req_valid),
    .egr_req_queue  (egr_req_queue),
    .egr_req_ready  (egr_req_ready),
    .egr_req_avail  (egr_req_avail),
    .egr_cell_valid (egr_cell_valid),
    .egr_cell_done  (egr_cell_done),
    .egr_cell_data  (egr_cell_data),
    .egr_cell_error (egr_cell_error),
    .req_valid      (req_valid),
    .req_queue      (req_queue),
    .req_credit     (req_credit),
    .tok_valid      (tok_valid),
    .tok_cell       (tok_cell),
    .tok_failed     (tok_failed),
    .avail          (avail),
    .lane_valid     (lane_valid[ROWS_OF_PAIRS]),
    .lane_data      (lane_data[ROWS_OF_PAIRS]),
    .lane_error     (lane_error[ROWS_OF_PAIRS])
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  gpb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .node_id        (4'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_link_valid[0]),
    .ring_out_data  (ring_link_data[0]),
    .ring_out_ready (ring_link_ready[0]),
    .clk            (clk),
    .core_reset     (core_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  gpb_tile_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .clk            (clk),
    .core_reset     (core_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .overflow       (ing_overflow),
    .overflow_clear (ing_overflow_clear),
    .queue_failed   (queue_failed),
    .queue_length   (queue_length),
    .away_count     (away_count),
    .away_limit     (away_limit)
  );

  // Ring output, straight from the last partition's output register
  assign ring_out_valid              = ring_link_valid[PARTITIONS];
  assign ring_out_data               = ring_link_data[PARTITIONS];
  assign ring_link_ready[PARTITIONS] = ring_out_ready;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Each partition's chains have ports of their own: chains 8+3p to 10+3p
  // on clk and chain 32+p on ring_clk belong to partition p. Chains 0 to 7 and
  // 40 hold the top flops, which are stitched after synthesis, so they are
  // tied off here.
  assign scan_out[7:0] = '0;
  assign scan_out[40]  = 1'b0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < PORTS; e++) begin : g_check
    logic [PARTITIONS-1:0] source;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_source
      assign source[p] = part_cell_valid[p] & (part_cell_tag[p] == 2'(e));
    end

    one_source_per_lane : assert property (@(posedge clk) disable iff (core_reset) (source & (source - 1'b1)) == '0);
  end

endmodule
