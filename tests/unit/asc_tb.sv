// Unit testbench of the asymmetry compensator

module asc_tb;

  import bt_pkg::*;

  localparam int PAIRS = 40000;

  logic        clk;
  logic        rst_n;
  logic [1:0]  sym_valid;
  logic [7:0]  sym_yt0;
  logic [7:0]  sym_yt1;
  logic [7:0]  sym_tags;
  logic [10:0] asc_offset;
  logic        reg_we;
  logic        reg_re;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  initial clk = 1'b0;
  always #50 clk = ~clk;

  asym_comp u_asc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sym_valid  (sym_valid),
    .sym_yt0    (sym_yt0),
    .sym_yt1    (sym_yt1),
    .sym_tags   (sym_tags),
    .asc_offset (asc_offset),
    .reg_we     (reg_we),
    .reg_re     (reg_re),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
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

  // reference model
  int model_window [$];
  int model_count;
  int model_offset;
  int model_enable;
  int model_threshold;
  int model_step;
  int model_steps_taken;

  task automatic model_symbol(input int y);
    int outer;
    model_window.push_back(y);
    if (model_window.size() > 4) begin
      void'(model_window.pop_front());
    end
    if (model_window.size() == 4 && ((model_window[1] < 0) != (model_window[2] < 0))) begin
      outer = model_window[0] + model_window[3];
      if (outer > 0) begin
        model_count++;
        if (model_count >= model_threshold) begin
          model_count = 0;
          model_steps_taken++;
          if (model_enable != 0) begin
            model_offset = model_offset + model_step;
            model_offset = (model_offset > 512) ? 512 : model_offset;
          end
        end
      end else if (outer < 0) begin
        model_count--;
        if (model_count <= -model_threshold) begin
          model_count = 0;
          model_steps_taken++;
          if (model_enable != 0) begin
            model_offset = model_offset - model_step;
            model_offset = (model_offset < -512) ? -512 : model_offset;
          end
        end
      end
    end
  endtask

  task automatic model_pair(input logic [1:0] valid, input int y0, input int y1, input logic [7:0] tags);
    if (tags[TAG_START] || tags[TAG_RESUME] || tags[TAG_LOAD]) begin
      model_window.delete();
    end
    if (!tags[TAG_HOLD]) begin
      if (valid[0]) begin
        model_symbol(y0);
      end
      if (valid[1]) begin
        model_symbol(y1);
      end
    end
  endtask

  function automatic int offset_value();
    return int'($signed(asc_offset));
  endfunction

  task automatic read_register(input logic [7:0] addr, input logic [15:0] expected, input string what);
    reg_addr = addr;
    #1;
    check(reg_rdata === expected, $sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", what, addr, reg_rdata, expected));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [15:0] value);
    sym_valid = 2'b00;
    sym_tags  = 8'h00;
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = value;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  // drive one pair before the next edge and check the offset after it
  task automatic drive_pair(input logic [1:0] valid, input int y0, input int y1, input logic [7:0] tags);
    sym_valid = valid;
    sym_yt0   = 8'(y0);
    sym_yt1   = 8'(y1);
    sym_tags  = tags;
    model_pair(valid, y0, y1, tags);
    @(negedge clk);
    check(offset_value() == model_offset, $sformatf("offset %0d, expected %0d", offset_value(), model_offset));
  endtask

  task automatic model_defaults();
    model_window.delete();
    model_count     = 0;
    model_offset    = 0;
    model_enable    = 1;
    model_threshold = 8;
    model_step      = 1;
  endtask

  // TED samples of a slow wave with an asymmetric level, to keep the counter moving
  int phase;
  int bias;

  function automatic int next_sample();
    int value;
    phase = (phase + 1 + int'($urandom_range(1))) % 10;
    value = (phase < 5) ? 60 : -60;
    value = value + bias + int'($urandom_range(40)) - 20;
    if (phase == 0 || phase == 5) begin
      value = value / 4;
    end
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  logic [7:0] tags;
  logic [1:0] valid;
  int         y0;
  int         y1;

  initial begin
    rst_n     = 1'b1;
    #1;
    rst_n     = 1'b0;
    sym_valid = '0;
    sym_yt0   = '0;
    sym_yt1   = '0;
    sym_tags  = '0;
    reg_we    = 1'b0;
    reg_re    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    model_defaults();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset values
    read_register(8'h00, 16'h0001, "enable reset");
    read_register(8'h01, 16'h0008, "threshold reset");
    read_register(8'h02, 16'h0001, "step reset");
    read_register(8'h03, 16'h0000, "offset reset");
    read_register(8'h04, 16'h0000, "unlisted address");

    // hand-worked case: threshold 2, step 3
    write_register(8'h01, 16'd2);
    write_register(8'h02, 16'd3);
    model_threshold = 2;
    model_step      = 3;
    drive_pair(2'b11, 10, 5, 8'h01 << TAG_START);
    drive_pair(2'b11, -5, 10, 8'h01 << TAG_DELIVER);
    check(offset_value() == 0, "one count is below the threshold");
    drive_pair(2'b01, 1, 0, 8'h01 << TAG_DELIVER);
    check(offset_value() == 3, "second count steps the offset up by 3");

    // a held pair is ignored
    drive_pair(2'b11, -100, -100, 8'h01 << TAG_HOLD);
    drive_pair(2'b11, -100, -100, 8'h01 << TAG_HOLD);

    // read back of the offset is not sign-extended
    write_register(8'h03, 16'h07F0);
    model_offset = -16;
    read_register(8'h03, 16'h07F0, "negative offset read back");

    // random stream with random register traffic
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pair % 5000 == 0) begin
        bias = int'($urandom_range(60)) - 30;
      end

      valid = 2'($urandom_range(3));
      if (valid == 2'b10 && $urandom_range(3) != 0) begin
        valid = 2'b11;
      end
      y0 = next_sample();
      y1 = next_sample();
      tags = 8'h01 << TAG_DELIVER;
      if ($urandom_range(19) == 0) begin
        tags[TAG_HOLD]    = 1'b1;
        tags[TAG_DELIVER] = 1'b0;
      end
      if ($urandom_range(199) == 0) begin
        tags[int'($urandom_range(2))] = 1'b1;
      end
      if ($urandom_range(999) == 0) begin
        tags = 8'h00;
        valid = 2'b00;
      end

      // register writes, applied at the same edge as the pair
      reg_we = 1'b0;
      if ($urandom_range(299) == 0) begin
        reg_we   = 1'b1;
        reg_addr = 8'($urandom_range(3));
        case (reg_addr)
          8'h00: reg_wdata = 16'($urandom_range(1));
          8'h01: reg_wdata = 16'($urandom_range(12));
          8'h02: reg_wdata = 16'($urandom_range(15));
          default: reg_wdata = 16'(int'($urandom_range(1100)) - 550);
        endcase
      end

      sym_valid = valid;
      sym_yt0   = 8'(y0);
      sym_yt1   = 8'(y1);
      sym_tags  = tags;
      model_pair(valid, y0, y1, tags);
      if (reg_we) begin
        case (reg_addr)
          8'h00: model_enable = int'(reg_wdata[0]);
          8'h01: model_threshold = int'(reg_wdata[7:0]);
          8'h02: model_step = int'(reg_wdata[3:0]);
          default: model_offset = int'($signed(reg_wdata[10:0]));
        endcase
      end
      @(negedge clk);
      reg_we = 1'b0;
      check(offset_value() == model_offset,
            $sformatf("pair %0d: offset %0d, expected %0d", pair, offset_value(), model_offset));
      if ($urandom_range(49) == 0) begin
        read_register(8'h00, 16'(model_enable), "enable read back");
        read_register(8'h01, 16'(model_threshold), "threshold read back");
        read_register(8'h02, 16'(model_step), "step read back");
        read_register(8'h03, {5'd0, 11'(model_offset)}, "offset read back");
      end
    end

    // clamp at both ends
    write_register(8'h00, 16'd1);
    write_register(8'h01, 16'd1);
    write_register(8'h02, 16'd15);
    model_enable    = 1;
    model_threshold = 1;
    model_step      = 15;
    model_offset    = int'($signed(asc_offset));
    for (int i = 0; i < 400; i++) begin
      drive_pair(2'b11, (i % 4 < 2) ? 100 : -20, (i % 4 < 2) ? 90 : -30, 8'h01 << TAG_DELIVER);
    end
    check(offset_value() == 512, "offset clamped at +512");
    for (int i = 0; i < 400; i++) begin
      drive_pair(2'b11, (i % 4 < 2) ? 20 : -100, (i % 4 < 2) ? 30 : -90, 8'h01 << TAG_DELIVER);
    end
    check(offset_value() == -512, "offset clamped at -512");

    $display("model took %0d offset steps", model_steps_taken);
    check(model_steps_taken > 1000, "stream exercised the integrator");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "asc_tb: failures");
    end
    $finish;
  end

endmodule
