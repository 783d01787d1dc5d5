--- a/rtl/fifo_regs.sv	2026-12-21 04:35:30.896442708 +0000
+++ b/rtl/fifo_regs.sv	2026-12-21 04:35:30.899954917 +0000
@@ -16,10 +16,12 @@
     localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h01;
     localparam logic [7:0] ADDR_FLUSH_COUNT    = 8'h02;
     localparam logic [7:0] ADDR_LEVEL          = 8'h03;
+    localparam logic [7:0] ADDR_PEAK_FILL      = 8'h04;
 
     logic        overflow_flag;
     logic [15:0] overflow_count;
     logic [15:0] flush_count;
+    logic [10:0] peak_fill;
 
     // A ring write wins over a drop at the same edge
     always_ff @(posedge clk or negedge rst_n) begin
@@ -52,6 +54,16 @@
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            peak_fill <= '0;
+        end else if (reg_we && reg_addr == ADDR_PEAK_FILL) begin
+            peak_fill <= reg_wdata[10:0];
+        end else if (level > peak_fill) begin
+            peak_fill <= level;
+        end
+    end
+
     // read mux
     always_comb begin
         case (reg_addr)
@@ -59,6 +71,7 @@
             ADDR_OVERFLOW_COUNT: reg_rdata = overflow_count;
             ADDR_FLUSH_COUNT:    reg_rdata = flush_count;
             ADDR_LEVEL:          reg_rdata = {5'd0, level};
+            ADDR_PEAK_FILL:      reg_rdata = {5'd0, peak_fill};
             default:             reg_rdata = 16'd0;
         endcase
     end
