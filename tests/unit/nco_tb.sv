// Unit testbench of the NCO and the replay phase estimator

module nco_tb;

  localparam longint ONE      = 65536;
  localparam longint TWO      = 131072;
  localparam longint NEAR     = 655;
  localparam longint W_FLOOR  = 64'h100_0000;
  localparam longint W_CEILING = 64'hFFF_FFFF;
  localparam int     W_DVD    = 4502;
  localparam longint W_SLOW   = 147471729;
  localparam int     TAG_START   = 0;
  localparam int     TAG_RESUME  = 1;
  localparam int     TAG_LOAD    = 2;
  localparam int     TAG_HOLD    = 3;
  localparam int     TAG_DELIVER = 4;
  localparam int     TAG_ACQ     = 5;
  localparam int     TAG_MARK1   = 6;
  localparam int     TAG_MARK2   = 7;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        pair_valid;
  logic [7:0]  pair_tags;
  logic [15:0] v;
  logic [20:0] step;
  logic [27:0] w;
  logic [15:0] w_init;
  logic [19:0] w_est;
  logic [19:0] p_est;
  logic        estimate_missing;
  logic [27:0] w_eff;
  logic        pair_disc;
  logic [20:0] p;
  logic        lane0_valid;
  logic        lane0_base;
  logic [7:0]  lane0_mu;
  logic        lane1_valid;
  logic        lane1_base;
  logic [7:0]  lane1_mu;
  logic [7:0]  lane_tags;
  logic [3:0]  pass_len;

  always #5 clk = ~clk;

  nco u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .pair_valid       (pair_valid),
    .pair_tags        (pair_tags),
    .v                (v),
    .step             (step),
    .w                (w),
    .w_init           (w_init),
    .w_est            (w_est),
    .p_est            (p_est),
    .estimate_missing (estimate_missing),
    .w_eff            (w_eff),
    .pair_disc        (pair_disc),
    .p                (p),
    .lane0_valid      (lane0_valid),
    .lane0_base       (lane0_base),
    .lane0_mu         (lane0_mu),
    .lane1_valid      (lane1_valid),
    .lane1_base       (lane1_base),
    .lane1_mu         (lane1_mu),
    .lane_tags        (lane_tags)
  );

  phase_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .pair_valid       (pair_valid),
    .pair_tags        (pair_tags),
    .p                (p),
    .lane0_valid      (lane0_valid),
    .lane1_valid      (lane1_valid),
    .pass_len         (pass_len),
    .w_est            (w_est),
    .p_est            (p_est),
    .estimate_missing (estimate_missing)
  );

  // reference state in absolute positions, 2^-16 sample
  longint pair_index = 0;
  longint next_instant = 0;
  longint last_instant = -1;
  longint w_used_prev = 0;
  longint model_w_est = ONE;
  longint model_p_est = 0;
  logic   model_missing = 1'b0;
  longint pass1_instants = -1;
  longint mark1_instants = 0;
  longint mark1_p = 0;
  int     pairs_with_none = 0;
  int     loads = 0;
  int     negative_near_zero = 0;
  int     estimates_far = 0;

  // loop filter beside it, on its own random stimulus
  logic        filter_pair_valid;
  logic [7:0]  filter_tags;
  logic [10:0] filter_e_sum;
  logic [1:0]  filter_long;
  logic [1:0]  filter_short;
  logic        filter_disc;
  logic [27:0] filter_w_base;
  logic [3:0]  filter_kp_acq;
  logic [3:0]  filter_ki_acq;
  logic [3:0]  filter_kp_trk;
  logic [3:0]  filter_ki_trk;
  logic [3:0]  filter_fd_shift;
  logic [15:0] filter_v;
  logic [27:0] filter_w;
  logic [20:0] filter_step;
  logic        filter_done = 1'b0;

  loop_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .pair_valid  (filter_pair_valid),
    .pair_tags   (filter_tags),
    .e_sum       (filter_e_sum),
    .long_count  (filter_long),
    .short_count (filter_short),
    .nco_disc    (filter_disc),
    .w_base      (filter_w_base),
    .kp_acq      (filter_kp_acq),
    .ki_acq      (filter_ki_acq),
    .kp_trk      (filter_kp_trk),
    .ki_trk      (filter_ki_trk),
    .fd_shift    (filter_fd_shift),
    .v           (filter_v),
    .w           (filter_w),
    .step        (filter_step)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(string what, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s at pair %0d: got %0d, expected %0d", what, pair_index, got, want);
      end
    end
  endtask

  function automatic longint floor_mod(longint a, longint b);
    longint r;
    r = a % b;
    if (r < 0) begin
      r = r + b;
    end
    return r;
  endfunction

  // one pair through the NCO rule, checked against the registers after its edge
  task automatic run_pair(input logic [7:0] tags, input longint v_in, input longint w_in);
    longint low;
    longint high;
    longint w_used;
    longint w16;
    longint v_eff;
    longint step_used;
    longint p_in;
    logic   used;
    int     expect_valid [2];
    longint expect_at [2];
    int     count;
    logic   disc;

    disc = tags[TAG_START] || tags[TAG_RESUME] || tags[TAG_LOAD];
    low  = 2 * pair_index * ONE;
    high = low + TWO;

    // period and entry position of this pair
    if (tags[TAG_START]) begin
      w_used = (w_init < 16'd4096 ? 64'd4096 : 64'(w_init)) << 12;
      next_instant = low;
      last_instant = -1;
    end else if (tags[TAG_LOAD]) begin
      check("w_est at load", longint'(w_est), model_w_est);
      check("p_est at load", longint'(p_est), model_p_est);
      check("estimate missing at load", longint'(estimate_missing), longint'(model_missing));
      loads++;
      w_used = model_missing ? (w_used_prev >> 8) << 8 : model_w_est << 8;
      next_instant = low + model_p_est;
      last_instant = -1;
    end else if (tags[TAG_RESUME]) begin
      w_used = w_used_prev;
    end else begin
      w_used = w_in;
    end
    w16   = w_used >> 8;
    v_eff = (disc || tags[TAG_HOLD]) ? 0 : v_in;
    p_in  = next_instant - low;
    if (p_in < 0) begin
      failed++;
      $display("FAIL position behind pair %0d", pair_index);
    end

    // estimator records
    if (tags[TAG_RESUME] && tags[TAG_ACQ] && !tags[TAG_DELIVER] && pass1_instants < 0) begin
      pass1_instants = 0;
    end
    if (tags[TAG_MARK1]) begin
      mark1_instants = pass1_instants;
      mark1_p = p_in;
    end
    if (tags[TAG_MARK2]) begin
      longint j1;
      longint j2;
      longint numerator;
      longint phase_at_e;
      j1 = longint'(pass_len) * 64;
      j2 = longint'(pass_len) * 128 - 64;
      model_missing = pass1_instants <= mark1_instants;
      if (model_missing) begin
        model_p_est = 0;
      end else begin
        numerator = 2 * (j2 - j1) * ONE + p_in - mark1_p;
        model_w_est = numerator / (pass1_instants - mark1_instants);
        if (model_w_est < ONE) begin
          model_w_est = ONE;
        end
        if (model_w_est > 16 * ONE - 1) begin
          model_w_est = 16 * ONE - 1;
        end
        phase_at_e = 2 * j1 * ONE + mark1_p - mark1_instants * model_w_est;
        model_p_est = floor_mod(phase_at_e, model_w_est);
        estimates_far += int'(phase_at_e >= 2 * model_w_est);
      end
    end

    // instants of the pair
    expect_valid[0] = 0;
    expect_valid[1] = 0;
    expect_at[0] = 0;
    expect_at[1] = 0;
    count = 0;
    used = (next_instant >= high);
    if (used) begin
      next_instant = next_instant + v_eff;
    end
    if (next_instant < high) begin
      expect_valid[0] = 1;
      expect_at[0] = next_instant - low;
      count = 1;
      step_used = w16 + (used ? 0 : v_eff);
      if (step_used < ONE) begin
        step_used = ONE;
      end
      if (last_instant >= 0 && next_instant - last_instant < ONE) begin
        failed++;
        $display("FAIL instant spacing %0d at pair %0d", next_instant - last_instant, pair_index);
      end
      last_instant = next_instant;
      next_instant = next_instant + step_used;
      if (next_instant < high) begin
        expect_valid[1] = 1;
        expect_at[1] = next_instant - low;
        count = 2;
        last_instant = next_instant;
        next_instant = next_instant + w16;
        if (next_instant < high) begin
          failed++;
          $display("FAIL third instant in pair %0d", pair_index);
        end
      end
    end else begin
      pairs_with_none++;
    end
    if (pass1_instants >= 0) begin
      pass1_instants = pass1_instants + longint'(count);
    end
    if (tags[TAG_LOAD] || tags[TAG_START]) begin
      pass1_instants = -1;
    end

    // drive, clock, compare
    pair_valid = 1'b1;
    pair_tags  = tags;
    v          = 16'(v_in);
    w          = 28'(w_in);
    step       = 21'((w_in >> 8) + v_in < ONE ? ONE : (w_in >> 8) + v_in);
    #1;
    check("w_eff", longint'(w_eff), w_used);
    check("pair_disc", longint'(pair_disc), longint'(disc));
    @(posedge clk);
    #1;
    check("lane0_valid", longint'(lane0_valid), longint'(expect_valid[0]));
    check("lane1_valid", longint'(lane1_valid), longint'(expect_valid[1]));
    if (expect_valid[0] != 0) begin
      check("lane0 base and mu", longint'({lane0_base, lane0_mu}), expect_at[0] >> 8);
    end
    if (expect_valid[1] != 0) begin
      check("lane1 base and mu", longint'({lane1_base, lane1_mu}), expect_at[1] >> 8);
    end
    check("lane_tags", longint'(lane_tags), longint'(tags));
    check("p", longint'(p), next_instant - high);
    w_used_prev = w_used;
    pair_index++;
  endtask

  // correction for the next pair, negative whenever p sits within 0.01 of a pair boundary
  function automatic longint pick_v(longint limit);
    longint fraction;
    fraction = (next_instant - 2 * pair_index * ONE) % TWO;
    if (fraction < NEAR) begin
      negative_near_zero++;
      return -longint'($urandom_range(1, 32'(limit + 1)));
    end
    return longint'($urandom_range(0, 32'(2 * limit))) - limit;
  endfunction

  // a replay: pass 1 with marks, a defect inside it, then the load pair
  // Without both marks in order, mark1 and mark2 share a pair and no estimate is made.
  task automatic run_replay(input int length, input longint w_in, input logic with_marks);
    int pairs;
    int j1;
    int j2;
    logic [7:0] tags;
    pass_len = 4'(length);
    pairs = 128 * length;
    j1 = 64 * length;
    j2 = 128 * length - 64;
    for (int j = 0; j < pairs; j++) begin
      tags = 8'd0;
      tags[TAG_ACQ] = 1'b1;
      if (j == 0 || j == 41) begin
        tags[TAG_RESUME] = 1'b1;
      end
      if (j >= 30 && j <= 40) begin
        tags[TAG_HOLD] = 1'b1;
      end
      if (j == j1) begin
        tags[TAG_MARK1] = 1'b1;
      end
      if (j == j2) begin
        tags[TAG_MARK2] = 1'b1;
      end
      if (!with_marks && j == j1) begin
        tags[TAG_MARK2] = 1'b1;
      end
      if (!with_marks && j == j2) begin
        tags[TAG_MARK2] = 1'b0;
      end
      run_pair(tags, pick_v(3000), w_in + longint'($urandom_range(0, 4096)));
    end
    tags = 8'd0;
    tags[TAG_LOAD] = 1'b1;
    tags[TAG_DELIVER] = 1'b1;
    run_pair(tags, pick_v(3000), w_in);
    for (int j = 0; j < 200; j++) begin
      tags = 8'd0;
      tags[TAG_DELIVER] = 1'b1;
      run_pair(tags, pick_v(3000), w_in);
    end
  endtask

  // Estimate schedule. The serial datapath writes W_est at the 29th edge after
  // mark2 and p_E at the 58th. A step counter that skips steps of the
  // multiply still gives the right p_E, since the modulo removes the whole
  // periods it loses, so the edges are checked as well as the values.
  localparam int W_EST_EDGE = 29;
  localparam int P_EST_EDGE = 58;

  int estimates_timed = 0;

  initial begin
    int          edges;
    logic        mark;
    logic [19:0] w_held;
    logic [19:0] p_held;
    edges = -1;
    forever begin
      @(posedge clk);
      mark = rst_n && pair_valid && pair_tags[TAG_MARK2];
      #1;
      if (mark) begin
        edges  = model_missing ? -1 : 0;
        w_held = w_est;
        p_held = p_est;
        estimates_timed += int'(!model_missing && p_held != 20'(model_p_est));
      end else if (edges >= 0) begin
        edges++;
        check($sformatf("w_est %0d edges after mark2", edges), longint'(w_est),
              edges < W_EST_EDGE ? longint'(w_held) : model_w_est);
        check($sformatf("p_est %0d edges after mark2", edges), longint'(p_est),
              edges < P_EST_EDGE ? longint'(p_held) : model_p_est);
        if (edges == P_EST_EDGE) begin
          edges = -1;
        end
      end
    end
  end

  // loop filter reference, one pair a cycle
  initial begin
    logic [4:0] disc_history;
    longint     error;
    longint     v_want;
    longint     w_want;
    longint     step_want;
    longint     fd;
    int         kp;
    int         ki;
    int         floor_hits;
    int         ceiling_hits;
    int         step_floor_hits;
    logic       dropped;

    disc_history      = '0;
    floor_hits        = 0;
    ceiling_hits      = 0;
    step_floor_hits   = 0;
    filter_pair_valid = 1'b0;
    filter_tags       = '0;
    filter_e_sum      = '0;
    filter_long       = '0;
    filter_short      = '0;
    filter_disc       = 1'b0;
    filter_w_base     = 28'h100_0000;
    filter_kp_acq     = '0;
    filter_ki_acq     = '0;
    filter_kp_trk     = '0;
    filter_ki_trk     = '0;
    filter_fd_shift   = '0;
    @(posedge rst_n);
    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < 60000; cycle++) begin
      filter_pair_valid = $urandom_range(0, 19) != 0;
      filter_tags       = 8'($urandom) & 8'b0011_1000;
      if ($urandom_range(0, 9) != 0) begin
        filter_tags[TAG_HOLD] = 1'b0;
      end
      filter_e_sum    = 11'($urandom);
      filter_long     = 2'($urandom_range(0, 2));
      filter_short    = 2'($urandom_range(0, 2));
      filter_disc     = $urandom_range(0, 29) == 0;
      filter_w_base   = 28'($urandom_range(32'h100_0000, 32'hFFF_FFFF));
      filter_kp_acq   = 4'($urandom);
      filter_ki_acq   = 4'($urandom);
      filter_kp_trk   = 4'($urandom);
      filter_ki_trk   = 4'($urandom);
      filter_fd_shift = 4'($urandom);
      if (cycle % 3 == 0) begin
        filter_w_base = 28'($urandom_range(32'h100_0000, 32'h110_0000));
      end else if (cycle % 3 == 1) begin
        filter_w_base = 28'($urandom_range(32'hFF0_0000, 32'hFFF_FFFF));
      end

      // expected registers after this edge
      dropped = !filter_pair_valid || filter_tags[TAG_HOLD] || filter_disc || (|disc_history);
      kp = filter_tags[TAG_ACQ] ? int'(filter_kp_acq) : int'(filter_kp_trk);
      ki = filter_tags[TAG_ACQ] ? int'(filter_ki_acq) : int'(filter_ki_trk);
      error = dropped ? 0 : longint'($signed(filter_e_sum));
      fd = dropped ? 0 : (longint'(filter_long) - longint'(filter_short)) <<< filter_fd_shift;
      v_want = error <<< kp;
      v_want = v_want < -32768 ? -32768 : (v_want > 32767 ? 32767 : v_want);
      w_want = longint'(filter_w_base) + (error <<< ki) + fd;
      w_want = w_want < W_FLOOR ? W_FLOOR : (w_want > W_CEILING ? W_CEILING : w_want);
      step_want = (w_want >>> 8) + v_want;
      step_floor_hits += int'(w_want > W_FLOOR && w_want < W_CEILING && step_want < ONE);
      step_want = step_want < ONE ? ONE : step_want;
      floor_hits += int'(w_want == W_FLOOR);
      ceiling_hits += int'(w_want == W_CEILING);
      disc_history = {disc_history[3:0], filter_disc};

      @(posedge clk);
      #1;
      check("filter v", longint'($signed(filter_v)), v_want);
      check("filter W", longint'(filter_w), w_want);
      check("filter step", longint'(filter_step), step_want);
    end
    if (floor_hits == 0 || ceiling_hits == 0) begin
      failed++;
      $display("FAIL the loop filter stimulus missed a limit of W");
    end
    $display("filter steps held at 1.0 with W inside its limits: %0d", step_floor_hits);
    if (step_floor_hits < 100) begin
      failed++;
      $display("FAIL the loop filter stimulus missed the floor of the step");
    end
    filter_done = 1'b1;
  end

  initial begin
    logic [7:0] tags;
    longint     w_now;

    rst_n      = 1'b0;
    pair_valid = 1'b0;
    pair_tags  = '0;
    v          = '0;
    step       = 21'(ONE);
    w          = 28'h100_0000;
    w_init     = 16'(W_DVD);
    pass_len   = 4'd2;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // DVD 8x, W = 1.099, with forced negative corrections near p = 0
    w_now = longint'(W_DVD) << 12;
    for (int j = 0; j < 30000; j++) begin
      tags = 8'd0;
      tags[TAG_DELIVER] = 1'b1;
      if (j == 0) begin
        tags[TAG_START] = 1'b1;
      end
      if (j % 997 == 500) begin
        tags[TAG_HOLD] = 1'b1;
      end
      run_pair(tags, pick_v(j % 3 == 0 ? 32767 : 600), w_now + longint'($urandom_range(0, 65535)));
    end

    // W = 8.79, most pairs without an instant
    for (int j = 0; j < 20000; j++) begin
      tags = 8'd0;
      tags[TAG_DELIVER] = 1'b1;
      if (j == 0) begin
        tags[TAG_RESUME] = 1'b1;
      end
      run_pair(tags, pick_v(32767), W_SLOW);
    end

    // random periods, corrections and discontinuities
    for (int segment = 0; segment < 40; segment++) begin
      w_now = longint'($urandom_range(32'h100_0000, 32'hFFF_FFFF));
      if (segment % 8 == 0) begin
        w_now = 64'h100_0000;
      end else if (segment % 8 == 1) begin
        w_now = 64'hFFF_FFFF;
      end
      for (int j = 0; j < 1500; j++) begin
        tags = 8'($urandom) & 8'b0011_1000;
        if ($urandom_range(0, 99) == 0) begin
          tags[TAG_RESUME] = 1'b1;
        end else if ($urandom_range(0, 499) == 0) begin
          tags[TAG_START] = 1'b1;
          w_init = 16'($urandom_range(0, 65535));
        end
        run_pair(tags, pick_v(32767), w_now);
      end
    end

    // replays at several speeds and pass lengths
    for (int length = 2; length <= 8; length++) begin
      run_replay(length, longint'(W_DVD) << 12, 1'b1);
      run_replay(length, 64'h133_3333, 1'b1);
      run_replay(length, 64'h250_0000, 1'b1);
      run_replay(length, W_SLOW, 1'b1);
    end

    wait (filter_done);

    // Replays entered from a 16-sample period. The resume pair keeps that
    // period, so the phase at E lies several W_est out and the modulo takes
    // more than one step.
    for (int entry = 0; entry < 8; entry++) begin
      for (int j = 0; j <= 2 * entry; j++) begin
        tags = 8'd0;
        tags[TAG_DELIVER] = 1'b1;
        run_pair(tags, pick_v(3000), W_CEILING);
      end
      run_replay(2, 64'h133_3333, 1'b1);
    end

    run_replay(2, 64'h133_3333, 1'b0);
    run_replay(8, W_SLOW, 1'b0);

    $display("pairs %0d, pairs without an instant %0d, negative corrections near p = 0: %0d, loads %0d",
             pair_index, pairs_with_none, negative_near_zero, loads);
    $display("estimates whose p_E changed, timed to the edge: %0d", estimates_timed);
    $display("estimates with the phase at E two or more periods out: %0d", estimates_far);
    if (pairs_with_none == 0 || negative_near_zero == 0 || loads != 38 || estimates_timed < 20
        || estimates_far < 6) begin
      failed++;
      $display("FAIL the stimulus missed its corner cases");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "NCO mismatches");
    end
    $finish;
  end

endmodule
