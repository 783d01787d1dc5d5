// Unit testbench of the station 5 registers

`timescale 1ns / 1ps

module fifo_regs_tb;

  localparam logic [7:0] AddrOverflowFlag = 8'h00;
  localparam logic [7:0] AddrOverflowCount = 8'h01;
  localparam logic [7:0] AddrFlushCount = 8'h02;
  localparam logic [7:0] AddrLevel = 8'h03;
  localparam logic [7:0] AddrPeakFill = 8'h04;

  localparam int RandomEdges = 400_000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic        overflow_drop = 1'b0;
  logic        flush_drop = 1'b0;
  logic [10:0] level = '0;

  always #5 clk = ~clk;

  fifo_regs dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .overflow_drop(overflow_drop),
    .flush_drop   (flush_drop),
    .level        (level)
  );

  int passed = 0;
  int failed = 0;
  int failed_in_phase [string];
  string phase = "reset";

  // at most five failures shown for each phase
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (!failed_in_phase.exists(phase)) begin
        failed_in_phase[phase] = 0;
      end
      failed_in_phase[phase]++;
      if (failed_in_phase[phase] <= 5) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  // reference model
  logic        model_flag = 1'b0;
  logic [15:0] model_overflow = '0;
  logic [15:0] model_flush = '0;
  logic [10:0] model_peak = '0;

  function automatic logic [15:0] model_read(input logic [7:0] address);
    case (address)
      AddrOverflowFlag: return {15'd0, model_flag};
      AddrOverflowCount: return model_overflow;
      AddrFlushCount: return model_flush;
      AddrLevel: return {5'd0, level};
      AddrPeakFill: return {5'd0, model_peak};
      default: return 16'h0000;
    endcase
  endfunction

  // meetings seen
  int write_meets_peak = 0;
  int write_below_level = 0;
  int read_meets_peak = 0;
  int count_write_meets_drop = 0;
  int count_read_meets_drop = 0;
  int saturated_drops = 0;
  int full_levels = 0;

  function automatic void count_meetings();
    if (reg_we && reg_addr == AddrPeakFill && level > model_peak) begin
      write_meets_peak++;
    end
    if (reg_we && reg_addr == AddrPeakFill && level > reg_wdata[10:0] && level <= model_peak) begin
      write_below_level++;
    end
    if (!reg_we && reg_addr == AddrPeakFill && level > model_peak) begin
      read_meets_peak++;
    end
    if (reg_we && ((reg_addr == AddrOverflowCount || reg_addr == AddrOverflowFlag) && overflow_drop
                   || reg_addr == AddrFlushCount && flush_drop)) begin
      count_write_meets_drop++;
    end
    if (!reg_we && (reg_addr == AddrOverflowCount && overflow_drop || reg_addr == AddrFlushCount && flush_drop)) begin
      count_read_meets_drop++;
    end
    if (overflow_drop && model_overflow == 16'hFFFF || flush_drop && model_flush == 16'hFFFF) begin
      saturated_drops++;
    end
    if (level == 11'd1024) begin
      full_levels++;
    end
  endfunction

  // The read is taken by a flop at the edge, as the station's port does, and
  // the model moves on with the same edge.
  logic [15:0] taken;
  logic [15:0] taken_expected;
  logic [7:0]  taken_address;
  logic        taken_valid = 1'b0;
  bit          directed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_flag = 1'b0;
      model_overflow = '0;
      model_flush = '0;
      model_peak = '0;
      taken_valid <= 1'b0;
    end else begin
      taken <= reg_rdata;
      taken_expected <= model_read(reg_addr);
      taken_address <= reg_addr;
      taken_valid <= !reg_we && !directed;
      count_meetings();

      if (reg_we && reg_addr == AddrOverflowFlag) begin
        model_flag = reg_wdata[0];
      end else if (overflow_drop) begin
        model_flag = 1'b1;
      end
      if (reg_we && reg_addr == AddrOverflowCount) begin
        model_overflow = reg_wdata;
      end else if (overflow_drop && model_overflow != 16'hFFFF) begin
        model_overflow++;
      end
      if (reg_we && reg_addr == AddrFlushCount) begin
        model_flush = reg_wdata;
      end else if (flush_drop && model_flush != 16'hFFFF) begin
        model_flush++;
      end
      if (reg_we && reg_addr == AddrPeakFill) begin
        model_peak = reg_wdata[10:0];
      end else if (level > model_peak) begin
        model_peak = level;
      end
    end
  end

  // every read taken, apart from those a directed check reports
  always @(negedge clk) begin
    if (taken_valid) begin
      check(taken === taken_expected, $sformatf("%s: read of 0x%02h took %04h, expected %04h", phase, taken_address,
                                                taken, taken_expected));
    end
  end

  // Inputs change on the falling edge.
  task automatic cycle(input logic write, input logic [7:0] address, input logic [15:0] value,
                       input logic [10:0] new_level, input logic overflow = 1'b0, input logic flush = 1'b0);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? value : 16'($urandom);
    level = new_level;
    overflow_drop = overflow;
    flush_drop = flush;
    @(negedge clk);
  endtask

  task automatic idle(input int edges);
    repeat (edges) begin
      cycle(1'b0, AddrPeakFill, 16'h0000, level);
    end
  endtask

  // a read of one address, the value taken at the next edge
  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input string what);
    directed = 1'b1;
    cycle(1'b0, address, 16'h0000, level);
    directed = 1'b0;
    check(taken === value, $sformatf("%s: read of 0x%02h took %04h, expected %04h", what, address, taken, value));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    cycle(1'b1, address, value, level);
  endtask

  // the read mux between edges, for the reset
  task automatic expect_mux(input logic [7:0] address, input logic [15:0] value, input string what);
    reg_we = 1'b0;
    reg_addr = address;
    #0.5;
    check(reg_rdata === value, $sformatf("%s: 0x%02h shows %04h, expected %04h", what, address, reg_rdata, value));
  endtask

  task automatic release_reset();
    #2;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // peak fill against a level ramp
  task automatic ramp_test();
    phase = "ramp";
    expect_read(AddrPeakFill, 16'd0, "peak fill after reset");
    for (int value = 1; value <= 1024; value++) begin
      cycle(1'b0, AddrPeakFill, 16'h0000, 11'(value));
    end
    expect_read(AddrPeakFill, 16'd1024, "peak fill with the FIFO full");
    expect_read(AddrLevel, 16'd1024, "level with the FIFO full");
    for (int value = 1023; value >= 0; value -= 7) begin
      cycle(1'b0, AddrPeakFill, 16'h0000, 11'(value));
    end
    cycle(1'b0, AddrPeakFill, 16'h0000, 11'd0);
    expect_read(AddrPeakFill, 16'd1024, "peak fill kept while the level falls to 0");
    idle(20);
    expect_read(AddrPeakFill, 16'd1024, "peak fill kept through a flush");
  endtask

  // A write and a new peak at one edge. The written value wins, and the
  // level raises it again from the next edge only if it is above the value.
  task automatic write_meets_peak_test();
    phase = "write meets peak";
    write_register(AddrPeakFill, 16'h0000);
    expect_read(AddrPeakFill, 16'd0, "peak fill cleared");

    level = 11'd40;
    idle(3);
    expect_read(AddrPeakFill, 16'd40, "peak fill at level 40");
    cycle(1'b1, AddrPeakFill, 16'd10, 11'd41);
    expect_read(AddrPeakFill, 16'd10, "write of 10 with level 41 at the same edge");
    expect_read(AddrPeakFill, 16'd41, "level 41 taken at the edge after the write");
    cycle(1'b1, AddrPeakFill, 16'd0, 11'd50);
    cycle(1'b0, AddrLevel, 16'h0000, 11'd0);
    expect_read(AddrPeakFill, 16'd0, "write of 0 with level 50 at the same edge");

    cycle(1'b1, AddrPeakFill, 16'd300, 11'd200);
    cycle(1'b0, AddrLevel, 16'h0000, 11'd250);
    expect_read(AddrPeakFill, 16'd300, "write of 300 with level 200 at the same edge, then 250");
    cycle(1'b0, AddrLevel, 16'h0000, 11'd301);
    expect_read(AddrPeakFill, 16'd301, "level 301 above the written 300");

    cycle(1'b1, AddrPeakFill, 16'd5, 11'd1024);
    cycle(1'b0, AddrLevel, 16'h0000, 11'd0);
    expect_read(AddrPeakFill, 16'd5, "write of 5 with the FIFO full at the same edge");
    cycle(1'b1, AddrPeakFill, 16'd900, 11'd1024);
    cycle(1'b0, AddrLevel, 16'h0000, 11'd1024);
    expect_read(AddrPeakFill, 16'd1024, "FIFO full after a write of 900");
  endtask

  // A read taken at the edge that raises the peak returns the old value.
  task automatic read_meets_peak_test();
    phase = "read meets peak";
    write_register(AddrPeakFill, 16'd100);
    level = 11'd20;
    cycle(1'b0, AddrPeakFill, 16'h0000, 11'd101);
    check(taken === 16'd100, $sformatf("read at the edge of level 101 took %0d, expected 100", taken));
    cycle(1'b0, AddrPeakFill, 16'h0000, 11'd102);
    check(taken === 16'd101, $sformatf("read at the edge of level 102 took %0d, expected 101", taken));
    cycle(1'b0, AddrPeakFill, 16'h0000, 11'd1024);
    check(taken === 16'd102, $sformatf("read at the edge of level 1024 took %0d, expected 102", taken));
    cycle(1'b0, AddrPeakFill, 16'h0000, 11'd3);
    check(taken === 16'd1024, $sformatf("read after level 1024 took %0d, expected 1024", taken));
  endtask

  // Only bits 10:0 are kept.
  task automatic wide_write_test();
    logic [15:0] values [6] = '{16'hFFFF, 16'hF800, 16'hA5C3, 16'h8001, 16'h0400, 16'h07FF};
    phase = "wide writes";
    level = 11'd0;
    foreach (values[i]) begin
      write_register(AddrPeakFill, values[i]);
      expect_read(AddrPeakFill, {5'd0, values[i][10:0]},
                  $sformatf("peak fill after a write of %04h", values[i]));
    end
    write_register(AddrPeakFill, 16'h0000);
  endtask

  // Read-only and unlisted addresses ignore writes and read 0. Addresses
  // that share low bits with the peak fill catch a short decode.
  task automatic address_test();
    logic [7:0] unlisted [8] = '{8'h05, 8'h06, 8'h07, 8'h0C, 8'h14, 8'h44, 8'h84, 8'hFF};
    phase = "addresses";
    write_register(AddrPeakFill, 16'd77);
    level = 11'd12;
    write_register(AddrLevel, 16'h0155);
    expect_read(AddrLevel, 16'd12, "level after a write to it");
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 16'hFFFF);
      expect_read(unlisted[i], 16'h0000, "unlisted address");
    end
    expect_read(AddrPeakFill, 16'd77, "peak fill after writes elsewhere");
    expect_read(AddrOverflowFlag, 16'h0000, "flag after writes elsewhere");
    expect_read(AddrOverflowCount, 16'h0000, "overflow counter after writes elsewhere");
    expect_read(AddrFlushCount, 16'h0000, "flush counter after writes elsewhere");
    write_register(AddrOverflowCount, 16'h1234);
    write_register(AddrFlushCount, 16'h4321);
    expect_read(AddrPeakFill, 16'd77, "peak fill after counter writes");
  endtask

  // the counters and flag against drops at one edge
  task automatic counter_test();
    phase = "counters";
    level = 11'd0;
    write_register(AddrOverflowCount, 16'h0010);
    write_register(AddrFlushCount, 16'h0020);

    cycle(1'b1, AddrOverflowCount, 16'h0100, level, 1'b1, 1'b1);
    cycle(1'b1, AddrFlushCount, 16'h0200, level, 1'b1, 1'b1);
    expect_read(AddrOverflowCount, 16'h0101, "overflow counter written while a drop counts");
    expect_read(AddrFlushCount, 16'h0200, "flush counter written while a drop counts");
    expect_read(AddrOverflowFlag, 16'h0001, "flag after the drops");

    cycle(1'b0, AddrOverflowCount, 16'h0000, level, 1'b1, 1'b0);
    check(taken === 16'h0101, $sformatf("overflow counter read at a drop took %04h, expected 0101", taken));
    cycle(1'b0, AddrFlushCount, 16'h0000, level, 1'b0, 1'b1);
    check(taken === 16'h0200, $sformatf("flush counter read at a drop took %04h, expected 0200", taken));
    expect_read(AddrOverflowCount, 16'h0102, "overflow counter after the read");
    expect_read(AddrFlushCount, 16'h0201, "flush counter after the read");

    cycle(1'b1, AddrOverflowFlag, 16'h0000, level, 1'b1, 1'b0);
    expect_read(AddrOverflowFlag, 16'h0000, "flag cleared while a drop sets it");
    cycle(1'b1, AddrOverflowFlag, 16'hFFFE, level, 1'b0, 1'b0);
    expect_read(AddrOverflowFlag, 16'h0000, "flag after a write of FFFE");

    write_register(AddrOverflowCount, 16'hFFFE);
    write_register(AddrFlushCount, 16'hFFFE);
    repeat (3) begin
      cycle(1'b0, AddrLevel, 16'h0000, level, 1'b1, 1'b1);
    end
    expect_read(AddrOverflowCount, 16'hFFFF, "overflow counter saturated");
    expect_read(AddrFlushCount, 16'hFFFF, "flush counter saturated");
    cycle(1'b1, AddrOverflowCount, 16'h0000, level, 1'b1, 1'b0);
    cycle(1'b1, AddrFlushCount, 16'h0000, level, 1'b0, 1'b1);
    expect_read(AddrOverflowCount, 16'h0000, "overflow counter cleared at a drop");
    expect_read(AddrFlushCount, 16'h0000, "flush counter cleared at a drop");
    expect_read(AddrPeakFill, 16'd77, "peak fill untouched by the drops");
    write_register(AddrOverflowFlag, 16'h0000);
  endtask

  // adc_rst_n between two edges, with writes and drops pending
  task automatic reset_test();
    phase = "reset";
    write_register(AddrPeakFill, 16'd600);
    write_register(AddrOverflowCount, 16'h0ABC);
    write_register(AddrFlushCount, 16'h0DEF);
    cycle(1'b0, AddrLevel, 16'h0000, 11'd700, 1'b1, 1'b1);
    expect_read(AddrPeakFill, 16'd700, "peak fill before the reset");

    reg_we = 1'b1;
    reg_addr = AddrPeakFill;
    reg_wdata = 16'd333;
    overflow_drop = 1'b1;
    flush_drop = 1'b1;
    level = 11'd900;
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    expect_mux(AddrPeakFill, 16'd0, "peak fill in reset");
    expect_mux(AddrOverflowFlag, 16'd0, "flag in reset");
    expect_mux(AddrOverflowCount, 16'd0, "overflow counter in reset");
    expect_mux(AddrFlushCount, 16'd0, "flush counter in reset");
    reg_we = 1'b1;
    reg_addr = AddrPeakFill;
    repeat (3) @(posedge clk);
    #1;
    expect_mux(AddrPeakFill, 16'd0, "peak fill held in reset with a write and a level of 900");

    reg_we = 1'b0;
    overflow_drop = 1'b0;
    flush_drop = 1'b0;
    level = 11'd0;
    @(negedge clk);
    release_reset();
    idle(4);
    expect_read(AddrPeakFill, 16'd0, "peak fill after the reset with the level at 0");
    expect_read(AddrOverflowCount, 16'd0, "overflow counter after the reset");
    level = 11'd9;
    idle(1);
    expect_read(AddrPeakFill, 16'd9, "peak fill after the first words");
  endtask

  // The level moves in small steps with jumps to 0 and to 1,024, and writes
  // to the peak fill come often, so that every meeting occurs many times.
  task automatic random_test();
    int unsigned choice;
    int step;
    logic [7:0] address;
    logic [15:0] value;
    logic [10:0] next_level;
    logic write;

    phase = "random";
    for (int edge_index = 0; edge_index < RandomEdges; edge_index++) begin
      choice = $urandom_range(999);
      if (choice < 5) begin
        next_level = 11'd0;
      end else if (choice < 8) begin
        next_level = 11'd1024;
      end else if (choice < 10) begin
        next_level = 11'($urandom_range(1024));
      end else begin
        step = int'(level) + $urandom_range(4) - 2 + (choice < 600 ? 1 : 0);
        next_level = step < 0 ? 11'd0 : step > 1024 ? 11'd1024 : 11'(step);
      end

      choice = $urandom_range(99);
      address = choice < 45 ? AddrPeakFill : choice < 95 ? 8'($urandom_range(3)) : 8'($urandom);
      write = $urandom_range(3) == 0;
      choice = $urandom_range(9);
      value = choice < 3 ? 16'h0000 : choice < 5 ? 16'(level) + 16'($urandom_range(3)) - 16'd1
            : choice < 6 ? 16'hFFFE + 16'($urandom_range(1)) : 16'($urandom);
      cycle(write, address, value, next_level, $urandom_range(9) < 3, $urandom_range(9) < 3);

      if ($urandom_range(99_999) == 0) begin
        #1;
        rst_n = 1'b0;
        @(negedge clk);
        release_reset();
      end
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    release_reset();

    phase = "reset values";
    for (int address = 0; address < 256; address++) begin
      expect_read(8'(address), 16'h0000, "reset value");
    end

    ramp_test();
    write_meets_peak_test();
    read_meets_peak_test();
    wide_write_test();
    address_test();
    counter_test();
    reset_test();
    random_test();

    $display("meetings: write and new peak %0d, write below the level %0d, read and new peak %0d",
             write_meets_peak, write_below_level, read_meets_peak);
    $display("meetings: counter write and drop %0d, counter read and drop %0d, saturated drops %0d, full %0d",
             count_write_meets_drop, count_read_meets_drop, saturated_drops, full_levels);
    check(write_meets_peak > 1000 && write_below_level > 1000 && read_meets_peak > 1000, "peak fill meetings");
    check(count_write_meets_drop > 1000 && count_read_meets_drop > 1000 && saturated_drops > 100 && full_levels > 100,
          "counter meetings");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("fifo_regs_tb: FAIL");
      $fatal(1, "fifo_regs_tb failed");
    end
    $display("fifo_regs_tb: PASS");
    $finish;
  end

endmodule
