// Simulation model of sg13g2_mux2_2 for the project's own runs, written from its Liberty function

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
