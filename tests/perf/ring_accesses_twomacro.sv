// One 1024x64 macro: a pair write every other write edge, reads of the held row without an access

bind sample_ring ring_access_counter u_access_counter (
  .clk     (clk),
  .rst_n   (rst_n),
  .started (eq_started),
  .write   (pair_write),
  .read    (macro_read),
  .held    (held_read)
);
