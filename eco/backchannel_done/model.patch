--- a/model/mookaite_model.sv
+++ b/model/mookaite_model.sv
@@ -58,6 +58,18 @@
 //     frame_end_without_frame = 0   a lock loss outside a frame writes no frame-end entry
 //     line_error_in_frame_end = 0   a line's error flag does not reach the frame-end tag
 //     keep_idle_error = 0           an uncorrectable word between frames flags nothing
+//
+// Interrupt registers
+//   interrupt_reference registers = new();
+//   registers.chip_reset()                       rst_n
+//   registers.irq_event(bit [11:0] events)       IRQ_STATUS bits set by hardware
+//   registers.frame_sent(int link)               a control frame sent to its end
+//   registers.write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = 0)
+//              an SPI write; sent gives the links whose frames end in its cycle
+//   bit [15:0] registers.read(bit [6:0] address)  IRQ_STATUS to BC_DONE_ENABLE
+//   bit registers.irq()
+//   A done bit is set one cycle after the frame's parity cell ends, and irq
+//   follows one cycle later (DONE_SET_CYCLES, IRQ_CYCLES).
 package mookaite_model;
 
   localparam bit [1:0] TAG_LINE = 2'd0;
@@ -578,4 +590,66 @@
     endfunction
   endclass
 
+  // interrupt registers
+
+  localparam bit [6:0] ADDRESS_IRQ_STATUS = 7'h03;
+  localparam bit [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
+  localparam bit [6:0] ADDRESS_REVISION = 7'h05;
+  localparam bit [6:0] ADDRESS_BC_DONE = 7'h06;
+  localparam bit [6:0] ADDRESS_BC_DONE_ENABLE = 7'h07;
+  localparam bit [15:0] REVISION = 16'h0001;
+
+  localparam int CONTROL_FRAME_CYCLES = 44;
+  localparam int DONE_SET_CYCLES = 1;
+  localparam int IRQ_CYCLES = 1;
+
+  class interrupt_reference;
+    bit [11:0] irq_status;
+    bit [11:0] irq_enable;
+    bit [3:0] done;
+    bit [3:0] done_enable;
+
+    function void chip_reset();
+      irq_status = '0;
+      irq_enable = '0;
+      done = '0;
+      done_enable = '0;
+    endfunction
+
+    function void irq_event(bit [11:0] events);
+      irq_status |= events;
+    endfunction
+
+    function void frame_sent(int link);
+      done[link] = 1'b1;
+    endfunction
+
+    // a bit that hardware sets in the write's own cycle stays set
+    function void write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = '0);
+      case (address)
+        ADDRESS_IRQ_STATUS: irq_status &= ~data[11:0];
+        ADDRESS_IRQ_ENABLE: irq_enable = data[11:0];
+        ADDRESS_BC_DONE: done &= ~data[3:0];
+        ADDRESS_BC_DONE_ENABLE: done_enable = data[3:0];
+        default: ;
+      endcase
+      done |= sent;
+    endfunction
+
+    function bit [15:0] read(bit [6:0] address);
+      case (address)
+        ADDRESS_IRQ_STATUS: return {4'h0, irq_status};
+        ADDRESS_IRQ_ENABLE: return {4'h0, irq_enable};
+        ADDRESS_REVISION: return REVISION;
+        ADDRESS_BC_DONE: return {12'h000, done};
+        ADDRESS_BC_DONE_ENABLE: return {12'h000, done_enable};
+        default: return '0;
+      endcase
+    endfunction
+
+    function bit irq();
+      return |(irq_status & irq_enable) || |(done & done_enable);
+    endfunction
+  endclass
+
 endpackage
