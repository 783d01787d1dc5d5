// Unit testbench of the input registers and the equalizer

module eq_tb;

  parameter int TAPS = 9;

  localparam int CENTER  = (TAPS - 1) / 2;
  localparam int PAIRS   = 6000;
  localparam int LATENCY = 4;

  localparam int IMPULSE_EVEN  = TAPS + 1;
  localparam int IMPULSE_ODD   = 3 * TAPS + 2;
  localparam int IMPULSE_PAIRS = 2 * TAPS + 2;

  logic        clk;
  logic        rst_n;
  logic [7:0]  afe_data0;
  logic [7:0]  afe_data1;
  logic        afe_valid;
  logic [7:0]  afe_x0;
  logic [7:0]  afe_x1;
  logic        afe_pair_valid;
  logic        afe_started;
  logic [7:0]  eq_e0;
  logic [7:0]  eq_e1;
  logic        eq_pair_valid;
  logic        eq_started;
  logic        reg_we;
  logic        reg_re;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  initial clk = 1'b0;
  always #50 clk = ~clk;

  afe_capture u_afe (
    .clk            (clk),
    .rst_n          (rst_n),
    .afe_data0      (afe_data0),
    .afe_data1      (afe_data1),
    .afe_valid      (afe_valid),
    .afe_x0         (afe_x0),
    .afe_x1         (afe_x1),
    .afe_pair_valid (afe_pair_valid),
    .afe_started    (afe_started)
  );

  equalizer #(
    .TAPS (TAPS)
  ) u_eq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .afe_x0         (afe_x0),
    .afe_x1         (afe_x1),
    .afe_pair_valid (afe_pair_valid),
    .afe_started    (afe_started),
    .eq_e0          (eq_e0),
    .eq_e1          (eq_e1),
    .eq_pair_valid  (eq_pair_valid),
    .eq_started     (eq_started),
    .reg_we         (reg_we),
    .reg_re         (reg_re),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // stream model
  int samples    [2*PAIRS];
  bit pair_valid [PAIRS];
  int coeff_now  [CENTER+1];
  int coeff_after [PAIRS][CENTER+1];

  function automatic int sample_at(input int m);
    return (m < 0) ? 0 : samples[m];
  endfunction

  // expected e[m], with the coefficients held after edge n+1
  function automatic int expected_e(input int m);
    int pair;
    int acc;
    int rounded;
    pair = m / 2;
    acc = coeff_after[pair+1][CENTER] * sample_at(m - CENTER);
    for (int k = 0; k < CENTER; k++) begin
      acc += coeff_after[pair+1][k] * (sample_at(m - k) + sample_at(m - (TAPS - 1 - k)));
    end
    rounded = (acc + 128) >>> 8;
    if (rounded > 127) begin
      rounded = 127;
    end else if (rounded < -128) begin
      rounded = -128;
    end
    return rounded;
  endfunction

  // +100 at an even sample and -100 at an odd one, far enough apart that
  // their responses never overlap
  function automatic int impulse_sample(input int m);
    return (m == IMPULSE_EVEN) ? 100 : (m == IMPULSE_ODD) ? -100 : 0;
  endfunction

  // e[m] with h[tap] = 256 and every other coefficient 0
  function automatic int impulse_expected(input int tap, input int m);
    int acc;
    acc = (m - tap >= 0) ? 256 * impulse_sample(m - tap) : 0;
    if (tap != CENTER && m - (TAPS - 1 - tap) >= 0) begin
      acc += 256 * impulse_sample(m - (TAPS - 1 - tap));
    end
    return (acc + 128) >>> 8;
  endfunction

  function automatic int random_coeff(input int limit);
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  task automatic read_register(input logic [7:0] addr, input logic [15:0] expected, input string what);
    reg_addr = addr;
    #1;
    check(reg_rdata === expected, $sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", what, addr, reg_rdata, expected));
  endtask

  // one write per cycle, driven before the edge that loads it
  int write_queue_addr [$];
  int write_queue_data [$];

  task automatic queue_coeff_set(input int limit);
    for (int k = 0; k <= CENTER; k++) begin
      write_queue_addr.push_back(k);
      write_queue_data.push_back(random_coeff(limit));
    end
  endtask

  int edge_index;
  int pair;
  int value;

  initial begin
    // Drive a falling edge so that the gated banks see their asynchronous reset.
    rst_n     = 1'b1;
    #1;
    rst_n     = 1'b0;
    afe_data0 = '0;
    afe_data1 = '0;
    afe_valid = 1'b0;
    reg_we    = 1'b0;
    reg_re    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset values and read-only tap count
    for (int k = 0; k <= CENTER; k++) begin
      if (k == CENTER) begin
        read_register(8'(k), 16'd320, "h[c] reset");
      end else if (k == CENTER - 1) begin
        read_register(8'(k), 16'hFFE0, "h[c-1] reset");
      end else begin
        read_register(8'(k), 16'h0000, "outer tap reset");
      end
    end
    read_register(8'h10, 16'(TAPS), "tap count");
    read_register(8'(CENTER + 1), 16'h0000, "unlisted address");
    read_register(8'h11, 16'h0000, "unlisted address");

    // read-only and unlisted addresses ignore writes
    @(negedge clk);
    reg_we    = 1'b1;
    reg_addr  = 8'h10;
    reg_wdata = 16'h0003;
    @(negedge clk);
    reg_addr  = 8'(CENTER + 1);
    reg_wdata = 16'h0155;
    @(negedge clk);
    reg_we = 1'b0;
    read_register(8'h10, 16'(TAPS), "tap count after write");
    read_register(8'(CENTER), 16'd320, "h[c] after unlisted write");

    // write and read back
    for (int k = 0; k <= CENTER; k++) begin
      value = random_coeff(511);
      reg_we    = 1'b1;
      reg_addr  = 8'(k);
      reg_wdata = 16'(value);
      @(negedge clk);
      reg_we = 1'b0;
      read_register(8'(k), 16'(value), "coefficient read back");
    end

    // each tap alone, with an impulse on either lane
    // The default coefficients leave the outer taps at 0, and the top-level
    // runs never write them, so only this stretch and the random sets below
    // see those products. Each tap and lane gets a FAIL line of its own.
    for (int tap = 0; tap <= CENTER; tap++) begin
      int wrong [2];
      int first_sample [2];
      int first_got [2];
      int got;
      int m;

      reg_we = 1'b1;
      for (int k = 0; k <= CENTER; k++) begin
        reg_addr  = 8'(k);
        reg_wdata = (k == tap) ? 16'd256 : 16'd0;
        @(negedge clk);
      end
      reg_we = 1'b0;

      wrong = '{0, 0};
      for (int p = 0; p < IMPULSE_PAIRS + LATENCY; p++) begin
        afe_valid = 1'b1;
        afe_data0 = 8'(impulse_sample(2 * p));
        afe_data1 = 8'(impulse_sample(2 * p + 1));
        @(negedge clk);
        if (p >= LATENCY) begin
          for (int lane = 0; lane < 2; lane++) begin
            m   = 2 * (p - LATENCY) + lane;
            got = (lane == 0) ? int'($signed(eq_e0)) : int'($signed(eq_e1));
            if (got != impulse_expected(tap, m)) begin
              if (wrong[lane] == 0) begin
                first_sample[lane] = m;
                first_got[lane]    = got;
              end
              wrong[lane]++;
            end
          end
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        check(wrong[lane] == 0,
              $sformatf("tap %0d alone on lane %0d: %0d of %0d samples wrong, first sample %0d gave %0d, expected %0d",
                        tap, lane, wrong[lane], IMPULSE_PAIRS, first_sample[lane], first_got[lane],
                        impulse_expected(tap, first_sample[lane])));
      end
    end

    // reset, so that the stream below starts at cycle 0
    afe_valid = 1'b0;
    afe_data0 = '0;
    afe_data1 = '0;
    rst_n     = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // defaults for the first stretch
    for (int k = 0; k <= CENTER; k++) begin
      coeff_now[k] = (k == CENTER) ? 320 : (k == CENTER - 1) ? -32 : 0;
      reg_we    = 1'b1;
      reg_addr  = 8'(k);
      reg_wdata = 16'(coeff_now[k]);
      @(negedge clk);
    end
    reg_we = 1'b0;

    // blank pairs before the start are ignored
    for (int i = 0; i < 5; i++) begin
      afe_data0 = 8'($urandom);
      afe_data1 = 8'($urandom);
      afe_valid = 1'b0;
      @(negedge clk);
      check(afe_x0 == 8'h00 && afe_x1 == 8'h00 && !afe_pair_valid && !afe_started, "idle input registers");
      check(!eq_started && eq_e0 == 8'h00 && eq_e1 == 8'h00 && !eq_pair_valid, "idle equalizer");
    end

    // stream, with coefficient sets changed mid-stream
    for (edge_index = 0; edge_index < PAIRS; edge_index++) begin
      if (edge_index == 1500) begin
        queue_coeff_set(511);
      end else if (edge_index == 3000) begin
        queue_coeff_set(64);
      end else if (edge_index == 4500) begin
        queue_coeff_set(300);
      end else if (edge_index > 1500 && $urandom_range(199) == 0) begin
        write_queue_addr.push_back(int'($urandom_range(CENTER)));
        write_queue_data.push_back(random_coeff(511));
      end

      pair_valid[edge_index] = (edge_index == 0) || ($urandom_range(9) != 0);
      afe_valid = pair_valid[edge_index];
      afe_data0 = 8'($urandom);
      afe_data1 = 8'($urandom);
      samples[2*edge_index]   = afe_valid ? int'($signed(afe_data0)) : 0;
      samples[2*edge_index+1] = afe_valid ? int'($signed(afe_data1)) : 0;

      if (write_queue_addr.size() > 0) begin
        reg_we    = 1'b1;
        reg_addr  = 8'(write_queue_addr[0]);
        reg_wdata = 16'(write_queue_data[0]);
        coeff_now[write_queue_addr.pop_front()] = write_queue_data.pop_front();
      end else begin
        reg_we = 1'b0;
      end
      coeff_after[edge_index] = coeff_now;

      @(negedge clk);

      check(afe_x0 == 8'(samples[2*edge_index]) && afe_x1 == 8'(samples[2*edge_index+1]),
            $sformatf("input registers at edge %0d", edge_index));
      check(afe_pair_valid == pair_valid[edge_index] && afe_started,
            $sformatf("input flags at edge %0d", edge_index));

      if (edge_index >= LATENCY) begin
        pair = edge_index - LATENCY;
        check(eq_e0 == 8'(expected_e(2*pair)) && eq_e1 == 8'(expected_e(2*pair+1)),
              $sformatf("pair %0d: got %0d %0d, expected %0d %0d", pair,
                        $signed(eq_e0), $signed(eq_e1), expected_e(2*pair), expected_e(2*pair+1)));
        check(eq_pair_valid == pair_valid[pair] && eq_started,
              $sformatf("equalizer flags of pair %0d", pair));
      end else begin
        check(eq_e0 == 8'h00 && eq_e1 == 8'h00 && !eq_started && !eq_pair_valid,
              $sformatf("equalizer before pair 0 at edge %0d", edge_index));
      end
    end

    // A reset that falls between two edges must empty the pipeline as a long
    // one does. Inside the block the reset is synchronized and always spans
    // edges, so only this bench can see a stage that misses it.
    for (int pulse = 0; pulse < 6; pulse++) begin
      for (int i = 0; i < 20; i++) begin
        afe_valid = 1'b1;
        afe_data0 = 8'($urandom);
        afe_data1 = 8'($urandom);
        @(negedge clk);
      end
      afe_valid = 1'b0;
      #10 rst_n = 1'b0;
      #20 rst_n = 1'b1;
      for (int i = 1; i <= 2 * LATENCY; i++) begin
        @(negedge clk);
        check(eq_e0 == 8'h00 && eq_e1 == 8'h00 && !eq_pair_valid && !eq_started,
              $sformatf("equalizer %0d edges after a short reset: %0d %0d", i, $signed(eq_e0), $signed(eq_e1)));
      end
    end

    // reset clears the stream state
    rst_n = 1'b0;
    @(negedge clk);
    check(!afe_started && !eq_started && eq_e0 == 8'h00 && eq_e1 == 8'h00, "state after reset");
    read_register(8'(CENTER), 16'd320, "h[c] after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "eq_tb: failures");
    end
    $finish;
  end

endmodule
