--- a/rtl/pbm_sched.sv
+++ b/rtl/pbm_sched.sv
@@ -105,6 +105,7 @@
     logic [2:0]            write_index;
     logic [31:0]           write_data;
     logic [31:0]           counters [8];
+    logic [4:3]            counter_saturated;
 
     // idle and wake
     logic                  busy_core;
@@ -387,7 +388,24 @@
         end
     end
 
-    assign counter_read_data = counters[counter_read_index];
+    // error counters
+    // counters[3] and counters[4] keep wrapping, and a flag set when one passes 0xFFFFFFFF
+    // forces its reads to all ones until it is written or reset.
+    always_ff @(posedge clk) begin
+        for (int i = 3; i < 5; i++) begin
+            if (rst) begin
+                counter_saturated[i] <= 1'b0;
+            end else if (write_pending && write_index == 3'(i)) begin
+                counter_saturated[i] <= event_pending[i] & (&write_data);
+            end else begin
+                counter_saturated[i] <= counter_saturated[i] | (event_pending[i] & (&counters[i]));
+            end
+        end
+    end
+
+    assign counter_read_data = counters[counter_read_index]
+                             | {32{(counter_read_index == 3'd3 && counter_saturated[3])
+                                   || (counter_read_index == 3'd4 && counter_saturated[4])}};
 
     // idle and wake
     // The wake terms use early supersets of the pick and leave register inputs, which keeps
