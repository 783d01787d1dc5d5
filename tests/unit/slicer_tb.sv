// Unit testbench of the slicer, run corrector and packer

module slicer_tb;

  import bt_pkg::*;

  localparam int PAIRS = 60000;

  logic        clk;
  logic        rst_n;
  logic [1:0]  sym_valid;
  logic [1:0]  sym_d;
  logic [7:0]  sym_tags;
  logic [31:0] pack_word;
  logic        pack_valid;
  logic        reg_we;
  logic        reg_re;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  initial clk = 1'b0;
  always #50 clk = ~clk;

  slicer u_slicer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sym_valid  (sym_valid),
    .sym_d      (sym_d),
    .sym_tags   (sym_tags),
    .pack_word  (pack_word),
    .pack_valid (pack_valid),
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
  int model_value   [$];
  int model_deliver [$];
  int model_enable;
  int model_previous;
  int model_bits    [$];
  int model_words   [$];
  int model_corrections;

  task automatic model_symbol(input int value, input int deliver);
    int symbol;
    int channel;
    int word;
    model_value.push_back(value);
    model_deliver.push_back(deliver);
    if (model_value.size() > 4) begin
      symbol = model_value.pop_front();
      channel = symbol ^ model_previous;
      model_previous = symbol;
      if (model_deliver.pop_front() != 0) begin
        model_bits.push_back(channel);
        if (model_bits.size() == 32) begin
          word = 0;
          for (int i = 0; i < 32; i++) begin
            word = (word << 1) | model_bits[i];
          end
          model_bits.delete();
          model_words.push_back(word);
        end
      end
    end
    if (model_enable != 0 && model_value.size() == 4) begin
      if (model_value[0] == model_value[2] && model_value[1] != model_value[0]) begin
        model_value[1] = model_value[0];
        model_corrections++;
      end else if (model_value[1] != model_value[0] && model_value[2] == model_value[1]
                   && model_value[3] != model_value[2]) begin
        model_value[3] = model_value[2];
        model_corrections++;
      end
    end
  endtask

  // words seen at the output
  int words_seen;
  int pulses_seen;

  always @(negedge clk) begin
    if (rst_n && pack_valid) begin
      pulses_seen++;
      if (model_words.size() == 0) begin
        check(1'b0, $sformatf("word 0x%08h with none expected", pack_word));
      end else begin
        check(pack_word == 32'(model_words[0]),
              $sformatf("word %0d: 0x%08h, expected 0x%08h", words_seen, pack_word, 32'(model_words[0])));
        void'(model_words.pop_front());
      end
      words_seen++;
    end
  end

  task automatic read_register(input logic [7:0] addr, input logic [15:0] expected, input string what);
    reg_addr = addr;
    #1;
    check(reg_rdata === expected, $sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", what, addr, reg_rdata, expected));
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [15:0] value);
    sym_valid = 2'b00;
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = value;
    @(negedge clk);
    reg_we = 1'b0;
  endtask

  // one pair, both lanes tagged alike
  task automatic drive_pair(input logic [1:0] valid, input logic [1:0] value, input logic deliver);
    sym_valid = valid;
    sym_d     = value;
    sym_tags  = deliver ? (8'h01 << TAG_DELIVER) : (8'h01 << TAG_HOLD);
    for (int lane = 0; lane < 2; lane++) begin
      if (valid[lane]) begin
        model_symbol(int'(value[lane]), int'(deliver));
      end
    end
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    sym_valid = 2'b00;
    sym_tags  = 8'h00;
    repeat (cycles) @(negedge clk);
  endtask

  // a pattern fed one symbol per pair or two per pair
  task automatic drive_pattern(input logic [63:0] pattern, input int length, input bit two_per_pair);
    int i;
    i = 0;
    while (i < length) begin
      if (two_per_pair && i + 1 < length) begin
        drive_pair(2'b11, {pattern[i+1], pattern[i]}, 1'b1);
        i += 2;
      end else begin
        drive_pair(2'b01, {1'b0, pattern[i]}, 1'b1);
        i += 1;
      end
    end
  endtask

  task automatic restart();
    rst_n = 1'b0;
    model_value.delete();
    model_deliver.delete();
    model_bits.delete();
    model_words.delete();
    model_previous        = 0;
    model_enable          = 1;
    model_corrections     = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // directed patterns, bit i is symbol i
  localparam logic [63:0] RUN_OF_ONE = 64'h0000_0000_0000_1EF0;
  localparam logic [63:0] RUN_OF_TWO = 64'h0000_0000_0000_0030;

  logic [1:0] valid;
  logic [1:0] value;
  logic       deliver;
  int         run_left;
  int         level;
  int         words_before;

  initial begin
    rst_n     = 1'b1;
    #1;
    rst_n     = 1'b0;
    sym_valid = '0;
    sym_d     = '0;
    sym_tags  = '0;
    reg_we    = 1'b0;
    reg_re    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    model_enable = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset values
    read_register(8'h00, 16'h0001, "run correction enable reset");
    read_register(8'h01, 16'h0000, "words packed reset");
    read_register(8'h02, 16'h0000, "corrected symbols reset");
    read_register(8'h03, 16'h0000, "unlisted address");

    // hand-worked words: an isolated 0 inside a run of 1s is removed
    for (int pass = 0; pass < 2; pass++) begin
      restart();
      words_before = words_seen;
      drive_pattern(RUN_OF_ONE, 36, pass == 1);
      idle(3);
      check(words_seen == words_before + 1, "run of one gives one word");
      check(pack_word == 32'h0804_0000, $sformatf("run of one corrected: 0x%08h", pack_word));
      read_register(8'h02, 16'd1, "one correction counted");
    end

    // the same pattern with correction off keeps the isolated symbol
    restart();
    write_register(8'h00, 16'd0);
    model_enable = 0;
    drive_pattern(RUN_OF_ONE, 36, 1'b1);
    idle(3);
    check(pack_word == 32'h08C4_0000, $sformatf("run of one uncorrected: 0x%08h", pack_word));
    read_register(8'h02, 16'd0, "no correction counted");

    // a run of two is stretched to three
    restart();
    drive_pattern(RUN_OF_TWO, 36, 1'b1);
    idle(3);
    check(pack_word == 32'h0900_0000, $sformatf("run of two stretched: 0x%08h", pack_word));

    // random stream with gaps in delivery and in the symbols
    restart();
    words_before = words_seen;
    run_left = 0;
    level    = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      valid = 2'($urandom_range(3));
      for (int lane = 0; lane < 2; lane++) begin
        if (run_left == 0) begin
          level    = 1 - level;
          run_left = 1 + int'($urandom_range(5));
        end
        value[lane] = 1'(level);
        if (valid[lane]) begin
          run_left--;
        end
      end
      deliver = ((pair / 700) % 4 != 3) && ($urandom_range(15) != 0);

      // occasional enable changes, in force from the next edge
      if ($urandom_range(999) == 0) begin
        reg_we    = 1'b1;
        reg_addr  = 8'h00;
        reg_wdata = 16'($urandom_range(1));
        drive_pair(valid, value, deliver);
        reg_we = 1'b0;
        model_enable = int'(reg_wdata[0]);
      end else begin
        drive_pair(valid, value, deliver);
      end
    end
    idle(3);
    read_register(8'h02, 16'(model_corrections), "corrected symbols after the stream");
    read_register(8'h01, 16'(words_seen - words_before), "words packed after the stream");
    check(model_words.size() == 0, "every expected word came out");
    check(pulses_seen == words_seen, "one pulse per word");

    // counters saturate, and a write wins over a count at the same edge
    write_register(8'h01, 16'hFFFE);
    write_register(8'h02, 16'hFFFD);
    model_enable = 1;
    write_register(8'h00, 16'd1);
    for (int i = 0; i < 200; i++) begin
      drive_pair(2'b11, 2'(i % 3 == 0 ? 2'b01 : 2'b10), 1'b1);
    end
    idle(3);
    read_register(8'h01, 16'hFFFF, "words packed saturates");
    read_register(8'h02, 16'hFFFF, "corrected symbols saturates");

    words_before = words_seen;
    write_register(8'h01, 16'd7);
    while (words_seen == words_before) begin
      drive_pair(2'b11, 2'b01, 1'b1);
      if (u_slicer.word_done) begin
        reg_we    = 1'b1;
        reg_addr  = 8'h01;
        reg_wdata = 16'd100;
      end
    end
    reg_we = 1'b0;
    idle(3);
    read_register(8'h01, 16'd100, "ring write wins over the word count");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "slicer_tb: failures");
    end
    $finish;
  end

endmodule
