--- a/model/mookaite_model.sv
+++ b/model/mookaite_model.sv
@@ -64,12 +64,16 @@
 //   registers.chip_reset()                       rst_n
 //   registers.irq_event(bit [11:0] events)       IRQ_STATUS bits set by hardware
 //   registers.frame_sent(int link)               a control frame sent to its end
-//   registers.write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = 0)
-//              an SPI write; sent gives the links whose frames end in its cycle
-//   bit [15:0] registers.read(bit [6:0] address)  IRQ_STATUS to BC_DONE_ENABLE
+//   registers.write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = 0, bit accepted = 1)
+//              an SPI write; sent gives the links whose frames end in its cycle,
+//              and accepted tells whether a BC_TX write was taken (its link
+//              neither busy nor in reset)
+//   bit [15:0] registers.read(bit [6:0] address)  IRQ_STATUS to BC_CONTROL
 //   bit registers.irq()
 //   A done bit is set one cycle after the frame's parity cell ends, and irq
-//   follows one cycle later (DONE_SET_CYCLES, IRQ_CYCLES).
+//   follows one cycle later (DONE_SET_CYCLES, IRQ_CYCLES). With AUTO_CLEAR set,
+//   an accepted BC_TX write clears its link's done bit, a done of a frame that
+//   ends in the write's cycle included.
 package mookaite_model;
 
   localparam bit [1:0] TAG_LINE = 2'd0;
@@ -597,25 +601,35 @@
   localparam bit [6:0] ADDRESS_REVISION = 7'h05;
   localparam bit [6:0] ADDRESS_BC_DONE = 7'h06;
   localparam bit [6:0] ADDRESS_BC_DONE_ENABLE = 7'h07;
+  localparam bit [6:0] ADDRESS_BC_CONTROL = 7'h08;
   localparam bit [7:0] REVISION_ALL_LAYER = 8'h02;
-  localparam bit [7:0] REVISION_METAL = 8'h00;
+  localparam bit [7:0] REVISION_METAL = 8'h01;
   localparam bit [15:0] REVISION = {REVISION_ALL_LAYER, REVISION_METAL};
 
   localparam int CONTROL_FRAME_CYCLES = 44;
   localparam int DONE_SET_CYCLES = 1;
   localparam int IRQ_CYCLES = 1;
 
+  // BC_TX[i] at 0x14 + 8i
+  function automatic int bc_tx_link(bit [6:0] address);
+    if (address >= 7'h10 && address < 7'h30 && address[2:0] == 3'd4)
+      return int'(address[5:3]) - 2;
+    return -1;
+  endfunction
+
   class interrupt_reference;
     bit [11:0] irq_status;
     bit [11:0] irq_enable;
     bit [3:0] done;
     bit [3:0] done_enable;
+    bit auto_clear;
 
     function void chip_reset();
       irq_status = '0;
       irq_enable = '0;
       done = '0;
       done_enable = '0;
+      auto_clear = 1'b0;
     endfunction
 
     function void irq_event(bit [11:0] events);
@@ -626,16 +640,26 @@
       done[link] = 1'b1;
     endfunction
 
-    // a bit that hardware sets in the write's own cycle stays set
-    function void write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = '0);
+    // a bit that hardware sets in the write's own cycle stays set, except
+    // against the clear of an accepted control byte, whose new frame makes
+    // the previous frame's done stale
+    function void write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = '0, bit accepted = 1'b1);
+      bit [3:0] cleared;
+      int link;
+
+      cleared = '0;
+      link = bc_tx_link(address);
       case (address)
         ADDRESS_IRQ_STATUS: irq_status &= ~data[11:0];
         ADDRESS_IRQ_ENABLE: irq_enable = data[11:0];
         ADDRESS_BC_DONE: done &= ~data[3:0];
         ADDRESS_BC_DONE_ENABLE: done_enable = data[3:0];
+        ADDRESS_BC_CONTROL: auto_clear = data[0];
         default: ;
       endcase
-      done |= sent;
+      if (link >= 0 && accepted && auto_clear)
+        cleared[link] = 1'b1;
+      done = (done | sent) & ~cleared;
     endfunction
 
     function bit [15:0] read(bit [6:0] address);
@@ -645,6 +669,7 @@
         ADDRESS_REVISION: return REVISION;
         ADDRESS_BC_DONE: return {12'h000, done};
         ADDRESS_BC_DONE_ENABLE: return {12'h000, done_enable};
+        ADDRESS_BC_CONTROL: return {15'h0000, auto_clear};
         default: return '0;
       endcase
     endfunction
