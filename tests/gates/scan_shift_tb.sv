// Scan shift of a netlist: a random pattern through every chain, from scan_in to scan_out
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    // bits that must match behind the measured length
    localparam int MIN_OVERLAP = 64;

    logic       adc_clk = 1'b0;
    logic       dec_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       scan_clk = 1'b0;
    logic       adc_rst_n = 1'b1;
    logic       dec_rst_n = 1'b1;
    logic       ring_rst_n = 1'b1;
    logic       scan_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    logic [31:0] dec_word;
    logic        dec_valid;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        servo_lock;
    logic        servo_defect;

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
        .dec_ready      (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'h0000),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .servo_lock     (servo_lock),
        .servo_defect   (servo_defect),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // shift clock, 40 ns
    always #20 scan_clk = ~scan_clk;

    bit pattern [CHAINS][MAX_CYCLES];
    bit seen [CHAINS][MAX_CYCLES];
    int expected [CHAINS];
    int cycles;
    int failures;

    // Shortest lag at which scan_out repeats scan_in over every compared cycle, or -1.
    function automatic int measured_length(int chain);
        for (int lag = 1; lag <= cycles - MIN_OVERLAP; lag++) begin
            int mismatches;
            mismatches = 0;
            for (int cycle = lag; cycle < cycles; cycle++) begin
                if (seen[chain][cycle] != pattern[chain][cycle - lag]) begin
                    mismatches++;
                end
            end
            if (mismatches == 0) begin
                return lag;
            end
        end
        return -1;
    endfunction

    initial begin
        int longest;
        int seed;
        longest = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain])) begin
                $display("FAIL chain %0d: no expected length given (+chain%0d=N)", chain, chain);
                $fatal(1);
            end
            longest = expected[chain] > longest ? expected[chain] : longest;
        end
        cycles = 2 * longest + MIN_OVERLAP;
        if (cycles > MAX_CYCLES) begin
            $display("FAIL chains of %0d flops are longer than the bench allows", longest);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < cycles; cycle++) begin
                pattern[chain][cycle] = 1'($urandom);
            end
        end

        // Sample before each rising edge, then present the next bit.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            length = measured_length(chain);
            if (length == expected[chain]) begin
                $display("PASS chain %0d: %0d flops, %0d bits shifted out intact", chain, length, cycles - length);
            end else if (length < 0) begin
                $display("FAIL chain %0d: the pattern never reaches scan_out[%0d] (expected after %0d flops)",
                         chain, chain, expected[chain]);
                failures++;
            end else begin
                $display("FAIL chain %0d: %0d flops between scan_in and scan_out, the stitch gave %0d",
                         chain, length, expected[chain]);
                failures++;
            end
        end
        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
