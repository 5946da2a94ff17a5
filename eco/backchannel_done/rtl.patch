--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -35,6 +35,7 @@
 );
 
     localparam [15:0] CHIP_ID = 16'h4D44;
+    localparam [15:0] REVISION = 16'h0001;
     localparam [3:0]  ECHO_CTRL_RESET = 4'hB;
 
     // spi clear hold
@@ -85,6 +86,8 @@
     wire write_soft_reset = write_access & (request_address == 7'h01);
     wire write_irq_status = write_access & (request_address == 7'h03);
     wire write_irq_enable = write_access & (request_address == 7'h04);
+    wire write_bc_done = write_access & (request_address == 7'h06);
+    wire write_bc_done_enable = write_access & (request_address == 7'h07);
 
     wire write_link = write_access & link_space;
 
@@ -143,7 +146,44 @@
         end
     end
 
-    assign irq_request = |(irq_status & irq_enable);
+    // back-channel done
+    // busy_seen remembers a busy back channel that no link clear ends, so a
+    // done bit is set when busy falls at the end of a sent frame and never
+    // when a link clear or the chip reset ends the frame; a resend after a
+    // frame sync keeps busy high and sets the bit once, at its end
+    reg  [3:0] busy_seen;
+    reg  [3:0] bc_done;
+    reg  [3:0] bc_done_enable;
+    wire [3:0] bc_done_set = busy_seen & ~backchannel_busy;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            busy_seen <= 4'd0;
+        end else begin
+            busy_seen <= backchannel_busy & ~link_clear;
+        end
+    end
+
+    // a written 1 in the cycle in which the bit is set leaves it set
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bc_done <= 4'd0;
+        end else if (write_bc_done) begin
+            bc_done <= (bc_done & ~request_data[3:0]) | bc_done_set;
+        end else begin
+            bc_done <= bc_done | bc_done_set;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bc_done_enable <= 4'd0;
+        end else if (write_bc_done_enable) begin
+            bc_done_enable <= request_data[3:0];
+        end
+    end
+
+    assign irq_request = |(irq_status & irq_enable) | |(bc_done & bc_done_enable);
 
     // event counters, four per link in register order
     wire [15:0]  counter_event = {event_lock_loss[3], event_overflow[3], event_uncorrectable[3], event_corrected[3],
@@ -244,6 +284,9 @@
                 7'h02: read_value = {8'd0, backchannel_busy, frame_lock};
                 7'h03: read_value = {4'd0, irq_status};
                 7'h04: read_value = {4'd0, irq_enable};
+                7'h05: read_value = REVISION;
+                7'h06: read_value = {12'd0, bc_done};
+                7'h07: read_value = {12'd0, bc_done_enable};
                 default: read_value = 16'd0;
             endcase
         end
