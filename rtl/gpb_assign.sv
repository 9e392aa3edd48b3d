// =============================================================================
// gpb_assign.sv  Bank-assignment loop with replay of unserved lanes
// =============================================================================

module gpb_assign #(
  parameter int QW = 4
) (
  input  logic                clk,
  input  logic                core_reset,

  // Staged lanes
  input  logic [3:0]          stage_valid,
  input  logic [3:0]          stage_drop,
  input  logic [3:0][QW-1:0]  stage_qid,
  input  logic [3:0]          stage_side,
  input  logic [3:0]          stage_away,
  input  logic [3:0]          away_allowed,

  // Bank state
  input  logic [15:0]         level_one,
  input  logic [15:0]         level_two,
  input  logic [15:0]         read_mask,
  input  logic                admit,

  // Loop results
  output logic [3:0]          replay,
  output logic [15:0]         picked,
  output logic [3:0][15:0]    commit_pick,
  output logic [3:0]          commit_drop,
  output logic [3:0][QW-1:0]  commit_qid,
  output logic [3:0]          commit_order,
  output logic [3:0][1:0]     commit_rank
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [3:0]          skid_side;
  logic [3:0]          replay_away;
  logic [3:0][QW-1:0]  skid_qid;
  logic [3:0]          pointer;
  logic [15:0]         nonempty;

  // ---------------------------------------------------------------------------
  // Loop inputs
  // ---------------------------------------------------------------------------
  logic [3:0]          in_request;
  logic [3:0]          in_drop;
  logic [3:0][QW-1:0]  in_qid;
  logic [3:0]          in_side;
  logic [3:0]          in_away;
  logic [15:0]         available;

  // A lane that got no bank replays its own copy next slot, so the select
  // comes from a register and the freshly staged entry is dropped. The copy
  // keeps the queue and the side bit; the away tiers of a replay are enabled
  // from the away bound of its egress port at the same edge as those of an
  // arrival staged then.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_request[i] = replay[i] | (stage_valid[i] & ~stage_drop[i]);
      in_drop[i]    = ~replay[i] & stage_valid[i] & stage_drop[i];
      in_qid[i]     = replay[i] ? skid_qid[i] : stage_qid[i];
      in_side[i]    = replay[i] ? skid_side[i] : stage_side[i];
      in_away[i]    = replay[i] ? replay_away[i] : stage_away[i];
    end
  end

  assign available = nonempty & ~read_mask & {16{admit}};

  // ---------------------------------------------------------------------------
  // Preference order per lane
  // ---------------------------------------------------------------------------
  // Partitions rank as preferred home side, other home side, then the away
  // pairs in rotation with the west partition first; the lower bank of a
  // partition wins. Away pairs are enabled only while the port is below its
  // away limit.
  logic [3:0][7:0]      enable;
  logic [3:0][7:0][7:0] ahead;
  logic [3:0][7:0][2:0] rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 8; p++) begin
        logic [1:0] distance;
        distance = 2'(p / 2) - in_qid[i][QW-1:QW-2];
        if (distance == 2'd0) begin
          rank[i][p]   = {2'd0, 1'(p % 2) ^ in_side[i]};
          enable[i][p] = 1'b1;
        end else begin
          rank[i][p]   = {distance, 1'(p % 2)};
          enable[i][p] = in_away[i];
        end
      end
      for (int p = 0; p < 8; p++) begin
        for (int o = 0; o < 8; o++) begin
          ahead[i][p][o] = enable[i][o] && rank[i][o] < rank[i][p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Four chains, one per round-robin start
  // ---------------------------------------------------------------------------
  logic [3:0][3:0][15:0] chain_pick;
  logic [3:0][3:0]       chain_got;

  for (genvar r = 0; r < 4; r++) begin : g_chain
    logic [3:0]           request;
    logic [3:0][7:0]      order_enable;
    logic [3:0][7:0][7:0] order_ahead;

    for (genvar n = 0; n < 4; n++) begin : g_position
      assign request[n]      = in_request[(r + n) % 4];
      assign order_enable[n] = enable[(r + n) % 4];
      assign order_ahead[n]  = ahead[(r + n) % 4];
    end

    gpb_assign_chain u_chain (
      .available (available),
      .request   (request),
      .enable    (order_enable),
      .ahead     (order_ahead),
      .pick      (chain_pick[r]),
      .got       (chain_got[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Select the chain of the pointer
  // ---------------------------------------------------------------------------
  logic [3:0][15:0] pick;
  logic [3:0]       got;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = '0;
      got[i]  = 1'b0;
      for (int r = 0; r < 4; r++) begin
        pick[i] = pick[i] | ({16{pointer[r]}} & chain_pick[r][(i - r + 4) % 4]);
        got[i]  = got[i] | (pointer[r] & chain_got[r][(i - r + 4) % 4]);
      end
    end
    picked = pick[0] | pick[1] | pick[2] | pick[3];
  end

  // The pointer holds its port only while that port waits and no lane at
  // all was served, so a port that cannot use the free banks does not fix
  // the order of the others. Some lane is served exactly when some waiting
  // lane sees a bank it may use in the full mask, so the test skips the chain.
  logic [3:0] could_serve;
  logic       head_stays;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] part_free;
      for (int p = 0; p < 8; p++) begin
        part_free[p] = available[2*p] | available[2*p+1];
      end
      could_serve[i] = in_request[i] & |(enable[i] & part_free);
    end
  end

  assign head_stays = |(pointer & in_request) & ~|could_serve;

  // ---------------------------------------------------------------------------
  // Rank of each lane among the served lanes of its queue
  // ---------------------------------------------------------------------------
  logic [3:0][1:0] queue_rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_rank[i] = 2'd0;
      for (int o = 0; o < 4; o++) begin
        if (o != i) begin
          logic       earlier;
          logic [1:0] other_position;
          logic [1:0] own_position;
          earlier = 1'b0;
          for (int r = 0; r < 4; r++) begin
            other_position = 2'(o - r);
            own_position   = 2'(i - r);
            if (other_position < own_position) begin
              earlier = earlier | pointer[r];
            end
          end
          queue_rank[i] = queue_rank[i] + {1'b0, earlier && got[o] && in_qid[o] == in_qid[i]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Loop registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer     <= 4'b0001;
      nonempty    <= '0;
      replay      <= '0;
      commit_pick <= '0;
      commit_drop <= '0;
    end else begin
      if (!head_stays) begin
        pointer <= {pointer[2:0], pointer[3]};
      end
      for (int b = 0; b < 16; b++) begin
        nonempty[b] <= picked[b] ? level_two[b] : level_one[b];
      end
      replay      <= in_request & ~got;
      commit_pick <= pick;
      commit_drop <= in_drop;
    end
  end

  always_ff @(posedge clk) begin
    skid_qid     <= in_qid;
    skid_side    <= in_side;
    for (int i = 0; i < 4; i++) begin
      replay_away[i] <= away_allowed[in_qid[i][QW-1:QW-2]];
    end
    commit_qid   <= in_qid;
    commit_order <= pointer;
    commit_rank  <= queue_rank;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  pointer_one_hot : assert property (@(posedge clk) disable iff (core_reset)
    pointer != 4'd0 && (pointer & (pointer - 4'd1)) == 4'd0);

  for (genvar i = 0; i < 4; i++) begin : g_check
    pick_one_hot : assert property (@(posedge clk) disable iff (core_reset)
      (pick[i] & (pick[i] - 16'd1)) == 16'd0);
  end

  picks_disjoint : assert property (@(posedge clk) disable iff (core_reset)
    ((pick[0] & pick[1]) | (pick[0] & pick[2]) | (pick[0] & pick[3])
     | (pick[1] & pick[2]) | (pick[1] & pick[3]) | (pick[2] & pick[3])) == 16'd0);

  picks_available : assert property (@(posedge clk) disable iff (core_reset)
    (picked & ~available) == 16'd0);

  serve_test_matches : assert property (@(posedge clk) disable iff (core_reset)
    |could_serve == |got);

endmodule
