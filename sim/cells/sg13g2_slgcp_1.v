// Simulation model of sg13g2_slgcp_1 for the project's own runs, written from its Liberty function

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // enable latch, transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
