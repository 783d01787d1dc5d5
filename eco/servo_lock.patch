diff --git a/model/butterwort_model.py b/model/butterwort_model.py
index 3aaab40..f931739 100644
--- a/model/butterwort_model.py
+++ b/model/butterwort_model.py
@@ -234,6 +234,8 @@ class Model:
         self.queue = []
         self.defect_start = 0
         self.defects = []
+        self.defect_edges = []
+        self.queue_edges = []
 
         # replay controller
         self.state = IDLE
@@ -275,6 +277,7 @@ class Model:
         self.window_pairs = 0
         self.window_events = 0
         self.lock_edges = []
+        self.restart_edges = []
 
         # asymmetry compensator
         self.offset = to_signed(get(3, 0x03), 11)
@@ -303,19 +306,24 @@ class Model:
         valid = self.valid[2 * word] and self.valid[2 * word + 1]
         defective = not valid or all(abs(int(s)) < self.defect_level for s in e)
         address = word % RING_WORDS
+        edge = 2 * word + 6
         if defective and not self.in_defect:
+            if not self.queue:
+                self.queue_edges.append((edge, False))
             if len(self.queue) < QUEUE_ENTRIES:
                 self.queue.append(Entry(address))
             else:
                 self.queue[-1].closed = False
                 self.queue[-1].end = None
             self.in_defect = True
+            self.defect_edges.append((edge, True))
             self.defect_start = word
             self.defect_count = min(self.defect_count + 1, 0xFFFF)
         elif not defective and self.in_defect:
             self.queue[-1].end = address
             self.queue[-1].closed = True
             self.in_defect = False
+            self.defect_edges.append((edge, False))
             self.defects.append((self.defect_start, word))
         self.wp = word + 1
 
@@ -381,6 +389,8 @@ class Model:
                     address = target
                 if address == oldest.end:
                     self.queue.pop(0)
+                    if not self.queue:
+                        self.queue_edges.append((edge, True))
                     tags["resume"] = True
 
                     # no locked pass before a start hold, so nothing to replay or count
@@ -534,6 +544,7 @@ class Model:
                 self.lock = False
                 self.window_pairs = 0
                 self.window_events = 0
+                self.restart_edges.append(pair.edge + 6)
 
         # error detector, frequency detector, asymmetry compensator, slicer
         error_sum = 0
@@ -699,6 +710,10 @@ class Model:
         result.symbol_pairs = self.symbol_pairs
         result.offset = self.offset
         result.lock_edges = self.lock_edges
+        result.restart_edges = self.restart_edges
+        result.defect_edges = self.defect_edges
+        result.queue_edges = self.queue_edges
+        result.final_lock = self.lock
         result.distances = self.distances
         result.decisions = self.decisions
         result.defects = self.defects
@@ -711,6 +726,59 @@ class Model:
         return result
 
 
+class ServoOutputs:
+    """servo_defect and servo_lock registers on adc_clk, one edge a call.
+
+    From release 1.4 servo_lock is masked from the edge at which servo_defect rises until the lock detector
+    takes a start or resume pair with the defect queue empty.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.pending = False
+        self.lock = False
+        self.defect = False
+
+    def edge(self, flag, in_defect, queue_empty, restart):
+        """Outputs after one edge, from the registers as they stood before it and the restart taken at it."""
+        self.lock = flag and not in_defect and not self.pending
+        self.pending = in_defect or (self.pending and not self.mask_ends(flag, queue_empty, restart))
+        self.defect = in_defect
+        return self.defect, self.lock
+
+    @staticmethod
+    def mask_ends(flag, queue_empty, restart):
+        return restart and queue_empty
+
+
+def servo_outputs(result, edges, registers_class=ServoOutputs):
+    """servo_defect and servo_lock after edges 0 to edges - 1, as (edge, defect, lock) at edge 0 and each change."""
+    changes = {"flag": {}, "defect": dict(result.defect_edges), "empty": dict(result.queue_edges)}
+    for kind, edge, pair in result.lock_edges:
+        changes["flag"][edge] = kind == "lock"
+    restarts = set(result.restart_edges)
+    assert not restarts & set(changes["flag"]), "a window ends at a restart edge"
+
+    registers = registers_class()
+    flag = in_defect = False
+    empty = True
+    outputs = []
+    for edge in range(edges):
+        values = registers.edge(flag, in_defect, empty, edge in restarts)
+        if not outputs or outputs[-1][1:] != values:
+            outputs.append((edge,) + values)
+
+        # registers after the edge
+        if edge in restarts:
+            flag = False
+        flag = changes["flag"].get(edge, flag)
+        in_defect = changes["defect"].get(edge, in_defect)
+        empty = changes["empty"].get(edge, empty)
+    return outputs
+
+
 def simulate(valid, data0, data1, config_writes=(), taps=9):
     registers = Registers(taps)
     for station, reg, value in config_writes:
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
diff --git a/tb/butterwort_tr_tb.sv b/tb/butterwort_tr_tb.sv
index 67c300d..39ab4a0 100644
--- a/tb/butterwort_tr_tb.sv
+++ b/tb/butterwort_tr_tb.sv
@@ -8,6 +8,7 @@ module butterwort_tr_tb;
   localparam int WordDepth = 1 << 16;
   localparam int ConfigDepth = 1024;
   localparam int MetaDepth = 16;
+  localparam int ServoDepth = 1024;
   localparam logic [32:0] Unwritten = 33'h1_0000_0000;
 
   localparam real DecPeriod = 10.0;
@@ -138,9 +139,11 @@ module butterwort_tr_tb;
   logic [32:0] ref_mem [WordDepth];
   logic [32:0] config_mem [ConfigDepth];
   logic [32:0] meta [MetaDepth];
+  logic [32:0] servo_mem [ServoDepth];
   int unsigned stim_count = 0;
   int unsigned word_count = 0;
   int unsigned config_count = 0;
+  int unsigned servo_count = 0;
 
   function automatic bit readable(string path);
     int fd;
@@ -172,12 +175,17 @@ module butterwort_tr_tb;
     for (int i = 0; i < MetaDepth; i++) begin
       meta[i] = Unwritten;
     end
+    for (int i = 0; i < ServoDepth; i++) begin
+      servo_mem[i] = Unwritten;
+    end
     stim_count = 0;
     word_count = 0;
     config_count = 0;
+    servo_count = 0;
 
     if (!readable({folder, "/meta.hex"}) || !readable({folder, "/stim.hex"}) || !readable({folder, "/expect.hex"})
-        || !readable({folder, "/ref.hex"}) || !readable({folder, "/config.hex"})) begin
+        || !readable({folder, "/ref.hex"}) || !readable({folder, "/config.hex"})
+        || !readable({folder, "/servo.hex"})) begin
       return;
     end
     $readmemh({folder, "/meta.hex"}, meta);
@@ -185,6 +193,7 @@ module butterwort_tr_tb;
     $readmemh({folder, "/expect.hex"}, expect_mem);
     $readmemh({folder, "/ref.hex"}, ref_mem);
     $readmemh({folder, "/config.hex"}, config_mem);
+    $readmemh({folder, "/servo.hex"}, servo_mem);
 
     // consistency of the files
     for (int i = 0; i <= 10; i++) begin
@@ -221,6 +230,27 @@ module butterwort_tr_tb;
     if (stim_mem[0][16] !== 1'b1) begin
       fail($sformatf("%s: the first stimulus line has afe_valid low", name));
     end
+
+    // servo.hex: count, final lock flag, then the changes in edge order from edge 0
+    if (servo_mem[0] === Unwritten || servo_mem[1] === Unwritten || servo_mem[1][31:1] != 0
+        || servo_mem[0][31:0] == 0 || servo_mem[0][31:0] > ServoDepth - 2) begin
+      fail($sformatf("%s: servo.hex has no usable count and lock flag", name));
+    end else begin
+      servo_count = servo_mem[0][31:0];
+      if (servo_mem[servo_count + 1] === Unwritten || servo_mem[servo_count + 2] !== Unwritten) begin
+        fail($sformatf("%s: servo.hex does not have the %0d changes of its first line", name, servo_count));
+        servo_count = 0;
+      end else if (servo_mem[2][31:4] != 0) begin
+        fail($sformatf("%s: servo.hex does not start at edge 0", name));
+        servo_count = 0;
+      end
+      for (int i = 3; i < servo_count + 2; i++) begin
+        if (servo_mem[i][31:4] <= servo_mem[i - 1][31:4] || servo_mem[i][3:2] != 0) begin
+          fail($sformatf("%s: servo.hex line %0d is out of order", name, i));
+          servo_count = 0;
+        end
+      end
+    end
     $display("case %s: %0d cycles, %0d words, %0d register writes", name, stim_count, word_count, config_count);
   endtask
 
@@ -748,6 +778,11 @@ module butterwort_tr_tb;
     stream_done = 1'b0;
     defect_rises = 0;
     servo_defect_last = 1'b0;
+    servo_edge = -1;
+    servo_next = 0;
+    servo_expected = 2'b00;
+    servo_differs = 1'b0;
+    servo_watch = 1'b1;
     streaming = 1'b1;
   endtask
 
@@ -759,12 +794,17 @@ module butterwort_tr_tb;
   // servo outputs
   int unsigned defect_rises = 0;
   logic servo_defect_last = 1'b0;
+  logic servo_both_high = 1'b0;
 
   always @(negedge adc_clk) begin
     if (adc_rst_n && initial_reset_done) begin
       if ($isunknown({servo_lock, servo_defect})) begin
         fail("servo output unknown");
       end
+      if (servo_lock && servo_defect && !servo_both_high) begin
+        fail("servo_lock high while servo_defect is high");
+      end
+      servo_both_high = servo_lock && servo_defect;
       if (streaming || stream_done) begin
         if (servo_defect && !servo_defect_last) begin
           defect_rises++;
@@ -776,6 +816,38 @@ module butterwort_tr_tb;
     end
   end
 
+  // Servo outputs against the model, after every edge from the start of the
+  // stream until adc_rst_n falls. The outputs read at the falling edge are
+  // those after the rising edge before it, whose number counts from cycle 0
+  // (the edge that captures line 0), and -1 for the edge before.
+  int servo_edge = -1;
+  int unsigned servo_next = 0;
+  logic [1:0] servo_expected = 2'b00;
+  logic servo_differs = 1'b0;
+  logic servo_watch = 1'b0;
+
+  always @(negedge adc_clk) begin
+    if (!adc_rst_n) begin
+      servo_watch = 1'b0;
+    end
+    if (servo_watch) begin
+      while (servo_next < servo_count && int'(servo_mem[servo_next + 2][31:4]) <= servo_edge) begin
+        servo_expected = servo_mem[servo_next + 2][1:0];
+        servo_next++;
+      end
+      if ({servo_defect, servo_lock} !== servo_expected) begin
+        if (!servo_differs) begin
+          fail($sformatf("%s: after edge %0d servo_defect, servo_lock are %b%b, the model gives %b%b", case_name,
+                         servo_edge, servo_defect, servo_lock, servo_expected[1], servo_expected[0]));
+        end
+        servo_differs = 1'b1;
+      end else begin
+        servo_differs = 1'b0;
+      end
+      servo_edge++;
+    end
+  end
+
   // Decoder side. Outputs are sampled and dec_ready is driven on the
   // falling edge, so a transfer seen here happens at the next rising edge.
   logic ready_request = 1'b1;
@@ -911,9 +983,19 @@ module butterwort_tr_tb;
     if (preload[4][2] == 16'hFFFF) begin
       ring.check(4, 8'h02, 16'hFFFF);
     end
+    // The stream ends in a blank, so servo_lock is masked while the lock
+    // flag keeps the value of the last window.
     ring.read(2, 8'h0A, lock);
-    if (lock !== {15'b0, servo_lock}) begin
-      fail($sformatf("lock flag reads %0d while servo_lock is %b", lock, servo_lock));
+    if (lock !== {15'b0, servo_mem[1][0]}) begin
+      fail($sformatf("lock flag reads %0d, the model ends with %0d", lock, servo_mem[1][0]));
+    end
+    if (servo_lock !== 1'b0 || servo_defect !== 1'b1) begin
+      fail($sformatf("servo_lock %b and servo_defect %b at the end of a stream that ends in a blank", servo_lock,
+                     servo_defect));
+    end
+    if (servo_next < servo_count) begin
+      fail($sformatf("servo outputs checked to edge %0d, before the model's change %0d of %0d at edge %0d",
+                     servo_edge, servo_next + 1, servo_count, servo_mem[servo_next + 2][31:4]));
     end
     if (meta[4] < 32'hFFFF && defect_rises != meta[4]) begin
       fail($sformatf("servo_defect rose %0d times for %0d defects", defect_rises, meta[4]));
diff --git a/tb/runs.txt b/tb/runs.txt
index 3479634..a37f0b9 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -20,7 +20,9 @@
 #   asymmetry, stall             strong asymmetry; FIFO level against words packed while it fills, FIFO full with
 #                                dec_ready held low, drops against the overflow counter and flag, order kept
 #   workload, reset=adc          adc_rst_n alone with the FIFO half full at a non-zero pointer, two ring writes in
-#                                flight, defaults after release, then reset_a_b exact from the first dec_clk cycle
+#                                flight, defaults after release, then reset_a_b exact from the first dec_clk cycle,
+#                                with a one-word hold whose pop comes before the first lock window's end and the
+#                                resume after it, servo_lock held 0 while the flag rises
 +test=workload
 +test=slow
 +test=replay_a
diff --git a/tests/gen/make_cases.py b/tests/gen/make_cases.py
index 6b0ea3f..8d38ac1 100644
--- a/tests/gen/make_cases.py
+++ b/tests/gen/make_cases.py
@@ -126,6 +126,11 @@ def asymmetry():
 def reset_a():
     first = Stream(10000, Channel(), seed=19)
     second = Stream(10000, Channel(phase=0.8), seed=20)
+
+    # The second stream starts from the adc reset, so its first lock window ends at edge 336. The drop is
+    # placed so that its one-word hold pops at edge 331 and the resume restarts the window at edge 341,
+    # and servo_lock must stay 0 while the flag rises in between. Cycles 258 to 265 keep that order.
+    second.blank(260, 1)
     return [Case("reset_a", finish(first, 10000 - 700)), Case("reset_a_b", finish(second, 10000 - 700))]
 
 
@@ -242,6 +247,21 @@ def write_case(case, result, evaluation, folder):
             result.lock_loss_count, result.offset & 0x7FF, evaluation["sent"], result.w_final >> 12]
     write_lines(os.path.join(folder, "meta.hex"), meta, 8)
 
+    # servo.hex: the number of changes, the final lock flag (station 2 register 0x0A), then one line per
+    # change of the servo outputs, the edge in bits 31:4, servo_defect in bit 1 and servo_lock in bit 0
+    servo = servo_changes(case, result)
+    lines = [len(servo), int(result.final_lock)]
+    lines += [(edge << 4) | (defect << 1) | lock for edge, defect, lock in servo]
+    write_lines(os.path.join(folder, "servo.hex"), lines, 8)
+
+
+def servo_changes(case, result):
+    """Servo outputs from edge 0 until the last register they read has settled."""
+    events = [edge for edge, _ in result.defect_edges + result.queue_edges] + result.restart_edges
+    events += [edge for _, edge, _ in result.lock_edges]
+    changes = model.servo_outputs(result, max(case.stream.cycles, max(events, default=0) + 2))
+    return [(edge, int(defect), int(lock)) for edge, defect, lock in changes]
+
 
 def run_case(case):
     valid, data0, data1 = case.stream.pairs()
@@ -270,6 +290,7 @@ def main():
         assert final_hold_edge(result) < case.stream.cycles - TAIL, case.name + " holds only in the tail"
         assert result.word_edges[-1] < case.stream.cycles - 100, case.name + " ends too late"
         assert not unflagged_flat_words(case, result), case.name + " leaves flat words unflagged"
+        assert servo_changes(case, result)[-1][1:] == (1, 0), case.name + " does not end with servo_defect high"
         write_case(case, result, evaluation, os.path.join(out, case.name))
         print("%-10s %6d %5d %5d %5d %7s %6d %4d %4d %4d %4d %5d %7d %d..%d" % (
             case.name, case.stream.cycles, len(result.words), evaluation["first"], evaluation["last"],
diff --git a/tests/gen/test_model.py b/tests/gen/test_model.py
index 6b94bca..ea053fc 100644
--- a/tests/gen/test_model.py
+++ b/tests/gen/test_model.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
-"""Self-test of the reference model: interpolator, NCO, start, pass 1, segments, defect level, workload and station 5."""
+"""Self-test of the reference model: interpolator, NCO, start, pass 1, segments, defect level, workload, servo
+outputs and station 5."""
 
 import copy
 import os
@@ -216,6 +217,57 @@ def segment_violations(result):
     return delivered, ones, spanning
 
 
+# servo outputs
+
+class MaskFromRegister(model.ServoOutputs):
+    """servo_lock masked by servo_defect's register instead of its next state."""
+
+    def edge(self, flag, in_defect, queue_empty, restart):
+        self.lock = flag and not self.defect and not self.pending
+        self.pending = self.defect or (self.pending and not self.mask_ends(flag, queue_empty, restart))
+        self.defect = in_defect
+        return self.defect, self.lock
+
+
+class MaskEndsAtPop(model.ServoOutputs):
+    """Mask that ends when the queue empties."""
+
+    @staticmethod
+    def mask_ends(flag, queue_empty, restart):
+        return queue_empty
+
+
+class MaskEndsWithFlagLow(model.ServoOutputs):
+    """Mask that ends once the queue is empty and the flag reads 0."""
+
+    @staticmethod
+    def mask_ends(flag, queue_empty, restart):
+        return queue_empty and not flag
+
+
+def servo_violations(result, cycles, registers_class=model.ServoOutputs):
+    """Edges where servo_lock is 1 with servo_defect, rises of servo_lock that no window end explains, and
+    edges from a pop that empties the queue to the next restart where servo_lock is 1."""
+    changes = model.servo_outputs(result, cycles, registers_class)
+    locks = {edge for kind, edge, pair in result.lock_edges if kind == "lock"}
+    restarts = sorted(result.restart_edges)
+    both = unexplained = unmasked = 0
+    previous = (False, False)
+    spans = []
+    for (edge, defect, lock), following in zip(changes, changes[1:] + [(cycles, None, None)]):
+        both += (following[0] - edge) if defect and lock else 0
+        unexplained += lock and not previous[1] and edge - 1 not in locks
+        if lock:
+            spans.append((edge, following[0]))
+        previous = (defect, lock)
+    for pop, empty in result.queue_edges:
+        if not empty:
+            continue
+        restart = next((edge for edge in restarts if edge > pop), cycles)
+        unmasked += sum(max(0, min(end, restart + 1) - max(start, pop)) for start, end in spans)
+    return both, unexplained, unmasked
+
+
 # station 5
 
 FIFO = model.FifoRegisters
@@ -405,6 +457,68 @@ class WorkloadTest(unittest.TestCase):
         self.assertEqual(bit_errors(flipped, evaluation["reference"], first, last), 1)
 
 
+class ServoTest(unittest.TestCase):
+
+    def check_case(self, case):
+        result, _ = make_cases.run_case(case)
+        cycles = case.stream.cycles
+        changes = model.servo_outputs(result, cycles)
+        rises = sum(1 for (edge, defect, lock), (_, before, _) in zip(changes[1:], changes) if defect and not before)
+        self.assertEqual(rises, result.defect_count)
+        self.assertEqual(servo_violations(result, cycles), (0, 0, 0))
+        self.assertEqual(changes[-1][1:], (True, False))
+        return result
+
+    def test_queue(self):
+        self.check_case(make_cases.queue())
+
+    def test_drops(self):
+        self.check_case(make_cases.drops())
+
+    def test_replay(self):
+        result = self.check_case(make_cases.replay("a", make_cases.SAMPLE_RATE / 1.099, 21))
+        self.assertGreater(result.replay_count, 0)
+
+    def test_dropout_with_lock_loss(self):
+        result = self.check_case(make_cases.dropout())
+        self.assertGreater(result.lock_loss_count, 0)
+
+    def test_mask_from_register_is_caught(self):
+        case = make_cases.drops()
+        result, _ = make_cases.run_case(case)
+        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskFromRegister)
+        self.assertGreater(both, 0)
+
+    def test_mask_ending_at_pop_is_caught(self):
+        case = make_cases.drops()
+        result, _ = make_cases.run_case(case)
+        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskEndsAtPop)
+        self.assertGreater(unmasked, 0)
+        self.assertGreater(unexplained, 0)
+
+    def test_short_hold(self):
+        case = make_cases.reset_a()[1]
+        self.assertEqual(case.name, "reset_a_b")
+        result = self.check_case(case)
+
+        # first window end, with the pop before it and the restart after it
+        window_end = min(edge for kind, edge, _ in result.lock_edges if kind == "lock")
+        pop = max(edge for edge, empty in result.queue_edges if empty and edge < window_end)
+        restart = min(edge for edge in result.restart_edges if edge > pop)
+        self.assertLess(pop, window_end)
+        self.assertLess(window_end, restart)
+
+        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskEndsWithFlagLow)
+        self.assertGreater(unmasked, 0)
+
+    def test_servo_registers_reset(self):
+        registers = model.ServoOutputs()
+        registers.edge(True, True, False, False)
+        self.assertEqual(registers.edge(True, False, True, False), (False, False))
+        registers.reset()
+        self.assertEqual(registers.edge(True, False, True, False), (False, True))
+
+
 class FifoRegistersTest(unittest.TestCase):
 
     def read_all(self, registers, fill=0, flushing=False):
