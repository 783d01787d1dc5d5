// Unit testbench of the interpolator, bit-exact against the Horner formulas

module interp_tb;

  localparam int PAIRS      = 6000;
  localparam int FIRST_EDGE = 8;
  localparam int RANDOM_MU  = 3000;
  localparam int ONE        = 65536;
  localparam int TWO        = 131072;
  localparam int W16        = 72024;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [7:0]  rd_x0;
  logic [7:0]  rd_x1;
  logic [7:0]  rd_tags;
  logic        rd_pair_valid;
  logic [7:0]  nco_tags;
  logic        nco_pair_valid;
  logic        lane0_valid;
  logic        lane0_base;
  logic [7:0]  lane0_mu;
  logic        lane1_valid;
  logic        lane1_base;
  logic [7:0]  lane1_mu;
  logic [7:0]  lane_tags;
  logic [10:0] asc_offset;
  logic [13:0] y0;
  logic [13:0] y1;
  logic [1:0]  y_valid;
  logic [7:0]  y_tags;

  always #5 clk = ~clk;

  interpolator u_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_x0          (rd_x0),
    .rd_x1          (rd_x1),
    .rd_tags        (rd_tags),
    .rd_pair_valid  (rd_pair_valid),
    .nco_tags       (nco_tags),
    .nco_pair_valid (nco_pair_valid),
    .lane0_valid    (lane0_valid),
    .lane0_base     (lane0_base),
    .lane0_mu       (lane0_mu),
    .lane1_valid    (lane1_valid),
    .lane1_base     (lane1_base),
    .lane1_mu       (lane1_mu),
    .lane_tags      (lane_tags),
    .asc_offset     (asc_offset),
    .y0             (y0),
    .y1             (y1),
    .y_valid        (y_valid),
    .y_tags         (y_tags)
  );

  // stimulus: samples, tags and the lanes of every pair
  int sample [2*PAIRS+2];
  int tags [PAIRS];
  int valid [2][PAIRS];
  int base [2][PAIRS];
  int mu [2][PAIRS];
  int offset_during [PAIRS+FIRST_EDGE+16];

  function automatic int x_at(int m);
    if (m < 0 || m >= 2 * PAIRS) begin
      return 0;
    end
    return sample[m];
  endfunction

  // reference Horner evaluation
  function automatic int expected_y(int j, int lane, int offset);
    int m;
    int c3;
    int c2;
    int c1;
    int c0;
    int h1;
    int h2;
    int a;
    int b;
    int c;
    int d;
    m  = 2 * j + base[lane][j];
    a  = x_at(m - 1);
    b  = x_at(m);
    c  = x_at(m + 1);
    d  = x_at(m + 2);
    c3 = -a + 3 * b - 3 * c + d;
    c2 = 3 * a - 6 * b + 3 * c;
    c1 = -2 * a - 3 * b + 6 * c - d;
    c0 = 6 * b;
    h1 = c2 + ((c3 * mu[lane][j]) >>> 8);
    h2 = c1 + ((h1 * mu[lane][j]) >>> 8);
    return c0 + ((h2 * mu[lane][j]) >>> 8) - offset;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic check(string what, int got, int want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: got %0d, expected %0d", what, got, want);
      end
    end
  endtask

  initial begin
    int position;
    int first;
    int second;
    int seed;
    seed = 7;

    // samples: random, then full-scale runs and alternations
    for (int m = 0; m < 2 * PAIRS; m++) begin
      if (m < 2 * PAIRS / 2) begin
        sample[m] = int'($signed(8'($urandom(seed + m))));
      end else if ((m / 64) % 3 == 0) begin
        sample[m] = ((m / 8) % 2 == 0) ? 127 : -128;
      end else if ((m / 64) % 3 == 1) begin
        sample[m] = (m % 2 == 0) ? -128 : 127;
      end else begin
        sample[m] = int'($signed(8'($urandom)));
      end
    end

    // W = 1.099 instants, one or two a pair, so mu moves every cycle
    position = 0;
    for (int j = 0; j < PAIRS; j++) begin
      tags[j] = int'($urandom & 32'hFF);
      valid[0][j] = 0;
      valid[1][j] = 0;
      base[0][j] = $urandom & 1;
      base[1][j] = $urandom & 1;
      mu[0][j] = int'($urandom & 32'hFF);
      mu[1][j] = int'($urandom & 32'hFF);
      if (j < PAIRS - RANDOM_MU) begin
        if (position < TWO) begin
          first = position;
          valid[0][j] = 1;
          base[0][j] = (first >> 16) & 1;
          mu[0][j] = (first >> 8) & 32'hFF;
          second = first + W16;
          if (second < TWO) begin
            valid[1][j] = 1;
            base[1][j] = (second >> 16) & 1;
            mu[1][j] = (second >> 8) & 32'hFF;
            position = second + W16 - TWO;
          end else begin
            position = second - TWO;
          end
        end else begin
          position = position - TWO;
        end
      end else begin
        valid[0][j] = int'($urandom_range(0, 3) != 0);
        valid[1][j] = int'($urandom_range(0, 3) != 0);
      end
    end
  end

  // read bus shows pair k before edge N(k)-1, lanes of pair j follow edge N(j)
  int edge_count = 0;

  initial begin
    rst_n         = 1'b0;
    rd_x0         = 8'h5A;
    rd_x1         = 8'hA5;
    rd_tags       = '0;
    rd_pair_valid = 1'b0;
    lane0_valid   = 1'b0;
    lane0_base    = 1'b0;
    lane0_mu      = '0;
    lane1_valid   = 1'b0;
    lane1_base    = 1'b0;
    lane1_mu      = '0;
    lane_tags     = '0;
    asc_offset    = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    forever begin
      int pair_on_bus;
      int pair_at_nco;
      int pair_out;
      @(posedge clk);
      #1;
      edge_count++;

      // registers loaded at this edge
      pair_out = edge_count - FIRST_EDGE - 4;
      if (pair_out >= 0 && pair_out < PAIRS) begin
        check("y_valid", int'(y_valid), valid[0][pair_out] + 2 * valid[1][pair_out]);
        check("y_tags", int'(y_tags), tags[pair_out]);
        if (valid[0][pair_out] != 0) begin
          check($sformatf("y0 of pair %0d", pair_out), int'($signed(y0)),
                expected_y(pair_out, 0, offset_during[edge_count - 1]));
        end
        if (valid[1][pair_out] != 0) begin
          check($sformatf("y1 of pair %0d", pair_out), int'($signed(y1)),
                expected_y(pair_out, 1, offset_during[edge_count - 1]));
        end
      end
      if (edge_count + 1 - FIRST_EDGE >= 0 && edge_count + 1 - FIRST_EDGE < PAIRS) begin
        check("nco_tags", int'(nco_tags), tags[edge_count + 1 - FIRST_EDGE]);
        check("nco_pair_valid", int'(nco_pair_valid), 1);
      end
      if (pair_out >= PAIRS) begin
        break;
      end

      // inputs for the next cycle
      pair_at_nco = edge_count - FIRST_EDGE;
      pair_on_bus = edge_count + 2 - FIRST_EDGE;
      if (pair_on_bus >= 0 && pair_on_bus <= PAIRS) begin
        rd_x0         = 8'(x_at(2 * pair_on_bus));
        rd_x1         = 8'(x_at(2 * pair_on_bus + 1));
        rd_tags       = (pair_on_bus < PAIRS) ? 8'(tags[pair_on_bus]) : 8'd0;
        rd_pair_valid = 1'b1;
      end else begin
        rd_x0         = 8'($urandom);
        rd_x1         = 8'($urandom);
        rd_tags       = 8'($urandom);
        rd_pair_valid = 1'b0;
      end
      if (pair_at_nco >= 0 && pair_at_nco < PAIRS) begin
        lane0_valid = valid[0][pair_at_nco] != 0;
        lane0_base  = base[0][pair_at_nco] != 0;
        lane0_mu    = 8'(mu[0][pair_at_nco]);
        lane1_valid = valid[1][pair_at_nco] != 0;
        lane1_base  = base[1][pair_at_nco] != 0;
        lane1_mu    = 8'(mu[1][pair_at_nco]);
        lane_tags   = 8'(tags[pair_at_nco]);
      end else begin
        lane0_valid = 1'b0;
        lane1_valid = 1'b0;
        lane_tags   = '0;
      end

      // offset as the compensator's register, full range included
      if ($urandom_range(0, 4) == 0) begin
        asc_offset = 11'($urandom_range(0, 1024) - 512);
      end
      offset_during[edge_count] = int'($signed(asc_offset));
    end

    // A reset that falls between two edges must clear every output as soon
    // as it is asserted. Inside the block the reset is synchronized and always
    // spans an edge, so only this bench can see a register that misses it.
    for (int pulse = 0; pulse < 6; pulse++) begin
      int start;
      int width;
      start = 1 + pulse % 3;
      width = 2 + pulse / 3;

      // both lanes busy
      repeat (8) begin
        @(posedge clk);
        #1;
        rd_x0         = 8'($urandom);
        rd_x1         = 8'($urandom);
        rd_tags       = 8'($urandom) | 8'h01;
        rd_pair_valid = 1'b1;
        lane0_valid   = 1'b1;
        lane0_base    = 1'($urandom);
        lane0_mu      = 8'($urandom);
        lane1_valid   = 1'b1;
        lane1_base    = 1'($urandom);
        lane1_mu      = 8'($urandom);
        lane_tags     = 8'($urandom) | 8'h01;
      end
      @(posedge clk);
      #1;
      check($sformatf("y_valid before short reset %0d", pulse), int'(y_valid), 3);

      // pulse inside one cycle, inputs idle from here on
      #(start);
      rd_tags       = '0;
      rd_pair_valid = 1'b0;
      lane0_valid   = 1'b0;
      lane1_valid   = 1'b0;
      lane_tags     = '0;
      rst_n         = 1'b0;
      #1;
      check($sformatf("y_valid during short reset %0d", pulse), int'(y_valid), 0);
      check($sformatf("y0 during short reset %0d", pulse), int'(y0), 0);
      check($sformatf("y1 during short reset %0d", pulse), int'(y1), 0);
      check($sformatf("y_tags during short reset %0d", pulse), int'(y_tags), 0);
      check($sformatf("nco_tags during short reset %0d", pulse), int'(nco_tags), 0);
      check($sformatf("nco_pair_valid during short reset %0d", pulse), int'(nco_pair_valid), 0);
      #(width - 1);
      rst_n = 1'b1;
      #1;
      check($sformatf("y_valid after short reset %0d", pulse), int'(y_valid), 0);

      // pipeline stays empty
      for (int i = 1; i <= 6; i++) begin
        @(posedge clk);
        #1;
        check($sformatf("y_valid %0d edges after short reset %0d", i, pulse), int'(y_valid), 0);
        check($sformatf("y_tags %0d edges after short reset %0d", i, pulse), int'(y_tags), 0);
        check($sformatf("nco_pair_valid %0d edges after short reset %0d", i, pulse), int'(nco_pair_valid), 0);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "interpolator mismatches");
    end
    $finish;
  end

endmodule
