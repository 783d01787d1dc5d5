// Bit FIFO from the packer to the decoder
//
// Packed words are written on adc_clk into one 1024x32 two-port macro and read
// on dec_clk, with 11-bit pointers crossing in Gray code. A full FIFO drops
// the new word and counts it. A reset of either side flushes the other one
// through a request and acknowledge pair, and words packed during a dec_rst_n
// flush are dropped and counted.

module bit_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [31:0] pack_word,
    input  logic        pack_valid,
    input  logic        reg_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        reg_re,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    input  logic        dec_clk,
    input  logic        dec_rst_n,
    output logic [31:0] dec_word,
    output logic        dec_valid,
    input  logic        dec_ready
);

    logic        flush_request;
    logic        flush_ack;
    logic [10:0] wr_gray;
    logic [10:0] rd_gray;
    logic        bank0_wr_en;
    logic        bank1_wr_en;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;
    logic        rd_en;
    logic [9:0]  rd_addr;
    logic [31:0] rd_data;
    logic        overflow_drop;
    logic        flush_drop;
    logic [10:0] level;

    fifo_write u_write (
        .clk           (clk),
        .rst_n         (rst_n),
        .pack_word     (pack_word),
        .pack_valid    (pack_valid),
        .scan_mode     (scan_mode),
        .flush_request (flush_request),
        .flush_ack     (flush_ack),
        .rd_gray       (rd_gray),
        .wr_gray       (wr_gray),
        .bank0_wr_en   (bank0_wr_en),
        .bank1_wr_en   (bank1_wr_en),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .overflow_drop (overflow_drop),
        .flush_drop    (flush_drop),
        .level         (level)
    );

    fifo_read u_read (
        .clk           (dec_clk),
        .rst_n         (dec_rst_n),
        .scan_en       (scan_en),
        .adc_rst_n     (rst_n),
        .flush_ack     (flush_ack),
        .flush_request (flush_request),
        .wr_gray       (wr_gray),
        .rd_gray       (rd_gray),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .dec_word      (dec_word),
        .dec_valid     (dec_valid),
        .dec_ready     (dec_ready)
    );

    fifo_regs u_regs (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .overflow_drop (overflow_drop),
        .flush_drop    (flush_drop),
        .level         (level)
    );

    // The write side's two enables still split the words at 512: together they
    // are the one enable, and the upper one is the address's top bit.
    fifo_macro u_bank (
        .wr_clk  (clk),
        .wr_en   (bank0_wr_en | bank1_wr_en),
        .wr_addr ({bank1_wr_en, wr_addr}),
        .wr_data (wr_data),
        .rd_clk  (dec_clk),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

endmodule
