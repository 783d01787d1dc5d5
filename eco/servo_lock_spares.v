// Servo lock qualifier, mapped by hand onto the spare cells of release 1.3
// Instances are the spare cells themselves. An input names the start layout's pin whose net carries its
// RTL signal, and every other wire becomes a new net named eco_servo_ and the wire's name.

module servo_lock_spares (
  (* rtl = "u_loop.u_ted.sym_tags[0]", start_pin = "u_loop.u_ted.sym_tags[0]$_DFF_PP0_/Q" *)
  input  wire sym_tag_start,
  (* rtl = "u_loop.u_ted.sym_tags[1]", start_pin = "u_loop.u_ted.sym_tags[1]$_DFF_PP0_/Q" *)
  input  wire sym_tag_resume,
  (* rtl = "u_loop.u_ted.sym_pair_valid", start_pin = "u_loop.u_ted.sym_pair_valid$_DFF_PP0_/Q" *)
  input  wire sym_pair_valid,
  (* rtl = "u_ring.u_queue.count_q[0]", start_pin = "u_ring.u_queue.count_q[0]$_DFFE_PP0P_/Q" *)
  input  wire queue_count_0,
  (* rtl = "u_ring.u_queue.count_q[1]", start_pin = "u_ring.u_queue.count_q[1]$_DFFE_PP0P_/Q" *)
  input  wire queue_count_1,
  (* rtl = "u_ring.u_queue.count_q[2]", start_pin = "u_ring.u_queue.count_q[2]$_DFFE_PP0P_/Q" *)
  input  wire queue_count_2,
  (* rtl = "ring_in_defect", start_pin = "u_ring.u_detector.in_defect_q$_DFFE_PP0P_/Q" *)
  input  wire ring_in_defect,
  (* rtl = "loop_lock", start_pin = "u_servo.servo_lock$_DFF_PP0_/D" *)
  input  wire loop_lock,
  (* rtl = "u_servo.servo_lock D", end_pin = "u_servo.servo_lock$_DFF_PP0_/D" *)
  output wire servo_lock_d
);

  (* rtl = "!loop_restart" *)
  wire restart_n;
  (* rtl = "!count_q[0] && !count_q[1]" *)
  wire count_low_zero;
  (* rtl = "!count_q[2]" *)
  wire count_top_zero;
  (* rtl = "!queue_empty" *)
  wire queue_busy;
  (* rtl = "!(loop_restart && queue_empty)" *)
  wire keep;
  (* rtl = "!u_servo.pending_q D" *)
  wire pending_n;
  (* rtl = "u_servo.pending_q D" *)
  wire pending_d;
  (* rtl = "!(ring_in_defect || u_servo.pending_q)" *)
  wire mask_n;

  // The register's Q keeps its start net, which also carries the scan link to the next flop.
  (* rtl = "u_servo.pending_q", start_pin = "spare_r3c3_flop_adc0/Q" *)
  wire pending_q;

  // cluster r3c3: restart pair with the queue empty, and the pending register
  sg13g2_o21ai_1 spare_r3c3_oai21 (.A1(sym_tag_start), .A2(sym_tag_resume), .B1(sym_pair_valid), .Y(restart_n));
  sg13g2_nor2_1 spare_r3c3_nor2 (.A(queue_count_0), .B(queue_count_1), .Y(count_low_zero));
  sg13g2_inv_1 spare_r3c3_inv0 (.A(queue_count_2), .Y(count_top_zero));
  sg13g2_nand2_1 spare_r3c3_nand2 (.A(count_low_zero), .B(count_top_zero), .Y(queue_busy));
  sg13g2_or2_1 spare_r3c3_or2 (.A(restart_n), .B(queue_busy), .X(keep));
  sg13g2_a21oi_1 spare_r3c3_aoi21 (.A1(pending_q), .A2(keep), .B1(ring_in_defect), .Y(pending_n));
  sg13g2_inv_1 spare_r3c3_inv1 (.A(pending_n), .Y(pending_d));
  sg13g2_sdfrbpq_1 spare_r3c3_flop_adc0 (.D(pending_d), .Q(pending_q));

  // cluster r5c0: the mask in front of servo_lock's D
  sg13g2_nor2_1 spare_r5c0_nor2 (.A(ring_in_defect), .B(pending_q), .Y(mask_n));
  sg13g2_and2_1 spare_r5c0_and2 (.A(loop_lock), .B(mask_n), .X(servo_lock_d));

endmodule
