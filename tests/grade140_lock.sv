// Top-level testbench with servo_lock printed at every change

`timescale 1ns / 1ps

module grade140_lock;

  butterwort_tr_tb bench ();

  // The pin is X until the first reset, so changes before it are not printed.
  always @(bench.servo_lock) begin
    if (bench.initial_reset_done) begin
      $display("LOCK %b at %0.3f ns, stimulus line %0d", bench.servo_lock, $realtime, bench.stream_line);
    end
  end

endmodule
