// Loop delay, detectors and station 2 registers of the interpolator and timing loop

module loop_delay_tb;

  localparam int FIRST_EDGE  = 40;
  localparam int PAIRS       = 400;
  localparam int SPIKE_PAIR  = 120;
  localparam int SPIKE       = 127;
  localparam int RANDOM_PAIRS = 20000;
  localparam logic [15:0] LOCK_ON_TEST  = 16'd40;
  localparam logic [15:0] LOCK_OFF_TEST = 16'd60;
  localparam int TAG_START   = 0;
  localparam int TAG_RESUME  = 1;
  localparam int TAG_LOAD    = 2;
  localparam int TAG_HOLD    = 3;
  localparam int TAG_DELIVER = 4;
  localparam int TAG_ACQ     = 5;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // read bus, lanes and symbols of both copies
  logic [7:0]  rd_x0 [2];
  logic [7:0]  rd_x1 [2];
  logic [7:0]  rd_tags;
  logic        rd_pair_valid;
  logic [7:0]  nco_tags [2];
  logic        nco_pair_valid [2];
  logic        lane0_valid [2];
  logic        lane0_base [2];
  logic [7:0]  lane0_mu [2];
  logic        lane1_valid [2];
  logic        lane1_base [2];
  logic [7:0]  lane1_mu [2];
  logic [7:0]  lane_tags [2];
  logic [13:0] y0 [2];
  logic [13:0] y1 [2];
  logic [1:0]  y_valid [2];
  logic [7:0]  y_tags [2];
  logic [1:0]  sym_valid [2];
  logic [7:0]  sym_yt0 [2];
  logic [7:0]  sym_yt1 [2];
  logic [1:0]  sym_d [2];
  logic [7:0]  sym_tags [2];
  logic        loop_lock [2];
  logic        loop_lock_lost [2];
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_copy
    interpolator u_interp (
      .clk            (clk),
      .rst_n          (rst_n),
      .rd_x0          (rd_x0[k]),
      .rd_x1          (rd_x1[k]),
      .rd_tags        (rd_tags),
      .rd_pair_valid  (rd_pair_valid),
      .nco_tags       (nco_tags[k]),
      .nco_pair_valid (nco_pair_valid[k]),
      .lane0_valid    (lane0_valid[k]),
      .lane0_base     (lane0_base[k]),
      .lane0_mu       (lane0_mu[k]),
      .lane1_valid    (lane1_valid[k]),
      .lane1_base     (lane1_base[k]),
      .lane1_mu       (lane1_mu[k]),
      .lane_tags      (lane_tags[k]),
      .asc_offset     (11'd0),
      .y0             (y0[k]),
      .y1             (y1[k]),
      .y_valid        (y_valid[k]),
      .y_tags         (y_tags[k])
    );

    timing_loop u_loop (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .nco_tags       (nco_tags[k]),
      .nco_pair_valid (nco_pair_valid[k]),
      .pass_len       (4'd2),
      .lane0_valid    (lane0_valid[k]),
      .lane0_base     (lane0_base[k]),
      .lane0_mu       (lane0_mu[k]),
      .lane1_valid    (lane1_valid[k]),
      .lane1_base     (lane1_base[k]),
      .lane1_mu       (lane1_mu[k]),
      .lane_tags      (lane_tags[k]),
      .y0             (y0[k]),
      .y1             (y1[k]),
      .y_valid        (y_valid[k]),
      .y_tags         (y_tags[k]),
      .sym_valid      (sym_valid[k]),
      .sym_yt0        (sym_yt0[k]),
      .sym_yt1        (sym_yt1[k]),
      .sym_d          (sym_d[k]),
      .sym_tags       (sym_tags[k]),
      .loop_lock      (loop_lock[k]),
      .loop_lock_lost (loop_lock_lost[k]),
      .reg_we         (reg_we),
      .reg_re         (1'b0),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_rdata      (reg_rdata[k])
    );
  end

  int edge_count = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(string what, int got, int want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at edge %0d: got %0d, expected %0d", what, edge_count, got, want);
      end
    end
  endtask

  // one register write to both copies, taken at the next edge
  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    @(posedge clk);
    #1;
    reg_we = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, input int want);
    reg_addr = address;
    #1;
    check($sformatf("register 0x%02h", address), int'(reg_rdata[0]), want);
  endtask

  task automatic read_defaults();
    read_register(8'h00, 5);
    read_register(8'h01, 4);
    read_register(8'h02, 5);
    read_register(8'h03, 2);
    read_register(8'h04, 8);
    read_register(8'h05, 14);
    read_register(8'h06, 4502);
    read_register(8'h08, 2);
    read_register(8'h09, 12);
    read_register(8'h0A, 0);
    read_register(8'h0B, 0);
  endtask

  // lane registers at the coefficient select stage
  function automatic logic [46:0] lane_select(input int k, input int lane);
    if (k == 0 && lane == 0) begin
      return {g_copy[0].u_interp.u_lane0.select_c3, g_copy[0].u_interp.u_lane0.select_c2,
              g_copy[0].u_interp.u_lane0.select_c1, g_copy[0].u_interp.u_lane0.select_c0};
    end else if (k == 0) begin
      return {g_copy[0].u_interp.u_lane1.select_c3, g_copy[0].u_interp.u_lane1.select_c2,
              g_copy[0].u_interp.u_lane1.select_c1, g_copy[0].u_interp.u_lane1.select_c0};
    end else if (lane == 0) begin
      return {g_copy[1].u_interp.u_lane0.select_c3, g_copy[1].u_interp.u_lane0.select_c2,
              g_copy[1].u_interp.u_lane0.select_c1, g_copy[1].u_interp.u_lane0.select_c0};
    end
    return {g_copy[1].u_interp.u_lane1.select_c3, g_copy[1].u_interp.u_lane1.select_c2,
            g_copy[1].u_interp.u_lane1.select_c1, g_copy[1].u_interp.u_lane1.select_c0};
  endfunction

  function automatic logic [16:0] lane_mu_of(input int k, input int lane);
    if (k == 0 && lane == 0) begin
      return {g_copy[0].u_interp.u_lane0.select_valid, g_copy[0].u_interp.u_lane0.select_mu_low,
              g_copy[0].u_interp.u_lane0.select_mu_high};
    end else if (k == 0) begin
      return {g_copy[0].u_interp.u_lane1.select_valid, g_copy[0].u_interp.u_lane1.select_mu_low,
              g_copy[0].u_interp.u_lane1.select_mu_high};
    end else if (lane == 0) begin
      return {g_copy[1].u_interp.u_lane0.select_valid, g_copy[1].u_interp.u_lane0.select_mu_low,
              g_copy[1].u_interp.u_lane0.select_mu_high};
    end
    return {g_copy[1].u_interp.u_lane1.select_valid, g_copy[1].u_interp.u_lane1.select_mu_low,
            g_copy[1].u_interp.u_lane1.select_mu_high};
  endfunction

  function automatic logic lane_valid_of(input int k, input int lane);
    return lane_mu_of(k, lane)[16];
  endfunction

  // streams of both copies
  int sample [2][2*(PAIRS+RANDOM_PAIRS)+4];
  logic [7:0] pair_tags [PAIRS+RANDOM_PAIRS];

  // W and v of every pair by the loop filter's rule, checked where the NCO uses them
  longint w_spec [PAIRS+RANDOM_PAIRS+8];
  longint v_spec [PAIRS+RANDOM_PAIRS+8];
  int     resume_checks = 0;

  function automatic logic discontinuity(int k);
    return pair_tags[k][TAG_START] || pair_tags[k][TAG_RESUME] || pair_tags[k][TAG_LOAD];
  endfunction

  task automatic filter_and_nco(input int nco_pair);
    int     j;
    logic   dropped;
    longint error;
    longint fd;
    longint sum;
    int     kp;
    int     ki;
    longint correction;
    j = nco_pair - 6;
    if (nco_pair >= 1 && nco_pair <= 6) begin
      w_spec[nco_pair] = w_spec[nco_pair - 1];
      v_spec[nco_pair] = 0;
    end
    if (j >= 0 && j + 7 < PAIRS + RANDOM_PAIRS) begin
      dropped = pair_tags[j][TAG_HOLD];
      for (int k = j + 1; k <= j + 7; k++) begin
        dropped = dropped || discontinuity(k);
      end
      kp = pair_tags[j][TAG_ACQ] ? int'(g_copy[0].u_loop.kp_acq) : int'(g_copy[0].u_loop.kp_trk);
      ki = pair_tags[j][TAG_ACQ] ? int'(g_copy[0].u_loop.ki_acq) : int'(g_copy[0].u_loop.ki_trk);
      error = dropped ? 0 : longint'($signed(g_copy[0].u_loop.e_sum));
      fd = dropped ? 0 : (longint'(g_copy[0].u_loop.long_count) - longint'(g_copy[0].u_loop.short_count))
                         <<< g_copy[0].u_loop.fd_shift;
      v_spec[j + 7] = error <<< kp;
      v_spec[j + 7] = v_spec[j + 7] < -32768 ? -32768 : (v_spec[j + 7] > 32767 ? 32767 : v_spec[j + 7]);
      sum = w_spec[j + 6] + (error <<< ki) + fd;
      w_spec[j + 7] = sum < 64'sh100_0000 ? 64'sh100_0000 : (sum > 64'shFFF_FFFF ? 64'shFFF_FFFF : sum);
    end
    if (nco_pair >= 0 && nco_pair < PAIRS + RANDOM_PAIRS) begin
      check("W at the NCO", int'(g_copy[0].u_loop.w_eff), int'(w_spec[nco_pair]));
      correction = (discontinuity(nco_pair) || pair_tags[nco_pair][TAG_HOLD]) ? 0 : v_spec[nco_pair];
      check("v at the NCO", int'($signed(g_copy[0].u_loop.u_nco.correction)), int'(correction));
      resume_checks += int'(pair_tags[nco_pair][TAG_RESUME]);
    end
  endtask

  // reference of the error detector, frequency detector and lock detector of copy A
  int  ted_last_yt = 0;
  int  ted_last_d = 0;
  int  ted_present = 0;
  int  fd_run = 1;
  int  fd_last_d = 0;
  int  fd_restart = 1;
  int  lock_pairs = 0;
  int  lock_events = 0;
  int  lock_flag = 0;
  int  lock_lost_want = 0;
  int  lock_sets = 0;
  int  lock_losses = 0;
  int  long_events = 0;
  int  short_events = 0;

  function automatic int saturate(int y);
    int scaled;
    scaled = y >>> 3;
    return scaled > 127 ? 127 : (scaled < -128 ? -128 : scaled);
  endfunction

  function automatic int signed_by(int yt, int d);
    return d != 0 ? yt : -yt;
  endfunction

  // symbols of the y registers, as the error detector registers them at the next edge
  task automatic expect_symbols(output int e_sum_want, output int yt_want [2], output int d_want [2]);
    int valid;
    int tags;
    int y [2];
    int last_yt;
    int last_d;
    int present;
    valid = int'(g_copy[0].u_loop.pair_valid_pipe[4]);
    tags = int'(y_tags[0]);
    y[0] = int'($signed(y0[0]));
    y[1] = int'($signed(y1[0]));
    e_sum_want = 0;
    present = ted_present;
    if (valid != 0 && (tags[TAG_START] || tags[TAG_RESUME] || tags[TAG_LOAD])) begin
      present = 0;
    end
    last_yt = ted_last_yt;
    last_d = ted_last_d;
    for (int lane = 0; lane < 2; lane++) begin
      yt_want[lane] = saturate(y[lane]);
      d_want[lane] = int'(y[lane] >= 0);
      if (y_valid[0][lane]) begin
        if (present != 0) begin
          e_sum_want += signed_by(yt_want[lane], last_d) - signed_by(last_yt, d_want[lane]);
        end
        last_yt = yt_want[lane];
        last_d = d_want[lane];
        present = 1;
      end
    end
    ted_last_yt = last_yt;
    ted_last_d = last_d;
    ted_present = present;
  endtask

  // events of the pair in the symbol registers, and the lock state after the next edge
  task automatic expect_events(output int long_want, output int short_want);
    int valid;
    int tags;
    int run_max;
    valid = int'(g_copy[0].u_loop.sym_pair_valid);
    tags = int'(sym_tags[0]);
    run_max = int'(g_copy[0].u_loop.run_max);
    long_want = 0;
    short_want = 0;
    if (valid != 0 && (tags[TAG_START] || tags[TAG_RESUME] || tags[TAG_LOAD])) begin
      fd_restart = 1;
    end
    if (valid != 0 && !tags[TAG_HOLD]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sym_valid[0][lane]) begin
          if (fd_restart != 0) begin
            fd_run = 1;
            fd_restart = 0;
          end else if (int'(sym_d[0][lane]) == fd_last_d) begin
            if (fd_run < 31) begin
              fd_run++;
              if (fd_run == run_max + 1) begin
                long_want++;
              end
            end
          end else begin
            if (fd_run < 3) begin
              short_want++;
            end
            fd_run = 1;
          end
          fd_last_d = int'(sym_d[0][lane]);
        end
      end
    end
    long_events += long_want;
    short_events += short_want;

    lock_lost_want = 0;
    if (valid != 0 && (tags[TAG_START] || tags[TAG_RESUME])) begin
      lock_pairs = 0;
      lock_events = 0;
      lock_flag = 0;
    end
    if (valid != 0 && !tags[TAG_HOLD]) begin
      lock_events += long_want + short_want;
      lock_pairs++;
      if (lock_pairs == 256) begin
        if (lock_events <= int'(g_copy[0].u_loop.lock_on)) begin
          lock_sets += int'(lock_flag == 0);
          lock_flag = 1;
        end else if (lock_events >= int'(g_copy[0].u_loop.lock_off)) begin
          lock_lost_want = lock_flag;
          lock_losses += lock_flag;
          lock_flag = 0;
        end
        lock_pairs = 0;
        lock_events = 0;
      end
    end
  endtask

  int coefficient_edge = -1;
  int y_edge = -1;
  int error_edge = -1;
  int v_edge = -1;
  int nco_edge = -1;
  int mu_edge = -1;

  initial begin
    int pair_on_bus;
    int total_pairs;
    int spike_at;

    rst_n         = 1'b0;
    rd_x0[0]      = '0;
    rd_x1[0]      = '0;
    rd_x0[1]      = '0;
    rd_x1[1]      = '0;
    rd_tags       = '0;
    rd_pair_valid = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    total_pairs   = PAIRS + RANDOM_PAIRS;
    for (int m = 0; m < 2 * total_pairs + 4; m++) begin
      sample[0][m] = 0;
      sample[1][m] = 0;
      if (m >= 2 * PAIRS) begin
        sample[0][m] = int'($signed(8'($urandom)));
      end
    end
    spike_at = 2 * SPIKE_PAIR + 1;
    void'($value$plusargs("spike_at=%d", spike_at));
    sample[1][spike_at] = SPIKE;
    for (int k = 0; k < total_pairs; k++) begin
      pair_tags[k] = 8'd0;
      pair_tags[k][TAG_ACQ] = 1'b1;
      pair_tags[k][TAG_DELIVER] = 1'b1;
      pair_tags[k][TAG_START] = (k == 0);
      if (k >= PAIRS) begin
        pair_tags[k][TAG_RESUME] = ($urandom_range(0, 999) == 0);
        pair_tags[k][TAG_HOLD] = (k % 1000 >= 500 && k % 1000 < 520);
        pair_tags[k][TAG_ACQ] = (k % 3000 < 1500);
      end
    end
    w_spec[0] = 4502 << 12;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // register defaults, then writes and read-only addresses
    read_defaults();

    // unlisted addresses read 0 and ignore writes
    for (int address = 'h0C; address <= 'hFF; address++) begin
      read_register(8'(address), 0);
    end
    for (int address = 'h0C; address <= 'hFF; address++) begin
      write_register(8'(address), 16'hFFFF);
    end
    for (int address = 'h0C; address <= 'hFF; address++) begin
      read_register(8'(address), 0);
    end
    read_defaults();

    write_register(8'h05, 16'hFFFF);
    read_register(8'h05, 31);
    write_register(8'h0A, 16'h0001);
    read_register(8'h0A, 0);
    write_register(8'h0B, 16'h1234);
    read_register(8'h0B, 32'h1234);
    write_register(8'h0B, 16'h0000);
    write_register(8'h05, 16'd14);
    write_register(8'h00, 16'd12);
    write_register(8'h02, 16'd12);
    read_register(8'h00, 12);
    edge_count = 0;

    forever begin
      int e_sum_want;
      int yt_want [2];
      int d_want [2];
      int long_want;
      int short_want;
      int lock_want;
      int lost_want;

      // expectations for the registers of the next edge
      expect_symbols(e_sum_want, yt_want, d_want);
      expect_events(long_want, short_want);
      filter_and_nco(edge_count + 1 - FIRST_EDGE);
      check("long events", int'(g_copy[0].u_loop.long_count), long_want);
      check("short events", int'(g_copy[0].u_loop.short_count), short_want);
      lock_want = lock_flag;
      lost_want = lock_lost_want;

      @(posedge clk);
      #1;
      edge_count++;

      check("e_sum", int'($signed(g_copy[0].u_loop.e_sum)), e_sum_want);
      for (int lane = 0; lane < 2; lane++) begin
        if (sym_valid[0][lane]) begin
          check("y_t", int'($signed(lane == 0 ? sym_yt0[0] : sym_yt1[0])), yt_want[lane]);
          check("d", int'(sym_d[0][lane]), d_want[lane]);
        end
      end
      check("lock", int'(loop_lock[0]), lock_want);
      check("lock lost", int'(loop_lock_lost[0]), lost_want);

      // Both copies run one zero stream and copy B gets a single full-scale sample.
      // The delay counts from the first edge at which a lane of B registers other
      // coefficients to the first edge at which a lane registers another mu.
      for (int lane = 0; lane < 2; lane++) begin
        if (coefficient_edge < 0 && lane_valid_of(0, lane) && lane_valid_of(1, lane)
            && lane_select(0, lane) != lane_select(1, lane)) begin
          coefficient_edge = edge_count;
        end
        if (mu_edge < 0 && lane_mu_of(0, lane) != lane_mu_of(1, lane)) begin
          mu_edge = edge_count;
        end
      end
      if (y_edge < 0 && (y0[0] != y0[1] || y1[0] != y1[1])) begin
        y_edge = edge_count;
      end
      if (error_edge < 0 && g_copy[0].u_loop.e_sum != g_copy[1].u_loop.e_sum) begin
        error_edge = edge_count;
      end
      if (v_edge < 0 && g_copy[0].u_loop.v != g_copy[1].u_loop.v) begin
        v_edge = edge_count;
      end
      if (nco_edge < 0 && (lane0_mu[0] != lane0_mu[1] || lane1_mu[0] != lane1_mu[1])) begin
        nco_edge = edge_count;
      end

      // the first step of the NCO always equals max(W16 + v, 1.0)
      for (int k = 0; k < 2; k++) begin
        int w16_v;
        if (k == 0) begin
          w16_v = int'(g_copy[0].u_loop.w[27:8]) + int'($signed(g_copy[0].u_loop.v));
          check("first step", int'(g_copy[0].u_loop.step), w16_v < 65536 ? 65536 : w16_v);
        end else begin
          w16_v = int'(g_copy[1].u_loop.w[27:8]) + int'($signed(g_copy[1].u_loop.v));
          check("first step", int'(g_copy[1].u_loop.step), w16_v < 65536 ? 65536 : w16_v);
        end
      end

      // copy A turns to random samples with the largest gains, to reach the W limits
      reg_we = 1'b0;
      if (edge_count == FIRST_EDGE + PAIRS - 4 || edge_count == FIRST_EDGE + PAIRS - 3) begin
        reg_we    = 1'b1;
        reg_addr  = (edge_count == FIRST_EDGE + PAIRS - 4) ? 8'h00 : 8'h01;
        reg_wdata = 16'd15;
      end
      if (edge_count == FIRST_EDGE + PAIRS - 5) begin
        reg_we    = 1'b1;
        reg_addr  = 8'h05;
        reg_wdata = 16'd3;
      end
      if (edge_count == FIRST_EDGE + PAIRS - 2 || edge_count == FIRST_EDGE + PAIRS - 1) begin
        reg_we    = 1'b1;
        reg_addr  = (edge_count == FIRST_EDGE + PAIRS - 2) ? 8'h08 : 8'h09;
        reg_wdata = (edge_count == FIRST_EDGE + PAIRS - 2) ? LOCK_ON_TEST : LOCK_OFF_TEST;
      end

      // read bus as the sample ring drives it, pair k before edge N(k)-1
      pair_on_bus = edge_count + 2 - FIRST_EDGE;
      if (pair_on_bus >= 0 && pair_on_bus < total_pairs) begin
        for (int k = 0; k < 2; k++) begin
          rd_x0[k] = 8'(sample[k][2 * pair_on_bus]);
          rd_x1[k] = 8'(sample[k][2 * pair_on_bus + 1]);
        end
        rd_tags = pair_tags[pair_on_bus];
        rd_pair_valid = 1'b1;
      end else begin
        rd_pair_valid = 1'b0;
      end
      if (pair_on_bus >= total_pairs + 12) begin
        break;
      end
    end

    $display("coefficients differ at edge %0d, y at %0d, error at %0d, v at %0d, NCO mu at %0d, lane mu at %0d",
             coefficient_edge, y_edge, error_edge, v_edge, nco_edge, mu_edge);
    if (coefficient_edge < 0 || mu_edge < 0 || error_edge != coefficient_edge + 4) begin
      failed++;
      $display("FAIL the injected error did not reach the loop from its own symbol");
    end else begin
      $display("FIGURE loop_delay_cycles %0d", mu_edge - coefficient_edge);
      check("loop delay", mu_edge - coefficient_edge, 7);
    end
    $display("copy A: %0d long and %0d short events, lock set %0d times and lost %0d times, %0d resume pairs",
             long_events, short_events, lock_sets, lock_losses, resume_checks);
    if (long_events == 0 || short_events == 0 || lock_sets == 0 || lock_losses == 0 || resume_checks == 0) begin
      failed++;
      $display("FAIL the random stream missed a detector case");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "loop delay bench failed");
    end
    $finish;
  end

endmodule
