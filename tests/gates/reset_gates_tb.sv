// Two-state reset of a netlist from random start values, every reset low from time zero without an edge
`timescale 1ns/1ps

module reset_gates_tb;

    logic        adc_clk = 1'b0;
    logic        dec_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [31:0] dec_word;
    logic        dec_valid;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        servo_lock;
    logic        servo_defect;
    logic [7:0]  scan_out;

    butterwort_tr dut (
        .adc_clk        (adc_clk),
        .adc_rst_n      (1'b0),
        .afe_data0      (8'h00),
        .afe_data1      (8'h00),
        .afe_valid      (1'b0),
        .dec_clk        (dec_clk),
        .dec_rst_n      (1'b0),
        .dec_word       (dec_word),
        .dec_valid      (dec_valid),
        .dec_ready      (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b0),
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

    // sixteen ring_clk periods, the slowest clock
    localparam realtime RUN = 16 * 40.0 + 20.0;

    int failures = 0;

    // Every flop of the netlist reports its state in reset itself, before the first clock edge and from
    // its final block, so the bench holds no reference into the netlist but these three.
    logic adc_reset;
    logic dec_reset;
    logic ring_reset;
    assign adc_reset = dut.\u_adc_rst_sync.u_bypass .X;
    assign dec_reset = dut.\u_dec_rst_sync.u_bypass .X;
    assign ring_reset = dut.\u_ring_rst_sync.u_bypass .X;

    always @(negedge adc_reset or posedge adc_reset) reset_moved("adc", adc_reset);
    always @(negedge dec_reset or posedge dec_reset) reset_moved("dec", dec_reset);
    always @(negedge ring_reset or posedge ring_reset) reset_moved("ring", ring_reset);

    function automatic void reset_moved(string domain, logic level);
        failures++;
        $display("FAIL u_%s_rst_sync: rst_out_n went to %0d at %t, so its domain saw a reset edge",
                 domain, level, $realtime);
    endfunction

    function automatic void reset_level(string domain, logic level);
        if (level !== 1'b0) begin
            failures++;
            $display("FAIL u_%s_rst_sync: rst_out_n is %0d, not in reset", domain, level);
        end else begin
            $display("PASS u_%s_rst_sync: rst_out_n low from time zero without an edge", domain);
        end
    endfunction

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #RUN;
        reset_level("adc", adc_reset);
        reset_level("dec", dec_reset);
        reset_level("ring", ring_reset);
        $display("RESET GATES RUN %0d failures at %t", failures, $realtime);
        $finish;
    end

endmodule
