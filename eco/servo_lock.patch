diff --git a/rtl/butterwort_tr.sv b/rtl/butterwort_tr.sv
index 5925b09..ed2170c 100644
--- a/rtl/butterwort_tr.sv
+++ b/rtl/butterwort_tr.sv
@@ -144,6 +144,7 @@ module butterwort_tr #(
   logic       rd_pair_valid;
   logic [3:0] pass_len;
   logic       ring_in_defect;
+  logic       queue_empty;
   logic       loop_lock_lost;
 
   sample_ring u_ring (
@@ -161,6 +162,7 @@ module butterwort_tr #(
     .rd_pair_valid  (rd_pair_valid),
     .pass_len       (pass_len),
     .ring_in_defect (ring_in_defect),
+    .queue_empty    (queue_empty),
     .reg_we         (reg_we[1]),
     .reg_re         (reg_re[1]),
     .reg_addr       (reg_addr[1]),
@@ -214,6 +216,7 @@ module butterwort_tr #(
   logic [1:0] sym_d;
   logic [7:0] sym_tags;
   logic       loop_lock;
+  logic       loop_restart;
 
   timing_loop u_loop (
     .clk            (adc_clk_muxed),
@@ -240,6 +243,7 @@ module butterwort_tr #(
     .sym_tags       (sym_tags),
     .loop_lock      (loop_lock),
     .loop_lock_lost (loop_lock_lost),
+    .loop_restart   (loop_restart),
     .reg_we         (reg_we[2]),
     .reg_re         (reg_re[2]),
     .reg_addr       (reg_addr[2]),
@@ -326,7 +330,9 @@ module butterwort_tr #(
     .clk            (adc_clk_muxed),
     .rst_n          (adc_rst_sync_n),
     .loop_lock      (loop_lock),
+    .loop_restart   (loop_restart),
     .ring_in_defect (ring_in_defect),
+    .queue_empty    (queue_empty),
     .servo_lock     (servo_lock),
     .servo_defect   (servo_defect)
   );
diff --git a/rtl/lock_detect.sv b/rtl/lock_detect.sv
index 2b69c58..0b3a5f1 100644
--- a/rtl/lock_detect.sv
+++ b/rtl/lock_detect.sv
@@ -12,7 +12,8 @@ module lock_detect (
   input  logic [7:0] lock_on,
   input  logic [7:0] lock_off,
   output logic       lock,
-  output logic       lock_lost
+  output logic       lock_lost,
+  output logic       restart
 );
 
   import bt_pkg::*;
@@ -21,7 +22,6 @@ module lock_detect (
   logic [9:0] event_sum;
 
   // window of this pair
-  logic       restart;
   logic       counted;
   logic [7:0] base_count;
   logic [9:0] base_sum;
diff --git a/rtl/sample_ring.sv b/rtl/sample_ring.sv
index d312dc7..96c2170 100644
--- a/rtl/sample_ring.sv
+++ b/rtl/sample_ring.sv
@@ -19,6 +19,7 @@ module sample_ring (
   output logic        rd_pair_valid,
   output logic [3:0]  pass_len,
   output logic        ring_in_defect,
+  output logic        queue_empty,
   input  logic        reg_we,
   input  logic        reg_re,
   input  logic [7:0]  reg_addr,
@@ -129,6 +130,8 @@ module sample_ring (
     .entry_closed (entry_closed)
   );
 
+  assign queue_empty = !entry_valid[0];
+
   // read side
   replay_control u_control (
     .clk          (clk),
diff --git a/rtl/servo_out.sv b/rtl/servo_out.sv
index c70cb98..85246b6 100644
--- a/rtl/servo_out.sv
+++ b/rtl/servo_out.sv
@@ -1,20 +1,30 @@
 // Servo status output registers, placed with the AFE input registers
+// servo_lock is held low from the edge at which servo_defect rises until the
+// lock detector restarts its window with the defect queue empty, that is at
+// the resume after the last queued defect. The mask reads ring_in_defect,
+// which is servo_defect's next state, so that it acts at the same edge.
 
 module servo_out (
   input  logic clk,
   input  logic rst_n,
   input  logic loop_lock,
+  input  logic loop_restart,
   input  logic ring_in_defect,
+  input  logic queue_empty,
   output logic servo_lock,
   output logic servo_defect
 );
 
+  logic pending_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      pending_q    <= 1'b0;
       servo_lock   <= 1'b0;
       servo_defect <= 1'b0;
     end else begin
-      servo_lock   <= loop_lock;
+      pending_q    <= ring_in_defect || (pending_q && !(loop_restart && queue_empty));
+      servo_lock   <= loop_lock && !ring_in_defect && !pending_q;
       servo_defect <= ring_in_defect;
     end
   end
diff --git a/rtl/timing_loop.sv b/rtl/timing_loop.sv
index 94053cf..cab11c7 100644
--- a/rtl/timing_loop.sv
+++ b/rtl/timing_loop.sv
@@ -31,6 +31,7 @@ module timing_loop (
   output logic [7:0]  sym_tags,
   output logic        loop_lock,
   output logic        loop_lock_lost,
+  output logic        loop_restart,
   input  logic        reg_we,
   input  logic        reg_re,
   input  logic [7:0]  reg_addr,
@@ -221,7 +222,8 @@ module timing_loop (
     .lock_on     (lock_on),
     .lock_off    (lock_off),
     .lock        (loop_lock),
-    .lock_lost   (loop_lock_lost)
+    .lock_lost   (loop_lock_lost),
+    .restart     (loop_restart)
   );
 
 endmodule
