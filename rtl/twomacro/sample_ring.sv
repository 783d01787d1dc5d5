// Sample ring on one 1024x64 single-port macro. Row r holds ring words 2r (low
// half) and 2r+1 (high half): the write side keeps word 2r and writes the row
// with word 2r+1 at that word's even edge, and a read at an odd edge of a word
// in the row read last takes the macro's held output without an access. The
// replay controller, defect queue and read side are those of the banked ring.

module sample_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  eq_e0,
  input  logic [7:0]  eq_e1,
  input  logic        eq_pair_valid,
  input  logic        eq_started,
  input  logic        loop_lock_lost,
  output logic [7:0]  rd_x0,
  output logic [7:0]  rd_x1,
  output logic [7:0]  rd_tags,
  output logic        rd_pair_valid,
  output logic [3:0]  pass_len,
  output logic        ring_in_defect,
  output logic        queue_empty,
  input  logic        reg_we,
  input  logic        reg_re,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata
);

  logic        pair_phase_q;
  logic        write_edge;
  logic        odd_edge;
  logic [7:0]  first_e0_q;
  logic [7:0]  first_e1_q;
  logic        first_valid_q;
  logic [10:0] wp_q;

  logic [10:0] d_min;
  logic [10:0] d_max;
  logic [7:0]  defect_level;

  logic        queue_push;
  logic        queue_reopen;
  logic        queue_close;
  logic        queue_full;
  logic        defect_started;
  logic [3:0]       entry_valid;
  logic [3:0][10:0] entry_start;
  logic [3:0][10:0] entry_end;
  logic [3:0]       entry_closed;
  logic             head_pop;

  logic        read_en;
  logic [10:0] read_addr;
  logic [7:0]  tags_first;
  logic [7:0]  tags_second;
  logic        replayed;
  logic        not_replayed;
  logic [10:0] current_d;
  logic [2:0]  state;

  logic [31:0] bank_din;
  logic [31:0] pair_low_q;
  logic        pair_write;
  logic [9:0]  read_row;
  logic [9:0]  held_row_q;
  logic        held_valid_q;
  logic        held_read;
  logic        macro_read;
  logic        macro_access;
  logic [9:0]  macro_addr;
  logic [63:0] macro_dout;

  // Stream phase. The equalizer holds the first pair of a word in the cycle
  // before an odd edge and the second pair before the even edge that writes it.
  assign write_edge = eq_started && pair_phase_q;
  assign odd_edge   = eq_started && !pair_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_phase_q <= 1'b0;
    end else if (eq_started) begin
      pair_phase_q <= !pair_phase_q;
    end
  end

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_e0_q    <= '0;
      first_e1_q    <= '0;
      first_valid_q <= 1'b0;
      wp_q          <= '0;
    end else begin
      first_e0_q    <= eq_e0;
      first_e1_q    <= eq_e1;
      first_valid_q <= eq_pair_valid;
      if (write_edge) begin
        wp_q <= wp_q + 11'd1;
      end
    end
  end

  assign bank_din = {eq_e1, eq_e0, first_e1_q, first_e0_q};

  defect_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_edge     (write_edge),
    .first_e0       (first_e0_q),
    .first_e1       (first_e1_q),
    .first_valid    (first_valid_q),
    .second_e0      (eq_e0),
    .second_e1      (eq_e1),
    .second_valid   (eq_pair_valid),
    .defect_level   (defect_level),
    .queue_full     (queue_full),
    .queue_push     (queue_push),
    .queue_reopen   (queue_reopen),
    .queue_close    (queue_close),
    .defect_started (defect_started),
    .in_defect      (ring_in_defect)
  );

  defect_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (queue_push),
    .reopen       (queue_reopen),
    .close        (queue_close),
    .word_addr    (wp_q),
    .pop          (head_pop),
    .full         (queue_full),
    .entry_valid  (entry_valid),
    .entry_start  (entry_start),
    .entry_end    (entry_end),
    .entry_closed (entry_closed)
  );

  assign queue_empty = !entry_valid[0];

  // read side
  replay_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .odd_edge     (odd_edge),
    .wp           (wp_q),
    .entry_valid  (entry_valid),
    .entry_start  (entry_start),
    .entry_end    (entry_end),
    .entry_closed (entry_closed),
    .lock_lost    (loop_lock_lost),
    .d_min        (d_min),
    .d_max        (d_max),
    .pass_len     (pass_len),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .tags_first   (tags_first),
    .tags_second  (tags_second),
    .head_pop     (head_pop),
    .replayed     (replayed),
    .not_replayed (not_replayed),
    .current_d    (current_d),
    .state        (state)
  );

  // pair write
  assign pair_write = write_edge && wp_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low_q <= '0;
    end else if (write_edge && !wp_q[0]) begin
      pair_low_q <= bank_din;
    end
  end

  // Held-row record. A write leaves the macro output as it was, so a read of
  // the row read last needs no access. The record is trusted only after a read
  // of this stream: adc_rst_n restarts wp under a macro that keeps the old
  // stream's output, and scan shift loads arbitrary rows, so both clear the
  // valid bit. The valid flop stays out of the scan chains for that reason.
  assign read_row   = read_addr[10:1];
  assign held_read  = read_en && held_valid_q && held_row_q == read_row;
  assign macro_read = read_en && !held_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_row_q <= '0;
    end else if (macro_read) begin
      held_row_q <= read_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else if (scan_en) begin
      held_valid_q <= 1'b0;
    end else if (macro_read) begin
      held_valid_q <= 1'b1;
    end
  end

  // macro
  assign macro_access = pair_write || macro_read;
  assign macro_addr   = pair_write ? wp_q[10:1] : read_row;

  ring_macro u_bank (
    .clk  (clk),
    .cs   (macro_access),
    .we   (pair_write),
    .addr (macro_addr),
    .din  ({bank_din, pair_low_q}),
    .dout (macro_dout)
  );

  ring_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .odd_edge      (odd_edge),
    .read_en       (read_en),
    .read_half     (read_addr[0]),
    .tags_first    (tags_first),
    .tags_second   (tags_second),
    .macro_dout    (macro_dout),
    .rd_x0         (rd_x0),
    .rd_x1         (rd_x1),
    .rd_tags       (rd_tags),
    .rd_pair_valid (rd_pair_valid)
  );

`ifndef SYNTHESIS
  // Read rules. Word 2r reaches the macro two edges after its own write edge,
  // which only a read within four words of wp could see. A held read must
  // come from a valid record of its own row, not rewritten since.
  logic held_row_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_row_written <= 1'b0;
    end else if (macro_read) begin
      held_row_written <= 1'b0;
    end else if (pair_write && wp_q[10:1] == held_row_q) begin
      held_row_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_en) begin
      assert (11'(wp_q - read_addr) >= 11'd4)
        else $error("ring read of word %0d within four words of wp %0d", read_addr, wp_q);
      if (!macro_access) begin
        assert (held_valid_q && held_row_q == read_row && !held_row_written)
          else $error("held read of word %0d without a valid record of row %0d (record row %0d, valid %0b, rewritten %0b)",
                      read_addr, read_row, held_row_q, held_valid_q, held_row_written);
      end
    end
  end
`endif

  ring_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_we         (reg_we),
    .reg_re         (reg_re),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .defect_started (defect_started),
    .replayed       (replayed),
    .not_replayed   (not_replayed),
    .current_d      (current_d),
    .state          (state),
    .d_min          (d_min),
    .d_max          (d_max),
    .pass_len       (pass_len),
    .defect_level   (defect_level)
  );

endmodule
