--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -36,7 +36,7 @@
 
     localparam [15:0] CHIP_ID = 16'h4D44;
     // bits 15 to 8: the all-layer revision; bits 7 to 0: the metal revision
-    localparam [15:0] REVISION = 16'h0200;
+    localparam [15:0] REVISION = 16'h0201;
     localparam [3:0]  ECHO_CTRL_RESET = 4'hB;
 
     // spi clear hold
@@ -89,6 +89,7 @@
     wire write_irq_enable = write_access & (request_address == 7'h04);
     wire write_bc_done = write_access & (request_address == 7'h06);
     wire write_bc_done_enable = write_access & (request_address == 7'h07);
+    wire write_bc_control = write_access & (request_address == 7'h08);
 
     wire write_link = write_access & link_space;
 
@@ -165,14 +166,30 @@
         end
     end
 
+    // back-channel control
+    // only rst_n clears auto_clear; the software resets and spi_cs_n leave it
+    reg        auto_clear;
+    wire [3:0] byte_accepted;
+    wire [3:0] bc_done_clear = byte_accepted & {4{auto_clear}};
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            auto_clear <= 1'b0;
+        end else if (write_bc_control) begin
+            auto_clear <= request_data[0];
+        end
+    end
+
     // a written 1 in the cycle in which the bit is set leaves it set
+    // an accepted control byte with auto_clear set clears the bit, and wins
+    // over the previous frame's done in the same cycle
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             bc_done <= 4'd0;
         end else if (write_bc_done) begin
-            bc_done <= (bc_done & ~request_data[3:0]) | bc_done_set;
+            bc_done <= ((bc_done & ~request_data[3:0]) | bc_done_set) & ~bc_done_clear;
         end else begin
-            bc_done <= bc_done | bc_done_set;
+            bc_done <= (bc_done | bc_done_set) & ~bc_done_clear;
         end
     end
 
@@ -246,6 +263,7 @@
                 end
             end
 
+            assign byte_accepted[link] = byte_accept;
             assign last_byte[8*link +: 8] = byte_register;
             assign tx_byte[8*link +: 8] = byte_register;
             assign tx_write[link] = byte_write;
@@ -306,6 +324,7 @@
                 7'h05: read_value = revision_value;
                 7'h06: read_value = {12'd0, bc_done};
                 7'h07: read_value = {12'd0, bc_done_enable};
+                7'h08: read_value = {15'd0, auto_clear};
                 default: read_value = 16'd0;
             endcase
         end
