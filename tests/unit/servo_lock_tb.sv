// Unit testbench of the servo outputs: servo_lock masked from a defect to the restart with the queue empty

`timescale 1ns / 1ps

module servo_lock_tb;

  localparam int RandomEdges = 300_000;
  localparam int QueueEntries = 4;
  localparam int PopToRestart = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic loop_lock = 1'b0;
  logic loop_restart = 1'b0;
  logic ring_in_defect = 1'b0;
  logic queue_empty = 1'b1;
  logic servo_lock;
  logic servo_defect;

  always #5 clk = ~clk;

  servo_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .loop_lock     (loop_lock),
    .loop_restart  (loop_restart),
    .ring_in_defect(ring_in_defect),
    .queue_empty   (queue_empty),
    .servo_lock    (servo_lock),
    .servo_defect  (servo_defect)
  );

  // results by phase, at most five failures shown for each
  string phase = "reset";
  string phases [$];
  int edges_in [string];
  int failed_in [string];
  int failed = 0;

  function automatic void begin_phase(input string name);
    phase = name;
    phases.push_back(name);
    edges_in[name] = 0;
    failed_in[name] = 0;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      return;
    end
    failed++;
    failed_in[phase]++;
    if (failed_in[phase] <= 5) begin
      $display("FAIL %s, %s", phase, what);
    end
  endfunction

  // Reference of the rule. Its values, like the inputs, are registers as
  // they stand before the next edge, except loop_restart, which tells that
  // the lock detector takes a start or resume pair at that edge.
  logic ref_pending = 1'b0;
  logic ref_lock = 1'b0;
  logic ref_defect = 1'b0;
  logic ref_flag_low = 1'b0;
  string ref_reason = "";
  int edge_count = 0;

  function automatic void reference_edge();
    logic pending;
    logic empty_flag_low;
    pending = ring_in_defect || (ref_pending && !(loop_restart && queue_empty));
    ref_lock = loop_lock && !ring_in_defect && !ref_pending;

    // why servo_lock is 0 after this edge while the flag reads 1
    if (ring_in_defect && !ref_defect) begin
      ref_reason = "at the edge where servo_defect rises";
    end else if (ring_in_defect) begin
      ref_reason = "while servo_defect is high";
    end else if (ref_pending && !queue_empty) begin
      ref_reason = "while a defect is queued";
    end else if (ref_pending && ref_flag_low) begin
      ref_reason = "after the flag read 0 with the queue empty, before the restart";
    end else if (ref_pending) begin
      ref_reason = "between the pop and the restart";
    end else begin
      ref_reason = "";
    end

    empty_flag_low = queue_empty && !ring_in_defect && (ref_flag_low || !loop_lock);
    ref_flag_low = pending && empty_flag_low;
    ref_pending = pending;
    ref_defect = ring_in_defect;
  endfunction

  function automatic void reference_reset();
    ref_pending = 1'b0;
    ref_lock = 1'b0;
    ref_defect = 1'b0;
    ref_flag_low = 1'b0;
    ref_reason = "in reset";
  endfunction

  // cover points
  int covered [string];

  function automatic void count_cover(input string name, input bit hit);
    if (!covered.exists(name)) begin
      covered[name] = 0;
    end
    covered[name] += hit;
  endfunction

  function automatic void cover_edge();
    count_cover("defect rising with the flag at 1", ring_in_defect && !ref_defect && loop_lock);
    count_cover("flag at 1 with a defect queued", ref_pending && !queue_empty && loop_lock && !ring_in_defect);
    count_cover("restart with a defect queued", ref_pending && !queue_empty && loop_restart);
    count_cover("restart that ends the mask", ref_pending && queue_empty && loop_restart && !ring_in_defect);
    count_cover("flag at 1 between the pop and the restart", ref_pending && queue_empty && loop_lock && !ref_flag_low);
    count_cover("flag set by a window after the pop", ref_pending && queue_empty && loop_lock && ref_flag_low);
    count_cover("flag at 1 as the mask ends", ref_pending && queue_empty && loop_restart && loop_lock);
  endfunction

  // One edge: the inputs stand from the falling edge before, the reference
  // takes the edge, and the outputs are compared at the next falling edge.
  task automatic step();
    @(posedge clk);
    if (rst_n) begin
      cover_edge();
      reference_edge();
    end else begin
      reference_reset();
    end
    edge_count++;
    edges_in[phase]++;
    @(negedge clk);
    check(servo_defect === ref_defect, $sformatf("edge %0d: servo_defect %b, expected %b", edge_count,
                                                 servo_defect, ref_defect));
    if (servo_lock !== ref_lock) begin
      check(1'b0, $sformatf("edge %0d: servo_lock %b, expected %b%s", edge_count, servo_lock, ref_lock,
                            ref_lock ? "" : {" ", ref_reason}));
    end
  endtask

  // Upstream registers: the lock flag, the write side's in-defect state and
  // the queue. A restart clears the flag after its edge.
  logic flag = 1'b0;
  logic in_defect = 1'b0;
  int queued = 0;
  int merged = 0;

  task automatic edges(input int count, input bit restart = 1'b0);
    for (int i = 0; i < count; i++) begin
      loop_lock = flag;
      ring_in_defect = in_defect;
      queue_empty = queued == 0;
      loop_restart = restart && i == count - 1;
      step();
      if (loop_restart && rst_n) begin
        flag = 1'b0;
      end
    end
    loop_restart = 1'b0;
  endtask

  task automatic restart_now();
    edges(1, 1'b1);
  endtask

  // A defect is written for length edges. A full queue merges it into its
  // youngest entry, so the count stays.
  task automatic defect(input int length);
    in_defect = 1'b1;
    if (queued < QueueEntries) begin
      queued++;
    end else begin
      merged++;
    end
    edges(length);
    in_defect = 1'b0;
  endtask

  // The oldest entry is popped, and its resume pair reaches the lock
  // detector gap edges later.
  task automatic pop_and_resume(input int gap = PopToRestart);
    queued--;
    edges(gap - 1);
    restart_now();
  endtask

  // A lock window of 256 unheld pairs ends with this flag.
  task automatic window_end(input logic value);
    flag = value;
  endtask

  task automatic lock_up();
    edges(256);
    window_end(1'b1);
    edges(20);
  endtask

  task automatic expect_lock(input logic value, input string what);
    check(servo_lock === value, $sformatf("edge %0d: servo_lock %b %s", edge_count, servo_lock, what));
  endtask

  // adc_rst_n alone, asserted after a falling edge and released after a
  // rising edge
  task automatic adc_reset(input int length);
    #2;
    count_cover("adc reset with the mask active", ref_pending);
    rst_n = 1'b0;
    #1;
    check(servo_lock === 1'b0 && servo_defect === 1'b0,
          $sformatf("servo_lock %b, servo_defect %b as adc_rst_n falls", servo_lock, servo_defect));
    reference_reset();
    edges(length);
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  function automatic void start_upstream();
    flag = 1'b0;
    in_defect = 1'b0;
    queued = 0;
  endfunction

  // directed cases
  task automatic first_edge_of_defect();
    begin_phase("first edge of a defect");
    start_upstream();
    restart_now();
    lock_up();
    expect_lock(1'b1, "before the defect, locked");
    in_defect = 1'b1;
    queued = 1;
    edges(1);
    expect_lock(1'b0, "at the edge where servo_defect rises");
    edges(7);
    in_defect = 1'b0;
    edges(60);
    expect_lock(1'b0, "after the defect, with its entry queued");
    pop_and_resume();
    expect_lock(1'b0, "at the restart that ends the mask");
    edges(30);
    expect_lock(1'b0, "after the restart, before a whole window");
    lock_up();
    expect_lock(1'b1, "after a whole window from the restart");
  endtask

  task automatic merged_defects();
    begin_phase("defects merged in a full queue");
    start_upstream();
    restart_now();
    lock_up();
    for (int k = 0; k < 6; k++) begin
      defect(3);
      edges(5);
    end
    if (queued != QueueEntries || merged < 2) begin
      check(1'b0, $sformatf("queue holds %0d entries after %0d merges", queued, merged));
    end
    for (int k = 0; k < QueueEntries - 1; k++) begin
      pop_and_resume();
      edges(300);
      window_end(1'b1);
      edges(40);
      expect_lock(1'b0, "with the flag set and the reopened youngest entry queued");
    end
    pop_and_resume();
    edges(80);
    expect_lock(1'b0, "after the last restart, before a whole window");
    lock_up();
    expect_lock(1'b1, "after a whole window from the last restart");
  endtask

  task automatic defect_at_start_word();
    begin_phase("defect at the start word");
    start_upstream();
    in_defect = 1'b1;
    queued = 1;
    edges(3);
    restart_now();
    edges(20);
    in_defect = 1'b0;
    edges(50);
    window_end(1'b1);
    edges(10);
    expect_lock(1'b0, "after the start pair, with the start defect queued");
    pop_and_resume();
    edges(100);
    expect_lock(1'b0, "after the resume, before a whole window");
    lock_up();
    expect_lock(1'b1, "after a whole window from the resume");
  endtask

  // After a lock loss the ring is replayed through the loop. A defect that
  // pass 1 meets stays queued through pass 1's resumes and pass 2's load,
  // and only the resume after its pop in pass 2 ends the mask.
  task automatic replay();
    begin_phase("replay");
    start_upstream();
    restart_now();
    lock_up();
    window_end(1'b0);
    edges(12);
    restart_now();
    edges(30);
    defect(10);
    edges(40);
    restart_now();
    edges(60);
    window_end(1'b1);
    edges(70);
    expect_lock(1'b0, "in pass 1 with the flag set and a defect queued");
    edges(80);
    pop_and_resume();
    edges(60);
    expect_lock(1'b0, "in pass 2 after the resume, before a whole window");
    lock_up();
    expect_lock(1'b1, "after a whole window from the resume");
  endtask

  task automatic back_to_back_defects();
    begin_phase("back-to-back defects");
    start_upstream();
    restart_now();
    lock_up();
    defect(4);
    edges(30);
    defect(6);
    edges(40);
    pop_and_resume();
    edges(30);
    window_end(1'b1);
    edges(10);
    expect_lock(1'b0, "after the first resume, with the second defect queued");
    pop_and_resume();
    edges(5);
    expect_lock(1'b0, "after the second resume");
    lock_up();
    expect_lock(1'b1, "after a whole window from the second resume");
  endtask

  // adc_clk's domain alone, with the flag, a defect and the mask active
  task automatic reset_alone();
    begin_phase("reset of the adc_clk domain alone");
    start_upstream();
    restart_now();
    lock_up();
    defect(5);
    edges(20);
    adc_reset(6);
    edges(1);
    expect_lock(1'b1, "after the reset, with the flag still 1 from outside");
    pop_and_resume();
    edges(1);
    expect_lock(1'b0, "after the restart that follows the reset");
    lock_up();
    in_defect = 1'b1;
    queued = 1;
    edges(2);
    adc_reset(1);
    in_defect = 1'b0;
    edges(1);
    expect_lock(1'b1, "after a reset in the defect, with the defect over outside");
  endtask

  // A one-word defect met while acquiring: the hold is two edges long, and
  // pairs read unheld before it end a window between the pop and the
  // restart. The flag set there must stay masked until the restart.
  task automatic short_holds();
    begin_phase("short holds");
    start_upstream();
    restart_now();
    for (int offset = 1; offset < PopToRestart; offset++) begin
      edges(150);
      defect(2);
      edges(64);
      queued--;
      edges(offset);
      window_end(1'b1);
      edges(PopToRestart - offset - 1);
      expect_lock(1'b0, "with the flag set after the pop, before the restart");
      restart_now();
      expect_lock(1'b0, "at the restart that ends the mask");
      edges(3);
      expect_lock(1'b0, "after the restart, before a whole window");
    end
  endtask

  // Constrained random upstream: defects, merges, pops with their resumes
  // after PopToRestart edges or a few edges either side, restarts of pass 1
  // and lock losses, window ends, and an adc reset now and then. One edge
  // in ten is left unconstrained.
  task automatic random_edges(input int count);
    int resume_in;
    begin_phase("random");
    start_upstream();
    resume_in = -1;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(9) == 0) begin
        loop_lock = 1'($urandom);
        ring_in_defect = 1'($urandom);
        queue_empty = 1'($urandom);
        loop_restart = 1'($urandom);
        step();
        loop_restart = 1'b0;
        continue;
      end

      if (!in_defect && $urandom_range(59) == 0) begin
        in_defect = 1'b1;
        if (queued < QueueEntries) begin
          queued++;
        end
      end else if (in_defect && $urandom_range(4) == 0) begin
        in_defect = 1'b0;
      end
      if (queued > (in_defect ? 1 : 0) && resume_in < 0 && $urandom_range(39) == 0) begin
        queued--;
        resume_in = PopToRestart + $urandom_range(4) - 2;
      end
      if ($urandom_range(79) == 0) begin
        window_end(1'($urandom));
      end

      if (resume_in == 1 || (resume_in < 0 && $urandom_range(149) == 0)) begin
        restart_now();
      end else begin
        edges(1);
      end
      resume_in = resume_in > 0 ? resume_in - 1 : -1;

      if ($urandom_range(4999) == 0) begin
        adc_reset(1 + $urandom_range(3));
      end
    end
  endtask

  initial begin
    #22;
    rst_n = 1'b1;
    begin_phase("after reset");
    edges(5);
    check(servo_lock === 1'b0 && servo_defect === 1'b0, "outputs not 0 after reset");

    first_edge_of_defect();
    merged_defects();
    defect_at_start_word();
    replay();
    back_to_back_defects();
    reset_alone();
    short_holds();
    random_edges(RandomEdges);

    foreach (phases[i]) begin
      if (failed_in[phases[i]] == 0) begin
        $display("PASS %s: %0d edges", phases[i], edges_in[phases[i]]);
      end else begin
        $display("FAIL %s: %0d of %0d edges", phases[i], failed_in[phases[i]], edges_in[phases[i]]);
      end
    end
    foreach (covered[name]) begin
      $display("cover %-44s %0d", name, covered[name]);
      if (covered[name] == 0) begin
        failed++;
        $display("FAIL cover: %s never happened", name);
      end
    end
    $display("%0d edges, %0d failures", edge_count, failed);
    if (failed != 0) begin
      $display("servo_lock_tb: FAIL");
      $fatal(1, "servo_lock_tb failed");
    end
    $display("servo_lock_tb: PASS");
    $finish;
  end

endmodule
