// =============================================================================
// gpb_ctrl.sv  Buffer controller: queues, reservation, bank assignment
// =============================================================================

module gpb_ctrl #(
  parameter int NUM_QUEUES = gpb_pkg::QUEUES
) (
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,

  // Ingress buffer heads
  input  logic [15:0]                        ing_head_valid,
  input  logic [16*$clog2(NUM_QUEUES)-1:0]   ing_head_qid,
  output logic [3:0]                         ing_pop,

  // Egress requests and answers
  input  logic [3:0]                         req_valid,
  input  logic [4*($clog2(NUM_QUEUES)-2)-1:0] req_queue,
  output logic [3:0]                         req_credit,
  output logic [3:0]                         tok_valid,
  output logic [3:0]                         tok_cell,
  output logic [3:0]                         tok_failed,
  output logic [NUM_QUEUES-1:0]              avail,

  // Partition commands
  output logic [3:0]                         wr_valid,
  output logic [15:0]                        wr_bank,
  output logic [31:0]                        wr_row,
  output logic [3:0]                         rd_valid,
  output logic [15:0]                        rd_bank,
  output logic [31:0]                        rd_row,
  output logic [3:0]                         lw_valid,
  output logic [15:0]                        lw_bank,
  output logic [31:0]                        lw_row,
  output logic [47:0]                        lw_next,

  // Partition returns
  input  logic [7:0]                         link_valid,
  input  logic [95:0]                        link_next,
  input  logic [7:0]                         link_error,
  input  logic [15:0]                        fr_valid,
  input  logic [127:0]                       fr_row,
  output logic [15:0]                        fr_credit,

  // Register file
  output logic [NUM_QUEUES*13-1:0]           queue_length,
  output logic [NUM_QUEUES-1:0]              queue_failed,
  output logic [51:0]                        away_count,
  input  logic [12:0]                        away_limit
);

  localparam int QW  = $clog2(NUM_QUEUES);
  localparam int LQW = QW - 2;
  localparam int QPP = NUM_QUEUES / 4;

  // ---------------------------------------------------------------------------
  // Spine input registers
  // ---------------------------------------------------------------------------
  // Requests, links and free-row pushes come over long spine wires, so each
  // is captured in a plain flop with no logic ahead of it. No reset is needed
  // because the senders hold their outputs low during core reset.
  logic [3:0]       req_in_valid;
  logic [4*LQW-1:0] req_in_queue;
  logic [7:0]       link_in_valid;
  logic [95:0]      link_in_next;
  logic [7:0]       link_in_error;
  logic [15:0]      fr_in_valid;
  logic [127:0]     fr_in_row;

  always_ff @(posedge clk) begin
    req_in_valid  <= req_valid;
    req_in_queue  <= req_queue;
    link_in_valid <= link_valid;
    link_in_next  <= link_next;
    link_in_error <= link_error;
    fr_in_valid   <= fr_valid;
    fr_in_row     <= fr_row;
  end

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------
  logic [3:0]                request_valid;
  logic [3:0][LQW-1:0]       request_queue;
  logic [3:0][3:0]           pending_valid;
  logic [3:0][3:0][LQW-1:0]  pending_queue;
  logic [3:0]                answered;

  for (genvar e = 0; e < 4; e++) begin : g_request
    gpb_ctrl_reqq #(
      .LQW (LQW)
    ) u_reqq (
      .clk           (clk),
      .core_reset    (core_reset),
      .in_valid      (req_in_valid[e]),
      .in_queue      (req_in_queue[LQW*e +: LQW]),
      .answered      (answered[e]),
      .request_valid (request_valid[e]),
      .request_queue (request_queue[e]),
      .entry_valid   (pending_valid[e]),
      .entry_queue   (pending_queue[e]),
      .credit        (req_credit[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------
  logic [NUM_QUEUES-1:0][7:0][11:0]  state_head;
  logic [NUM_QUEUES-1:0][7:0][11:0]  state_tail;
  logic [NUM_QUEUES-1:0][12:0]       state_length;
  logic [NUM_QUEUES-1:0][2:0]        state_dequeue;
  logic [NUM_QUEUES-1:0][2:0]        state_enqueue;
  logic [NUM_QUEUES-1:0]             state_failed;

  logic [3:0]                        lane_valid;
  logic [3:0][11:0]                  lane_addr;
  logic [3:0][2:0]                   lane_sublist;
  logic [3:0]                        lane_empty;
  logic [3:0][1:0]                   lane_position;

  logic [3:0]                        grant;
  logic [3:0]                        link_write;
  logic [3:0]                        link_fail;
  logic [3:0][LQW-1:0]               link_queue;
  logic [3:0][2:0]                   link_sublist;
  logic [3:0][11:0]                  link_addr;

  logic [3:0][15:0]                  commit_pick;
  logic [3:0]                        commit_drop;
  logic [3:0][QW-1:0]                commit_qid;
  logic [3:0]                        commit_order;
  logic [3:0][1:0]                   commit_rank;

  gpb_qmgr #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_qmgr (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_qid      (commit_qid),
    .lane_sublist  (lane_sublist),
    .lane_empty    (lane_empty),
    .lane_addr     (lane_addr),
    .grant         (grant),
    .grant_queue   (request_queue),
    .link_write    (link_write),
    .link_fail     (link_fail),
    .link_queue    (link_queue),
    .link_sublist  (link_sublist),
    .link_addr     (link_addr),
    .queue_head    (state_head),
    .queue_tail    (state_tail),
    .queue_length  (state_length),
    .queue_dequeue (state_dequeue),
    .queue_enqueue (state_enqueue),
    .queue_failed  (state_failed)
  );

  // ---------------------------------------------------------------------------
  // Reservation
  // ---------------------------------------------------------------------------
  logic [15:0]      read_mask;
  logic [3:0]       away_decrement;

  gpb_reserve #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_reserve (
    .clk            (clk),
    .core_reset     (core_reset),
    .request_valid  (request_valid),
    .request_queue  (request_queue),
    .queue_head     (state_head),
    .queue_length   (state_length),
    .queue_dequeue  (state_dequeue),
    .queue_failed   (state_failed),
    .lane_valid     (lane_valid),
    .lane_qid       (commit_qid),
    .lane_addr      (lane_addr),
    .lane_position  (lane_position),
    .link_valid     (link_in_valid),
    .link_next      (link_in_next),
    .link_error     (link_in_error),
    .answered       (answered),
    .grant          (grant),
    .away_decrement (away_decrement),
    .link_write     (link_write),
    .link_fail      (link_fail),
    .link_queue     (link_queue),
    .link_sublist   (link_sublist),
    .link_addr      (link_addr),
    .read_mask      (read_mask),
    .tok_valid      (tok_valid),
    .tok_cell       (tok_cell),
    .tok_failed     (tok_failed),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row)
  );

  // ---------------------------------------------------------------------------
  // Staging and assignment loop
  // ---------------------------------------------------------------------------
  logic [3:0]           stage_valid;
  logic [3:0]           stage_drop;
  logic [3:0][QW-1:0]   stage_qid;
  logic [3:0]           stage_side;
  logic [3:0]           stage_away;
  logic [3:0]           replay;
  logic [15:0]          picked;
  logic [3:0]           away_allowed;
  logic [15:0]          level_one;
  logic [15:0]          level_two;
  logic                 admit;

  gpb_stage #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_stage (
    .clk            (clk),
    .core_reset     (core_reset),
    .ing_head_valid (ing_head_valid),
    .ing_head_qid   (ing_head_qid),
    .pending_pop    (ing_pop),
    .replay         (replay),
    .queue_failed   (state_failed),
    .away_allowed   (away_allowed),
    .stage_valid    (stage_valid),
    .stage_drop     (stage_drop),
    .stage_qid      (stage_qid),
    .stage_side     (stage_side),
    .stage_away     (stage_away)
  );

  gpb_assign #(
    .QW (QW)
  ) u_assign (
    .clk          (clk),
    .core_reset   (core_reset),
    .stage_valid  (stage_valid),
    .stage_drop   (stage_drop),
    .stage_qid    (stage_qid),
    .stage_side   (stage_side),
    .stage_away   (stage_away),
    .away_allowed (away_allowed),
    .level_one    (level_one),
    .level_two    (level_two),
    .read_mask    (read_mask),
    .admit        (admit),
    .replay       (replay),
    .picked       (picked),
    .commit_pick  (commit_pick),
    .commit_drop  (commit_drop),
    .commit_qid   (commit_qid),
    .commit_order (commit_order),
    .commit_rank  (commit_rank)
  );

  // ---------------------------------------------------------------------------
  // Free-row caches
  // ---------------------------------------------------------------------------
  logic [15:0][7:0] cache_row;
  logic [15:0]      cache_pop;

  for (genvar b = 0; b < 16; b++) begin : g_cache
    gpb_free_cache u_cache (
      .clk        (clk),
      .core_reset (core_reset),
      .push_valid (fr_in_valid[b]),
      .push_row   (fr_in_row[8*b +: 8]),
      .claim      (picked[b]),
      .pop        (cache_pop[b]),
      .head_row   (cache_row[b]),
      .level_one  (level_one[b]),
      .level_two  (level_two[b]),
      .credit     (fr_credit[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  logic [3:0][2:0] away_increment;

  gpb_ctrl_commit #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_commit (
    .clk            (clk),
    .core_reset     (core_reset),
    .commit_pick    (commit_pick),
    .commit_drop    (commit_drop),
    .commit_qid     (commit_qid),
    .commit_order   (commit_order),
    .commit_rank    (commit_rank),
    .cache_row      (cache_row),
    .queue_length   (state_length),
    .queue_enqueue  (state_enqueue),
    .queue_tail     (state_tail),
    .lane_valid     (lane_valid),
    .lane_addr      (lane_addr),
    .lane_sublist   (lane_sublist),
    .lane_empty     (lane_empty),
    .lane_position  (lane_position),
    .ing_pop        (ing_pop),
    .cache_pop      (cache_pop),
    .away_increment (away_increment),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .lw_valid       (lw_valid),
    .lw_bank        (lw_bank),
    .lw_row         (lw_row),
    .lw_next        (lw_next)
  );

  gpb_ctrl_mirror u_mirror (
    .clk        (clk),
    .core_reset (core_reset),
    .lw_valid   (lw_valid),
    .lw_bank    (lw_bank),
    .admit      (admit)
  );

  gpb_ctrl_away u_away (
    .clk          (clk),
    .core_reset   (core_reset),
    .increment    (away_increment),
    .decrement    (away_decrement),
    .away_limit   (away_limit),
    .away_count   (away_count),
    .away_allowed (away_allowed)
  );

  // ---------------------------------------------------------------------------
  // Availability hint and register outputs
  // ---------------------------------------------------------------------------
  // A queue is offered while it holds more cells than requests waiting for it
  logic [NUM_QUEUES-1:0][2:0] waiting;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      waiting[q] = {2'd0, req_in_valid[q / QPP] && req_in_queue[LQW*(q / QPP) +: LQW] == LQW'(q % QPP)};
      for (int n = 0; n < 4; n++) begin
        waiting[q] = waiting[q] + {2'd0, pending_valid[q / QPP][n]
                                         && pending_queue[q / QPP][n] == LQW'(q % QPP)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      avail <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        avail[q] <= ~state_failed[q] && state_length[q] > 13'(waiting[q]);
      end
    end
  end

  assign queue_length = state_length;
  assign queue_failed = state_failed;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 4; i++) begin : g_check_write
    for (genvar e = 0; e < 4; e++) begin : g_read
      no_write_to_read_bank : assert property (@(posedge clk) disable iff (core_reset)
        !(wr_valid[i] && rd_valid[e] && wr_bank[4*i +: 4] == rd_bank[4*e +: 4]));
    end
  end

  // The partitions' link-write queues take the pushes of one cycle in any
  // order, which is safe only while no two of them name one row of one bank.
  for (genvar j = 0; j < 4; j++) begin : g_check_link
    for (genvar k = j + 1; k < 4; k++) begin : g_later
      link_rows_differ : assert property (@(posedge clk) disable iff (core_reset)
        !(lw_valid[j] && lw_valid[k] && lw_bank[4*j +: 4] == lw_bank[4*k +: 4]
          && lw_row[8*j +: 8] == lw_row[8*k +: 8]));
    end
  end

endmodule
