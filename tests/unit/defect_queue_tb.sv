// Unit testbench of the defect queue against a register-exact reference

module defect_queue_tb;

  localparam int ENTRIES = 4;
  localparam int EDGES   = 200000;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic                    push;
  logic                    reopen;
  logic                    close;
  logic [10:0]             word_addr;
  logic                    pop;
  logic                    full;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][10:0] entry_start;
  logic [ENTRIES-1:0][10:0] entry_end;
  logic [ENTRIES-1:0]      entry_closed;

  always #5 clk = ~clk;

  defect_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .reopen       (reopen),
    .close        (close),
    .word_addr    (word_addr),
    .pop          (pop),
    .full         (full),
    .entry_valid  (entry_valid),
    .entry_start  (entry_start),
    .entry_end    (entry_end),
    .entry_closed (entry_closed)
  );

  // reference registers
  int   count;
  int   start [ENTRIES];
  int   stop  [ENTRIES];
  logic closed [ENTRIES];

  task automatic clear_reference();
    count = 0;
    for (int k = 0; k < ENTRIES; k++) begin
      start[k]  = 0;
      stop[k]   = 0;
      closed[k] = 1'b0;
    end
  endtask

  // The youngest entry is taken from the count before this edge's push, as
  // in the RTL.
  task automatic step_reference();
    int youngest;
    youngest = (count + ENTRIES - 1) % ENTRIES;
    if (pop) begin
      for (int k = 0; k < ENTRIES - 1; k++) begin
        start[k]  = start[k+1];
        stop[k]   = stop[k+1];
        closed[k] = closed[k+1];
      end
      count--;
    end else begin
      if (push) begin
        start[count % ENTRIES]  = int'(word_addr);
        closed[count % ENTRIES] = 1'b0;
        count++;
      end
      if (reopen) begin
        closed[youngest] = 1'b0;
      end
      if (close) begin
        stop[youngest]   = int'(word_addr);
        closed[youngest] = 1'b1;
      end
    end
  endtask

  int passed = 0;
  int failed = 0;
  int edge_index = 0;
  int resets = 0;
  int resets_over_starts = 0;

  // Every output, valid or not, is compared, since a stale start or end
  // would only show on an entry that is not in use.
  task automatic compare(input string when);
    logic  bad;
    string note;
    bad = 1'b0;
    if (full !== (count == ENTRIES)) begin
      bad = 1'b1;
      $display("FAIL edge %0d %s: full %b, count %0d", edge_index, when, full, count);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      if (entry_valid[k] !== (count > k)) begin
        bad = 1'b1;
        $display("FAIL edge %0d %s: entry %0d valid %b, count %0d", edge_index, when, k, entry_valid[k], count);
      end
      if (entry_start[k] !== 11'(start[k])) begin
        bad = 1'b1;
        $display("FAIL edge %0d %s: entry %0d start %0d, reference %0d", edge_index, when, k,
                 entry_start[k], start[k]);
      end
      if (entry_end[k] !== 11'(stop[k])) begin
        bad  = 1'b1;
        note = count > k && closed[k] ? ", queued and closed" : "";
        $display("FAIL edge %0d %s: entry %0d end %0d, reference %0d%s", edge_index, when, k,
                 entry_end[k], stop[k], note);
      end
      if (entry_closed[k] !== closed[k]) begin
        bad = 1'b1;
        $display("FAIL edge %0d %s: entry %0d closed %b, reference %b", edge_index, when, k,
                 entry_closed[k], closed[k]);
      end
    end
    if (bad) begin
      failed++;
    end else begin
      passed++;
    end
  endtask

  // one edge of legal traffic: pops never meet pushes or closes
  task automatic drive_random();
    push      = 1'b0;
    reopen    = 1'b0;
    close     = 1'b0;
    pop       = 1'b0;
    word_addr = 11'($urandom);
    if (count > 0 && $urandom_range(0, 5) == 0) begin
      pop = 1'b1;
    end else begin
      push   = count < ENTRIES && $urandom_range(0, 3) == 0;
      close  = count > 0 && $urandom_range(0, 4) == 0;
      reopen = count > 0 && !close && $urandom_range(0, 9) == 0;
    end
  endtask

  initial begin
    rst_n     = 1'b1;
    push      = 1'b0;
    reopen    = 1'b0;
    close     = 1'b0;
    pop       = 1'b0;
    word_addr = '0;
    #1 rst_n = 1'b0;
    clear_reference();
    repeat (2) @(posedge clk);
    #1;
    compare("in reset");
    rst_n = 1'b1;

    for (edge_index = 0; edge_index < EDGES; edge_index++) begin
      drive_random();

      // A reset asserted between edges, about one in 500 edges, held for
      // up to three edges, sometimes with traffic still driven.
      if ($urandom_range(0, 499) == 0) begin
        for (int k = 0; k < ENTRIES; k++) begin
          resets_over_starts += int'(start[k] != 0);
        end
        resets++;
        #2 rst_n = 1'b0;
        clear_reference();
        #1;
        compare("at reset");
        repeat ($urandom_range(0, 3)) begin
          if ($urandom_range(0, 1) == 0) begin
            push = 1'b0;
            pop  = 1'b0;
          end
          @(posedge clk);
          #1;
          compare("in reset");
        end
        rst_n = 1'b1;
        drive_random();
      end

      @(posedge clk);
      step_reference();
      #1;
      compare("after edge");
    end

    $display("%0d edges, %0d resets, %0d stored starts cleared by them", EDGES, resets, resets_over_starts);
    if (resets < 100 || resets_over_starts < 100) begin
      failed++;
      $display("FAIL the stimulus reset the queue too seldom");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "defect queue mismatches");
    end
    $finish;
  end

endmodule
