--- a/tb/mookaite_tb.sv
+++ b/tb/mookaite_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [6:0] REG_REVISION = 7'h05;
   localparam bit [6:0] REG_BC_DONE = 7'h06;
   localparam bit [6:0] REG_BC_DONE_ENABLE = 7'h07;
+  localparam bit [6:0] REG_BC_CONTROL = 7'h08;
   localparam int CORRECTED = 0;
   localparam int UNCORRECTABLE = 1;
   localparam int OVERFLOW = 2;
@@ -88,14 +89,17 @@
     end
   end
 
-  // the resets run slows out_clk for a while, so the half period is a variable
+  // the resets run slows out_clk for a while and the control frames stop it, so the half period and a
+  // pause are variables
   real out_half_ns = 5.0;
+  bit out_paused = 1'b0;
 
   initial begin
     #3.1;
     forever begin
       #(out_half_ns);
-      out_clk = ~out_clk;
+      if (!out_paused)
+        out_clk = ~out_clk;
     end
   end
 
@@ -477,6 +481,20 @@
     if (monitor_on && rst_n)
       out_edges++;
 
+  // out_clk stops at its second rising edge after a line-cut tag, while armed
+  int pause_cuts = -1;
+  int pause_edges = 0;
+
+  always @(posedge out_clk)
+    if (pause_cuts >= 0 && cut_tags > pause_cuts) begin
+      pause_edges++;
+      if (pause_edges == 2) begin
+        out_paused = 1'b1;
+        pause_cuts = -1;
+        pause_edges = 0;
+      end
+    end
+
   always @(posedge out_fwd_clk)
     if (monitor_on && rst_n)
       forwarded_edges++;
@@ -1579,9 +1597,10 @@
     spi_read(REG_REVISION, value);
     check(value == REVISION, $sformatf("spi: REVISION reads 0x%04h, expected 0x%04h", value, REVISION));
     check(value[15:8] == 8'h02, $sformatf("spi: REVISION all-layer revision 0x%02h, expected 0x02", value[15:8]));
-    check(value[7:0] == 8'h00, $sformatf("spi: REVISION metal revision 0x%02h, expected 0x00", value[7:0]));
+    check(value[7:0] == 8'h01, $sformatf("spi: REVISION metal revision 0x%02h, expected 0x01", value[7:0]));
     expect_register(REG_BC_DONE, 16'h0000, "spi, reset value");
     expect_register(REG_BC_DONE_ENABLE, 16'h0000, "spi, reset value");
+    expect_register(REG_BC_CONTROL, 16'h0000, "spi, reset value");
     for (int link = 0; link < LINKS; link++) begin
       for (int offset = CORRECTED; offset <= BC_TX; offset++)
         expect_register(link_register(link, offset), 16'h0000, "spi, reset value");
@@ -2716,11 +2735,450 @@
     expect_irq_rises(first, expected, "done resets, after rst_n");
   endtask
 
+  // back-channel control
+
+  // BC_CONTROL set before a chip reset, which must clear it
+  task automatic restart_with_control();
+    spi_write(REG_BC_CONTROL, 16'h0001);
+    start_chip();
+    registers.chip_reset();
+    registers.write(REG_IRQ_STATUS, 16'hFFFF);
+    restart_history();
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after rst_n");
+    expect_model(REG_REVISION, "control, REVISION");
+  endtask
+
+  // a byte to an idle link, its frame and its done, with irq against the model
+  task automatic clearing_byte(int link, bit [7:0] value, string what);
+    longint markers[$];
+    longint marker;
+    longint first;
+    longint expected[$];
+    bit irq_before;
+    bit irq_written;
+    int from;
+
+    restart_history();
+    first = edge_cycle;
+    from = backchannel_seen[link].size();
+    irq_before = registers.irq();
+    spi_write(link_register(link, BC_TX), {8'h00, value});
+    registers.write(link_register(link, BC_TX), {8'h00, value});
+    irq_written = registers.irq();
+    expect_irq($sformatf("%s, byte written", what));
+    wait_control_marker(link, from);
+    word_cycles(CONTROL_FRAME_CYCLES + 4);
+    sent_markers(link, markers, what);
+    marker = markers.size() > 0 ? markers[markers.size() - 1] : -1;
+    check(marker >= history_base + from, $sformatf("%s: no control frame sent on link %0d", what, link));
+    registers.frame_sent(link);
+    expected.delete();
+    if (!irq_written && registers.irq())
+      expected.push_back(done_irq_cycle(marker));
+    expect_irq_rises(first, expected, what);
+    check(count_between(irq_falls, first, edge_cycle) == int'(irq_before && !irq_written),
+          $sformatf("%s: irq fell %0d times after the byte", what, count_between(irq_falls, first, edge_cycle)));
+    expect_model(REG_BC_DONE, what);
+    expect_irq(what);
+  endtask
+
+  // BC_CONTROL and REVISION registers
+  task automatic test_control_registers();
+    bit [6:0] neighbours[7];
+    bit [15:0] value;
+
+    quiet_stimulus();
+    restart_with_control();
+
+    spi_read(REG_REVISION, value);
+    check(value == 16'h0201, $sformatf("control: REVISION reads 0x%04h, expected 0x0201", value));
+    spi_write(REG_REVISION, 16'h00FE);
+    expect_model(REG_REVISION, "control, REVISION written");
+
+    // access types
+    write_model(REG_BC_CONTROL, 16'hFFFF);
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL all ones");
+    write_model(REG_BC_CONTROL, 16'hFFFE);
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL with bit 0 clear");
+    write_model(REG_BC_CONTROL, 16'h0001);
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL 0x0001");
+
+    // addresses one bit away from 0x08
+    neighbours = '{7'h09, 7'h0A, 7'h0C, 7'h00, 7'h18, 7'h28, 7'h48};
+    foreach (neighbours[i])
+      spi_write(neighbours[i], 16'h0000);
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after zeros at its neighbours");
+    write_model(REG_BC_CONTROL, 16'h0000);
+    foreach (neighbours[i])
+      spi_write(neighbours[i], 16'hFFFF);
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after ones at its neighbours");
+    expect_register(7'h09, 16'h0000, "control, unlisted address 0x09");
+    expect_register(7'h48, 16'h0000, "control, unlisted address 0x48");
+
+    // other registers untouched
+    write_model(REG_IRQ_ENABLE, 16'h0A5A);
+    write_model(REG_BC_DONE_ENABLE, 16'h0005);
+    write_model(REG_BC_CONTROL, 16'hFFFF);
+    expect_model(REG_IRQ_ENABLE, "control, IRQ_ENABLE after BC_CONTROL");
+    expect_model(REG_BC_DONE_ENABLE, "control, BC_DONE_ENABLE after BC_CONTROL");
+    expect_model(REG_BC_DONE, "control, BC_DONE after BC_CONTROL");
+    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after the enables");
+    write_model(REG_BC_DONE_ENABLE, 16'h0000);
+    write_model(REG_IRQ_ENABLE, 16'h0000);
+    expect_irq("control registers, end");
+  endtask
+
+  // last spi_sck edge of a trial's byte, from 4.3 cycles before the done in steps of a third of a cycle
+  function automatic real trial_rise_ns(longint set_cycle, int trial);
+    return cycle_ns(set_cycle) + real'(trial - 13) * ref_period_ns / 6.0;
+  endfunction
+
+  // auto-clear with control frames
+  task automatic test_control_frames();
+    bit [7:0] bytes[$];
+    longint marker;
+    longint markers[LINKS];
+    longint first;
+    longint expected[$];
+    line_event events[$];
+    string problem;
+    int dropped;
+    int met;
+    int after;
+    int order;
+    int meeting_trials[$];
+    int meeting_trial;
+    int shortest_pulse;
+    int longest_pulse;
+    bit irq_before;
+    int first_tag;
+    bit [15:0] value;
+    real deadline;
+
+    quiet_stimulus();
+    restart_with_control();
+
+    // off: the byte leaves the done bit
+    write_model(REG_BC_DONE_ENABLE, 16'h0002);
+    send_control(1, 8'h6B, marker, "auto-clear off, first byte");
+    expect_model(REG_BC_DONE, "auto-clear off, first byte");
+    expect_irq("auto-clear off, first byte");
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    hold_control(1, 8'h94);
+    registers.write(link_register(1, BC_TX), 16'h0094);
+    expect_model(REG_BC_DONE, "auto-clear off, byte taken with the done bit set");
+    expect_register(link_register(1, BC_TX), 16'h0194, "auto-clear off, byte taken");
+    expect_irq("auto-clear off, byte taken");
+    release_hold(markers, "auto-clear off");
+    word_cycles(CONTROL_FRAME_CYCLES + 8);
+    registers.frame_sent(1);
+    check(count_between(irq_falls, first, edge_cycle) == 0, "auto-clear off: irq fell while the done bit stayed set");
+    expect_model(REG_BC_DONE, "auto-clear off, second frame sent");
+    expect_irq("auto-clear off, second frame sent");
+    bytes = '{8'h94};
+    check_line(1, bytes, 1, "auto-clear off");
+
+    // on: only the written link's bit clears
+    send_control(0, 8'h11, marker, "auto-clear on, link 0 done");
+    send_control(2, 8'h22, marker, "auto-clear on, link 2 done");
+    send_control(3, 8'h33, marker, "auto-clear on, link 3 done");
+    write_model(REG_BC_CONTROL, 16'h0001);
+    write_model(REG_BC_DONE_ENABLE, 16'h0004);
+    expect_model(REG_BC_DONE, "auto-clear on, four done bits");
+    expect_irq("auto-clear on, link 2 enabled");
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    hold_control(2, 8'hC5);
+    registers.write(link_register(2, BC_TX), 16'h00C5);
+    expect_model(REG_BC_DONE, "auto-clear on, link 2 written");
+    expect_irq("auto-clear on, link 2 written");
+    check(count_between(irq_falls, first, edge_cycle) == 1, "auto-clear on: irq did not fall once after the byte");
+    release_hold(markers, "auto-clear on");
+    word_cycles(CONTROL_FRAME_CYCLES + 8);
+    registers.frame_sent(2);
+    expected = '{done_irq_cycle(markers[2])};
+    expect_irq_rises(first, expected, "auto-clear on, link 2's frame sent");
+    expect_model(REG_BC_DONE, "auto-clear on, link 2's frame sent");
+
+    // another enabled bit keeps irq high
+    write_model(REG_BC_DONE_ENABLE, 16'h0005);
+    first = edge_cycle;
+    spi_write(link_register(2, BC_TX), 16'h005C);
+    registers.write(link_register(2, BC_TX), 16'h005C);
+    registers.frame_sent(2);
+    expect_model(REG_BC_DONE, "auto-clear on, link 2 written with link 0 enabled");
+    check(count_between(irq_falls, first, edge_cycle) == 0, "auto-clear on: irq fell with link 0's bit set");
+    expect_irq("auto-clear on, link 0's bit set");
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    clearing_byte(0, 8'hE7, "auto-clear on, link 0 alone");
+
+    // dropped while busy
+    write_model(REG_BC_CONTROL, 16'h0000);
+    write_model(REG_BC_DONE_ENABLE, 16'h0008);
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    hold_control(3, 8'h3A);
+    registers.write(link_register(3, BC_TX), 16'h003A);
+    write_model(REG_BC_CONTROL, 16'h0001);
+    spi_write(link_register(3, BC_TX), 16'h00A3);
+    registers.write(link_register(3, BC_TX), 16'h00A3, 4'b0000, 1'b0);
+    expect_model(REG_BC_DONE, "auto-clear on, write dropped while busy");
+    expect_register(link_register(3, BC_TX), 16'h013A, "auto-clear on, write dropped while busy");
+    expect_irq("auto-clear on, write dropped while busy");
+    release_hold(markers, "dropped while busy");
+    word_cycles(CONTROL_FRAME_CYCLES + 8);
+    registers.frame_sent(3);
+    check(count_between(irq_falls, first, edge_cycle) == 0, "dropped while busy: irq fell");
+    expect_model(REG_BC_DONE, "dropped while busy, frame sent");
+    bytes = '{8'h3A};
+    check_line(3, bytes, 1, "dropped while busy");
+
+    // accepted write meeting the previous frame's done
+    // each trial moves the next byte's last spi_sck edge by a third of a cycle. The byte lands before the
+    // done while the link is busy (dropped, the bit set), in its cycle (taken, the bit clear) or k cycles
+    // after it (taken, an irq pulse of k cycles), in that order over the trials, so the shortest pulse
+    // shows irq falling one cycle after the clear.
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    dropped = 0;
+    met = 0;
+    after = 0;
+    order = 0;
+    longest_pulse = 0;
+    shortest_pulse = 0;
+    for (int trial = 0; trial < 14; trial++) begin
+      longint set_cycle;
+      longint next_marker;
+      bit [7:0] held;
+      bit [7:0] next;
+      bit rose;
+      bit irq_model;
+      int pulse;
+      int kind;
+      string what;
+
+      what = $sformatf("auto-clear meeting, trial %0d", trial);
+      held = 8'(8'h40 + trial);
+      next = 8'(8'hA0 + trial);
+      restart_history();
+      first = edge_cycle;
+      start_hold();
+      hold_control(0, held);
+      registers.write(link_register(0, BC_TX), {8'h00, held});
+      spi_write_begin(link_register(0, BC_TX), {8'h00, next});
+      release_hold(markers, what);
+      set_cycle = done_irq_cycle(markers[0]) - IRQ_CYCLES;
+      spi_write_end(trial_rise_ns(set_cycle, trial));
+      word_cycles(CONTROL_FRAME_CYCLES + 40);
+
+      decode_line(0, events, problem);
+      check(problem == "", $sformatf("%s: %s", what, problem));
+      next_marker = -1;
+      foreach (events[i])
+        if (events[i].kind == LINE_CONTROL && events[i].cycle > markers[0]) begin
+          check(next_marker < 0 && events[i].value == next, $sformatf("%s: control byte %02h at %0d after the resend",
+                                                                     what, events[i].value, events[i].cycle));
+          next_marker = events[i].cycle;
+        end
+      rose = 1'b0;
+      pulse = -1;
+      foreach (irq_rises[i])
+        if (irq_rises[i] == set_cycle + IRQ_CYCLES)
+          rose = 1'b1;
+      foreach (irq_falls[i])
+        if (rose && pulse < 0 && irq_falls[i] > set_cycle + IRQ_CYCLES)
+          pulse = int'(irq_falls[i] - set_cycle - IRQ_CYCLES);
+
+      // the model gives the irq rises of the outcome seen
+      expected.delete();
+      irq_model = registers.irq();
+      if (next_marker < 0 && rose && pulse < 0) begin
+        kind = 0;
+        dropped++;
+        registers.write(link_register(0, BC_TX), {8'h00, next}, 4'b0000, 1'b0);
+        registers.frame_sent(0);
+        if (!irq_model && registers.irq())
+          expected.push_back(set_cycle + IRQ_CYCLES);
+      end
+      else if (next_marker >= 0 && !rose) begin
+        kind = 1;
+        met++;
+        meeting_trials.push_back(trial);
+        registers.write(link_register(0, BC_TX), {8'h00, next}, 4'b0001);
+        if (!irq_model && registers.irq())
+          expected.push_back(set_cycle + IRQ_CYCLES);
+        irq_model = registers.irq();
+        registers.frame_sent(0);
+        if (!irq_model && registers.irq())
+          expected.push_back(done_irq_cycle(next_marker));
+      end
+      else if (next_marker >= 0 && pulse > 0) begin
+        kind = 2;
+        after++;
+        check(pulse >= longest_pulse, $sformatf("%s: irq pulse of %0d cycles after one of %0d", what, pulse,
+                                                longest_pulse));
+        longest_pulse = pulse;
+        if (after == 1)
+          shortest_pulse = pulse;
+        registers.frame_sent(0);
+        if (!irq_model && registers.irq())
+          expected.push_back(set_cycle + IRQ_CYCLES);
+        registers.write(link_register(0, BC_TX), {8'h00, next});
+        irq_model = registers.irq();
+        registers.frame_sent(0);
+        if (!irq_model && registers.irq())
+          expected.push_back(done_irq_cycle(next_marker));
+      end
+      else begin
+        kind = order;
+        fail($sformatf("%s: byte %s, irq %s at the done of cycle %0d", what, next_marker < 0 ? "dropped" : "sent",
+                       rose ? (pulse > 0 ? "pulsed" : "rose and stayed") : "stayed low", set_cycle));
+      end
+      check(kind >= order, $sformatf("%s: outcome %0d after outcome %0d", what, kind, order));
+      order = kind;
+      expect_irq_rises(first, expected, what);
+      expect_model(REG_BC_DONE, what);
+      expect_irq(what);
+    end
+    note($sformatf("auto-clear meeting: %0d trials dropped the byte, %0d met the done, %0d came after it with irq pulses of %0d to %0d cycles",
+                   dropped, met, after, shortest_pulse, longest_pulse));
+    check(dropped > 0 && met > 0 && after > 0, "auto-clear meeting: the trials did not reach every outcome");
+    check(shortest_pulse == 1, $sformatf("auto-clear meeting: shortest irq pulse %0d cycles, expected 1", shortest_pulse));
+
+    // a byte dropped by a waiting link reset, meeting the end of a frame
+    // out_clk stops two edges after the output-path reset cuts a line, so that its handshake stays
+    // acknowledged. A link reset written then sets SOFT_RESET[0] at once but holds the link only when
+    // that handshake has ended, after out_clk runs again, so the held frame ends in between.
+    meeting_trial = met > 0 ? meeting_trials[met / 2] : 5;
+    first_tag = line_tags;
+    send_frame(1, 1, 1280, 0);
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    hold_control(0, 8'h5C);
+    registers.write(link_register(0, BC_TX), 16'h005C);
+    wait_line_tags(first_tag + 1, 60000.0);
+    pause_cuts = cut_tags;
+    spi_write(REG_SOFT_RESET, 16'h0010);
+    wait_ns(200.0);
+    check(out_paused, "dropped by a waiting link reset: the output-path reset cut no line");
+    spi_write(REG_SOFT_RESET, 16'h0001);
+    spi_write_begin(link_register(0, BC_TX), 16'h00C3);
+    release_hold(markers, "dropped by a waiting link reset");
+    spi_write_end(trial_rise_ns(done_irq_cycle(markers[0]) - IRQ_CYCLES, meeting_trial));
+    irq_before = registers.irq();
+    registers.write(link_register(0, BC_TX), 16'h00C3, 4'b0001, 1'b0);
+    expected.delete();
+    if (!irq_before && registers.irq())
+      expected.push_back(done_irq_cycle(markers[0]));
+    word_cycles(CONTROL_FRAME_CYCLES + 40);
+    out_paused = 1'b0;
+    deadline = $realtime + 20000.0;
+    do
+      spi_read(REG_SOFT_RESET, value);
+    while (value[4:0] != 0 && $realtime < deadline);
+    check(value[4:0] == 0, $sformatf("dropped by a waiting link reset: SOFT_RESET still 0x%04h", value));
+    for (int link = 0; link < LINKS; link++)
+      new_epoch(link, 1'b1, 1'b1, link == 0);
+    expect_irq_rises(first, expected, "dropped by a waiting link reset");
+    expect_model(REG_BC_DONE, "dropped by a waiting link reset");
+    expect_model(REG_BC_CONTROL, "dropped by a waiting link reset");
+    expect_irq("dropped by a waiting link reset");
+    expect_register(link_register(0, BC_TX), 16'h005C, "dropped by a waiting link reset, last byte taken");
+    for (int i = int'(markers[0] - history_base) + CONTROL_FRAME_CYCLES; i + 3 < backchannel_seen[0].size(); i++)
+      check(!(backchannel_seen[0][i] && backchannel_seen[0][i + 1] && backchannel_seen[0][i + 2]
+              && backchannel_seen[0][i + 3]),
+            $sformatf("dropped by a waiting link reset: control marker at cycle %0d", history_base + i));
+    wait_streams_done();
+    write_model(REG_BC_DONE_ENABLE, 16'h0000);
+  endtask
+
+  // BC_CONTROL across each reset alone, in mid-traffic
+  task automatic test_control_resets();
+    real released_ns;
+    int first;
+
+    quiet_stimulus();
+    restart_with_control();
+    write_model(REG_BC_CONTROL, 16'h0001);
+
+    // each link reset in the middle of a line, then its own byte at once
+    for (int link = 0; link < LINKS; link++) begin
+      string what;
+      longint marker;
+
+      what = $sformatf("control, link %0d reset", link);
+      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
+      send_control(link, 8'(8'h70 + link), marker, what);
+      for (int other = 0; other < LINKS; other++)
+        send_frame(other, 1, 1280, 0);
+      wait_sent(link, frames[link].size() - 320);
+      soft_reset(5'(1 << link), 20000.0, 1'b0, what);
+      new_epoch(link, 1'b1, 1'b1, 1'b1);
+      expect_irq($sformatf("%s, done bit kept", what));
+      clearing_byte(link, 8'(8'h80 + link), $sformatf("%s, first byte after it", what));
+      expect_model(REG_BC_CONTROL, what);
+      wait_streams_done();
+      word_cycles(100);
+    end
+
+    // output-path reset while a line is sent
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    first = line_tags;
+    for (int link = 0; link < LINKS; link++)
+      send_frame(link, 1, 1280, 0);
+    wait_line_tags(first + 1, 60000.0);
+    soft_reset(5'h10, 20000.0, 1'b0, "control, output-path reset");
+    for (int link = 0; link < LINKS; link++)
+      new_epoch(link, 1'b1, 1'b1, 1'b0);
+    expect_model(REG_BC_CONTROL, "control, first access after the output-path reset");
+    clearing_byte(0, 8'h90, "control, byte after the output-path reset");
+    wait_streams_done();
+    wait_bus_quiet(1500.0, 60000.0);
+
+    // spi_cs_n high inside frames to BC_CONTROL
+    for (int link = 0; link < LINKS; link++)
+      send_frame(link, 1, 1280, 0);
+    wait_sent(0, frames[0].size() - 320);
+    spi_abort({8'h00, 1'b0, REG_BC_CONTROL, 16'h0000}, 24, 23);
+    expect_model(REG_BC_CONTROL, "control, first access after a write cut one bit short");
+    spi_abort({8'h00, 1'b0, REG_BC_CONTROL, 16'h0000}, 24, 8);
+    expect_model(REG_BC_CONTROL, "control, first access after a write cut after its command");
+    clearing_byte(0, 8'h91, "control, byte after the cut writes");
+    wait_streams_done();
+    wait_bus_quiet(1500.0, 60000.0);
+
+    // rst_n in the middle of a line
+    for (int link = 0; link < LINKS; link++)
+      send_frame(link, 1, 1280, 0);
+    wait_sent(2, frames[2].size() - 320);
+    rst_n = 1'b0;
+    for (int link = 0; link < LINKS; link++)
+      new_epoch(link, 1'b1, 1'b1, 1'b1);
+    registers.chip_reset();
+    wait_streams_done();
+    wait_ns(1000.0);
+    rst_n = 1'b1;
+    released_ns = $realtime;
+    spi_released_ns = released_ns + RESET_TO_SELECT_NS - DESELECT_NS;
+    expect_model(REG_BC_CONTROL, "control, first access after rst_n");
+    write_model(REG_BC_CONTROL, 16'h0001);
+    expect_model(REG_BC_CONTROL, "control, written after rst_n");
+    expect_model(REG_BC_DONE, "control, BC_DONE after rst_n");
+    wait_lock(4'hF, 30000.0, "control, rst_n");
+    clean_frames("control, after rst_n");
+    check_entries("control resets");
+  endtask
+
   // run selection
 
   initial begin
     real limit_ns;
     string done_name;
+    string control_name;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2739,11 +3197,14 @@
     end
     record_enable = 1'b0;
 
-    // the done cases follow the run's own test, from a chip reset
+    // the done and control cases follow the run's own test, each from a chip reset
     done_name = "";
     limit_ns = 800000.0;
     if ($value$plusargs("done=%s", done_name))
       limit_ns = 1600000.0;
+    control_name = "";
+    if ($value$plusargs("control=%s", control_name))
+      limit_ns += 800000.0;
     fork
       begin
         #(limit_ns);
@@ -2774,6 +3235,13 @@
       "resets": test_done_resets();
       default: fail($sformatf("unknown done cases %s", done_name));
     endcase
+    case (control_name)
+      "": ;
+      "registers": test_control_registers();
+      "frames": test_control_frames();
+      "resets": test_control_resets();
+      default: fail($sformatf("unknown control cases %s", control_name));
+    endcase
     finish_run();
   end
 
