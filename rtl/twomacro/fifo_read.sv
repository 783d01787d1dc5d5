// Bit FIFO read side and output buffer, dec_clk
//
// Words are read from the macro as soon as the synchronized write pointer
// shows them and the two-entry output buffer has room for everything in
// flight, so dec_ready only moves words within that buffer. A location is
// returned to the write side when its word has been delivered. After a reset of
// either side the read side stays flushed until the write side has confirmed
// its own flush, which keeps the two pointer copies from meeting stale values.

module fifo_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        adc_rst_n,
    input  logic        flush_ack,
    output logic        flush_request,
    input  logic [10:0] wr_gray,
    output logic [10:0] rd_gray,
    output logic        rd_en,
    output logic [9:0]  rd_addr,
    input  logic [31:0] rd_data,
    output logic [31:0] dec_word,
    output logic        dec_valid,
    input  logic        dec_ready
);

    function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
        logic [10:0] binary;
        binary[10] = gray[10];
        for (int i = 9; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic        adc_flush;
    logic        ack_seen;
    logic        flush_request_q;
    logic        flushing;
    logic [10:0] wr_gray_sync;
    logic [10:0] wr_gray_stage3;
    logic [10:0] wr_ptr_copy;
    logic [10:0] rd_ptr;
    logic        read_pending;
    logic        capture_valid;
    logic [31:0] capture_data;
    logic        head_valid;
    logic [31:0] head_data;
    logic        spare_valid;
    logic [31:0] spare_data;
    logic        head_free;
    logic        head_load;
    logic        spare_load;
    logic [1:0]  occupancy;
    logic [10:0] delivered;
    logic        room;
    logic        issue;
    logic        head_clk;
    logic        spare_clk;

    // flush control
    reset_flag_sync u_adc_reset_flag (
        .clk          (clk),
        .rst_n        (rst_n),
        .src_in_reset (!adc_rst_n),
        .flag         (adc_flush)
    );

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (flush_ack),
        .q     (ack_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_request_q <= 1'b1;
        end else if (adc_flush) begin
            flush_request_q <= 1'b1;
        end else if (ack_seen) begin
            flush_request_q <= 1'b0;
        end
    end

    assign flush_request = flush_request_q;
    assign flushing = adc_flush | flush_request_q | ack_seen;

    // write pointer copy
    sync_bit #(
        .WIDTH (11)
    ) u_wr_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    // Two more stages, cleared by the flush, so that a pointer caught while
    // the write side jumps to zero never reaches the read decision.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_gray_stage3 <= '0;
            wr_ptr_copy <= '0;
        end else if (flushing) begin
            wr_gray_stage3 <= '0;
            wr_ptr_copy <= '0;
        end else begin
            wr_gray_stage3 <= wr_gray_sync;
            wr_ptr_copy <= gray_to_binary(wr_gray_stage3);
        end
    end

    // read issue
    assign occupancy = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, read_pending} + {1'b0, capture_valid};
    assign room = occupancy < 2'd2;
    assign issue = !flushing & room & (wr_ptr_copy != rd_ptr);

    assign rd_en = issue;
    assign rd_addr = rd_ptr[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= '0;
        end else if (flushing) begin
            rd_ptr <= '0;
        end else if (issue) begin
            rd_ptr <= rd_ptr + 11'd1;
        end
    end

    // Words still in flight or in the output buffer keep their locations,
    // so the write side sees exactly 1,024 words of room in all.
    assign delivered = rd_ptr - {9'd0, occupancy};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_gray <= '0;
        end else begin
            rd_gray <= delivered ^ (delivered >> 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_pending <= issue;
            capture_valid <= read_pending & !flushing;
        end
    end

    // read data capture at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_data <= '0;
        end else begin
            capture_data <= rd_data;
        end
    end

    // output buffer
    assign head_free = !head_valid | dec_ready;
    assign head_load = flushing | (head_free & (spare_valid | capture_valid));
    assign spare_load = capture_valid & (!head_free | spare_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (flushing) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= spare_valid | capture_valid;
            end
            if (head_free & spare_valid) begin
                spare_valid <= capture_valid;
            end else if (!head_free & capture_valid) begin
                spare_valid <= 1'b1;
            end
        end
    end

    clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_load),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    clock_gate u_spare_gate (
        .clk     (clk),
        .en      (spare_load),
        .test_en (scan_en),
        .gclk    (spare_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_data <= '0;
        end else if (flushing) begin
            head_data <= '0;
        end else if (spare_valid) begin
            head_data <= spare_data;
        end else begin
            head_data <= capture_data;
        end
    end

    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data <= '0;
        end else begin
            spare_data <= capture_data;
        end
    end

    assign dec_word = head_data;
    assign dec_valid = head_valid;

endmodule
