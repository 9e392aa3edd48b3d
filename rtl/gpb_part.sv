// =============================================================================
// gpb_part.sv  Bank partition: two banks, registers and ring node
// =============================================================================

module gpb_part (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          core_reset,
  input  logic          ring_reset,
  input  logic [2:0]    part_id,

  // Write, read and link-write commands (E4)
  input  logic [1023:0] arr_data,
  input  logic [3:0]    wr_valid,
  input  logic [15:0]   wr_bank,
  input  logic [31:0]   wr_row,
  input  logic [3:0]    rd_valid,
  input  logic [15:0]   rd_bank,
  input  logic [31:0]   rd_row,
  input  logic [3:0]    lw_valid,
  input  logic [15:0]   lw_bank,
  input  logic [31:0]   lw_row,
  input  logic [47:0]   lw_next,

  // Cell results (E9) and link results (E8)
  output logic          cell_valid,
  output logic [1:0]    cell_tag,
  output logic [255:0]  cell_data,
  output logic          cell_error,
  output logic          link_valid,
  output logic [11:0]   link_next,
  output logic          link_error,

  // Free rows
  output logic [1:0]    fr_valid,
  output logic [15:0]   fr_row,
  input  logic [1:0]    fr_credit,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_in_ready,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,
  input  logic          ring_out_ready,

  // Scan
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Raw input registers (E5)
  // ---------------------------------------------------------------------------
  // Every command input goes straight into a plain flop, because the spine
  // hop that drives it takes most of the cycle. These flops have no reset,
  // so they only ever feed logic that is held by the internal reset.
  logic [2:0]    part_id_core;
  logic [1023:0] arr_data_q;
  logic [3:0]    wr_valid_q;
  logic [15:0]   wr_bank_q;
  logic [31:0]   wr_row_q;
  logic [3:0]    rd_valid_q;
  logic [15:0]   rd_bank_q;
  logic [31:0]   rd_row_q;
  logic [3:0]    lw_valid_q;
  logic [15:0]   lw_bank_q;
  logic [31:0]   lw_row_q;
  logic [47:0]   lw_next_q;
  logic [1:0]    fr_credit_q;

  always_ff @(posedge clk) begin
    part_id_core <= part_id;
    arr_data_q   <= arr_data;
    wr_valid_q   <= wr_valid;
    wr_bank_q    <= wr_bank;
    wr_row_q     <= wr_row;
    rd_valid_q   <= rd_valid;
    rd_bank_q    <= rd_bank;
    rd_row_q     <= rd_row;
    lw_valid_q   <= lw_valid;
    lw_bank_q    <= lw_bank;
    lw_row_q     <= lw_row;
    lw_next_q    <= lw_next;
    fr_credit_q  <= fr_credit;
  end

  // ---------------------------------------------------------------------------
  // Resets and partition number
  // ---------------------------------------------------------------------------
  // The reset registers hold the active-low level, so a register that starts
  // at zero in simulation starts in reset and assertions stay disabled.
  logic       reset_n;
  logic       ring_reset_n;
  logic       reset;
  logic       ring_node_reset;
  logic [2:0] part_id_ring;
  logic [3:0] node_id;

  always_ff @(posedge clk) begin
    reset_n <= ~core_reset;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ~ring_reset;
    part_id_ring <= part_id;
  end

  assign reset           = ~reset_n;
  assign ring_node_reset = ~ring_reset_n;
  assign node_id         = {1'b0, part_id_ring} + 4'd1;

  // Chains 0 to 2 on clk and chain 3 on ring_clk are stitched after
  // placement.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Check bits of every arrival lane
  // ---------------------------------------------------------------------------
  // Each lane is encoded once for both banks, in parallel with the bank match.
  logic [127:0] arr_check;

  for (genvar w = 0; w < 16; w++) begin : g_lane_encode
    gpb_secded_encode u_encode (
      .data  (arr_data_q[64*w +: 64]),
      .check (arr_check[8*w +: 8])
    );
  end

  // ---------------------------------------------------------------------------
  // Link writes for each bank (pushed at E6)
  // ---------------------------------------------------------------------------
  logic [3:0]  link_match  [2];
  logic [7:0]  link_offset [2];
  logic [2:0]  link_count  [2];
  logic [71:0] link_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 4; j++) begin
        link_match[b][j] = lw_valid_q[j] && (lw_bank_q[4*j +: 4] == {part_id_core, 1'(b)});
      end
      link_offset[b] = {2'(link_match[b][0]) + 2'(link_match[b][1]) + 2'(link_match[b][2]),
                        2'(link_match[b][0]) + 2'(link_match[b][1]),
                        2'(link_match[b][0]),
                        2'd0};
      link_count[b]  = 3'(link_match[b][0]) + 3'(link_match[b][1])
                     + 3'(link_match[b][2]) + 3'(link_match[b][3]);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_link_encode
    logic [5:0] check;

    gpb_link_encode u_encode (
      .data  (lw_next_q[12*j +: 12]),
      .check (check)
    );

    assign link_entry[18*j +: 18] = {check, lw_next_q[12*j +: 12]};
  end

  // ---------------------------------------------------------------------------
  // Read tag (E6, E7)
  // ---------------------------------------------------------------------------
  logic [3:0] tag_port;
  logic [1:0] tag_selected;
  logic [1:0] tag_e6;
  logic [1:0] tag_e7;

  always_comb begin
    tag_selected = 2'd0;
    for (int e = 0; e < 4; e++) begin
      tag_port[e] = rd_valid_q[e] && (rd_bank_q[4*e+1 +: 3] == part_id_core);
      if (tag_port[e])
        tag_selected = 2'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_e6 <= 2'd0;
      tag_e7 <= 2'd0;
    end
    else begin
      if (tag_port != 4'd0)
        tag_e6 <= tag_selected;
      tag_e7 <= tag_e6;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic        inject_arm;
  logic        inject_link;
  logic        inject_double;
  logic        inject_bank;
  logic [8:0]  inject_bit_a;
  logic [8:0]  inject_bit_b;
  logic [1:0]  inject_cell_done;
  logic [1:0]  inject_link_done;

  logic [575:0] read_word;
  logic [1:0]   read_e7;
  logic [35:0]  read_link_even;
  logic [35:0]  read_link_odd;
  logic [1:0]   link_read_e6;
  logic [1:0]   link_odd_e6;
  logic [1:0]   bypass_hit_e6;
  logic [35:0]  bypass_entry_e6;
  logic [1:0]   link_present_e6;
  logic [17:0]  free_count;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic inject_here;

    assign inject_here = inject_arm && (inject_bank == 1'(b));

    gpb_bank u_bank (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .bank_id          ({part_id_core, 1'(b)}),
      .arr_data         (arr_data_q),
      .arr_check        (arr_check),
      .wr_valid         (wr_valid_q),
      .wr_bank          (wr_bank_q),
      .wr_row           (wr_row_q),
      .rd_valid         (rd_valid_q),
      .rd_bank          (rd_bank_q),
      .rd_row           (rd_row_q),
      .link_valid       (link_match[b]),
      .link_offset      (link_offset[b]),
      .link_count       (link_count[b]),
      .link_row         (lw_row_q),
      .link_entry       (link_entry),
      .inject_cell      (inject_here && !inject_link),
      .inject_link      (inject_here && inject_link),
      .inject_double    (inject_double),
      .inject_bit_a     (inject_bit_a),
      .inject_bit_b     (inject_bit_b),
      .inject_cell_done (inject_cell_done[b]),
      .inject_link_done (inject_link_done[b]),
      .read_word        (read_word[288*b +: 288]),
      .read_e7          (read_e7[b]),
      .read_link_even   (read_link_even[18*b +: 18]),
      .read_link_odd    (read_link_odd[18*b +: 18]),
      .link_read_e6     (link_read_e6[b]),
      .link_odd_e6      (link_odd_e6[b]),
      .bypass_hit_e6    (bypass_hit_e6[b]),
      .bypass_entry_e6  (bypass_entry_e6[18*b +: 18]),
      .link_present_e6  (link_present_e6[b]),
      .free_credit      (fr_credit_q[b]),
      .free_valid       (fr_valid[b]),
      .free_row         (fr_row[8*b +: 8]),
      .free_count       (free_count[9*b +: 9])
    );
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------
  logic read_bank_e9;
  logic cell_corrected_e9;
  logic link_corrected_e8;

  gpb_part_read u_read (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_word         (read_word),
    .read_e7           (read_e7),
    .tag_e7            (tag_e7),
    .read_link_even    (read_link_even),
    .read_link_odd     (read_link_odd),
    .link_read_e6      (link_read_e6),
    .link_odd_e6       (link_odd_e6),
    .bypass_hit_e6     (bypass_hit_e6),
    .bypass_entry_e6   (bypass_entry_e6),
    .link_present_e6   (link_present_e6),
    .cell_valid        (cell_valid),
    .cell_tag          (cell_tag),
    .cell_data         (cell_data),
    .cell_error        (cell_error),
    .link_valid        (link_valid),
    .link_next         (link_next),
    .link_error        (link_error),
    .read_bank_e9      (read_bank_e9),
    .cell_corrected_e9 (cell_corrected_e9),
    .link_corrected_e8 (link_corrected_e8)
  );

  // ---------------------------------------------------------------------------
  // Registers and ring node
  // ---------------------------------------------------------------------------
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  gpb_part_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .part_id            (part_id_core),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .free_count         (free_count),
    .read_bank          (read_bank_e9),
    .cell_corrected     (cell_corrected_e9),
    .cell_uncorrectable (cell_error),
    .link_corrected     (link_corrected_e8),
    .link_uncorrectable (link_error),
    .inject_arm         (inject_arm),
    .inject_link        (inject_link),
    .inject_double      (inject_double),
    .inject_bank        (inject_bank),
    .inject_bit_a       (inject_bit_a),
    .inject_bit_b       (inject_bit_b),
    .inject_done        ((|inject_cell_done) | (|inject_link_done))
  );

  gpb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_node_reset),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .clk            (clk),
    .core_reset     (reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  one_read_per_partition : assert property (@(posedge clk) disable iff (reset)
    (tag_port & (tag_port - 4'd1)) == 4'd0);

  // part_id is a tie at the top. Its paths are constrained as multicycle
  // paths, which holds only while these assertions do.
  part_id_stable_core : assert property (@(posedge clk) disable iff (reset)
    $stable(part_id));

  part_id_stable_ring : assert property (@(posedge ring_clk) disable iff (ring_node_reset)
    $stable(part_id));

endmodule
