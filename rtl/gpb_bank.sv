// =============================================================================
// gpb_bank.sv  One bank: write path, macros, links and free rows
// =============================================================================

module gpb_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   bank_id,

  // Commands from the raw input registers (E5)
  input  logic [1023:0] arr_data,
  input  logic [127:0] arr_check,
  input  logic [3:0]   wr_valid,
  input  logic [15:0]  wr_bank,
  input  logic [31:0]  wr_row,
  input  logic [3:0]   rd_valid,
  input  logic [15:0]  rd_bank,
  input  logic [31:0]  rd_row,

  // Link writes for this bank, matched and encoded
  input  logic [3:0]   link_valid,
  input  logic [7:0]   link_offset,
  input  logic [2:0]   link_count,
  input  logic [31:0]  link_row,
  input  logic [71:0]  link_entry,

  // Error injection
  input  logic         inject_cell,
  input  logic         inject_link,
  input  logic         inject_double,
  input  logic [8:0]   inject_bit_a,
  input  logic [8:0]   inject_bit_b,
  output logic         inject_cell_done,
  output logic         inject_link_done,

  // Cell word after the macro edge (E7)
  output logic [287:0] read_word,
  output logic         read_e7,

  // Link word after the register file edge (E6)
  output logic [17:0]  read_link_even,
  output logic [17:0]  read_link_odd,
  output logic         link_read_e6,
  output logic         link_odd_e6,
  output logic         bypass_hit_e6,
  output logic [17:0]  bypass_entry_e6,
  output logic         link_present_e6,

  // Free rows
  input  logic         free_credit,
  output logic         free_valid,
  output logic [7:0]   free_row,
  output logic [8:0]   free_count
);

  // ---------------------------------------------------------------------------
  // Lane and port match
  // ---------------------------------------------------------------------------
  logic [3:0]   write_lane;
  logic [3:0]   read_port;
  logic         write_match;
  logic         read_match;
  logic [255:0] write_cell;
  logic [31:0]  write_check;
  logic [7:0]   write_row_selected;
  logic [7:0]   read_row_selected;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_lane[i] = wr_valid[i] && (wr_bank[4*i +: 4] == bank_id);
      read_port[i]  = rd_valid[i] && (rd_bank[4*i +: 4] == bank_id);
    end
  end

  assign write_match = |write_lane;
  assign read_match  = |read_port;

  always_comb begin
    write_cell         = '0;
    write_check        = '0;
    write_row_selected = '0;
    read_row_selected  = '0;
    for (int i = 0; i < 4; i++) begin
      write_cell         = write_cell | (arr_data[256*i +: 256] & {256{write_lane[i]}});
      write_check        = write_check | (arr_check[32*i +: 32] & {32{write_lane[i]}});
      write_row_selected = write_row_selected | (wr_row[8*i +: 8] & {8{write_lane[i]}});
      read_row_selected  = read_row_selected | (rd_row[8*i +: 8] & {8{read_port[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------
  // The flip is applied behind the word register, on the macro inputs, to
  // keep it off the input path.
  logic [287:0] cell_flip;
  logic [287:0] stored_word;
  logic         cell_armed;
  logic         cell_done_q;

  assign cell_armed = inject_cell && !cell_done_q;

  always_comb begin
    for (int i = 0; i < 288; i++) begin
      cell_flip[i] = cell_done_q
                   && ((inject_bit_a == 9'(i)) || (inject_double && (inject_bit_b == 9'(i))));
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input register (E6)
  // ---------------------------------------------------------------------------
  logic         chip_enable_q;
  logic         write_q;
  logic         read_q;
  logic [7:0]   address_q;
  logic [287:0] word_q;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable_q <= 1'b0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      address_q     <= 8'd0;
      cell_done_q   <= 1'b0;
    end
    else begin
      chip_enable_q <= write_match | read_match;
      write_q       <= write_match;
      read_q        <= read_match & ~write_match;
      // A bank is never written and read in one slot, so the rows merge.
      address_q     <= write_row_selected | read_row_selected;
      cell_done_q   <= cell_armed & write_match;
    end
  end

  assign inject_cell_done = cell_done_q;

  gpb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (write_match),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= {write_check, write_cell};
  end

  assign stored_word = word_q ^ cell_flip;

  // ---------------------------------------------------------------------------
  // Cell and check macros
  // ---------------------------------------------------------------------------
  // A macro draws its clock power on every edge, enabled or not, so each one
  // is clocked only in the cycles that access it. The gate samples the same
  // enable that the macro does, which leaves its behaviour unchanged.
  logic cell_low_clk;
  logic cell_high_clk;
  logic check_clk;

  gpb_clock_gate u_cell_low_gate (
    .clk         (clk),
    .enable      (chip_enable_q),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (cell_low_clk)
  );

  gpb_clock_gate u_cell_high_gate (
    .clk         (clk),
    .enable      (chip_enable_q),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (cell_high_clk)
  );

  gpb_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (chip_enable_q),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (check_clk)
  );

  gpb_sram_256x128 u_cell_low (
    .clk          (cell_low_clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (stored_word[127:0]),
    .read_data    (read_word[127:0])
  );

  gpb_sram_256x128 u_cell_high (
    .clk          (cell_high_clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (stored_word[255:128]),
    .read_data    (read_word[255:128])
  );

  gpb_sram_256x32 u_check (
    .clk          (check_clk),
    .chip_enable  (chip_enable_q),
    .write_enable (write_q),
    .address      (address_q),
    .write_data   (stored_word[287:256]),
    .read_data    (read_word[287:256])
  );

  // ---------------------------------------------------------------------------
  // Link writes into the queue (E6)
  // ---------------------------------------------------------------------------
  logic [3:0]  link_first;
  logic [71:0] link_written;
  logic [17:0] link_flip;
  logic        link_armed;
  logic        link_done_q;

  // Only the oldest link write of the cycle takes the injected error.
  assign link_first[0] = link_valid[0];
  assign link_first[1] = link_valid[1] & ~link_valid[0];
  assign link_first[2] = link_valid[2] & ~(|link_valid[1:0]);
  assign link_first[3] = link_valid[3] & ~(|link_valid[2:0]);

  assign link_armed = inject_link && !link_done_q;

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      link_flip[i] = link_armed
                   && ((inject_bit_a == 9'(i)) || (inject_double && (inject_bit_b == 9'(i))));
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      link_written[18*j +: 18] = link_entry[18*j +: 18] ^ (link_flip & {18{link_first[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      link_done_q <= 1'b0;
    else
      link_done_q <= link_armed & (|link_valid);
  end

  assign inject_link_done = link_done_q;

  logic        drain_valid;
  logic [7:0]  drain_row;
  logic [17:0] drain_entry;
  logic        bypass_hit;
  logic [17:0] bypass_entry;

  gpb_link_queue u_link_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push_valid   (link_valid),
    .push_offset  (link_offset),
    .push_count   (link_count),
    .push_row     (link_row),
    .push_entry   (link_written),
    .write_valid  (drain_valid),
    .write_row    (drain_row),
    .write_entry  (drain_entry),
    .lookup_row   (read_row_selected),
    .lookup_hit   (bypass_hit),
    .lookup_entry (bypass_entry)
  );

  // ---------------------------------------------------------------------------
  // Rows with a link written since their last read
  // ---------------------------------------------------------------------------
  logic [15:0] present_slice;
  logic [15:0] present_slice_e6;
  logic [3:0]  read_row_low_e6;

  gpb_link_present u_link_present (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (link_valid),
    .write_row     (link_row),
    .read_valid    (read_match),
    .read_row      (read_row_selected),
    .present_slice (present_slice)
  );

  // ---------------------------------------------------------------------------
  // Link memory
  // ---------------------------------------------------------------------------
  logic [31:0] drain_half;
  logic [63:0] drain_mask;
  logic [63:0] link_word;

  assign drain_half = {14'd0, drain_entry};
  assign drain_mask = drain_row[0] ? {32'hffff_ffff, 32'h0000_0000} : {32'h0000_0000, 32'hffff_ffff};

  logic links_write_clk;
  logic links_read_clk;

  gpb_clock_gate u_links_write_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (links_write_clk)
  );

  gpb_clock_gate u_links_read_gate (
    .clk         (clk),
    .enable      (read_match),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (links_read_clk)
  );

  gpb_regfile_128x64 u_links (
    .write_clk     (links_write_clk),
    .write_enable  (drain_valid),
    .write_address (drain_row[7:1]),
    .write_data    ({drain_half, drain_half}),
    .write_mask    (drain_mask),
    .read_clk      (links_read_clk),
    .read_enable   (read_match),
    .read_address  (read_row_selected[7:1]),
    .read_data     (link_word)
  );

  assign read_link_even = link_word[17:0];
  assign read_link_odd  = link_word[49:32];

  // ---------------------------------------------------------------------------
  // Link read stage (E6)
  // ---------------------------------------------------------------------------
  // The link memory takes its read address from the raw registers, a cycle
  // ahead of the cell macros. The lookup sees the queue and the drain
  // register before that edge, which covers every write that the link
  // memory does not yet return. A row without a link since its last read
  // reports no link, because its entry may never have been written.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_read_e6     <= 1'b0;
      link_odd_e6      <= 1'b0;
      bypass_hit_e6    <= 1'b0;
      present_slice_e6 <= 16'd0;
      read_row_low_e6  <= 4'd0;
    end
    else begin
      link_read_e6     <= read_match;
      link_odd_e6      <= read_row_selected[0];
      bypass_hit_e6    <= read_match & bypass_hit;
      present_slice_e6 <= present_slice;
      read_row_low_e6  <= read_row_selected[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_match)
      bypass_entry_e6 <= bypass_entry;
  end

  assign link_present_e6 = link_read_e6 && present_slice_e6[read_row_low_e6];

  // ---------------------------------------------------------------------------
  // Cell read stage (E7)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      read_e7 <= 1'b0;
    else
      read_e7 <= read_q;
  end

  // ---------------------------------------------------------------------------
  // Free rows
  // ---------------------------------------------------------------------------
  gpb_free_rows u_free_rows (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .credit       (free_credit),
    .return_valid (read_q),
    .return_row   (address_q),
    .push_valid   (free_valid),
    .push_row     (free_row),
    .free_count   (free_count)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  one_write_lane : assert property (@(posedge clk) disable iff (reset)
    (write_lane & (write_lane - 4'd1)) == 4'd0);

  one_read_port : assert property (@(posedge clk) disable iff (reset)
    (read_port & (read_port - 4'd1)) == 4'd0);

  no_write_and_read : assert property (@(posedge clk) disable iff (reset)
    !(write_match && read_match));

endmodule
