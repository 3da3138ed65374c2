--- a/rtl/dmc_ahb_regs.sv
+++ b/rtl/dmc_ahb_regs.sv
@@ -23,7 +23,7 @@
   output logic         fab_irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B44_0101;
 
   // register word indices
   localparam logic [9:0] WORD_ID         = 10'd0;
@@ -162,11 +162,13 @@
       endcase
     end
 
-    // any write clears both counts, events on the same edge still count
+    // a write clears each count whose bytes it writes, events on the same edge still count
     count_corrected_next     = count_corrected;
     count_uncorrectable_next = count_uncorrectable;
-    if (write_active && (write_word == WORD_ERR_COUNT)) begin
-      count_corrected_next     = 16'd0;
+    if (write_active && (write_word == WORD_ERR_COUNT) && (write_lanes[0] || write_lanes[1])) begin
+      count_corrected_next = 16'd0;
+    end
+    if (write_active && (write_word == WORD_ERR_COUNT) && (write_lanes[2] || write_lanes[3])) begin
       count_uncorrectable_next = 16'd0;
     end
     sum_corrected     = {1'b0, count_corrected_next} + {1'b0, delta_corrected};
