// Unit testbench of the bit FIFO

`timescale 1ns / 1ps

module fifo_tb;

    // adc_clk and dec_clk at unrelated periods
    logic adc_clk = 1'b0;
    logic dec_clk = 1'b0;

    always #4.3475 adc_clk = !adc_clk;

    initial begin
        #1.7;
        forever #5.013 dec_clk = !dec_clk;
    end

    logic        adc_rst_port_n = 1'b0;
    logic        dec_rst_port_n = 1'b0;
    logic        adc_rst_n;
    logic        dec_rst_n;
    logic [31:0] pack_word = '0;
    logic        pack_valid = 1'b0;
    logic        reg_we = 1'b0;
    logic        reg_re = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic [15:0] reg_rdata;
    logic [31:0] dec_word;
    logic        dec_valid;
    logic        dec_ready = 1'b0;

    reset_sync u_adc_rst_sync (
        .clk       (adc_clk),
        .rst_in_n  (adc_rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (adc_rst_n)
    );

    reset_sync u_dec_rst_sync (
        .clk       (dec_clk),
        .rst_in_n  (dec_rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (dec_rst_n)
    );

    bit_fifo dut (
        .clk        (adc_clk),
        .rst_n      (adc_rst_n),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .pack_word  (pack_word),
        .pack_valid (pack_valid),
        .reg_we     (reg_we),
        .reg_re     (reg_re),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .dec_clk    (dec_clk),
        .dec_rst_n  (dec_rst_n),
        .dec_word   (dec_word),
        .dec_valid  (dec_valid),
        .dec_ready  (dec_ready)
    );

    localparam logic [7:0] ADDR_OVERFLOW_FLAG  = 8'h00;
    localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h01;
    localparam logic [7:0] ADDR_FLUSH_COUNT    = 8'h02;
    localparam logic [7:0] ADDR_LEVEL          = 8'h03;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // Word seq carries its own check half, so a stale or broken word is seen
    function automatic logic [31:0] make_word(input int seq);
        return {seq[15:0], seq[15:0] ^ 16'hA5C3};
    endfunction

    // decoder side
    typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM} ready_mode_t;

    ready_mode_t ready_mode = READY_LOW;
    int          received[$];
    int          bad_words = 0;
    int          unknown_seen = 0;
    int          valid_in_reset = 0;
    longint      dec_edges = 0;
    bit          checking = 1'b0;

    always @(posedge dec_clk) begin
        dec_edges++;
        if (checking && $isunknown({dec_valid, dec_word})) begin
            unknown_seen++;
        end
        if (checking && !dec_rst_n && dec_valid) begin
            valid_in_reset++;
        end
        if (dec_valid && dec_ready) begin
            if (dec_word[15:0] != (dec_word[31:16] ^ 16'hA5C3)) begin
                bad_words++;
            end
            received.push_back(int'(dec_word[31:16]));
        end
    end

    always @(negedge dec_clk) begin
        case (ready_mode)
            READY_LOW:    dec_ready = 1'b0;
            READY_HIGH:   dec_ready = 1'b1;
            READY_RANDOM: dec_ready = 1'($urandom_range(0, 1));
            default:      dec_ready = 1'b0;
        endcase
    end

    // Pointer crossings. At every edge of its own clock a pointer that crosses
    // to the other side holds, moves one word on, or returns to 0 for a flush.
    // Any other step makes the other side misjudge the fill.
    function automatic logic [10:0] binary_of(input logic [10:0] gray);
        logic [10:0] binary;
        binary[10] = gray[10];
        for (int i = 9; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [10:0] rd_pointer_seen = '0;
    logic [10:0] wr_pointer_seen = '0;
    int          pointer_jumps = 0;

    function automatic bit pointer_moved_right(input logic [10:0] seen, input logic [10:0] now);
        return now == seen || now == 11'(seen + 11'd1) || now == 11'd0;
    endfunction

    task automatic pointer_jump(input string name, input logic [10:0] seen, input logic [10:0] now);
        pointer_jumps++;
        if (pointer_jumps <= 10) begin
            $display("FAIL at %0t: %s pointer crossing steps from %0d to %0d", $time, name, seen, now);
        end
    endtask

    always @(negedge dec_clk) begin
        if (checking && !pointer_moved_right(rd_pointer_seen, binary_of(dut.rd_gray))) begin
            pointer_jump("read", rd_pointer_seen, binary_of(dut.rd_gray));
        end
        rd_pointer_seen = binary_of(dut.rd_gray);
    end

    always @(negedge adc_clk) begin
        if (checking && !pointer_moved_right(wr_pointer_seen, binary_of(dut.wr_gray))) begin
            pointer_jump("write", wr_pointer_seen, binary_of(dut.wr_gray));
        end
        wr_pointer_seen = binary_of(dut.wr_gray);
    end

    // packer side
    int next_seq = 0;

    task automatic send_words(input int count, input int max_gap);
        for (int i = 0; i < count; i++) begin
            @(posedge adc_clk);
            #1;
            pack_valid = 1'b1;
            pack_word = make_word(next_seq);
            next_seq = (next_seq + 1) & 16'hFFFF;
            @(posedge adc_clk);
            #1;
            pack_valid = 1'b0;
            repeat ($urandom_range(0, max_gap)) @(posedge adc_clk);
        end
    endtask

    task automatic send_back_to_back(input int count);
        for (int i = 0; i < count; i++) begin
            @(posedge adc_clk);
            #1;
            pack_valid = 1'b1;
            pack_word = make_word(next_seq);
            next_seq = (next_seq + 1) & 16'hFFFF;
        end
        @(posedge adc_clk);
        #1;
        pack_valid = 1'b0;
    endtask

    // register bus
    task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
        @(posedge adc_clk);
        #1;
        reg_we = 1'b1;
        reg_addr = address;
        reg_wdata = value;
        @(posedge adc_clk);
        #1;
        reg_we = 1'b0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
        @(posedge adc_clk);
        #1;
        reg_addr = address;
        reg_re = 1'b1;
        @(negedge adc_clk);
        value = reg_rdata;
        @(posedge adc_clk);
        #1;
        reg_re = 1'b0;
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        reg_read(address, value);
        check(value == expected, $sformatf("%s: read 0x%04h, expected 0x%04h", what, value, expected));
    endtask

    // waits
    task automatic wait_received(input int count, input int limit);
        int edges = 0;
        while (received.size() < count && edges < limit) begin
            @(posedge dec_clk);
            edges++;
        end
    endtask

    task automatic settle(input int edges);
        repeat (edges) @(posedge dec_clk);
    endtask

    task automatic drain();
        int quiet = 0;
        int count = received.size();
        while (quiet < 100) begin
            @(posedge dec_clk);
            quiet = (received.size() == count) ? quiet + 1 : 0;
            count = received.size();
        end
    endtask

    // Received words must be exactly first, first + 1, ... in order
    task automatic expect_run(input int first, input int count, input string what);
        int wrong;
        wrong = -1;
        for (int i = 0; wrong < 0 && i < count && i < received.size(); i++) begin
            if (received[i] != ((first + i) & 16'hFFFF)) begin
                wrong = i;
            end
        end
        check(received.size() == count && wrong < 0,
              wrong < 0 ? $sformatf("%s: %0d words received, expected %0d from seq %0d", what, received.size(), count,
                                    first)
                        : $sformatf("%s: word %0d of the run is seq %0d, expected %0d", what, wrong, received[wrong],
                                    (first + wrong) & 16'hFFFF));
    endtask

    task automatic reset_both();
        adc_rst_port_n = 1'b0;
        dec_rst_port_n = 1'b0;
        repeat (5) @(posedge adc_clk);
        adc_rst_port_n = 1'b1;
        dec_rst_port_n = 1'b1;
        checking = 1'b1;
        settle(40);
        received.delete();
    endtask

    // pointers at 700 and the FIFO empty
    task automatic park_at_700();
        reset_both();
        ready_mode = READY_HIGH;
        fork
            send_words(700, 2);
            wait_received(700, 20000);
        join
        settle(20);
        check(received.size() == 700, "700 words delivered before the reset");
        received.delete();
    endtask

    initial begin
        int          first;
        int          old_limit;
        int          stale;
        int          gap;
        int          before_reset;
        logic [15:0] flush_count;
        logic [15:0] value;
        longint      flush_start;

        // streaming
        reset_both();
        ready_mode = READY_RANDOM;
        first = next_seq;
        send_words(3000, 3);
        wait_received(3000, 50000);
        expect_run(first, 3000, "random streaming");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd0, "no overflow while streaming");
        expect_reg(ADDR_FLUSH_COUNT, 16'd0, "no flush while streaming");
        check(bad_words == 0, "no corrupted word while streaming");

        // empty
        ready_mode = READY_HIGH;
        settle(10);
        received.delete();
        settle(300);
        check(received.size() == 0, "empty FIFO delivers nothing");
        expect_reg(ADDR_LEVEL, 16'd0, "empty level");

        // full with dec_ready low
        reset_both();
        ready_mode = READY_LOW;
        first = next_seq;
        send_back_to_back(1100);
        settle(20);
        expect_reg(ADDR_LEVEL, 16'd1024, "full level");
        expect_reg(ADDR_OVERFLOW_FLAG, 16'd1, "overflow flag set");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd76, "overflow count");

        // a ring write and a drop at one edge: the write wins
        @(posedge adc_clk);
        #1;
        pack_valid = 1'b1;
        pack_word = make_word(next_seq);
        next_seq = (next_seq + 1) & 16'hFFFF;
        reg_we = 1'b1;
        reg_addr = ADDR_OVERFLOW_COUNT;
        reg_wdata = 16'd0;
        @(posedge adc_clk);
        #1;
        pack_valid = 1'b0;
        reg_we = 1'b0;
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd0, "write wins over the increment");

        // saturation and clearing
        reg_write(ADDR_OVERFLOW_COUNT, 16'hFFFE);
        send_back_to_back(3);
        expect_reg(ADDR_OVERFLOW_COUNT, 16'hFFFF, "overflow count saturates");
        reg_write(ADDR_OVERFLOW_FLAG, 16'd0);
        expect_reg(ADDR_OVERFLOW_FLAG, 16'd0, "overflow flag cleared by writing 0");

        ready_mode = READY_HIGH;
        wait_received(1024, 20000);
        settle(50);
        expect_run(first, 1024, "full FIFO keeps the first 1,024 words in order");
        expect_reg(ADDR_LEVEL, 16'd0, "drained level");

        // one word at a time, so the FIFO is empty at every location, 511/512 and 1023/0 among them
        reset_both();
        ready_mode = READY_HIGH;
        first = next_seq;
        for (int i = 0; i < 1100; i++) begin
            send_words(1, 0);
            wait_received(i + 1, 200);
        end
        settle(20);
        expect_run(first, 1100, "one word at a time through 511/512 and 1023/0");
        expect_reg(ADDR_LEVEL, 16'd0, "empty after 1,100 single words");

        // full from location 700, across 1023/0 and 511/512, then drained
        park_at_700();
        ready_mode = READY_LOW;
        first = next_seq;
        send_back_to_back(1030);
        settle(20);
        expect_reg(ADDR_LEVEL, 16'd1024, "full from 700: level");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd6, "full from 700: overflow count");
        ready_mode = READY_HIGH;
        wait_received(1024, 20000);
        settle(50);
        expect_run(first, 1024, "full from 700: the 1,024 words in order");
        expect_reg(ADDR_LEVEL, 16'd0, "full from 700: drained level");

        // dec_rst_n alone with the FIFO full from 700: no old word comes out, new words start at 0
        park_at_700();
        ready_mode = READY_LOW;
        send_back_to_back(1024);
        settle(20);
        expect_reg(ADDR_LEVEL, 16'd1024, "dec reset when full: level before");
        @(negedge dec_clk);
        dec_rst_port_n = 1'b0;
        ready_mode = READY_HIGH;
        repeat (3) @(posedge dec_clk);
        dec_rst_port_n = 1'b1;
        settle(60);
        check(received.size() == 0, $sformatf("dec reset when full: %0d words from before the reset", received.size()));
        received.delete();
        first = next_seq;
        send_words(600, 1);
        wait_received(600, 20000);
        settle(20);
        expect_run(first, 600, "dec reset when full: new words from location 0");
        expect_reg(ADDR_LEVEL, 16'd0, "dec reset when full: level after");

        // adc_rst_n alone, empty at 700
        park_at_700();
        old_limit = next_seq;
        ready_mode = READY_HIGH;
        @(posedge adc_clk);
        adc_rst_port_n = 1'b0;
        repeat (6) @(posedge adc_clk);
        adc_rst_port_n = 1'b1;
        settle(60);
        check(received.size() == 0, "adc reset at 700 empty: no word comes out");
        first = next_seq;
        send_words(200, 2);
        wait_received(200, 20000);
        settle(20);
        expect_run(first, 200, "adc reset at 700 empty: new words follow");
        expect_reg(ADDR_LEVEL, 16'd0, "adc reset at 700 empty: level");

        // adc_rst_n alone, half full from 700
        park_at_700();
        ready_mode = READY_LOW;
        send_words(512, 1);
        settle(20);
        expect_reg(ADDR_LEVEL, 16'd512, "half full level");
        old_limit = next_seq;
        @(posedge adc_clk);
        adc_rst_port_n = 1'b0;
        repeat (6) @(posedge adc_clk);
        // dec_ready high at the first dec_clk edge after the release
        @(negedge dec_clk);
        #0.5;
        adc_rst_port_n = 1'b1;
        ready_mode = READY_HIGH;
        dec_ready = 1'b1;
        settle(60);
        check(received.size() == 0, "adc reset half full: no word from before the reset");
        first = next_seq;
        send_words(300, 1);
        wait_received(300, 20000);
        settle(20);
        expect_run(first, 300, "adc reset half full: new words follow");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd0, "adc reset half full: counters at default");

        // adc_rst_n alone in mid-traffic
        reset_both();
        ready_mode = READY_RANDOM;
        first = next_seq;
        send_words(400, 2);
        @(posedge adc_clk);
        adc_rst_port_n = 1'b0;
        flush_start = dec_edges;
        before_reset = received.size();
        wait (dec_edges >= flush_start + 3);
        stale = received.size();
        repeat (8) @(posedge adc_clk);
        adc_rst_port_n = 1'b1;
        settle(60);
        check(received.size() == stale, "adc reset mid-traffic: nothing delivered after the flush begins");
        received.delete();
        first = next_seq;
        send_words(300, 2);
        wait_received(300, 20000);
        settle(20);
        expect_run(first, 300, "adc reset mid-traffic: new words follow");
        check(before_reset > 0, "adc reset mid-traffic: traffic was flowing");

        // dec_rst_n alone in mid-traffic
        reset_both();
        ready_mode = READY_HIGH;
        first = next_seq;
        fork
            send_words(2000, 1);
            begin
                wait (received.size() >= 500);
                @(posedge dec_clk);
                dec_rst_port_n = 1'b0;
                repeat (3) @(posedge dec_clk);
                dec_rst_port_n = 1'b1;
            end
        join
        drain();
        reg_read(ADDR_FLUSH_COUNT, flush_count);
        check(flush_count > 0, "dec reset mid-traffic: words dropped during the flush are counted");
        check_split_run(first, next_seq, flush_count, "dec reset mid-traffic");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd0, "dec reset mid-traffic: no overflow");

        // dec_rst_n as a short pulse in mid-traffic
        reset_both();
        ready_mode = READY_RANDOM;
        first = next_seq;
        fork
            send_words(2000, 8);
            begin
                wait (received.size() >= 300);
                @(posedge dec_clk);
                #2.0;
                dec_rst_port_n = 1'b0;
                #3.0;
                dec_rst_port_n = 1'b1;
            end
        join
        drain();
        reg_read(ADDR_FLUSH_COUNT, flush_count);
        check_split_run(first, next_seq, flush_count, "short dec reset");
        expect_reg(ADDR_OVERFLOW_COUNT, 16'd0, "short dec reset: no overflow");

        check(bad_words == 0, "no corrupted word in any run");
        check(pointer_jumps == 0, $sformatf("%0d pointer steps other than one on or back to 0", pointer_jumps));
        check(unknown_seen == 0, "dec_word and dec_valid never unknown");
        check(valid_in_reset == 0, "dec_valid low while the read side is in reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fifo_tb failed");
        end
        $finish;
    end

    // Words before and after a dec reset must each be one unbroken run, and
    // the words lost between them include every word the flush counted.
    task automatic check_split_run(input int first, input int last_plus_one, input logic [15:0] flush_count,
                                   input string what);
        int  split;
        int  missing;
        bit  ok;
        ok = (received.size() > 0) && (received[0] == first);
        split = received.size();
        for (int i = 1; ok && i < received.size(); i++) begin
            if (received[i] != ((received[i-1] + 1) & 16'hFFFF)) begin
                if (split == received.size()) begin
                    split = i;
                end else begin
                    ok = 1'b0;
                end
            end
        end
        check(ok, $sformatf("%s: words before and after the reset in order, one gap only", what));
        check(split < received.size(), $sformatf("%s: the reset lost some words", what));
        if (ok && split < received.size()) begin
            missing = (received[split] - received[split-1] - 1) & 16'hFFFF;
            check(missing >= int'(flush_count), $sformatf("%s: gap %0d covers %0d flushed words", what, missing,
                                                          flush_count));
            check(received[received.size()-1] == ((last_plus_one - 1) & 16'hFFFF),
                  $sformatf("%s: last word %0d, expected %0d", what, received[received.size()-1],
                            (last_plus_one - 1) & 16'hFFFF));
        end
    endtask

    initial begin
        #50ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "fifo_tb timed out");
    end

endmodule
