--- a/rtl/top/paros_registers.sv
+++ b/rtl/top/paros_registers.sv
@@ -31,7 +31,7 @@
   output logic                                  irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_0100 + 32'(paros_pkg::COUNTERS);
+  localparam logic [31:0] ID_VALUE = 32'h5041_0200 + 32'(paros_pkg::COUNTERS);
 
   localparam logic [5:0] WORD_ID = 6'h00;
   localparam logic [5:0] WORD_CTRL = 6'h01;
@@ -58,9 +58,9 @@
   logic [31:0] trace_skip_count;
   logic [31:0] trace_truncate_count;
   logic [31:0] snapshot_count;
-  logic [1:0]  sticky;
-  logic [5:0]  irq_status;
-  logic [5:0]  irq_enable;
+  logic [2:0]  sticky;
+  logic [6:0]  irq_status;
+  logic [6:0]  irq_enable;
   logic [31:0] status_word;
 
   // Take a local copy of the offset, which is stable from the cycle before
@@ -128,7 +128,7 @@
           interval <= write_data;
         end
         WORD_IRQ_ENABLE: begin
-          irq_enable <= write_data[5:0];
+          irq_enable <= write_data[6:0];
         end
         WORD_DRAIN_TIMEOUT: begin
           drain_timeout <= write_data;
@@ -188,6 +188,11 @@
       end else if (store && word == WORD_IRQ_STATUS && write_data[5]) begin
         sticky[1] <= 1'b0;
       end
+      if (snapshot_done) begin
+        sticky[2] <= 1'b1;
+      end else if (store && word == WORD_IRQ_STATUS && write_data[6]) begin
+        sticky[2] <= 1'b0;
+      end
     end
   end
 
@@ -241,10 +246,10 @@
           read_word = trace_truncate_count;
         end
         WORD_IRQ_STATUS: begin
-          read_word = {26'h0000000, irq_status};
+          read_word = {25'h0000000, irq_status};
         end
         WORD_IRQ_ENABLE: begin
-          read_word = {26'h0000000, irq_enable};
+          read_word = {25'h0000000, irq_enable};
         end
         WORD_SNAP_COUNT: begin
           read_word = snapshot_count;
