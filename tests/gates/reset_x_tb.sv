// Four-state reset check: each reset alone, then all together, must leave every control output known
`timescale 1ns/1ps

module reset_x_tb;

    logic        adc_clk = 1'b0;
    logic        dec_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        adc_rst_n = 1'b1;
    logic        dec_rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic [31:0] dec_word;
    logic        dec_valid;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        servo_lock;
    logic        servo_defect;
    logic [7:0]  scan_out;

    butterwort_tr dut (
        .adc_clk        (adc_clk),
        .adc_rst_n      (adc_rst_n),
        .afe_data0      (8'h00),
        .afe_data1      (8'h00),
        .afe_valid      (1'b0),
        .dec_clk        (dec_clk),
        .dec_rst_n      (dec_rst_n),
        .dec_word       (dec_word),
        .dec_valid      (dec_valid),
        .dec_ready      (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'h0000),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .servo_lock     (servo_lock),
        .servo_defect   (servo_defect),
        .scan_clk       (1'b0),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // functional clocks, unrelated phases
    always #4.3475 adc_clk = ~adc_clk;
    initial begin
        #1.3;
        forever #5.0 dec_clk = ~dec_clk;
    end
    initial begin
        #2.9;
        forever #20.0 ring_clk = ~ring_clk;
    end

    // Outputs join the watch once their reset has acted, and stay on it.
    bit watch_servo = 1'b0;
    bit watch_dec = 1'b0;
    bit watch_ring = 1'b0;
    bit watch_scan = 1'b0;
    bit reported [string];
    int failures = 0;

    task automatic report_unknown(string name, logic [63:0] value, string condition);
        if (!reported.exists(name)) begin
            reported[name] = 1'b1;
            failures++;
            $display("FAIL %s is %0h%s at %t", name, value, condition, $realtime);
        end
    endtask

    always #1 begin
        if (watch_servo && $isunknown(servo_lock)) report_unknown("servo_lock", 64'(servo_lock), "");
        if (watch_servo && $isunknown(servo_defect)) report_unknown("servo_defect", 64'(servo_defect), "");
        if (watch_dec && $isunknown(dec_valid)) report_unknown("dec_valid", 64'(dec_valid), "");
        if (watch_ring && $isunknown(ring_out_valid)) report_unknown("ring_out_valid", 64'(ring_out_valid), "");
        if (watch_scan && $isunknown(scan_out)) report_unknown("scan_out", 64'(scan_out), "");
        if (dec_valid === 1'b1 && $isunknown(dec_word)) report_unknown("dec_word", 64'(dec_word), " with dec_valid 1");
        if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
            report_unknown("ring_out_data", 64'(ring_out_data), " with ring_out_valid 1");
        end
    end

    // A reset is held for six ring_clk periods, above the four that the station handshake needs, and has
    // acted once the slowest synchronizer and the FIFO flush behind it have released.
    localparam realtime PULSE = 240.0;
    localparam realtime SETTLE = 1000.0;

    task automatic pulse(input string which);
        if (!$test$plusargs({"omit=", which})) begin
            case (which)
                "adc_rst_n": adc_rst_n = 1'b0;
                "dec_rst_n": dec_rst_n = 1'b0;
                "ring_rst_n": ring_rst_n = 1'b0;
                default: begin
                    adc_rst_n = 1'b0;
                    dec_rst_n = 1'b0;
                    ring_rst_n = 1'b0;
                end
            endcase
        end
        #PULSE;
        adc_rst_n = 1'b1;
        dec_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #SETTLE;
    endtask

    task automatic verdict(input string step, input int counted, input string outputs);
        if (failures == counted) begin
            $display("PASS after %s: %s known", step, outputs);
        end else begin
            $display("FAIL after %s: %0d outputs unknown", step, failures - counted);
        end
    endtask

    initial begin
        int counted;
        $timeformat(-9, 1, " ns", 0);

        // unknown state, resets released
        #200.0;
        if (!$isunknown({servo_lock, servo_defect, dec_valid, ring_out_valid})) begin
            $display("FAIL the outputs are known before any reset, so the run did not start unknown");
            failures++;
        end

        counted = failures;
        pulse("adc_rst_n");
        watch_servo = 1'b1;
        watch_dec = 1'b1;
        #50.0;
        verdict("adc_rst_n alone", counted, "servo_lock, servo_defect, dec_valid (FIFO flush)");

        counted = failures;
        pulse("dec_rst_n");
        verdict("dec_rst_n alone", counted, "dec_valid");

        counted = failures;
        pulse("ring_rst_n");
        watch_ring = 1'b1;
        #50.0;
        verdict("ring_rst_n alone", counted, "ring_out_valid");

        counted = failures;
        pulse("all");
        watch_scan = 1'b1;
        #SETTLE;
        verdict("all resets together", counted, "every control output, scan_out in func mode");

        if (failures != 0) begin
            $display("RESET X FAIL: %0d outputs unknown after reset", failures);
            $error("unknown outputs after reset");
        end else begin
            $display("RESET X PASS");
        end
        $finish;
    end

endmodule
