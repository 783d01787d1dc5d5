// Ring macro accesses on a bench run, bound into the sample ring

module ring_access_counter (
  input logic clk,
  input logic rst_n,
  input logic started,
  input logic write,
  input logic read,
  input logic held
);

  longint unsigned cycles;
  longint unsigned writes;
  longint unsigned reads;
  longint unsigned held_reads;

  always_ff @(posedge clk) begin
    if (rst_n && started) begin
      cycles     <= cycles + 1;
      writes     <= writes + 64'(write);
      reads      <= reads + 64'(read);
      held_reads <= held_reads + 64'(held);
    end
  end

  final begin
    $display("- ring accesses %m cycles %0d writes %0d reads %0d held %0d", cycles, writes, reads, held_reads);
  end

endmodule
