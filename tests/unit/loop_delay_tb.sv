// Loop delay, detectors, frame check and station 2 registers of the interpolator and timing loop

module loop_delay_tb;

  localparam int FIRST_EDGE   = 40;
  localparam int PAIRS        = 400;
  localparam int SPIKE_PAIR   = 120;
  localparam int SPIKE        = 127;
  localparam int RANDOM_PAIRS = 20000;
  localparam int FRAME_FIRST  = PAIRS + RANDOM_PAIRS;
  localparam int MAX_PAIRS    = FRAME_FIRST + 38000;
  localparam int FILLER_PAIRS = 40;
  localparam int LEVEL        = 64;
  localparam logic [15:0] LOCK_ON_TEST  = 16'd40;
  localparam logic [15:0] LOCK_OFF_TEST = 16'd60;
  localparam logic [15:0] W_INIT_SWEEP [18] = '{16'd6143, 16'd6144, 16'd8191, 16'd8192, 16'd12287, 16'd12288,
                                               16'd16383, 16'd16384, 16'd24575, 16'd24576, 16'd32767, 16'd32768,
                                               16'd49151, 16'd49152, 16'd65535, 16'd0, 16'd4095, 16'd4502};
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

  // station 2 settings as the bench wrote them
  logic [3:0] gain_written [4] = '{4'd5, 4'd4, 4'd5, 4'd2};
  logic [3:0] gain_used [4]    = '{4'd5, 4'd4, 4'd5, 4'd2};
  int         w_init_now    = 4502;
  int         octave_now    = 0;
  int         octaves_seen  = 0;
  logic       start_pending = 1'b0;
  int         frame_len_now = 1488;
  int         sync_runs_now = 1;
  int         frame_len_fd  = 1488;
  int         sync_runs_fd  = 1;

  // octave of W_init, rounded
  function automatic int octave_of(input int w_init);
    return int'(w_init >= 6144) + int'(w_init >= 12288) + int'(w_init >= 24576) + int'(w_init >= 49152);
  endfunction

  function automatic logic [3:0] raised_gain(input logic [3:0] written, input int octave);
    int gain;
    gain = int'(written) + octave;
    return gain > 15 ? 4'd15 : 4'(gain);
  endfunction

  // One edge with the settings it changes. The frequency detector's result after
  // the edge was formed with frame_len and sync_runs as they stood before it.
  task automatic clock_edge();
    logic        write;
    logic [7:0]  address;
    logic [15:0] value;
    logic [3:0]  next_gain [4];
    int          next_octave;
    write   = reg_we;
    address = reg_addr;
    value   = reg_wdata;
    for (int k = 0; k < 4; k++) begin
      next_gain[k] = raised_gain(gain_written[k], octave_now);
    end
    next_octave = start_pending ? octave_of(w_init_now) : octave_now;
    @(posedge clk);
    #1;
    frame_len_fd = frame_len_now;
    sync_runs_fd = sync_runs_now;
    gain_used = next_gain;
    octave_now = next_octave;
    octaves_seen |= start_pending ? 1 << next_octave : 0;
    start_pending = 1'b0;
    if (write && address <= 8'h03) begin
      gain_written[address[1:0]] = value[3:0];
    end else if (write && address == 8'h06) begin
      w_init_now = int'(value);
    end else if (write && address == 8'h0D) begin
      frame_len_now = int'(value[10:0]);
    end else if (write && address == 8'h0E) begin
      sync_runs_now = int'(value[1:0]);
    end
  endtask

  task automatic check_gains();
    check("kp_acq in force", int'(g_copy[0].u_loop.kp_acq), int'(gain_used[0]));
    check("ki_acq in force", int'(g_copy[0].u_loop.ki_acq), int'(gain_used[1]));
    check("kp_trk in force", int'(g_copy[0].u_loop.kp_trk), int'(gain_used[2]));
    check("ki_trk in force", int'(g_copy[0].u_loop.ki_trk), int'(gain_used[3]));
  endtask

  // one register write to both copies, taken at the next edge
  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    clock_edge();
    check_gains();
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
    read_register(8'h0D, 1488);
    read_register(8'h0E, 1);
  endtask

  function automatic logic unlisted(input int address);
    return address == 'h0C || address > 'h0E;
  endfunction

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
  int sample [2][2*MAX_PAIRS+4];
  logic [7:0] pair_tags [MAX_PAIRS];
  int total_pairs = 0;

  // register writes by the pair on the read bus
  typedef struct {
    int          pair;
    logic [7:0]  address;
    logic [15:0] value;
  } write_t;

  write_t writes [$];
  write_t pending [$];
  int     write_index = 0;

  // W and v of every pair by the loop filter's rule, checked where the NCO uses them
  longint w_spec [MAX_PAIRS+8];
  longint v_spec [MAX_PAIRS+8];
  longint frame_term [MAX_PAIRS];
  int     resume_checks = 0;
  int     frame_terms_kept = 0;
  int     frame_terms_dropped = 0;

  function automatic logic discontinuity(int k);
    return pair_tags[k][TAG_START] || pair_tags[k][TAG_RESUME] || pair_tags[k][TAG_LOAD];
  endfunction

  function automatic int bit_length(int value);
    int bits;
    bits = 0;
    while ((value >> bits) != 0) begin
      bits++;
    end
    return bits;
  endfunction

  task automatic filter_and_nco(input int nco_pair, input logic frame_move, input int move_error);
    int     j;
    logic   dropped;
    longint error;
    longint fd;
    longint sum;
    int     kp;
    int     ki;
    longint correction;
    j = nco_pair - 6;

    // The replay estimate is the NCO bench's subject, so a load pair takes it from the estimator.
    if (nco_pair >= 0 && nco_pair < total_pairs && pair_tags[nco_pair][TAG_START]) begin
      w_spec[nco_pair] = (w_init_now < 4096 ? 64'sd4096 : longint'(w_init_now)) << 12;
      start_pending = 1'b1;
    end else if (nco_pair > 0 && nco_pair < total_pairs && pair_tags[nco_pair][TAG_LOAD]) begin
      w_spec[nco_pair] = g_copy[0].u_loop.estimate_missing ? (w_spec[nco_pair - 1] >> 8) << 8
                                                          : longint'(g_copy[0].u_loop.w_est) << 8;
    end
    if (nco_pair >= 1 && nco_pair <= 6) begin
      w_spec[nco_pair] = w_spec[nco_pair - 1];
      v_spec[nco_pair] = 0;
    end

    if (j >= 0 && j < total_pairs) begin
      frame_term[j] = frame_move ? longint'(move_error) <<< (24 + octave_now - bit_length(frame_len_now)) : 0;
    end
    if (j >= 0 && j + 7 < total_pairs) begin
      dropped = pair_tags[j][TAG_HOLD];
      for (int k = j + 1; k <= j + 7; k++) begin
        dropped = dropped || discontinuity(k);
      end
      kp = pair_tags[j][TAG_ACQ] ? int'(gain_used[0]) : int'(gain_used[2]);
      ki = pair_tags[j][TAG_ACQ] ? int'(gain_used[1]) : int'(gain_used[3]);
      error = dropped ? 0 : longint'($signed(g_copy[0].u_loop.e_sum));
      fd = dropped ? 0 : (longint'(g_copy[0].u_loop.long_count) - longint'(g_copy[0].u_loop.short_count))
                         <<< g_copy[0].u_loop.fd_shift;

      // the frame of the pair before
      if (j > 0 && frame_term[j - 1] != 0) begin
        if (dropped) begin
          frame_terms_dropped++;
        end else begin
          fd += frame_term[j - 1];
          frame_terms_kept++;
        end
      end

      v_spec[j + 7] = error <<< kp;
      v_spec[j + 7] = v_spec[j + 7] < -32768 ? -32768 : (v_spec[j + 7] > 32767 ? 32767 : v_spec[j + 7]);
      sum = w_spec[j + 6] + (error <<< ki) + fd;
      w_spec[j + 7] = sum < 64'sh100_0000 ? 64'sh100_0000 : (sum > 64'shFFF_FFFF ? 64'shFFF_FFFF : sum);
    end
    if (nco_pair >= 0 && nco_pair < total_pairs) begin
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
  int  lock_state = 0;
  int  lock_lost_want = 0;
  int  lock_sets = 0;
  int  lock_losses = 0;
  int  long_events = 0;
  int  short_events = 0;

  // frame check
  int  marks = 0;
  int  frame_symbols = 0;
  int  long_runs = 0;
  int  trusted = 0;
  int  opened_early = 0;
  int  opened_longer = 0;
  int  open_length = 0;
  int  last_error = 0;
  int  early = 0;
  int  early_error = 0;
  int  early_count = 0;
  int  early_end = 0;
  int  early_length = 0;
  int  frame_flag = 0;
  int  frames_exact = 0;
  int  frames_off = 0;
  int  frames_two_runs = 0;
  int  marks_unframed = 0;
  int  frames_skipped = 0;
  int  marks_late = 0;
  int  marks_reopening = 0;
  int  marks_passed_over = 0;
  int  held_marks = 0;
  int  held_at_mirror = 0;
  int  held_tied = 0;
  int  held_replaced = 0;
  int  held_beaten = 0;
  int  held_dropped = 0;
  int  held_dropped_by_longer = 0;
  int  held_other_length = 0;
  int  held_beaten_off_length = 0;
  int  marks_saturated = 0;
  int  marks_shorter_in_window = 0;
  int  marks_longer_in_window = 0;
  int  marks_shorter_untrusted = 0;
  int  marks_reopening_longer = 0;
  int  frames_by_shorter = 0;
  int  frames_by_longer = 0;
  int  flag_set_by_two = 0;
  int  flag_withheld_by_one = 0;
  int  flag_cleared_by_two = 0;
  int  flag_cleared_by_loss = 0;
  int  moves_by_own = 0;
  int  moves_by_previous = 0;
  int  against_zero = 0;
  int  against_way = 0;
  int  lone_moves = 0;
  int  lone_kept = 0;
  int  lone_after_early = 0;
  int  lone_after_longer = 0;
  int  lock_withheld = 0;
  int  lock_cleared_by_frame = 0;
  int  lock_sets_unframed = 0;
  int  last_pair_frames = 0;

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

  // A frame counts with the one before it when the mark that opened it is trusted, and
  // alone otherwise, where an untrusted mark before the window keeps it from W. The count
  // that the ending mark opens keeps its length.
  task automatic end_frame(input int error, input int length, output logic move, output int move_error);
    int size;
    int last_size;
    size = error < 0 ? -error : error;
    last_size = last_error < 0 ? -last_error : last_error;
    move = 1'b0;
    move_error = 0;
    frames_exact += int'(error == 0);
    frames_off += int'(error != 0);
    frames_two_runs += int'(sync_runs_fd >= 2);
    frames_by_shorter += int'(length == open_length - 1);
    frames_by_longer += int'(length == open_length + 1);
    if (trusted != 0 && (error == 0) == (last_error == 0) && (error < 0) == (last_error < 0)) begin
      move = 1'b1;
      move_error = size <= last_size ? error : last_error;
      flag_set_by_two += int'(error == 0 && frame_flag == 0);
      flag_cleared_by_two += int'(error != 0 && frame_flag != 0);
      moves_by_own += int'(size < last_size);
      moves_by_previous += int'(last_size < size);
      frame_flag = int'(error == 0);
    end else if (trusted != 0) begin
      against_zero += int'(error == 0 || last_error == 0);
      against_way += int'(error != 0 && last_error != 0);
    end else if (frame_flag == 0 && opened_early == 0) begin
      move = 1'b1;
      move_error = error;
      lone_moves++;
      lone_after_longer += opened_longer;
      flag_withheld_by_one += int'(error == 0);
    end else begin
      lone_kept += int'(frame_flag != 0);
      lone_after_early += int'(frame_flag == 0);
    end
    trusted = 1;
    last_error = error;
    open_length = length;
  endtask

  // events and frame of the pair in the symbol registers, and the lock state after the next edge
  task automatic expect_events(output int long_want, output int short_want, output logic frame_taken,
                               output logic frame_move, output int move_error);
    int valid;
    int tags;
    int run_max;
    int d;
    int sync_length;
    int limit;
    int error;
    int length;
    logic mark;
    logic in_window;
    logic framed;
    int was_locked;
    valid = int'(g_copy[0].u_loop.sym_pair_valid);
    tags = int'(sym_tags[0]);
    run_max = int'(g_copy[0].u_loop.run_max);
    sync_length = run_max - 1 > 2 ? run_max - 1 : 2;
    limit = frame_len_fd >> 3;
    long_want = 0;
    short_want = 0;
    frame_taken = 1'b0;
    frame_move = 1'b0;
    move_error = 0;
    if (valid != 0 && (tags[TAG_START] || tags[TAG_RESUME] || tags[TAG_LOAD])) begin
      fd_restart = 1;
    end
    if (valid != 0 && tags[TAG_START]) begin
      frame_flag = 0;
    end
    if (valid != 0 && !tags[TAG_HOLD]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sym_valid[0][lane]) begin
          d = int'(sym_d[0][lane]);
          if (fd_restart != 0) begin
            fd_run = 1;
            fd_restart = 0;
            marks = 0;
            long_runs = 0;
            held_dropped += early;
            early = 0;
            trusted = 0;
            opened_early = 0;
            opened_longer = 0;
          end else begin

            // A mark ends every long run that completes a sync, so long runs in a row beyond
            // sync_runs give a mark each.
            mark = 1'b0;
            if (d != fd_last_d) begin
              long_runs = fd_run >= sync_length ? long_runs + 1 : 0;
              mark = long_runs >= (sync_runs_fd == 0 ? 1 : sync_runs_fd);
            end

            // A held early mark ends its frame where a later mark would be as far off, and
            // the next count runs from it.
            if (early != 0 && frame_symbols == early_end) begin
              held_other_length += int'(early_length != open_length);
              end_frame(early_error, early_length, frame_move, move_error);
              frame_taken = frame_len_fd != 0;
              early = 0;
              held_at_mirror++;
              held_tied += int'(mark);
              frame_symbols -= early_count;
            end

            // The frame from the first mark after a restart to the second is not taken. A
            // mark's length is the run it ends, as the run counter holds it.
            if (mark) begin
              error = frame_symbols - frame_len_fd;
              in_window = error <= limit && -error <= limit;
              length = fd_run;
              marks_saturated += int'(length == 31);
              if (marks < 2) begin
                marks_unframed += int'(marks == 0);
                frames_skipped += int'(marks == 1);
                opened_early = int'(marks == 1 && error < -limit);
                opened_longer = 0;
                open_length = length;
                marks++;
                frame_symbols = 0;
              end else if (in_window && length < open_length - 1) begin
                marks_shorter_in_window++;
              end else if (in_window && length >= open_length + 2) begin
                // the count was opened by no sync
                marks_longer_in_window++;
                held_dropped_by_longer += early;
                early = 0;
                opened_early = 0;
                opened_longer = 1;
                trusted = 0;
                open_length = length;
                frame_symbols = 0;
              end else if (in_window && error < 0) begin
                held_marks++;
                held_replaced += early;
                early = 1;
                early_error = error;
                early_count = frame_symbols;
                early_end = frame_symbols - 2 * error;
                early_length = length;
              end else if (in_window) begin
                held_beaten += early;
                held_beaten_off_length += int'(early != 0 && (length < early_length - 1 || length >= early_length + 2));
                early = 0;
                end_frame(error, length, frame_move, move_error);
                frame_taken = frame_len_fd != 0;
                frame_symbols = 0;
              end else if (error > limit || (trusted == 0 && length >= open_length)) begin
                marks_late += int'(error > limit && frame_len_fd != 0);
                marks_reopening += int'(error < -limit);
                marks_reopening_longer += int'(error < -limit && length > open_length);
                opened_early = int'(error < -limit);
                opened_longer = 0;
                trusted = 0;
                open_length = length;
                frame_symbols = 0;
              end else if (trusted == 0) begin
                marks_shorter_untrusted++;
              end else begin
                marks_passed_over++;
              end
            end
            frame_symbols += int'(frame_symbols < 4095);

            // runs
            if (d == fd_last_d) begin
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
          end
          fd_last_d = d;
        end
      end
    end
    frame_move = frame_move && frame_taken;
    long_events += long_want;
    short_events += short_want;

    // lock window
    lock_lost_want = 0;
    if (valid != 0 && (tags[TAG_START] || tags[TAG_RESUME])) begin
      lock_pairs = 0;
      lock_events = 0;
      lock_state = 0;
    end
    if (valid != 0 && !tags[TAG_HOLD]) begin
      lock_events += long_want + short_want;
      lock_pairs++;
      if (lock_pairs == 256) begin
        framed = frame_flag != 0 || frame_len_now == 0;
        was_locked = lock_state;
        if (lock_events <= int'(g_copy[0].u_loop.lock_on) && framed) begin
          lock_state = 1;
        end else if (lock_events >= int'(g_copy[0].u_loop.lock_off) || !framed) begin
          lock_state = 0;
        end
        lock_sets += int'(was_locked == 0 && lock_state != 0);
        lock_lost_want = int'(was_locked != 0 && lock_state == 0);
        flag_cleared_by_loss += int'(lock_lost_want != 0 && frame_flag != 0);
        lock_losses += lock_lost_want;
        lock_withheld += int'(!framed && lock_events <= int'(g_copy[0].u_loop.lock_on));
        lock_cleared_by_frame += int'(!framed && was_locked != 0
                                      && lock_events < int'(g_copy[0].u_loop.lock_off));
        lock_sets_unframed += int'(frame_len_now == 0 && frame_flag == 0 && lock_state != 0);
        last_pair_frames += int'(frame_taken && frame_len_now != 0);
        if (lock_lost_want != 0) begin
          frame_flag = 0;
        end
        lock_pairs = 0;
        lock_events = 0;
      end
    end
  endtask

  // Frame stimulus of copy A. A segment runs at W = W_init of 1.0 or 2.0, where every
  // symbol falls on a sample and the error detector sees no error, so syncs land on
  // the symbols they were written for until a frame term moves W. At 1.0 a short frame
  // leaves W at its floor, so frames that move W up are put at the end of a segment.
  int gen_sample = 2 * FRAME_FIRST;
  int gen_sign = 1;
  int gen_spacing = 1;
  int gen_sync [$];
  int gen_mark = 0;

  task automatic put_samples(input int count, input int sign);
    if (gen_sample + count > 2 * MAX_PAIRS) begin
      $fatal(1, "frame stimulus longer than %0d pairs", MAX_PAIRS - FRAME_FIRST);
    end
    for (int m = 0; m < count; m++) begin
      sample[0][gen_sample] = sign * LEVEL;
      gen_sample++;
    end
  endtask

  task automatic run(input int symbols);
    gen_sign = -gen_sign;
    put_samples(symbols * gen_spacing, gen_sign);
  endtask

  // runs of 3 to 9 symbols
  task automatic data(input int symbols);
    int length;
    if (symbols < 3) begin
      $fatal(1, "data of %0d symbols", symbols);
    end
    while (symbols > 0) begin
      length = symbols <= 9 ? symbols : $urandom_range(3, symbols - 3 < 9 ? symbols - 3 : 9);
      run(length);
      symbols -= length;
    end
  endtask

  function automatic int sync_length();
    int total;
    total = 0;
    foreach (gen_sync[k]) begin
      total += gen_sync[k];
    end
    return total;
  endfunction

  task automatic sync();
    foreach (gen_sync[k]) begin
      run(gen_sync[k]);
    end
    gen_mark = gen_sample;
  endtask

  // the next mark, the given number of symbols after the last one
  task automatic frame(input int symbols);
    data(symbols - sync_length());
    sync();
  endtask

  // the same, with the mark at the end of one run of the given length
  task automatic sized_frame(input int symbols, input int length);
    gen_sync = '{length};
    frame(symbols);
  endtask

  function automatic int gen_pair();
    if (gen_sample % 2 != 0) begin
      $fatal(1, "frame stimulus off the pair grid at sample %0d", gen_sample);
    end
    return gen_sample / 2;
  endfunction

  // held pairs inside the current run
  task automatic held(input int pairs);
    for (int k = 0; k < pairs; k++) begin
      pair_tags[gen_pair()][TAG_HOLD] = 1'b1;
      put_samples(2, gen_sign);
    end
  endtask

  // a sync whose mark opens the given pair, at one symbol per sample
  task automatic mark_at(input int pair);
    data(2 * pair - gen_sample - sync_length());
    sync();
  endtask

  // last pair of the lock window that ends at or after the given pair, with no holds ahead
  function automatic int window_end(input int pair);
    int first;
    int count;
    int k;
    first = pair;
    while (!pair_tags[first][TAG_START] && !pair_tags[first][TAG_RESUME]) begin
      first--;
    end
    count = 0;
    k = first;
    forever begin
      if (!pair_tags[k][TAG_HOLD]) begin
        count++;
        if (count % 256 == 0 && k >= pair) begin
          return k;
        end
      end
      k++;
    end
  endfunction

  task automatic configure(input logic [7:0] address, input logic [15:0] value);
    pending.push_back('{0, address, value});
  endtask

  // quiet runs of eight samples while the settings are written, then a start pair
  task automatic open_segment(input int spacing);
    int first;
    first = gen_pair();
    for (int k = 0; k < FILLER_PAIRS / 4; k++) begin
      gen_sign = -gen_sign;
      put_samples(8, gen_sign);
    end
    foreach (pending[k]) begin
      writes.push_back('{first + 10 + k, pending[k].address, pending[k].value});
    end
    pending.delete();
    gen_spacing = spacing;
    pair_tags[gen_pair()][TAG_START] = 1'b1;
  endtask

  task automatic close_segment();
    data(gen_sample % 2 != 0 ? 61 : 60);
  endtask

  // a write that lands while the given pair is in the loop
  task automatic write_here(input logic [7:0] address, input logic [15:0] value);
    writes.push_back('{gen_sample / 2, address, value});
  endtask

  // a frame of 200 with a run of 1 repeated to give the short-run events
  task automatic burst_frame(input int events);
    data(50);
    for (int k = 0; k < events; k++) begin
      run(1);
    end
    data(200 - sync_length() - 50 - events);
    sync();
  endtask

  // Marks of several lengths at frame_len 200, in a segment whose first mark comes the given
  // number of symbols late. Syncs read 15 or 16 here, as at W 10% low, and false marks 13 or 14.
  task automatic length_frames(input int offset);
    open_segment(1);
    data(40 + offset);

    // The first two marks after the start give their length to the count they open, so a 14
    // in the window is passed over and a 16 ends the frame.
    gen_sync = '{16};
    sync();
    frame(200);
    sized_frame(180, 14);
    sized_frame(20, 16);
    sized_frame(200, 16);

    // An untrusted count opened by a late 13 gives way to a 15 before the window, and the
    // count of the 15 passes over a 13 before the window.
    sized_frame(230, 13);
    sized_frame(100, 15);
    sized_frame(100, 13);
    sized_frame(100, 15);
    sized_frame(200, 15);

    // Against a 15, a 13 in the window is passed over and a 14 held 1 early ends the frame at
    // its mirror image. A 15, one longer than the 14, then ends the next frame 1 long.
    sized_frame(182, 13);
    sized_frame(17, 14);
    sized_frame(201, 15);
    sized_frame(200, 15);
    sized_frame(200, 15);

    // 13s 8 either side of frame_len neither wait nor end the frame, and a late 15 opens the count
    sized_frame(192, 13);
    sized_frame(16, 13);
    sized_frame(22, 15);
    sized_frame(200, 15);
    sized_frame(200, 15);

    // runs of 40 and 35 read as 31, against which a 29 is passed over
    sized_frame(200, 40);
    sized_frame(200, 35);
    sized_frame(200, 29);
    sized_frame(30, 15);
    sized_frame(200, 15);
    sized_frame(200, 15);

    // Two short frames clear the flag. After an early untrusted 14 and a 14 held 10 early, a 16
    // 9 late opens the count untrusted and not early and drops the held mark, so the frame after
    // it moves W alone.
    sized_frame(198, 14);
    sized_frame(197, 14);
    sized_frame(230, 14);
    sized_frame(100, 14);
    sized_frame(190, 14);
    sized_frame(19, 16);
    sized_frame(200, 16);
    sized_frame(200, 16);

    // A 15 held 5 early against a 16 ends its frame at the mirror image, and the count it opens
    // takes a 14 as one shorter.
    sized_frame(195, 15);
    sized_frame(200, 14);
    sized_frame(200, 14);

    // A held mark leaves the count its opening length. Against a 15, a 16 7 late ends the frame
    // over a 14 held 12 early, and a 14 7 late over a held 16.
    sized_frame(200, 15);
    sized_frame(188, 14);
    sized_frame(19, 16);
    sized_frame(200, 15);
    sized_frame(188, 16);
    sized_frame(19, 14);
    sized_frame(200, 14);
    close_segment();
  endtask

  task automatic build_frame_section();
    int resume_pair;
    int last_end;
    int first;

    // octave of W_init at each start pair
    configure(8'h00, 16'd5);
    configure(8'h01, 16'd4);
    configure(8'h02, 16'd5);
    configure(8'h03, 16'd2);
    configure(8'h05, 16'd14);
    configure(8'h08, 16'd2);
    configure(8'h09, 16'd12);
    configure(8'h0D, 16'd200);
    configure(8'h0E, 16'd1);
    gen_sync = '{14};
    foreach (W_INIT_SWEEP[k]) begin
      configure(8'h06, W_INIT_SWEEP[k]);
      open_segment(1);
      data(20);
    end

    // frame_len 200 at W = 1.0, where a frame short of it leaves W at its floor. The frame
    // that opens at the first mark is not taken, the next one alone leaves the flag clear,
    // and a second frame of 200 sets it.
    configure(8'h06, 16'd4096);
    open_segment(1);
    data(40);
    sync();
    frame(200);
    frame(200);
    frame(200);

    // frames that do not agree: 0 then 3 short, 3 long and 0
    frame(197);
    frame(203);
    frame(200);
    frame(200);

    // a false mark 20 early gives way to the sync, and one 20 after the sync is passed over
    frame(180);
    frame(20);
    frame(20);
    frame(180);

    // Syncs 7 and 5 early wait for their mirror image. A false mark on the mirror symbol
    // is as far off and loses to the sync, and one past it is passed over.
    frame(193);
    sync();
    frame(186);
    frame(195);
    frame(19);
    frame(181);
    frame(200);

    // a mark held 20 early, replaced by one 3 early
    frame(180);
    frame(17);
    frame(200);
    frame(200);

    // Two frames 4 and 2 short clear the flag and move W by -2, and a frame 3 short after
    // them moves it by -2 again.
    frame(196);
    frame(198);
    frame(197);
    frame(200);
    frame(200);

    // a late mark opens an untrusted count, and the frame after it leaves W with the flag set
    frame(226);
    frame(197);
    frame(200);
    frame(200);

    // a mark before the window is passed over after a trusted mark and opens the count after
    // an untrusted one
    frame(100);
    frame(100);
    frame(230);
    frame(100);
    frame(100);
    frame(200);
    frame(200);

    // With the flag clear, a frame after a late mark moves W alone, and one after an early
    // untrusted mark does not.
    frame(197);
    frame(198);
    frame(230);
    frame(197);
    frame(230);
    frame(100);
    frame(197);
    frame(200);
    frame(200);

    // the window's limit of 25 either way, and a mark 26 early passed over
    frame(225);
    frame(175);
    frame(174);
    frame(26);
    frame(200);

    // Two long frames move W up, so they close the segment before the syncs drift.
    frame(202);
    frame(204);
    close_segment();

    // A second mark 100 early opens a frame that leaves W, and held pairs inside a frame do
    // not count.
    open_segment(1);
    data(40);
    sync();
    frame(100);
    frame(200);
    frame(200);
    frame(200);
    data(60);
    held(20);
    data(200 - 60 - sync_length());
    sync();

    // A resume drops a mark held 5 early and keeps the flag, so the window that ends after
    // it without a frame is locked. The frame after the one not taken is alone and leaves W.
    frame(195);
    data(4 + gen_sample % 2);
    resume_pair = gen_pair();
    pair_tags[resume_pair][TAG_RESUME] = 1'b1;
    data(40);
    sync();
    data(2 * (resume_pair + 266) - gen_sample);
    sync();
    frame(197);
    frame(200);

    // the same after a load
    data(40 + gen_sample % 2);
    pair_tags[gen_pair()][TAG_LOAD] = 1'b1;
    data(40);
    sync();
    frame(200);
    frame(200);
    frame(200);

    // with the flag cleared, the second of two frames of 200 sets it in the last pair of a window
    frame(197);
    frame(198);
    last_end = window_end(gen_sample / 2 + 320);
    mark_at(last_end - 200);
    frame(200);
    frame(200);

    // A lock loss clears the flag. 20 short events end the lock, and the windows after that
    // stay unlocked until two frames of 200 set the flag again. 6 events keep a lock.
    frame(200);
    frame(200);
    frame(200);
    burst_frame(20);
    frame(200);
    mark_at(last_end + 1034);
    frame(200);
    frame(200);
    frame(200);
    burst_frame(6);
    frame(200);

    // a start drops a mark held 5 early, clears the flag and forgets the last frame
    frame(195);
    data(4 + gen_sample % 2);
    pair_tags[gen_pair()][TAG_START] = 1'b1;
    data(40);
    sync();
    data(600);
    frame(200);
    frame(200);
    frame(200);
    frame(200);
    close_segment();

    // W steps: a lone frame 3 long whose next pair is dropped by a resume, then one 5
    // long, after a write of W_init that must not reach the term before a start
    open_segment(1);
    data(40);
    sync();
    frame(200);
    frame(203);
    first = gen_sample / 2 + 3;
    run(2 * first - gen_sample);
    pair_tags[first][TAG_RESUME] = 1'b1;
    data(40);
    sync();
    frame(200);
    write_here(8'h06, 16'd36000);
    frame(205);
    frame(200);
    frame(200);
    frame(200);
    close_segment();

    // W = 2.0, one symbol a pair: a lone frame 4 short steps W down, with the octave 1
    configure(8'h06, 16'd8192);
    open_segment(2);
    data(40);
    sync();
    frame(200);
    frame(196);
    frame(200);
    frame(200);
    first = gen_pair();
    frame(200);
    frame(200);
    for (int k = first; k < gen_pair(); k++) begin
      pair_tags[k][TAG_ACQ] = 1'b0;
    end
    close_segment();

    // frames 3 and then 2 short at W = 2.0, where the smaller error moves W down
    open_segment(2);
    data(40);
    sync();
    frame(200);
    frame(200);
    frame(200);
    frame(197);
    frame(198);
    close_segment();

    // W = 8.0 and 12.0, where the frame term and the gains take the octaves 3 and 4
    configure(8'h06, 16'd32768);
    open_segment(8);
    data(40);
    sync();
    frame(200);
    frame(196);
    frame(200);
    close_segment();

    configure(8'h06, 16'd49152);
    open_segment(12);
    data(40);
    sync();
    frame(200);
    frame(196);
    close_segment();

    // CD frames, where two runs of 11 make a sync and the window is 73 either way. A lone
    // long run makes none. A third long run after a sync marks again and is passed over,
    // and a run of 10 before the next sync gives a mark 11 early that gives way to it.
    configure(8'h05, 16'd11);
    configure(8'h06, 16'd4096);
    configure(8'h0D, 16'd588);
    configure(8'h0E, 16'd2);
    gen_sync = '{11, 11};
    open_segment(1);
    data(40);
    sync();
    frame(588);
    data(100);
    run(11);
    data(588 - sync_length() - 100 - 11);
    sync();
    run(11);
    data(588 - sync_length() - 11);
    sync();
    data(588 - sync_length() - 10);
    run(10);
    sync();
    frame(661);
    frame(662);
    frame(514);
    frame(515);
    frame(588);
    close_segment();

    // sync_runs 0 acts as 1
    configure(8'h05, 16'd14);
    configure(8'h0D, 16'd200);
    configure(8'h0E, 16'd0);
    gen_sync = '{14};
    open_segment(1);
    data(40);
    sync();
    frame(200);
    frame(198);
    close_segment();

    // sync_runs 3, with two long runs inside a frame
    configure(8'h0E, 16'd3);
    gen_sync = '{14, 14, 14};
    open_segment(1);
    data(40);
    sync();
    frame(200);
    data(60);
    run(14);
    run(14);
    data(200 - sync_length() - 60 - 28);
    sync();
    frame(198);
    close_segment();

    // frame check off: syncs make no frames, and lock needs no flag
    configure(8'h0D, 16'd0);
    configure(8'h0E, 16'd1);
    gen_sync = '{14};
    open_segment(1);
    data(40);
    sync();
    for (int k = 0; k < 6; k++) begin
      frame(200);
    end
    close_segment();

    // frame_len 2047, where a sync 255 early waits until 255 past frame_len
    configure(8'h0D, 16'd2047);
    open_segment(1);
    data(40);
    sync();
    frame(2047);
    frame(1792);
    frame(2302);
    close_segment();

    // Mark lengths, twice, the second time with every mark on the other lane of its pair
    configure(8'h0D, 16'd200);
    length_frames(0);
    length_frames(1);

    // DVD frames at the reset length, with W_init below 1.0 taken as 1.0
    configure(8'h06, 16'd2048);
    configure(8'h0D, 16'd1488);
    open_segment(1);
    data(40);
    sync();
    frame(1488);
    frame(1490);
    close_segment();

    // random samples at W_init 8.79, which raises every gain by three and kp_trk to its cap
    configure(8'h02, 16'd13);
    configure(8'h06, 16'd36000);
    open_segment(1);
    first = gen_pair();
    if (gen_sample + 4800 > 2 * MAX_PAIRS) begin
      $fatal(1, "frame stimulus longer than %0d pairs", MAX_PAIRS - FRAME_FIRST);
    end
    for (int m = 0; m < 4800; m++) begin
      sample[0][gen_sample] = int'($signed(8'($urandom)));
      gen_sample++;
    end
    for (int k = first + 1200; k < gen_pair(); k++) begin
      pair_tags[k][TAG_ACQ] = 1'b0;
    end
  endtask

  int coefficient_edge = -1;
  int y_edge = -1;
  int error_edge = -1;
  int v_edge = -1;
  int nco_edge = -1;
  int mu_edge = -1;
  int term_want = 0;

  initial begin
    int pair_on_bus;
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
    for (int m = 0; m < 2 * MAX_PAIRS + 4; m++) begin
      sample[0][m] = 0;
      sample[1][m] = 0;
      if (m >= 2 * PAIRS && m < 2 * FRAME_FIRST) begin
        sample[0][m] = int'($signed(8'($urandom)));
      end
    end
    spike_at = 2 * SPIKE_PAIR + 1;
    void'($value$plusargs("spike_at=%d", spike_at));
    sample[1][spike_at] = SPIKE;
    for (int k = 0; k < MAX_PAIRS; k++) begin
      pair_tags[k] = 8'd0;
      pair_tags[k][TAG_ACQ] = 1'b1;
      pair_tags[k][TAG_DELIVER] = 1'b1;
      pair_tags[k][TAG_START] = (k == 0);
      if (k >= PAIRS && k < FRAME_FIRST) begin
        pair_tags[k][TAG_RESUME] = ($urandom_range(0, 999) == 0);
        pair_tags[k][TAG_HOLD] = (k % 1000 >= 500 && k % 1000 < 520);
        pair_tags[k][TAG_ACQ] = (k % 3000 < 1500);
      end
    end

    // Copy A turns to random samples with the largest gains, to reach the W limits.
    // Its runs of 2 make a sync at nearly every turn, so no frame would ever be
    // taken and lock never set. The frame check is therefore off for this stream.
    writes.push_back('{PAIRS - 4, 8'h0D, 16'd0});
    writes.push_back('{PAIRS - 3, 8'h05, 16'd3});
    writes.push_back('{PAIRS - 2, 8'h00, 16'd15});
    writes.push_back('{PAIRS - 1, 8'h01, 16'd15});
    writes.push_back('{PAIRS, 8'h08, LOCK_ON_TEST});
    writes.push_back('{PAIRS + 1, 8'h09, LOCK_OFF_TEST});
    build_frame_section();
    total_pairs = gen_sample / 2;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // register defaults, then writes and read-only addresses
    read_defaults();

    // unlisted addresses read 0 and ignore writes
    for (int address = 'h0C; address <= 'hFF; address++) begin
      if (unlisted(address)) begin
        read_register(8'(address), 0);
      end
    end
    for (int address = 'h0C; address <= 'hFF; address++) begin
      if (unlisted(address)) begin
        write_register(8'(address), 16'hFFFF);
      end
    end
    for (int address = 'h0C; address <= 'hFF; address++) begin
      if (unlisted(address)) begin
        read_register(8'(address), 0);
      end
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

    // frame settings keep their widths
    write_register(8'h0D, 16'hFFFF);
    read_register(8'h0D, 2047);
    write_register(8'h0D, 16'h1234);
    read_register(8'h0D, 'h234);
    write_register(8'h0E, 16'hFFFF);
    read_register(8'h0E, 3);
    write_register(8'h0E, 16'hFFFE);
    read_register(8'h0E, 2);
    write_register(8'h0D, 16'd1488);
    write_register(8'h0E, 16'd1);

    // gains read back as written, and W_init alone leaves them until a start pair
    write_register(8'h00, 16'd10);
    write_register(8'h01, 16'd0);
    write_register(8'h02, 16'd14);
    write_register(8'h03, 16'd13);
    foreach (W_INIT_SWEEP[k]) begin
      write_register(8'h06, W_INIT_SWEEP[k]);
      clock_edge();
      check_gains();
    end
    read_register(8'h00, 10);
    read_register(8'h01, 0);
    read_register(8'h02, 14);
    read_register(8'h03, 13);
    write_register(8'h06, 16'd4502);
    write_register(8'h01, 16'd4);
    write_register(8'h03, 16'd2);
    read_register(8'h06, 4502);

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
      logic frame_taken;
      logic frame_move;
      int move_error;
      int lock_want;
      int lost_want;
      int flag_want;

      // expectations for the registers of the next edge
      expect_symbols(e_sum_want, yt_want, d_want);
      expect_events(long_want, short_want, frame_taken, frame_move, move_error);
      filter_and_nco(edge_count + 1 - FIRST_EDGE, frame_move, move_error);
      check("long events", int'(g_copy[0].u_loop.long_count), long_want);
      check("short events", int'(g_copy[0].u_loop.short_count), short_want);
      check("frame taken", int'(g_copy[0].u_loop.frame_valid), int'(frame_taken));
      check("frame move", int'(g_copy[0].u_loop.u_filter.frame_valid), int'(frame_move));
      if (frame_move) begin
        check("frame error", int'($signed(g_copy[0].u_loop.u_filter.frame_error)), move_error);
      end

      // The loop filter keeps the term of the last valid pair, in units of 2^13.
      if (g_copy[0].u_loop.sym_pair_valid) begin
        term_want = frame_move ? int'((longint'(move_error) <<< (24 + octave_now - bit_length(frame_len_now))) >>> 13)
                               : 0;
      end
      lock_want = lock_state;
      lost_want = lock_lost_want;
      flag_want = frame_flag;

      clock_edge();
      edge_count++;
      check_gains();

      check("e_sum", int'($signed(g_copy[0].u_loop.e_sum)), e_sum_want);
      for (int lane = 0; lane < 2; lane++) begin
        if (sym_valid[0][lane]) begin
          check("y_t", int'($signed(lane == 0 ? sym_yt0[0] : sym_yt1[0])), yt_want[lane]);
          check("d", int'(sym_d[0][lane]), d_want[lane]);
        end
      end
      check("lock", int'(loop_lock[0]), lock_want);
      check("lock lost", int'(loop_lock_lost[0]), lost_want);
      check("frame flag", int'(g_copy[0].u_loop.u_lock.frame_good), flag_want);
      check("frame term", int'($signed(g_copy[0].u_loop.u_filter.frame_term)), term_want);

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

      // register writes for the next edge
      pair_on_bus = edge_count + 2 - FIRST_EDGE;
      reg_we = 1'b0;
      if (write_index < writes.size() && writes[write_index].pair == pair_on_bus) begin
        reg_we    = 1'b1;
        reg_addr  = writes[write_index].address;
        reg_wdata = writes[write_index].value;
        write_index++;
      end

      // read bus as the sample ring drives it, pair k before edge N(k)-1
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
    $display("copy A frames: %0d of dN = 0 and %0d off taken, %0d of two-run syncs, %0d marks opening a count and %0d first frames not taken after a restart",
             frames_exact, frames_off, frames_two_runs, marks_unframed, frames_skipped);
    $display("copy A marks: %0d late, %0d early opening a count, %0d early passed over; %0d held, %0d ended at the mirror (%0d with a mark there), %0d replaced by a nearer early mark and %0d by a later one, %0d dropped by a restart",
             marks_late, marks_reopening, marks_passed_over, held_marks, held_at_mirror, held_tied, held_replaced,
             held_beaten, held_dropped);
    $display("copy A mark lengths: %0d at 31, %0d shorter passed over and %0d longer opening a count in the window (%0d dropping a held mark), %0d untrusted shorter passed over and %0d longer opening a count before the window, %0d frames ended one shorter and %0d one longer, %0d held marks of another length ended at the mirror and %0d beaten by a mark more than one off their own, %0d lone frames moved W after a longer mark",
             marks_saturated, marks_shorter_in_window, marks_longer_in_window, held_dropped_by_longer,
             marks_shorter_untrusted, marks_reopening_longer, frames_by_shorter, frames_by_longer, held_other_length,
             held_beaten_off_length, lone_after_longer);
    $display("copy A frame flag: set %0d times by two frames of dN = 0 and withheld %0d times after a lone one, cleared %0d times by two off the same way and %0d times by a lock loss",
             flag_set_by_two, flag_withheld_by_one, flag_cleared_by_two, flag_cleared_by_loss);
    $display("copy A agreement: W moved %0d times by the frame's own smaller error and %0d times by the one before, %0d frames against a 0 and %0d the other way moved nothing, %0d lone frames moved W with the flag clear, %0d left it with the flag set and %0d after an early mark",
             moves_by_own, moves_by_previous, against_zero, against_way, lone_moves, lone_kept, lone_after_early);
    $display("copy A octaves taken at start pairs: %05b", octaves_seen[4:0]);
    $display("copy A frame terms: %0d moved W, %0d dropped with their pair; lock withheld %0d times by the flag, cleared %0d times, set %0d times with the check off and %0d times by a window's last pair",
             frame_terms_kept, frame_terms_dropped, lock_withheld, lock_cleared_by_frame, lock_sets_unframed,
             last_pair_frames);
    if (frames_exact == 0 || frames_off == 0 || frames_two_runs == 0 || marks_unframed == 0 || frames_skipped == 0
        || marks_late == 0 || marks_reopening == 0 || marks_passed_over == 0 || held_marks == 0
        || held_at_mirror == 0 || held_tied == 0 || held_replaced == 0 || held_beaten == 0 || held_dropped == 0
        || flag_set_by_two == 0 || flag_withheld_by_one == 0 || flag_cleared_by_two == 0 || flag_cleared_by_loss == 0
        || moves_by_own == 0 || moves_by_previous == 0 || against_zero == 0 || against_way == 0 || lone_moves == 0
        || lone_kept == 0 || lone_after_early == 0 || octaves_seen != 'b11111 || frame_terms_kept == 0
        || frame_terms_dropped == 0 || lock_withheld == 0 || lock_cleared_by_frame == 0 || lock_sets_unframed == 0 || last_pair_frames == 0
        || marks_saturated == 0 || marks_shorter_in_window == 0 || marks_longer_in_window == 0 || held_dropped_by_longer == 0
        || marks_shorter_untrusted == 0 || marks_reopening_longer == 0 || frames_by_shorter == 0 || frames_by_longer == 0
        || held_other_length == 0 || held_beaten_off_length == 0 || lone_after_longer == 0) begin
      failed++;
      $display("FAIL the frame streams missed a case");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "loop delay bench failed");
    end
    $finish;
  end

endmodule
