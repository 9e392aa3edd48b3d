// =============================================================================
// gpb_free_cache.sv  Four-entry free-row cache of one bank
// =============================================================================

module gpb_free_cache (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       push_valid,
  input  logic [7:0] push_row,
  input  logic       claim,
  input  logic       pop,
  output logic [7:0] head_row,
  output logic       level_one,
  output logic       level_two,
  output logic       credit
);

  logic [3:0][7:0] entry;
  logic [2:0]      count;
  logic [2:0]      count_next;
  logic [2:0]      write_index;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign count_next  = count + {2'd0, push_valid} - {2'd0, pop};
  assign write_index = count - {2'd0, pop};
  assign head_row    = entry[0];

  // Rows not yet claimed by a pick, seen by the next loop cycle
  assign level_one = (count_next != 3'd0);
  assign level_two = (count_next > 3'd1);

  // The credit leaves with the claim, one edge before the pop. The partition
  // pushes again no earlier than four edges later, so the entry is gone by then.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count  <= 3'd0;
      credit <= 1'b0;
    end else begin
      count  <= count_next;
      credit <= claim;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries, oldest in entry 0
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (pop && n < 3) begin
        entry[n] <= entry[n+1];
      end
      if (push_valid && write_index == 3'(n)) begin
        entry[n] <= push_row;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  pop_holds_row : assert property (@(posedge clk) disable iff (core_reset)
    !pop || count != 3'd0);

  push_has_room : assert property (@(posedge clk) disable iff (core_reset)
    !push_valid || count != 3'd4 || pop);

  pop_was_claimed : assert property (@(posedge clk) disable iff (core_reset)
    pop == credit);

endmodule
