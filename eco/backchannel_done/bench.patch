--- a/tb/mookaite_tb.sv
+++ b/tb/mookaite_tb.sv
@@ -11,6 +11,9 @@
   localparam bit [6:0] REG_STATUS = 7'h02;
   localparam bit [6:0] REG_IRQ_STATUS = 7'h03;
   localparam bit [6:0] REG_IRQ_ENABLE = 7'h04;
+  localparam bit [6:0] REG_REVISION = 7'h05;
+  localparam bit [6:0] REG_BC_DONE = 7'h06;
+  localparam bit [6:0] REG_BC_DONE_ENABLE = 7'h07;
   localparam int CORRECTED = 0;
   localparam int UNCORRECTABLE = 1;
   localparam int OVERFLOW = 2;
@@ -1573,6 +1576,9 @@
     expect_register(REG_STATUS, 16'h0000, "spi, reset value");
     expect_register(REG_IRQ_STATUS, 16'h0000, "spi, reset value");
     expect_register(REG_IRQ_ENABLE, 16'h0000, "spi, reset value");
+    expect_register(REG_REVISION, REVISION, "spi, reset value");
+    expect_register(REG_BC_DONE, 16'h0000, "spi, reset value");
+    expect_register(REG_BC_DONE_ENABLE, 16'h0000, "spi, reset value");
     for (int link = 0; link < LINKS; link++) begin
       for (int offset = CORRECTED; offset <= BC_TX; offset++)
         expect_register(link_register(link, offset), 16'h0000, "spi, reset value");
@@ -1582,7 +1588,6 @@
       note($sformatf("link %0d without lock: CDR_FREQ %0d", link, $signed(value)));
       check(value[15:9] == {7{value[8]}}, $sformatf("spi: CDR_FREQ[%0d] 0x%04h not sign-extended", link, value));
     end
-    expect_register(7'h05, 16'h0000, "spi, unlisted address");
     expect_register(7'h0F, 16'h0000, "spi, unlisted address");
     expect_register(7'h30, 16'h0000, "spi, unlisted address");
     expect_register(7'h7F, 16'h0000, "spi, unlisted address");
@@ -1599,9 +1604,10 @@
     expect_register(REG_IRQ_ENABLE, 16'h0FFF, "spi, IRQ_ENABLE all ones");
     check(irq == 1'b0, "spi: irq high with no status bit set");
     spi_write(REG_IRQ_ENABLE, 16'h0A5A);
-    spi_write(7'h05, 16'hFFFF);
+    spi_write(REG_REVISION, 16'hFFFF);
     spi_write(7'h7F, 16'hFFFF);
-    expect_register(7'h05, 16'h0000, "spi, unlisted address written");
+    expect_register(REG_REVISION, REVISION, "spi, REVISION written");
+    expect_register(7'h7F, 16'h0000, "spi, unlisted address written");
     expect_register(REG_IRQ_ENABLE, 16'h0A5A, "spi, IRQ_ENABLE after writes to unlisted addresses");
     spi_write(REG_SOFT_RESET, 16'hFFE0);
     expect_register(REG_SOFT_RESET, 16'h0000, "spi, SOFT_RESET unused bits written");
@@ -2142,10 +2148,576 @@
     check(out_valid == 1'b0, "test clock: out_valid high without traffic");
   endtask
 
+  // back-channel done
+
+  interrupt_reference registers = new();
+
+  // irq after every word_clk edge
+  bit irq_before = 1'b0;
+  longint irq_rises[$];
+  longint irq_falls[$];
+  longint edge_cycle = 0;
+  real edge_ns = 0.0;
+
+  always @(ref_clk) begin
+    #2.0;
+    edge_cycle = word_count - 1;
+    edge_ns = $realtime - 2.0;
+    if (irq === 1'b1 && !irq_before)
+      irq_rises.push_back(edge_cycle);
+    if (irq !== 1'b1 && irq_before)
+      irq_falls.push_back(edge_cycle);
+    irq_before = irq === 1'b1;
+  end
+
+  function automatic real cycle_ns(longint cycle);
+    return edge_ns + real'(cycle - edge_cycle) * ref_period_ns / 2.0;
+  endfunction
+
+  // the marker is captured one cycle after the framer loads it, so the parity cell ends 43 cycles after that capture
+  function automatic longint done_irq_cycle(longint marker);
+    return marker + CONTROL_FRAME_CYCLES - 1 + DONE_SET_CYCLES + IRQ_CYCLES;
+  endfunction
+
+  function automatic int count_between(longint cycles[$], longint first, longint last);
+    int count;
+
+    count = 0;
+    foreach (cycles[i])
+      if (cycles[i] >= first && cycles[i] <= last)
+        count++;
+    return count;
+  endfunction
+
+  // irq rises from a cycle on
+  task automatic expect_irq_rises(longint first, longint expected[$], string what);
+    longint seen[$];
+    string text;
+
+    foreach (irq_rises[i])
+      if (irq_rises[i] >= first)
+        seen.push_back(irq_rises[i]);
+    text = "";
+    foreach (seen[i])
+      text = {text, $sformatf(" %0d", seen[i])};
+    check(seen == expected, $sformatf("%s: irq rose at cycles%s, expected %0d rises from cycle %0d on", what,
+                                      seen.size() > 0 ? text : " (none)", expected.size(), first));
+    foreach (expected[i])
+      check(i < seen.size() && seen[i] == expected[i],
+            $sformatf("%s: irq rise %0d expected at cycle %0d", what, i, expected[i]));
+  endtask
+
+  task automatic expect_model(bit [6:0] address, string what);
+    expect_register(address, registers.read(address), what);
+  endtask
+
+  task automatic expect_irq(string what);
+    check(irq === registers.irq(), $sformatf("%s: irq %b, expected %b", what, irq, registers.irq()));
+  endtask
+
+  task automatic write_model(bit [6:0] address, bit [15:0] data);
+    spi_write(address, data);
+    registers.write(address, data);
+  endtask
+
+  // control frames sent to their end
+  task automatic sent_markers(int link, output longint markers[$], input string what);
+    line_event events[$];
+    string problem;
+
+    markers.delete();
+    decode_line(link, events, problem);
+    check(problem == "", $sformatf("%s: %s", what, problem));
+    foreach (events[i])
+      if (events[i].kind == LINE_CONTROL)
+        markers.push_back(events[i].cycle);
+  endtask
+
+  // done cleared, then the byte
+  task automatic send_control(int link, bit [7:0] value, output longint marker, input string what);
+    longint markers[$];
+    int from;
+
+    write_model(REG_BC_DONE, 16'(1 << link));
+    from = backchannel_seen[link].size();
+    spi_write(link_register(link, BC_TX), {8'h00, value});
+    wait_control_marker(link, from);
+    word_cycles(CONTROL_FRAME_CYCLES + 4);
+    sent_markers(link, markers, what);
+    marker = markers.size() > 0 ? markers[markers.size() - 1] : -1;
+    check(marker >= history_base + from, $sformatf("%s: no control frame sent on link %0d", what, link));
+    registers.frame_sent(link);
+  endtask
+
+  // frame syncs every 36 cycles keep a 44-cycle control frame from ending, on every held link at once
+  bit hold_on = 1'b0;
+  bit hold_running = 1'b0;
+  bit [3:0] held_links = 4'b0000;
+  longint hold_pulse_cycle = 0;
+
+  task automatic fsync_hold();
+    bit [3:0] raised;
+
+    hold_running = 1'b1;
+    while (hold_on) begin
+      raised = held_links;
+      fsync = fsync | raised;
+      hold_pulse_cycle = word_count;
+      for (int link = 0; link < LINKS; link++)
+        if (raised[link])
+          fsync_rise_cycle[link].push_back(word_count);
+      word_cycles(4);
+      fsync = fsync & ~raised;
+      for (int i = 0; i < 32 && hold_on; i++)
+        word_cycles(1);
+    end
+    hold_running = 1'b0;
+  endtask
+
+  task automatic start_hold();
+    held_links = 4'b0000;
+    hold_on = 1'b1;
+    fork
+      fsync_hold();
+    join_none
+    word_cycles(1);
+  endtask
+
+  // the byte lands just after a frame sync, so that the next one cuts the frame among its data bits
+  task automatic hold_control(int link, bit [7:0] value);
+    longint pulse;
+
+    spi_write_begin(link_register(link, BC_TX), {8'h00, value});
+    pulse = hold_pulse_cycle;
+    while (hold_pulse_cycle == pulse)
+      word_cycles(1);
+    spi_write_end(cycle_ns(hold_pulse_cycle + 14));
+    held_links[link] = 1'b1;
+  endtask
+
+  // last frame sync, then the resend
+  task automatic release_hold(output longint markers[LINKS], input string what);
+    line_event events[$];
+    string problem;
+    bit [3:0] links;
+
+    links = held_links;
+    hold_on = 1'b0;
+    while (hold_running)
+      word_cycles(1);
+
+    // the last frame sync must find the previous one sent and the resend not yet ended
+    while (word_count < hold_pulse_cycle + 28)
+      word_cycles(1);
+    fsync = fsync | links;
+    for (int link = 0; link < LINKS; link++)
+      if (links[link])
+        fsync_rise_cycle[link].push_back(word_count);
+    word_cycles(4);
+    fsync = fsync & ~links;
+    held_links = 4'b0000;
+    word_cycles(16);
+    for (int link = 0; link < LINKS; link++) begin
+      markers[link] = -1;
+      if (!links[link])
+        continue;
+      decode_line(link, events, problem);
+      check(problem == "", $sformatf("%s: %s", what, problem));
+      if (events.size() > 0 && events[events.size() - 1].kind == LINE_FSYNC)
+        markers[link] = events[events.size() - 1].cycle + 8;
+      check(markers[link] > 0 && backchannel_seen[link][markers[link] - history_base] == 1'b1,
+            $sformatf("%s: no control frame resent on link %0d after the last frame sync", what, link));
+    end
+  endtask
+
+  // write with a timed last edge
+  bit held_bit = 1'b0;
+
+  task automatic spi_write_begin(bit [6:0] address, bit [15:0] data);
+    bit [31:0] ignored;
+
+    spi_begin();
+    spi_bits({8'h00, 1'b0, address, data[15:1]}, 23, ignored);
+    held_bit = data[0];
+  endtask
+
+  task automatic spi_write_end(real rise_ns);
+    spi_mosi = held_bit;
+    #(SPI_HALF_NS - 20.0);
+    spi_sck = 1'b0;
+    check(rise_ns >= $realtime + SPI_HALF_NS, $sformatf("last spi_sck edge wanted %0.1f ns ago", $realtime - rise_ns));
+    if (rise_ns > $realtime)
+      #(rise_ns - $realtime);
+    spi_sck = 1'b1;
+    #20.0;
+    spi_end();
+  endtask
+
+  // stimulus left by the run's own test
+  task automatic quiet_stimulus();
+    fsync_random_on = 1'b0;
+    fsync_repeat_on = 1'b0;
+    for (int link = 0; link < LINKS; link++) begin
+      echo_enable[link] = 1'b0;
+      sample_flip_ppm[link] = 0;
+      ppm[link] = 0.0;
+    end
+    out_half_ns = 5.0;
+    record_enable = 1'b1;
+    word_cycles(100);
+  endtask
+
+  // done bits and enables set before a reset, which must clear them
+  task automatic restart_with_done();
+    longint marker;
+
+    spi_write(REG_BC_DONE_ENABLE, 16'h000A);
+    restart_history();
+    spi_write(link_register(3, BC_TX), 16'h00C3);
+    word_cycles(120);
+    start_chip();
+    registers.chip_reset();
+    registers.write(REG_IRQ_STATUS, 16'hFFFF);
+    restart_history();
+  endtask
+
+  // done registers
+  task automatic test_done_registers();
+    bit [15:0] value;
+    longint marker;
+    longint first;
+    longint expected[$];
+    int kept;
+    int cleared;
+    int meeting;
+    bit previous_kept;
+
+    quiet_stimulus();
+    restart_with_done();
+
+    expect_model(REG_REVISION, "done registers, REVISION");
+    expect_model(REG_BC_DONE, "done registers, BC_DONE after rst_n");
+    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE after rst_n");
+    expect_irq("done registers, after rst_n");
+
+    // access types
+    spi_write(REG_REVISION, 16'hFFFF);
+    expect_model(REG_REVISION, "done registers, REVISION written");
+    write_model(REG_BC_DONE_ENABLE, 16'hFFFF);
+    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE all ones");
+    expect_model(REG_IRQ_ENABLE, "done registers, IRQ_ENABLE after BC_DONE_ENABLE");
+    write_model(REG_BC_DONE_ENABLE, 16'h0005);
+    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE 0x0005");
+    write_model(REG_BC_DONE, 16'hFFFF);
+    expect_model(REG_BC_DONE, "done registers, BC_DONE written with nothing set");
+    write_model(REG_BC_DONE_ENABLE, 16'h0000);
+
+    // 0xFFFF in IRQ_ENABLE enables no done bit
+    write_model(REG_IRQ_ENABLE, 16'hFFFF);
+    expect_model(REG_IRQ_ENABLE, "done registers, IRQ_ENABLE all ones");
+    first = edge_cycle;
+    send_control(1, 8'h5A, marker, "IRQ_ENABLE all ones");
+    word_cycles(8);
+    expected.delete();
+    expect_irq_rises(first, expected, "IRQ_ENABLE all ones, control byte sent");
+    expect_model(REG_BC_DONE, "IRQ_ENABLE all ones, BC_DONE");
+    expect_model(REG_IRQ_STATUS, "IRQ_ENABLE all ones, IRQ_STATUS");
+    expect_irq("IRQ_ENABLE all ones");
+    write_model(REG_IRQ_ENABLE, 16'h0000);
+
+    // enable masks
+    send_control(2, 8'h0F, marker, "done registers, link 2");
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    expect_irq("done registers, link 0 enabled and clear");
+    for (int link = 0; link < LINKS; link++) begin
+      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
+      expect_irq($sformatf("done registers, only link %0d enabled", link));
+    end
+    write_model(REG_BC_DONE, 16'h0000);
+    expect_model(REG_BC_DONE, "done registers, BC_DONE written with zeros");
+    write_model(REG_BC_DONE_ENABLE, 16'h0006);
+    expect_irq("done registers, links 1 and 2 enabled");
+    write_model(REG_BC_DONE, 16'h0002);
+    expect_model(REG_BC_DONE, "done registers, link 1 cleared");
+    expect_irq("done registers, link 1 cleared");
+    write_model(REG_BC_DONE, 16'h0004);
+    expect_model(REG_BC_DONE, "done registers, link 2 cleared");
+    expect_irq("done registers, both cleared");
+
+    // either irq source
+    send_control(2, 8'h81, marker, "done registers, with IRQ_STATUS");
+    void'(send(2, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'h0_0000_0084));
+    wait_streams_done();
+    word_cycles(20);
+    registers.irq_event(12'h400);
+    expect_model(REG_IRQ_STATUS, "done registers, uncorrectable word");
+    write_model(REG_IRQ_ENABLE, 16'h0400);
+    write_model(REG_BC_DONE_ENABLE, 16'h0004);
+    expect_irq("done registers, both sources");
+    write_model(REG_IRQ_STATUS, 16'h0400);
+    expect_irq("done registers, done bit alone");
+    void'(send(2, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'h0_0000_0084));
+    wait_streams_done();
+    word_cycles(20);
+    registers.irq_event(12'h400);
+    write_model(REG_BC_DONE, 16'h0004);
+    expect_irq("done registers, IRQ_STATUS bit alone");
+    write_model(REG_IRQ_STATUS, 16'h0FFF);
+    expect_irq("done registers, both cleared");
+    write_model(REG_IRQ_ENABLE, 16'h0000);
+
+    // clearing write meeting the set
+    // each trial moves the write's last spi_sck edge by a third of a cycle. A trial whose write lands
+    // one cycle after the set shows a one-cycle irq pulse, and the trial before it met the set.
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    kept = 0;
+    cleared = 0;
+    meeting = 0;
+    previous_kept = 1'b0;
+    for (int trial = 0; trial < 21; trial++) begin
+      longint markers[LINKS];
+      longint set_cycle;
+      longint rise;
+      longint fall;
+      real rise_ns;
+      bit bit_kept;
+
+      write_model(REG_BC_DONE, 16'h0001);
+      restart_history();
+      start_hold();
+      hold_control(0, 8'(8'h30 + trial));
+      spi_write_begin(REG_BC_DONE, 16'h0001);
+      release_hold(markers, "meeting");
+      set_cycle = done_irq_cycle(markers[0]) - IRQ_CYCLES;
+      rise_ns = cycle_ns(set_cycle) - 6.0 * ref_period_ns / 2.0 + real'(trial) * ref_period_ns / 6.0;
+      spi_write_end(rise_ns);
+      word_cycles(40);
+      rise = -1;
+      fall = -1;
+      foreach (irq_rises[i])
+        if (irq_rises[i] > markers[0])
+          rise = irq_rises[i];
+      foreach (irq_falls[i])
+        if (irq_falls[i] > rise && rise >= 0)
+          fall = irq_falls[i];
+      check(rise == set_cycle + IRQ_CYCLES, $sformatf("meeting, trial %0d: irq rose at %0d, the frame's done sets the bit at %0d",
+                                                       trial, rise, set_cycle));
+      bit_kept = fall < 0;
+      if (bit_kept) begin
+        registers.write(REG_BC_DONE, 16'h0001, 4'b0001);
+        kept++;
+      end
+      else begin
+        registers.frame_sent(0);
+        registers.write(REG_BC_DONE, 16'h0001);
+        cleared++;
+        if (previous_kept && fall - rise == 1)
+          meeting++;
+      end
+      previous_kept = bit_kept;
+      expect_model(REG_BC_DONE, $sformatf("meeting, trial %0d", trial));
+      expect_irq($sformatf("meeting, trial %0d", trial));
+    end
+    note($sformatf("meeting: %0d trials kept the done bit, %0d cleared it", kept, cleared));
+    check(meeting == 1, $sformatf("meeting: %0d trials with the write in the cycle of the set", meeting));
+    write_model(REG_BC_DONE, 16'h000F);
+    expect_irq("done registers, end");
+  endtask
+
+  // done bits of sent control frames
+  task automatic test_done_frames();
+    bit [7:0] bytes[LINKS][$];
+    longint marker;
+    longint markers[LINKS];
+    longint sent[$];
+    longint first;
+    longint expected[$];
+    line_event events[$];
+    string problem;
+    int cuts;
+    int from;
+
+    quiet_stimulus();
+    restart_with_done();
+
+    // one control byte
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    first = edge_cycle;
+    bytes[0].push_back(8'h96);
+    send_control(0, bytes[0][0], marker, "done frames, one byte");
+    expected = '{done_irq_cycle(marker)};
+    expect_irq_rises(first, expected, "done frames, one byte");
+    expect_model(REG_BC_DONE, "done frames, one byte");
+    expect_irq("done frames, one byte");
+
+    // frame sync inside the frame
+    write_model(REG_BC_DONE, 16'h0001);
+    first = edge_cycle;
+    bytes[0].push_back(8'h3C);
+    from = backchannel_seen[0].size();
+    spi_write(link_register(0, BC_TX), {8'h00, bytes[0][1]});
+    wait_control_marker(0, from);
+    word_cycles(16);
+    pulse_fsync(0, 4);
+    word_cycles(CONTROL_FRAME_CYCLES + 30);
+    registers.frame_sent(0);
+    decode_line(0, events, problem);
+    check(problem == "", $sformatf("done frames, frame sync: %s", problem));
+    cuts = 0;
+    marker = -1;
+    foreach (events[i]) begin
+      if (events[i].kind == LINE_CUT && events[i].cycle > first)
+        cuts++;
+      if (events[i].kind == LINE_CONTROL)
+        marker = events[i].cycle;
+    end
+    check(cuts == 1, $sformatf("done frames, frame sync: %0d cut control frames", cuts));
+    expected = '{done_irq_cycle(marker)};
+    expect_irq_rises(first, expected, "done frames, frame sync inside the frame");
+    expect_model(REG_BC_DONE, "done frames, frame sync inside the frame");
+
+    // back-to-back bytes on one link
+    first = edge_cycle;
+    sent.delete();
+    for (int i = 0; i < 4; i++) begin
+      bytes[0].push_back(8'($urandom()));
+      send_control(0, bytes[0][$], marker, $sformatf("done frames, byte %0d of four", i));
+      sent.push_back(done_irq_cycle(marker));
+    end
+    expect_irq_rises(first, sent, "done frames, four bytes on link 0");
+    expect_model(REG_BC_DONE, "done frames, four bytes on link 0");
+    check_line(0, bytes[0], 1, "done frames, link 0");
+
+    // all four links at once
+    write_model(REG_BC_DONE, 16'h000F);
+    write_model(REG_BC_DONE_ENABLE, 16'h000F);
+    expect_irq("done frames, four links cleared");
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    for (int link = 0; link < LINKS; link++) begin
+      bytes[link].delete();
+      bytes[link].push_back(8'($urandom()));
+      hold_control(link, bytes[link][0]);
+    end
+    release_hold(markers, "done frames, four links");
+    word_cycles(CONTROL_FRAME_CYCLES + 8);
+    for (int link = 0; link < LINKS; link++) begin
+      registers.frame_sent(link);
+      check(markers[link] == markers[0], $sformatf("done frames, four links: link %0d resent at %0d, link 0 at %0d",
+                                                  link, markers[link], markers[0]));
+    end
+    expected = '{done_irq_cycle(markers[0])};
+    expect_irq_rises(first, expected, "done frames, four links at once");
+    expect_model(REG_BC_DONE, "done frames, four links at once");
+    for (int link = 0; link < LINKS; link++)
+      check_line(link, bytes[link], 1, "done frames, four links at once");
+
+    // enables and clears per link
+    for (int link = 0; link < LINKS; link++) begin
+      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
+      expect_irq($sformatf("done frames, link %0d enabled", link));
+      write_model(REG_BC_DONE, 16'(1 << link));
+      expect_model(REG_BC_DONE, $sformatf("done frames, link %0d cleared", link));
+      expect_irq($sformatf("done frames, link %0d cleared", link));
+    end
+
+    // clear, then write
+    write_model(REG_BC_DONE_ENABLE, 16'h0004);
+    first = edge_cycle;
+    restart_history();
+    send_control(2, 8'hA5, marker, "done frames, clear then write");
+    expected = '{done_irq_cycle(marker)};
+    expect_irq_rises(first, expected, "done frames, clear then write");
+    expect_model(REG_BC_DONE, "done frames, clear then write");
+    expect_irq("done frames, clear then write");
+
+    // write, then clear, which loses the done
+    first = edge_cycle;
+    spi_write(link_register(2, BC_TX), 16'h005A);
+    registers.frame_sent(2);
+    write_model(REG_BC_DONE, 16'h0004);
+    expect_model(REG_BC_DONE, "done frames, write then clear");
+    expect_irq("done frames, write then clear");
+    check(count_between(irq_falls, first, edge_cycle) == 1, "done frames, write then clear: irq did not fall once");
+  endtask
+
+  // done bits across resets
+  task automatic test_done_resets();
+    longint marker;
+    longint markers[LINKS];
+    longint first;
+    longint expected[$];
+    bit [15:0] value;
+    real deadline;
+    real released_ns;
+    int from;
+
+    quiet_stimulus();
+    restart_with_done();
+
+    // link 1 reset inside its frame, link 3 sent
+    write_model(REG_BC_DONE_ENABLE, 16'h0002);
+    restart_history();
+    first = edge_cycle;
+    start_hold();
+    hold_control(1, 8'hE1);
+    hold_control(3, 8'hE3);
+    spi_write_begin(REG_SOFT_RESET, 16'h0002);
+    release_hold(markers, "done resets, link reset");
+    spi_write_end(cycle_ns(markers[1] + 30));
+    registers.frame_sent(3);
+    deadline = $realtime + 20000.0;
+    do
+      spi_read(REG_SOFT_RESET, value);
+    while (value[1] && $realtime < deadline);
+    check(!value[1], "done resets, link reset: SOFT_RESET[1] still set");
+
+    // first access after the link reset
+    // the reset restarts the link's bit cells, so the marker is found as four ones and a zero
+    from = backchannel_seen[1].size();
+    spi_write(link_register(1, BC_TX), 16'h00D1);
+    wait_control_marker(1, from);
+    word_cycles(2);
+    marker = -1;
+    for (int i = from; i + 4 < backchannel_seen[1].size(); i++)
+      if (marker < 0 && backchannel_seen[1][i] && backchannel_seen[1][i + 1] && backchannel_seen[1][i + 2]
+          && backchannel_seen[1][i + 3] && !backchannel_seen[1][i + 4])
+        marker = history_base + i;
+    word_cycles(CONTROL_FRAME_CYCLES + 8);
+    registers.frame_sent(1);
+    expected = '{done_irq_cycle(marker)};
+    expect_irq_rises(first, expected, "done resets, link reset in the frame, then a byte");
+    expect_model(REG_BC_DONE, "done resets, link reset in the frame, then a byte");
+    expect_model(REG_BC_DONE_ENABLE, "done resets, after the link reset");
+    expect_register(link_register(1, BC_TX), 16'h00D1, "done resets, byte after the link reset");
+
+    // rst_n inside a frame
+    write_model(REG_BC_DONE_ENABLE, 16'h000F);
+    from = backchannel_seen[0].size();
+    spi_write(link_register(0, BC_TX), 16'h0077);
+    wait_control_marker(0, from);
+    word_cycles(20);
+    reset_chip(200.0);
+    registers.chip_reset();
+    released_ns = $realtime;
+    spi_released_ns = released_ns + RESET_TO_SELECT_NS - DESELECT_NS;
+    first = edge_cycle;
+    expect_model(REG_BC_DONE, "done resets, first access after rst_n");
+    expect_model(REG_BC_DONE_ENABLE, "done resets, after rst_n");
+    expect_model(REG_REVISION, "done resets, after rst_n");
+    expect_irq("done resets, after rst_n");
+    write_model(REG_BC_DONE_ENABLE, 16'h0001);
+    expect_irq("done resets, enabled after rst_n");
+    expected.delete();
+    expect_irq_rises(first, expected, "done resets, after rst_n");
+  endtask
+
   // run selection
 
   initial begin
     real limit_ns;
+    string done_name;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2164,7 +2736,11 @@
     end
     record_enable = 1'b0;
 
+    // the done cases follow the run's own test, from a chip reset
+    done_name = "";
     limit_ns = 800000.0;
+    if ($value$plusargs("done=%s", done_name))
+      limit_ns = 1600000.0;
     fork
       begin
         #(limit_ns);
@@ -2188,6 +2764,13 @@
       "test_clock": test_test_clock();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    case (done_name)
+      "": ;
+      "registers": test_done_registers();
+      "frames": test_done_frames();
+      "resets": test_done_resets();
+      default: fail($sformatf("unknown done cases %s", done_name));
+    endcase
     finish_run();
   end
 
--- a/tests/unit/register_file_tb.sv
+++ b/tests/unit/register_file_tb.sv
@@ -167,6 +167,36 @@
         repeat (2) @(negedge clk);
     endtask
 
+    // an access whose register update falls in the edge at which a link's
+    // back-channel done is set; busy falls on the negative edge before it
+    task automatic access_with_busy_fall(logic write, logic [6:0] address, logic [15:0] data, int unsigned link, int lead,
+                                         output logic [15:0] value);
+        backchannel_busy[link] = 1'b1;
+        repeat (2) @(negedge clk);
+        request_write = write;
+        request_address = address;
+        request_data = data;
+        request_toggle = ~request_toggle;
+        repeat (2 - lead) @(negedge clk);
+        backchannel_busy[link] = 1'b0;
+        repeat (lead + 1) @(negedge clk);
+        value = read_data;
+        repeat (2) @(negedge clk);
+    endtask
+
+    // busy for a frame, and a link clear from cycle clear_start on (-1 for none), which ends busy in the
+    // next cycle as the framer's clear does
+    task automatic busy_frame(int unsigned link, int cycles, int clear_start);
+        for (int cycle = 0; cycle < cycles + 12; cycle++) begin
+            @(negedge clk);
+            backchannel_busy[link] = cycle < cycles && !(clear_start >= 0 && cycle > clear_start);
+            link_clear[link] = clear_start >= 0 && cycle >= clear_start;
+        end
+        @(negedge clk);
+        link_clear[link] = 1'b0;
+        repeat (2) @(negedge clk);
+    endtask
+
     task automatic pulse_event(int kind, int unsigned link, int count);
         repeat (count) begin
             @(negedge clk);
@@ -211,6 +241,9 @@
         expect_register("STATUS reset", 7'h02, 16'h0000);
         expect_register("IRQ_STATUS reset", 7'h03, 16'h0000);
         expect_register("IRQ_ENABLE reset", 7'h04, 16'h0000);
+        expect_register("REVISION", 7'h05, 16'h0001);
+        expect_register("BC_DONE reset", 7'h06, 16'h0000);
+        expect_register("BC_DONE_ENABLE reset", 7'h07, 16'h0000);
         for (int i = 0; i < 4; i++) begin
             for (int offset = 0; offset < 8; offset++) begin
                 logic [15:0] expected;
@@ -233,7 +266,9 @@
         write_register(7'h00, 16'h1234);
         expect_register("CHIP_ID after write", 7'h00, 16'h4D44);
         write_register(7'h05, 16'hFFFF);
-        expect_register("unlisted 05", 7'h05, 16'h0000);
+        expect_register("REVISION after write", 7'h05, 16'h0001);
+        write_register(7'h08, 16'hFFFF);
+        expect_register("unlisted 08", 7'h08, 16'h0000);
         write_register(7'h30, 16'hFFFF);
         expect_register("unlisted 30", 7'h30, 16'h0000);
         write_register(7'h7F, 16'hFFFF);
@@ -303,6 +338,77 @@
         expect_register("IRQ_STATUS W1C and event", 7'h03, 16'h0001);
         write_register(7'h03, 16'h0FFF);
 
+        // back-channel done and its enable
+        // the busy bits of the status read above have left dones on links 1 and 2
+        expect_register("BC_DONE after the status read", 7'h06, 16'h0006);
+        write_register(7'h06, 16'h000F);
+        write_register(7'h07, 16'hFFFF);
+        expect_register("BC_DONE_ENABLE", 7'h07, 16'h000F);
+        expect_register("IRQ_ENABLE with BC_DONE_ENABLE set", 7'h04, 16'h0040);
+        write_register(7'h07, 16'h0000);
+        busy_frame(2, 44, -1);
+        expect_register("BC_DONE after a frame", 7'h06, 16'h0004);
+        if (irq_request !== 1'b0) begin
+            $display("FAIL irq with done not enabled");
+            errors++;
+        end
+        write_register(7'h07, 16'h0004);
+        if (irq_request !== 1'b1) begin
+            $display("FAIL irq without enabled done");
+            errors++;
+        end
+        write_register(7'h07, 16'h000B);
+        if (irq_request !== 1'b0) begin
+            $display("FAIL irq with other dones enabled");
+            errors++;
+        end
+        write_register(7'h06, 16'h000B);
+        expect_register("BC_DONE after writing other bits", 7'h06, 16'h0004);
+        write_register(7'h06, 16'hFFF4);
+        expect_register("BC_DONE cleared", 7'h06, 16'h0000);
+        write_register(7'h07, 16'h0000);
+
+        // done and IRQ_STATUS sources
+        busy_frame(0, 12, -1);
+        pulse_event(2, 3, 1);
+        write_register(7'h04, 16'h0008);
+        write_register(7'h07, 16'h0001);
+        write_register(7'h03, 16'h0008);
+        if (irq_request !== 1'b1) begin
+            $display("FAIL irq with a done bit alone");
+            errors++;
+        end
+        pulse_event(2, 3, 1);
+        write_register(7'h06, 16'h0001);
+        if (irq_request !== 1'b1) begin
+            $display("FAIL irq with an IRQ_STATUS bit alone");
+            errors++;
+        end
+        write_register(7'h03, 16'h0FFF);
+        write_register(7'h04, 16'h0000);
+        write_register(7'h07, 16'h0000);
+
+        // W1C meeting a done, and one cycle after it
+        access_with_busy_fall(1'b1, 7'h06, 16'h0002, 1, 0, value);
+        expect_register("BC_DONE W1C meeting the set", 7'h06, 16'h0002);
+        access_with_busy_fall(1'b1, 7'h06, 16'h0002, 1, 1, value);
+        expect_register("BC_DONE W1C a cycle after the set", 7'h06, 16'h0000);
+        access_with_busy_fall(1'b0, 7'h06, 16'h0000, 3, 0, value);
+        check("BC_DONE read meeting the set", value, 16'h0000);
+        expect_register("BC_DONE after the read", 7'h06, 16'h0008);
+        write_register(7'h06, 16'h000F);
+
+        // link clear inside the frame, in its last cycle, and after it
+        busy_frame(0, 44, 20);
+        expect_register("BC_DONE after a clear in the frame", 7'h06, 16'h0000);
+        busy_frame(0, 44, 43);
+        expect_register("BC_DONE after a clear in the last cycle", 7'h06, 16'h0000);
+        busy_frame(0, 44, 44);
+        expect_register("BC_DONE after a clear one cycle late", 7'h06, 16'h0001);
+        busy_frame(0, 44, 50);
+        expect_register("BC_DONE kept by a later clear", 7'h06, 16'h0001);
+        write_register(7'h06, 16'h0001);
+
         // counters
         pulse_event(0, 0, 5);
         pulse_event(1, 1, 3);
@@ -443,6 +549,28 @@
         expect_register("IRQ_ENABLE after reset", 7'h04, 16'h0000);
         expect_register("ECHO_CTRL 0 after reset", 7'h15, 16'h000B);
 
+        // rst_n ends a frame: no done, and the done registers clear
+        write_register(7'h07, 16'h0005);
+        busy_frame(2, 10, -1);
+        @(negedge clk);
+        backchannel_busy[0] = 1'b1;
+        repeat (5) @(negedge clk);
+
+        // the spi slave's request toggle is cleared with the word_clk reset
+        rst_n = 1'b0;
+        request_toggle = 1'b0;
+        @(negedge clk);
+        backchannel_busy[0] = 1'b0;
+        repeat (2) @(negedge clk);
+        rst_n = 1'b1;
+        repeat (4) @(negedge clk);
+        expect_register("BC_DONE after reset", 7'h06, 16'h0000);
+        expect_register("BC_DONE_ENABLE after reset", 7'h07, 16'h0000);
+        if (irq_request !== 1'b0) begin
+            $display("FAIL irq after reset");
+            errors++;
+        end
+
         if (errors == 0) begin
             $display("PASS register_file_tb");
             $finish;
