// Synthesis view of the port clock mux, for clock gating: the functional clock alone. The netlist step
// puts the kit mux back under its RTL name.

module clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic scan_mode,
    output logic clk_out
);

    assign clk_out = clk_func;

endmodule
