--- a/tests/unit/register_file_tb.sv
+++ b/tests/unit/register_file_tb.sv
@@ -214,6 +214,52 @@
         event_lock_loss = 4'd0;
     endtask
 
+    // a BC_TX write, with the edge after the toggle at which tx_write is first seen high and
+    // irq_request first seen low (-1 for never within six edges)
+    task automatic watched_byte(logic [6:0] address, logic [15:0] data, int unsigned link, output int taken,
+                                output int cleared);
+        taken = -1;
+        cleared = -1;
+        @(negedge clk);
+        request_write = 1'b1;
+        request_address = address;
+        request_data = data;
+        request_toggle = ~request_toggle;
+        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
+            @(negedge clk);
+            if (taken < 0 && tx_write[link])
+                taken = edge_index;
+            if (cleared < 0 && !irq_request)
+                cleared = edge_index;
+        end
+    endtask
+
+    // a write that lands in the first cycle after a link clear or a soft reset bit ends
+    task automatic write_after_reset(logic [6:0] address, logic [15:0] data, logic [3:0] clear, logic [3:0] link_done);
+        @(negedge clk);
+        link_clear = clear;
+        request_write = 1'b1;
+        request_address = address;
+        request_data = data;
+        request_toggle = ~request_toggle;
+        @(negedge clk);
+        link_reset_done = link_done;
+        @(negedge clk);
+        link_reset_done = 4'd0;
+        link_clear = 4'd0;
+        repeat (3) @(negedge clk);
+    endtask
+
+    // rising edges of irq_request
+    int irq_rises = 0;
+    logic irq_seen = 1'b0;
+
+    always @(negedge clk) begin
+        if (irq_request === 1'b1 && irq_seen !== 1'b1)
+            irq_rises++;
+        irq_seen = irq_request;
+    end
+
     task automatic pulse_done(logic [3:0] link_done, logic [3:0] output_done);
         @(negedge clk);
         link_reset_done = link_done;
@@ -226,6 +272,10 @@
     initial begin
         logic [15:0] value;
         int sent_before;
+        int rises_before;
+        int taken;
+        int cleared;
+        logic [6:0] neighbours[7];
 
         repeat (3) @(negedge clk);
         if (spi_hold !== 1'b1) begin
@@ -241,12 +291,13 @@
         expect_register("STATUS reset", 7'h02, 16'h0000);
         expect_register("IRQ_STATUS reset", 7'h03, 16'h0000);
         expect_register("IRQ_ENABLE reset", 7'h04, 16'h0000);
-        expect_register("REVISION", 7'h05, 16'h0200);
+        expect_register("REVISION", 7'h05, 16'h0201);
         read_register(7'h05, value);
         check("REVISION all-layer revision", {8'd0, value[15:8]}, 16'h0002);
-        check("REVISION metal revision", {8'd0, value[7:0]}, 16'h0000);
+        check("REVISION metal revision", {8'd0, value[7:0]}, 16'h0001);
         expect_register("BC_DONE reset", 7'h06, 16'h0000);
         expect_register("BC_DONE_ENABLE reset", 7'h07, 16'h0000);
+        expect_register("BC_CONTROL reset", 7'h08, 16'h0000);
         for (int i = 0; i < 4; i++) begin
             for (int offset = 0; offset < 8; offset++) begin
                 logic [15:0] expected;
@@ -269,19 +320,36 @@
         write_register(7'h00, 16'h1234);
         expect_register("CHIP_ID after write", 7'h00, 16'h4D44);
         write_register(7'h05, 16'hFFFF);
-        expect_register("REVISION after write", 7'h05, 16'h0200);
+        expect_register("REVISION after write", 7'h05, 16'h0201);
         write_register(7'h05, 16'h0000);
-        expect_register("REVISION after a write of 0", 7'h05, 16'h0200);
-        write_register(7'h05, 16'h00FF);
-        expect_register("REVISION after a write of 0x00FF", 7'h05, 16'h0200);
-        write_register(7'h08, 16'hFFFF);
-        expect_register("unlisted 08", 7'h08, 16'h0000);
+        expect_register("REVISION after a write of 0", 7'h05, 16'h0201);
+        write_register(7'h05, 16'h00FE);
+        expect_register("REVISION after a write of 0x00FE", 7'h05, 16'h0201);
+        write_register(7'h09, 16'hFFFF);
+        expect_register("unlisted 09", 7'h09, 16'h0000);
+        write_register(7'h48, 16'hFFFF);
+        expect_register("unlisted 48", 7'h48, 16'h0000);
         write_register(7'h30, 16'hFFFF);
         expect_register("unlisted 30", 7'h30, 16'h0000);
         write_register(7'h7F, 16'hFFFF);
         expect_register("unlisted 7F", 7'h7F, 16'h0000);
         expect_register("unlisted 0F", 7'h0F, 16'h0000);
 
+        // BC_CONTROL bits and decode
+        write_register(7'h08, 16'hFFFF);
+        expect_register("BC_CONTROL all ones", 7'h08, 16'h0001);
+        write_register(7'h08, 16'hFFFE);
+        expect_register("BC_CONTROL bit 0 clear", 7'h08, 16'h0000);
+        neighbours = '{7'h09, 7'h0A, 7'h0C, 7'h00, 7'h18, 7'h28, 7'h48};
+        foreach (neighbours[i])
+            write_register(neighbours[i], 16'hFFFF);
+        expect_register("BC_CONTROL after ones at its neighbours", 7'h08, 16'h0000);
+        write_register(7'h08, 16'h0001);
+        foreach (neighbours[i])
+            write_register(neighbours[i], 16'h0000);
+        expect_register("BC_CONTROL after zeros at its neighbours", 7'h08, 16'h0001);
+        write_register(7'h08, 16'h0000);
+
         // status
         frame_lock = 4'b1010;
         backchannel_busy = 4'b0110;
@@ -416,6 +484,109 @@
         expect_register("BC_DONE kept by a later clear", 7'h06, 16'h0001);
         write_register(7'h06, 16'h0001);
 
+        // auto-clear off: an accepted byte leaves its done bit
+        busy_frame(1, 12, -1);
+        write_register(7'h07, 16'h0002);
+        watched_byte(7'h1C, 16'h0061, 1, taken, cleared);
+        check("byte taken with auto-clear off", 16'(taken), 16'd3);
+        check("irq kept with auto-clear off", 16'(cleared), 16'hFFFF);
+        expect_register("BC_DONE kept with auto-clear off", 7'h06, 16'h0002);
+
+        // auto-clear on: the bit and irq_request fall in the cycle in which the byte is taken
+        busy_frame(0, 12, -1);
+        busy_frame(2, 12, -1);
+        busy_frame(3, 12, -1);
+        write_register(7'h08, 16'h0001);
+        expect_register("BC_CONTROL set", 7'h08, 16'h0001);
+        watched_byte(7'h1C, 16'h0062, 1, taken, cleared);
+        check("byte taken with auto-clear on", 16'(taken), 16'd3);
+        check("irq_request cleared with the byte", 16'(cleared), 16'd3);
+        expect_register("BC_DONE with link 1 cleared", 7'h06, 16'h000D);
+        if (tx_last[1] !== 8'h62) begin
+            $display("FAIL auto-cleared byte %02h", tx_last[1]);
+            errors++;
+        end
+
+        // dropped while busy, in a link clear, or while SOFT_RESET is set, each with its own bit enabled
+        // busy and the clear stay until the bit is read, because their fall would set it again
+        write_register(7'h07, 16'h0004);
+        backchannel_busy[2] = 1'b1;
+        watched_byte(7'h24, 16'h0063, 2, taken, cleared);
+        check("byte dropped while busy", 16'(taken), 16'hFFFF);
+        check("irq kept by a byte dropped while busy", 16'(cleared), 16'hFFFF);
+        expect_register("BC_DONE after a byte dropped while busy", 7'h06, 16'h000D);
+        backchannel_busy[2] = 1'b0;
+        write_register(7'h07, 16'h0008);
+        link_clear[3] = 1'b1;
+        watched_byte(7'h2C, 16'h0064, 3, taken, cleared);
+        check("byte dropped in a link clear", 16'(taken), 16'hFFFF);
+        check("irq kept by a byte dropped in a link clear", 16'(cleared), 16'hFFFF);
+        expect_register("BC_DONE after a byte dropped in a link clear", 7'h06, 16'h000D);
+        link_clear[3] = 1'b0;
+        write_register(7'h07, 16'h0001);
+        write_register(7'h01, 16'h0001);
+        watched_byte(7'h14, 16'h0065, 0, taken, cleared);
+        check("byte dropped while SOFT_RESET is set", 16'(taken), 16'hFFFF);
+        check("irq kept by a byte dropped while SOFT_RESET is set", 16'(cleared), 16'hFFFF);
+        expect_register("BC_DONE after dropped bytes", 7'h06, 16'h000D);
+
+        // a byte dropped by SOFT_RESET before the link clear, meeting a done
+        write_register(7'h06, 16'h0001);
+        sent_before = tx_writes[0];
+        access_with_busy_fall(1'b1, 7'h14, 16'h0066, 0, 0, value);
+        expect_register("BC_DONE set by a done meeting a byte dropped in reset", 7'h06, 16'h000D);
+        if (tx_writes[0] != sent_before) begin
+            $display("FAIL byte dropped in reset was sent");
+            errors++;
+        end
+        pulse_done(4'b0001, 4'b0000);
+        expect_register("SOFT_RESET link 0 done", 7'h01, 16'h0000);
+
+        // accepted byte before, in and after the cycle of the previous frame's done
+        write_register(7'h07, 16'h0002);
+        sent_before = tx_writes[1];
+        rises_before = irq_rises;
+        access_with_busy_fall(1'b1, 7'h1C, 16'h0067, 1, 0, value);
+        expect_register("BC_DONE after a byte meeting the done", 7'h06, 16'h000D);
+        check("irq rises with a byte meeting the done", 16'(irq_rises - rises_before), 16'd0);
+        check("byte meeting the done taken", 16'(tx_writes[1] - sent_before), 16'd1);
+        access_with_busy_fall(1'b1, 7'h1C, 16'h0068, 1, 1, value);
+        expect_register("BC_DONE after a byte a cycle after the done", 7'h06, 16'h000D);
+        check("irq rises with a byte a cycle after the done", 16'(irq_rises - rises_before), 16'd1);
+        check("byte a cycle after the done taken", 16'(tx_writes[1] - sent_before), 16'd2);
+        access_with_busy_fall(1'b1, 7'h1C, 16'h0069, 1, -1, value);
+        expect_register("BC_DONE after a byte a cycle before the done", 7'h06, 16'h000F);
+        check("irq rises with a byte a cycle before the done", 16'(irq_rises - rises_before), 16'd2);
+        check("byte a cycle before the done dropped", 16'(tx_writes[1] - sent_before), 16'd2);
+        if (tx_last[1] !== 8'h68) begin
+            $display("FAIL last byte taken %02h, expected 68", tx_last[1]);
+            errors++;
+        end
+
+        // link clears, soft resets and spi_cs_n leave BC_CONTROL, and a byte in the first cycle
+        // after each reset ends is taken and clears its bit
+        write_register(7'h07, 16'h0000);
+        write_after_reset(7'h1C, 16'h006A, 4'b1111, 4'b0000);
+        check("byte after a link clear", {8'd0, tx_last[1]}, 16'h006A);
+        expect_register("BC_DONE after a byte following a link clear", 7'h06, 16'h000D);
+        expect_register("BC_CONTROL after link clears", 7'h08, 16'h0001);
+        write_register(7'h01, 16'h0004);
+        write_after_reset(7'h24, 16'h006B, 4'b0000, 4'b0100);
+        check("byte after a link soft reset", {8'd0, tx_last[2]}, 16'h006B);
+        expect_register("BC_CONTROL after a link soft reset", 7'h08, 16'h0001);
+        expect_register("BC_DONE after a byte following a link soft reset", 7'h06, 16'h0009);
+        write_register(7'h01, 16'h0010);
+        pulse_done(4'b0000, 4'b1111);
+        expect_register("BC_CONTROL after an output-path soft reset", 7'h08, 16'h0001);
+        expect_register("SOFT_RESET after an output-path soft reset", 7'h01, 16'h0000);
+        spi_cs_n = 1'b0;
+        repeat (4) @(negedge clk);
+        spi_cs_n = 1'b1;
+        expect_register("BC_CONTROL after spi_cs_n", 7'h08, 16'h0001);
+        write_register(7'h08, 16'h0000);
+        write_register(7'h06, 16'h000F);
+        expect_register("BC_DONE cleared after auto-clear", 7'h06, 16'h0000);
+
         // counters
         pulse_event(0, 0, 5);
         pulse_event(1, 1, 3);
@@ -494,8 +665,9 @@
             $display("FAIL soft reset requests %b %b", link_reset_request, output_reset_request);
             errors++;
         end
+        sent_before = tx_writes[0];
         write_register(7'h14, 16'h0011);
-        if (tx_writes[0] != 0) begin
+        if (tx_writes[0] != sent_before) begin
             $display("FAIL BC_TX write during a soft reset request was sent");
             errors++;
         end
@@ -556,8 +728,9 @@
         expect_register("IRQ_ENABLE after reset", 7'h04, 16'h0000);
         expect_register("ECHO_CTRL 0 after reset", 7'h15, 16'h000B);
 
-        // rst_n ends a frame: no done, and the done registers clear
+        // rst_n ends a frame: no done, and the done registers and BC_CONTROL clear
         write_register(7'h07, 16'h0005);
+        write_register(7'h08, 16'h0001);
         busy_frame(2, 10, -1);
         @(negedge clk);
         backchannel_busy[0] = 1'b1;
@@ -570,13 +743,15 @@
         backchannel_busy[0] = 1'b0;
         repeat (2) @(negedge clk);
         rst_n = 1'b1;
-        repeat (4) @(negedge clk);
+        expect_register("BC_CONTROL in the first access after reset", 7'h08, 16'h0000);
         expect_register("BC_DONE after reset", 7'h06, 16'h0000);
         expect_register("BC_DONE_ENABLE after reset", 7'h07, 16'h0000);
         if (irq_request !== 1'b0) begin
             $display("FAIL irq after reset");
             errors++;
         end
+        write_register(7'h08, 16'h0001);
+        expect_register("BC_CONTROL written after reset", 7'h08, 16'h0001);
 
         if (errors == 0) begin
             $display("PASS register_file_tb");
