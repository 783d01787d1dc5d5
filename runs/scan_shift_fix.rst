Scan shift simulation of the placed and routed netlists
=======================================================

``make scan-shift`` shifts a pattern through every chain in shift mode
(scan_mode and scan_en high, scan_clk at 40 ns) and checks it at scan_out
with the chain's length from the stitch report. Its first run, on the
placed netlist of commit 750ec29, passed chains 0 to 6 and failed chain 7:
the pattern never reached scan_out[7].

Probing every flop of the chain showed the break at
``u_fifo.u_write.u_flush_flag.capture_q``. Its asynchronous set came
straight from ``u_fifo.u_read.flush_request_q``, a dec_clk flop that is
itself on a chain, so in shift mode the shifting data kept setting the
capture flop. With that set pin tied off in a copy of the netlist, all
eight chains passed.

The RTL change (commit aa3f499) gates the flush request with scan_mode
before the capture flop's set. Functional mode is unchanged: every unit
bench and all twelve bench runs pass.

The reset-state and flag captures driven by the adc reset stay as they
were, because in shift mode the reset synchronizers are bypassed and the
reset ports, held by the tester, drive them.
