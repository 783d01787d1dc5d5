// Four 512x32 banks: one bank written at each write edge, one read at each read

bind sample_ring ring_access_counter u_access_counter (
  .clk     (clk),
  .rst_n   (rst_n),
  .started (eq_started),
  .write   (write_edge),
  .read    (read_en),
  .held    (1'b0)
);
