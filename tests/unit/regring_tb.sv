// Unit testbench of the register ring

`timescale 1ns / 1ps

module regring_tb;

    logic adc_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #4.3475 adc_clk = !adc_clk;

    initial begin
        #3.3;
        forever #20.0 ring_clk = !ring_clk;
    end

    logic             adc_rst_port_n = 1'b0;
    logic             ring_rst_port_n = 1'b0;
    logic             adc_rst_n;
    logic             ring_rst_n;
    logic             ring_in_valid = 1'b0;
    logic [15:0]      ring_in_data = '0;
    logic             ring_out_valid;
    logic [15:0]      ring_out_data;
    logic [5:0]       reg_we;
    logic [5:0]       reg_re;
    logic [5:0][7:0]  reg_addr;
    logic [5:0][15:0] reg_wdata;
    logic [5:0][15:0] reg_rdata;

    reset_sync u_adc_rst_sync (
        .clk       (adc_clk),
        .rst_in_n  (adc_rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (adc_rst_n)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_port_n),
        .scan_mode (1'b0),
        .rst_out_n (ring_rst_n)
    );

    register_ring dut (
        .clk            (adc_clk),
        .rst_n          (adc_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_we         (reg_we),
        .reg_re         (reg_re),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    localparam logic [2:0] STATUS_REQUEST   = 3'd0;
    localparam logic [2:0] STATUS_DONE      = 3'd1;
    localparam logic [2:0] STATUS_BUSY      = 3'd2;
    localparam logic [2:0] STATUS_IN_RESET  = 3'd3;
    localparam logic [2:0] STATUS_NO_TARGET = 3'd4;
    localparam int         TIMEOUT          = 3'd5;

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

    // unit registers on adc_clk
    function automatic logic [15:0] default_value(input int station, input int address);
        return 16'hD000 | 16'(station << 8) | 16'(address);
    endfunction

    logic [15:0] unit_regs [6][256];
    int          write_count [6][256];
    int          pulse_errors = 0;
    logic [5:0]  access_q = '0;

    for (genvar k = 0; k < 6; k++) begin : g_unit
        always @(posedge adc_clk or negedge adc_rst_n) begin
            if (!adc_rst_n) begin
                for (int a = 0; a < 256; a++) begin
                    unit_regs[k][a] <= default_value(k, a);
                end
            end else if (reg_we[k]) begin
                unit_regs[k][reg_addr[k]] <= reg_wdata[k];
            end
        end

        always @(posedge adc_clk) begin
            if (adc_rst_n && reg_we[k]) begin
                write_count[k][reg_addr[k]]++;
            end
            if ((reg_we[k] || reg_re[k]) && (access_q[k] || (reg_we[k] && reg_re[k]))) begin
                pulse_errors++;
            end
            access_q[k] <= reg_we[k] | reg_re[k];
        end

        assign reg_rdata[k] = unit_regs[k][reg_addr[k]];
    end

    // accesses against handed-over requests
    // A port may access its registers once for each rise of its request as sampled on adc_clk.
    // The sample resets high, because a request still high when the unit leaves its reset is
    // not handed over until it has been seen low. Nothing is checked before the first reset.
    logic [5:0] req_sampled_q = '1;
    logic [5:0] handed_over = '0;
    logic [5:0] unit_reset_seen = '0;
    int         access_errors = 0;

    for (genvar k = 0; k < 6; k++) begin : g_access
        always @(posedge adc_clk or negedge adc_rst_n) begin
            if (!adc_rst_n) begin
                req_sampled_q[k] <= 1'b1;
                handed_over[k] <= 1'b0;
                unit_reset_seen[k] <= 1'b1;
            end else begin
                if ((reg_we[k] || reg_re[k]) && !handed_over[k] && unit_reset_seen[k]) begin
                    access_errors++;
                    if (access_errors <= 6) begin
                        $display("FAIL at %0t: port %0d %s register 0x%02h with no request handed over", $time, k,
                                 reg_we[k] ? "writes" : "reads", reg_addr[k]);
                    end
                end
                handed_over[k] <= (handed_over[k] && !reg_we[k] && !reg_re[k]) ||
                                  (dut.req[k] && !req_sampled_q[k]);
                req_sampled_q[k] <= dut.req[k];
            end
        end
    end

    // request held by its station
    // The write flag and register must not change while req is high, nor the value of a write.
    logic [5:0]       req_ring_q = '0;
    logic [5:0]       held_write;
    logic [5:0][7:0]  held_addr;
    logic [5:0][15:0] held_data;
    int               hold_errors = 0;

    function automatic string describe_request(input logic write, input logic [7:0] address,
                                               input logic [15:0] data);
        return write ? $sformatf("write 0x%04h to 0x%02h", data, address) : $sformatf("read of 0x%02h", address);
    endfunction

    always @(negedge ring_clk) begin
        for (int k = 0; k < 6; k++) begin
            if (dut.req[k] && req_ring_q[k] &&
                (dut.req_write[k] != held_write[k] || dut.req_addr[k] != held_addr[k] ||
                 (held_write[k] && dut.req_wdata[k] != held_data[k]))) begin
                hold_errors++;
                if (hold_errors <= 6) begin
                    $display("FAIL at %0t: station %0d request changed while req is high: %s became %s", $time, k,
                             describe_request(held_write[k], held_addr[k], held_data[k]),
                             describe_request(dut.req_write[k], dut.req_addr[k], dut.req_wdata[k]));
                end
            end
            if (dut.req[k] && !req_ring_q[k]) begin
                held_write[k] = dut.req_write[k];
                held_addr[k] = dut.req_addr[k];
                held_data[k] = dut.req_wdata[k];
            end
            req_ring_q[k] = dut.req[k];
        end
    end

    // idle cycles forwarded unchanged
    // A station rewrites only the status of a header and the data beat of a done read, so a cycle with
    // ring_in_valid low leaves the ring six cycles later exactly as it went in. Cycles that a ring reset
    // may have cleared on the way are not checked.
    logic [15:0] idle_data [8];
    logic        idle_in [8];
    longint      idle_cycle = 0;
    int          quiet_cycles = 0;
    int          idle_errors = 0;

    always @(posedge ring_clk) begin
        quiet_cycles = ring_rst_n ? quiet_cycles + 1 : 0;
        if (quiet_cycles > 8 && idle_cycle >= 6 && idle_in[(idle_cycle - 6) % 8] &&
            (ring_out_valid || ring_out_data != idle_data[(idle_cycle - 6) % 8])) begin
            idle_errors++;
            if (idle_errors <= 6 && ring_out_valid) begin
                $display("FAIL at %0t: idle cycle came out of the ring as a valid beat 0x%04h", $time, ring_out_data);
            end else if (idle_errors <= 6) begin
                $display("FAIL at %0t: idle cycle changed on the ring: 0x%04h went in and 0x%04h came out", $time,
                         idle_data[(idle_cycle - 6) % 8], ring_out_data);
            end
        end
        idle_in[idle_cycle % 8] = !ring_in_valid;
        idle_data[idle_cycle % 8] = ring_in_data;
        idle_cycle++;
    end

    // ring_out collector
    typedef struct {
        logic [15:0] header;
        logic [15:0] data;
        longint      cycle;
    } reply_t;

    longint      ring_cycle = 0;
    reply_t      replies[$];
    logic [15:0] orphans[$];
    logic        out_valid_q = 1'b0;
    logic [15:0] out_first = '0;
    longint      out_first_cycle = 0;
    int          beat_in_packet = 0;

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (ring_out_valid) begin
            beat_in_packet++;
            if (beat_in_packet == 1) begin
                out_first = ring_out_data;
                out_first_cycle = ring_cycle;
            end else if (beat_in_packet == 2) begin
                replies.push_back('{header: out_first, data: ring_out_data, cycle: out_first_cycle});
            end
        end else begin
            if (beat_in_packet == 1) begin
                orphans.push_back(out_first);
            end
            beat_in_packet = 0;
        end
    end

    // ring master
    function automatic logic [15:0] make_header(input bit write, input int station, input int address);
        return {write, STATUS_REQUEST, 4'(station), 8'(address)};
    endfunction

    longint sent_cycle;

    // Drives one packet; station 0 samples the header at cycle sent_cycle
    task automatic drive_packet(input logic [15:0] header, input logic [15:0] data);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = header;
        sent_cycle = ring_cycle + 1;
        @(posedge ring_clk);
        #1;
        ring_in_data = data;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic send(input logic [15:0] header, input logic [15:0] data, output reply_t reply);
        longint sent;
        int     waited = 0;
        drive_packet(header, data);
        sent = sent_cycle;
        // replies to packets sent earlier are dropped
        while ((replies.size() == 0 || replies[0].cycle < sent + 6) && waited < 20) begin
            if (replies.size() > 0) begin
                void'(replies.pop_front());
            end else begin
                @(posedge ring_clk);
                waited++;
            end
        end
        #1;
        if (replies.size() == 0) begin
            reply = '{header: {1'b0, 3'(TIMEOUT), 12'd0}, data: '0, cycle: 0};
            check(1'b0, "reply arrives");
        end else begin
            reply = replies.pop_front();
            check(reply.cycle == sent + 6, $sformatf("reply after six ring_clk cycles, got %0d", reply.cycle - sent));
            check(reply.header[15] == header[15] && reply.header[11:0] == header[11:0],
                  "reply keeps the write flag, station and register");
        end
    endtask

    // Sends and retries on busy; returns the final reply and the count of attempts
    task automatic request(input bit write, input int station, input int address, input logic [15:0] data,
                           output reply_t reply, output int attempts);
        attempts = 0;
        do begin
            send(make_header(write, station, address), data, reply);
            attempts++;
        end while (reply.header[14:12] == STATUS_BUSY && attempts < 40);
    endtask

    task automatic expect_write(input int station, input int address, input logic [15:0] value, input string what);
        reply_t reply;
        int     attempts;
        int     earlier_count;
        earlier_count = write_count[station][address];
        request(1'b1, station, address, value, reply, attempts);
        repeat (2) @(posedge adc_clk);
        check(reply.header[14:12] == STATUS_DONE, $sformatf("%s: status %0d", what, reply.header[14:12]));
        check(reply.data == value, $sformatf("%s: data beat forwarded", what));
        check(attempts >= 2, $sformatf("%s: first attempt is taken and answered busy", what));
        check(write_count[station][address] == earlier_count + 1, $sformatf("%s: applied once", what));
        check(unit_regs[station][address] == value, $sformatf("%s: register holds 0x%04h", what, value));
    endtask

    task automatic expect_read(input int station, input int address, input logic [15:0] value, input string what);
        reply_t reply;
        int     attempts;
        request(1'b0, station, address, 16'h0000, reply, attempts);
        check(reply.header[14:12] == STATUS_DONE, $sformatf("%s: status %0d", what, reply.header[14:12]));
        check(reply.data == value, $sformatf("%s: read 0x%04h, expected 0x%04h", what, reply.data, value));
    endtask

    task automatic expect_status(input logic [15:0] header, input logic [15:0] data, input logic [2:0] status,
                                 input string what);
        reply_t reply;
        send(header, data, reply);
        check(reply.header[14:12] == status, $sformatf("%s: status %0d, expected %0d", what, reply.header[14:12],
                                                        status));
        check(reply.data == data, $sformatf("%s: data beat unchanged", what));
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic reset_all();
        adc_rst_port_n = 1'b0;
        ring_rst_port_n = 1'b0;
        ring_idle(3);
        adc_rst_port_n = 1'b1;
        ring_rst_port_n = 1'b1;
        ring_idle(6);
        replies.delete();
        orphans.delete();
    endtask

    initial begin
        reply_t      reply;
        int          attempts;
        int          earlier_count;
        int          applied;
        int          kept;
        int          station_writes;
        logic [15:0] old_value;
        logic [15:0] new_value;

        reset_all();

        // every station, reads and writes
        for (int k = 0; k < 6; k++) begin
            expect_read(k, 3, default_value(k, 3), $sformatf("station %0d default", k));
            expect_write(k, 2, 16'h1230 + 16'(k), $sformatf("station %0d write", k));
            expect_read(k, 2, 16'h1230 + 16'(k), $sformatf("station %0d read back", k));
        end

        // busy while the handshake runs, then done
        drive_packet(make_header(1'b0, 4, 7), 16'h0000);
        drive_packet(make_header(1'b0, 4, 7), 16'h5A5A);
        ring_idle(8);
        check(replies.size() == 2, "two replies");
        if (replies.size() == 2) begin
            check(replies[0].header[14:12] == STATUS_BUSY, "first read is taken and answered busy");
            check(replies[1].header[14:12] == STATUS_BUSY, "retry during the handshake is busy");
            check(replies[1].data == 16'h5A5A, "busy reply forwards the data beat");
        end
        replies.delete();
        send(make_header(1'b0, 4, 7), 16'h0000, reply);
        check(reply.header[14:12] == STATUS_DONE, "later retry is done");
        check(reply.data == default_value(4, 7), "done read carries the register");

        // no target
        expect_status(make_header(1'b1, 9, 3), 16'h7777, STATUS_NO_TARGET, "station 9");
        expect_status(make_header(1'b0, 6, 0), 16'h0000, STATUS_NO_TARGET, "station 6");
        expect_status(make_header(1'b0, 15, 255), 16'h1111, STATUS_NO_TARGET, "station 15");
        for (int k = 0; k < 6; k++) begin
            check(write_count[k][3] == 0, $sformatf("station %0d untouched by station 9", k));
        end

        // A reply with a status already set passes untouched
        expect_status({1'b0, STATUS_DONE, 4'd3, 8'd1}, 16'h4321, STATUS_DONE, "answered packet passes");

        // a third valid beat is forwarded and ignored
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = make_header(1'b0, 1, 9);
        @(posedge ring_clk);
        #1;
        ring_in_data = 16'h0000;
        @(posedge ring_clk);
        #1;
        ring_in_data = make_header(1'b1, 2, 9);
        @(posedge ring_clk);
        #1;
        ring_in_data = 16'hBEEF;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_idle(10);
        check(replies.size() == 1, "a run of four beats gives one packet");
        if (replies.size() > 0) begin
            reply = replies.pop_front();
            check(reply.header[14:12] == STATUS_BUSY, "first packet of the run is taken");
        end
        check(write_count[2][9] == 0, "third and fourth beats are ignored");
        replies.delete();
        ring_idle(10);
        expect_read(1, 9, default_value(1, 9), "first packet of the run completes");

        // a second write of another value is the retry of the first
        drive_packet(make_header(1'b1, 3, 4), 16'h1111);
        drive_packet(make_header(1'b1, 3, 4), 16'h2222);
        ring_idle(8);
        check(replies.size() == 2 && replies[0].header[14:12] == STATUS_BUSY, "write taken");
        check(replies.size() == 2 && replies[1].header[14:12] == STATUS_BUSY, "second write is busy");
        replies.delete();
        send(make_header(1'b1, 3, 4), 16'h2222, reply);
        check(reply.header[14:12] == STATUS_DONE, "second write answered done");
        check(unit_regs[3][4] == 16'h1111 && write_count[3][4] == 1, "only the first value is written");

        // R9: read A, then read C between the acknowledge and the retry of A
        send(make_header(1'b0, 4, 5), 16'h0000, reply);
        check(reply.header[14:12] == STATUS_BUSY, "R9 read A taken");
        wait (dut.u_station4.done_q == 1'b1);
        send(make_header(1'b0, 4, 6), 16'h0000, reply);
        check(reply.header[14:12] == STATUS_BUSY, "R9 read C busy");
        check(reply.data == 16'h0000, "R9 read C gets no data");
        send(make_header(1'b0, 4, 5), 16'h0000, reply);
        check(reply.header[14:12] == STATUS_DONE, "R9 retry of A done");
        check(reply.data == default_value(4, 5), "R9 A gets its own data");
        expect_read(4, 6, default_value(4, 6), "R9 read C afterwards");

        // a header without its data beat
        for (int k = 0; k < 6; k++) begin
            lone_header_case(k);
        end

        // ring_rst_n with a finished read not yet collected
        for (int k = 0; k < 6; k++) begin
            send(make_header(1'b0, k, 8'h21), 16'h0000, reply);
            check(reply.header[14:12] == STATUS_BUSY, $sformatf("station %0d read before a ring reset taken", k));
            ring_idle(10);
            ring_reset();
            expect_read(k, 8'h22, default_value(k, 8'h22),
                        $sformatf("station %0d read after a ring reset with a result waiting", k));
        end

        // R8, ring_rst_n port released between the beats
        r8_case(1'b0);
        // R8, stations released between the beats
        r8_case(1'b1);

        // R7, and a short adc reset that ends before the station has seen it
        r7_case();
        r7_short_case();

        // ring_rst_n while a write is handed over
        applied = 0;
        kept = 0;
        for (int delay = 0; delay <= 40; delay += 2) begin
            old_value = 16'h0F00 + 16'(delay);
            new_value = 16'hF000 + 16'(delay);
            expect_write(1, 8'h20, old_value, "handover set-up");
            earlier_count = write_count[1][8'h20];
            station_writes = total_writes(1);
            fork
                drive_packet(make_header(1'b1, 1, 8'h20), new_value);
                begin
                    wait (dut.u_station1.req_q == 1'b1);
                    #(delay);
                    ring_rst_port_n = 1'b0;
                end
            join
            ring_idle(3);
            ring_rst_port_n = 1'b1;
            ring_idle(8);
            replies.delete();
            orphans.delete();
            check((unit_regs[1][8'h20] == old_value && write_count[1][8'h20] == earlier_count) ||
                  (unit_regs[1][8'h20] == new_value && write_count[1][8'h20] == earlier_count + 1),
                  $sformatf("handover with reset %0d ns after req: whole value once or nothing", delay));
            check(total_writes(1) - station_writes == write_count[1][8'h20] - earlier_count,
                  $sformatf("handover with reset %0d ns after req: no other register written", delay));
            if (unit_regs[1][8'h20] == new_value) begin
                applied++;
            end else begin
                kept++;
            end
            expect_read(1, 8'h20, unit_regs[1][8'h20], "ring works after the handover reset");
        end
        check(applied > 0 && kept > 0, $sformatf("handover sweep saw both outcomes (%0d applied, %0d kept)",
                                                applied, kept));
        $display("handover sweep: %0d applied, %0d kept", applied, kept);

        check(pulse_errors == 0, "reg_we and reg_re are single-cycle pulses");
        check(idle_errors == 0, $sformatf("%0d idle cycles changed on the ring", idle_errors));
        check(access_errors == 0, $sformatf("%0d register accesses with no request handed over", access_errors));
        check(hold_errors == 0, $sformatf("%0d request changes while req is high", hold_errors));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "regring_tb failed");
        end
        $finish;
    end

    // The station answers the header of the retry and frees itself, and with no data beat behind it
    // the result goes nowhere.
    task automatic lone_header_case(input int station);
        reply_t reply;
        send(make_header(1'b0, station, 8'h0D), 16'h0000, reply);
        check(reply.header[14:12] == STATUS_BUSY, $sformatf("station %0d read before a lone header taken", station));
        ring_idle(10);
        orphans.delete();
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = make_header(1'b0, station, 8'h0D);
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        ring_idle(10);
        check(orphans.size() == 1 && orphans[0][14:12] == STATUS_DONE,
              $sformatf("station %0d answers a lone header of the retry done", station));
        orphans.delete();
        expect_read(station, 8'h0E, default_value(station, 8'h0E), $sformatf("station %0d free after a lone header",
                                                                              station));
    endtask

    task automatic ring_reset();
        ring_rst_port_n = 1'b0;
        ring_idle(3);
        ring_rst_port_n = 1'b1;
        ring_idle(6);
        replies.delete();
        orphans.delete();
    endtask

    // The data beat looks like a write header for station 2, register 0x35
    task automatic r8_case(input bit stations_see_data);
        logic [15:0] data_beat;
        reply_t      reply;
        int          attempts;
        int          earlier_count;
        data_beat = 16'h8235;
        earlier_count = write_count[2][8'h35];
        ring_rst_port_n = 1'b0;
        ring_idle(3);
        @(posedge ring_clk);
        #1;
        if (stations_see_data) begin
            ring_rst_port_n = 1'b1;
            ring_idle(1);
            #1;
        end
        ring_in_valid = 1'b1;
        ring_in_data = make_header(1'b1, 2, 8'h06);
        @(posedge ring_clk);
        #20;
        if (!stations_see_data) begin
            ring_rst_port_n = 1'b1;
        end
        ring_in_data = data_beat;
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        // the second write in the first cycle allowed after release
        send(make_header(1'b1, 0, 8'h07), 16'h00A7 + 16'(stations_see_data), reply);
        check(reply.header[14:12] == STATUS_BUSY,
              $sformatf("R8 (%0d): second write taken at once, status %0d", stations_see_data, reply.header[14:12]));
        request(1'b1, 0, 8'h07, 16'h00A7 + 16'(stations_see_data), reply, attempts);
        check(reply.header[14:12] == STATUS_DONE, $sformatf("R8 (%0d): second write done", stations_see_data));
        check(unit_regs[0][8'h07] == 16'h00A7 + 16'(stations_see_data), "R8: second write applied");
        check(write_count[2][8'h35] == earlier_count && write_count[2][8'h06] == 0, "R8: first write has no effect");
        if (stations_see_data) begin
            check(orphans.size() == 1 && orphans[0] == data_beat, "R8: lone data beat forwarded unchanged");
        end
        orphans.delete();
        expect_read(2, 8'h06, default_value(2, 8'h06), "R8: later read correct");
    endtask

    // Write 1 is outstanding at the adc reset, write 2 enters in the first ring cycle of it
    task automatic r7_case();
        reply_t reply;
        int     attempts;
        expect_write(2, 8'h40, 16'h4444, "R7 set-up");
        fork
            drive_packet(make_header(1'b1, 2, 8'h10), 16'hAAAA);
            begin
                wait (dut.u_station2.req_q == 1'b1);
                #1;
                adc_rst_port_n = 1'b0;
                @(posedge ring_clk);
                #1;
            end
        join
        check(write_count[2][8'h10] == 0, "R7: write 1 still outstanding at the reset");
        send(make_header(1'b1, 2, 8'h11), 16'hBBBB, reply);
        check(reply.header[14:12] == STATUS_IN_RESET, $sformatf("R7: write 2 answered in reset, got %0d",
                                                                reply.header[14:12]));
        expect_status(make_header(1'b1, 2, 8'h10), 16'hAAAA, STATUS_IN_RESET, "R7: retry of write 1 in reset");
        expect_status(make_header(1'b0, 5, 8'h00), 16'h0000, STATUS_IN_RESET, "R7: station 5 in reset");
        check(dut.u_station2.req_q == 1'b0, "R7: outstanding request withdrawn");
        ring_idle(20);
        adc_rst_port_n = 1'b1;
        wait (dut.u_station2.u_unit_reset.capture_q == 1'b0);
        // reaches station 2 at the first ring edge after its flag has cleared
        send(make_header(1'b1, 2, 8'h12), 16'hCCCC, reply);
        check(reply.header[14:12] == STATUS_BUSY, $sformatf("R7: first write after the flag taken, got %0d",
                                                            reply.header[14:12]));
        request(1'b1, 2, 8'h12, 16'hCCCC, reply, attempts);
        check(reply.header[14:12] == STATUS_DONE, "R7: write after the flag done");
        check(write_count[2][8'h12] == 1 && unit_regs[2][8'h12] == 16'hCCCC, "R7: write after the flag applied once");
        check(write_count[2][8'h10] == 0 && write_count[2][8'h11] == 0, "R7: writes 1 and 2 never applied");
        expect_read(2, 8'h10, default_value(2, 8'h10), "R7: default of write 1 register");
        expect_read(2, 8'h40, default_value(2, 8'h40), "R7: earlier write reset to default");
    endtask

    // The port leaves its reset while the old request is still high, and must not take it
    task automatic r7_short_case();
        reply_t reply;
        int     attempts;
        fork
            drive_packet(make_header(1'b1, 3, 8'h30), 16'h3333);
            begin
                wait (dut.u_station3.req_q == 1'b1);
                #1;
                adc_rst_port_n = 1'b0;
                #10;
                adc_rst_port_n = 1'b1;
            end
        join
        ring_idle(20);
        check(write_count[3][8'h30] == 0, "short adc reset: request from before the reset not taken");
        check(dut.u_station3.req_q == 1'b0, "short adc reset: request withdrawn");
        expect_write(3, 8'h31, 16'h3131, "short adc reset: next write");
        check(write_count[3][8'h30] == 0, "short adc reset: old request never applied");
    endtask

    function automatic int total_writes(input int station);
        int total = 0;
        for (int a = 0; a < 256; a++) begin
            total += write_count[station][a];
        end
        return total;
    endfunction

    initial begin
        #2ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "regring_tb timed out");
    end

endmodule
