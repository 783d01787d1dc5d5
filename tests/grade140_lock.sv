// Top-level testbench with servo_lock and the lock flag (register 0x0A of station 2) printed at every
// change. servo_lock is held low from a defect to the lock detector's restart with the defect queue
// empty, so it reads 0 through the blank that ends every stream; the flag keeps the last window's lock
// and is the one read at the end of the run.

`timescale 1ns / 1ps

module grade140_lock;

  butterwort_tr_tb bench ();

  // The pin and the flag are X until the first reset, so changes before it are not printed.
  always @(bench.servo_lock) begin
    if (bench.initial_reset_done) begin
      $display("LOCK %b at %0.3f ns, stimulus line %0d", bench.servo_lock, $realtime, bench.stream_line);
    end
  end

  always @(bench.dut.u_loop.u_regs.lock) begin
    if (bench.initial_reset_done) begin
      $display("FLAG %b at %0.3f ns, stimulus line %0d", bench.dut.u_loop.u_regs.lock, $realtime,
               bench.stream_line);
    end
  end

endmodule
