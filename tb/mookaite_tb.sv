`timescale 1ns/1ps

module mookaite_tb;

  import mookaite_model::*;
  import frontend_stimulus_pkg::*;
  import mookaite_bench_pkg::*;

  localparam bit [6:0] REG_CHIP_ID = 7'h00;
  localparam bit [6:0] REG_SOFT_RESET = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_IRQ_STATUS = 7'h03;
  localparam bit [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam bit [6:0] REG_REVISION = 7'h05;
  localparam bit [6:0] REG_BC_DONE = 7'h06;
  localparam bit [6:0] REG_BC_DONE_ENABLE = 7'h07;
  localparam bit [6:0] REG_BC_CONTROL = 7'h08;
  localparam int CORRECTED = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int OVERFLOW = 2;
  localparam int LOCK_LOSS = 3;
  localparam int BC_TX = 4;
  localparam int ECHO_CTRL = 5;
  localparam int ECHO_DAC = 6;
  localparam int CDR_FREQ = 7;

  localparam real WORD_NS = 17.3913;
  localparam real SPI_HALF_NS = 50.0;
  localparam real SELECT_TO_CLOCK_NS = 60.0;
  localparam real DESELECT_NS = 100.0;
  localparam real RESET_TO_SELECT_NS = 100.0;

  // chip ports

  logic ref_clk = 1'b0;
  logic out_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [3:0] fsync = 4'b0000;
  wire spi_miso;
  wire [31:0] out_data;
  wire out_valid;
  wire out_fwd_clk;
  wire irq;
  wire [3:0] coax_in;
  wire [3:0] avdd;
  wire [3:0] avss;

  assign coax_in = 4'b0000;
  assign avdd = 4'b1111;
  assign avss = 4'b0000;

  mookaite_chip dut (
    .coax_in(coax_in),
    .avdd(avdd),
    .avss(avss),
    .ref_clk(ref_clk),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_fwd_clk(out_fwd_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .irq(irq),
    .fsync(fsync),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  port_checker port_check (
    .ref_clk(ref_clk),
    .out_clk(out_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .out_data(out_data),
    .out_valid(out_valid),
    .irq(irq),
    .fsync(fsync)
  );

  // clocks

  real ref_period_ns = 17.391;
  bit ref_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period_ns))
      ref_period_ns = 17.391;
    forever begin
      #(ref_period_ns / 2.0);
      if (ref_running)
        ref_clk = ~ref_clk;
    end
  end

  // the resets run slows out_clk for a while and the control frames stop it, so the half period and a
  // pause are variables
  real out_half_ns = 5.0;
  bit out_paused = 1'b0;

  initial begin
    #3.1;
    forever begin
      #(out_half_ns);
      if (!out_paused)
        out_clk = ~out_clk;
    end
  end

  task automatic word_cycles(int count);
    repeat (count) @(ref_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // results

  int failures = 0;
  string first_failure = "";
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    port_check.report();
    if (port_check.failures > 0) begin
      if (failures == 0)
        first_failure = port_check.first_failure;
      failures += port_check.failures;
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, failures, first_failure);
    $finish;
  endtask

  // spi master

  real spi_released_ns = -1000.0;
  bit spi_first = 1'b0;

  task automatic spi_begin();
    if ($realtime < spi_released_ns + DESELECT_NS)
      #(spi_released_ns + DESELECT_NS - $realtime);
    spi_cs_n = 1'b0;
    spi_first = 1'b1;
  endtask

  // mosi changes 20 ns after each rising edge, within the 40 ns that the interface allows
  task automatic spi_bit(bit value, output bit miso);
    if (spi_first) begin
      spi_mosi = value;
      #(SELECT_TO_CLOCK_NS);
      spi_first = 1'b0;
    end
    else begin
      spi_mosi = value;
      #(SPI_HALF_NS - 20.0);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end
    miso = spi_miso;
    spi_sck = 1'b1;
    #20.0;
  endtask

  task automatic spi_end();
    if (!spi_first) begin
      #(SPI_HALF_NS - 20.0);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_released_ns = $realtime;
  endtask

  task automatic spi_bits(bit [31:0] value, int count, output bit [31:0] miso_bits);
    bit miso;

    miso_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_bit(value[i], miso);
      miso_bits = {miso_bits[30:0], miso};
    end
  endtask

  task automatic spi_write(bit [6:0] address, bit [15:0] data);
    bit [31:0] ignored;

    spi_begin();
    spi_bits({8'h00, 1'b0, address, data}, 24, ignored);
    spi_end();
  endtask

  task automatic spi_read(bit [6:0] address, output bit [15:0] data);
    bit [31:0] miso_bits;

    spi_begin();
    spi_bits({1'b1, address, 8'h00, 16'h0000}, 32, miso_bits);
    spi_end();
    data = miso_bits[15:0];
  endtask

  task automatic spi_abort(bit [31:0] value, int total, int sent);
    bit miso;

    spi_begin();
    for (int i = total - 1; i >= total - sent; i--)
      spi_bit(value[i], miso);
    spi_end();
  endtask

  function automatic bit [6:0] link_register(int link, int offset);
    return 7'(8'h10 + 8 * link + offset);
  endfunction

  task automatic expect_register(bit [6:0] address, bit [15:0] expected, string what);
    bit [15:0] value;

    spi_read(address, value);
    check(value == expected, $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value,
                                       expected));
  endtask

  task automatic read_counter(int link, int offset, output int value);
    bit [15:0] data;

    spi_read(link_register(link, offset), data);
    value = int'(data);
  endtask

  task automatic clear_link_counters(int link);
    for (int offset = CORRECTED; offset <= LOCK_LOSS; offset++)
      spi_write(link_register(link, offset), 16'h0000);
  endtask

  task automatic clear_counters();
    for (int link = 0; link < LINKS; link++)
      clear_link_counters(link);
  endtask

  task automatic wait_lock(bit [3:0] links, real timeout_ns, string what);
    bit [15:0] status;
    real deadline;

    deadline = $realtime + timeout_ns;
    do begin
      spi_read(REG_STATUS, status);
    end while ((status[3:0] & links) != links && $realtime < deadline);
    check((status[3:0] & links) == links, $sformatf("%s: frame lock %04b, expected %04b", what, status[3:0], links));
  endtask

  task automatic soft_reset(bit [4:0] bits, real timeout_ns, bit expect_pending, string what);
    bit [15:0] value;
    real deadline;

    spi_write(REG_SOFT_RESET, {11'b0, bits});
    spi_read(REG_SOFT_RESET, value);
    if (expect_pending)
      check((value[4:0] & bits) == bits, $sformatf("%s: SOFT_RESET reads 0x%04h while its handshake runs", what,
                                                   value));
    deadline = $realtime + timeout_ns;
    while ((value[4:0] & bits) != 0 && $realtime < deadline)
      spi_read(REG_SOFT_RESET, value);
    check((value & {11'b0, bits}) == 0, $sformatf("%s: SOFT_RESET still 0x%04h", what, value));
    check(value[15:5] == 0, $sformatf("%s: SOFT_RESET unused bits 0x%04h", what, value));
  endtask

  // camera streams

  localparam bit [34:0] CLOCK_BITS = 35'h4_0000_0001;

  link_epoch epochs[LINKS][$];
  bit capture_on = 1'b0;
  bit [34:0] captured[$];

  function automatic link_epoch current(int link);
    return epochs[link][epochs[link].size() - 1];
  endfunction

  // after a ring or chip reset the old epoch may end short of its expected entries
  function automatic void new_epoch(int link, bit emptied, bit ring_reset, bit link_reset);
    link_epoch epoch;

    if (epochs[link].size() > 0)
      current(link).emptied = emptied;
    epoch = new(link);
    // the camera's last frame has ended on the wire before the bench sends the next one
    if (ring_reset) begin
      epoch.reference.add_ring_reset(link_reset);
      epoch.reference.add_word(data_word(12'h000, 12'h000, 1'b0, 1'b0));
    end
    epochs[link].push_back(epoch);
  endfunction

  function automatic bit [34:0] send(int link, bit [25:0] data, bit [34:0] flip = '0);
    bit [34:0] frame;

    frame = send_word(link, data, flip);
    if (capture_on)
      captured.push_back(frame);
    else
      current(link).reference.add_frame(frame);
    return frame;
  endfunction

  function automatic bit [11:0] pixel();
    return 12'($urandom());
  endfunction

  function automatic void send_line(int link, int pixels);
    for (int i = 0; i < pixels / 2; i++)
      void'(send(link, data_word(pixel(), pixel(), 1'b1, 1'b1)));
  endfunction

  function automatic void send_blank(int link, int words, bit frame_valid);
    for (int i = 0; i < words; i++)
      void'(send(link, data_word(pixel(), pixel(), 1'b0, frame_valid)));
  endfunction

  function automatic int words_of_us(real period_us);
    return int'(period_us * 1000.0 / WORD_NS + 0.5);
  endfunction

  // frame timing in words
  function automatic void frame_words(ref bit [25:0] words[$], input int lines, int pixels, int period_words,
                                      int lead = 4, int tail = 4, int hold = 0);
    words.delete();
    for (int i = 0; i < lead; i++)
      words.push_back(data_word(pixel(), pixel(), 1'b0, 1'b1));
    for (int line = 0; line < lines; line++) begin
      for (int i = 0; i < pixels / 2; i++)
        words.push_back(data_word(pixel(), pixel(), 1'b1, 1'b1));
      if (line < lines - 1)
        for (int i = 0; i < period_words - pixels / 2; i++)
          words.push_back(data_word(pixel(), pixel(), 1'b0, 1'b1));
    end
    for (int i = 0; i < hold; i++)
      words.push_back(data_word(pixel(), pixel(), 1'b0, 1'b1));
    for (int i = 0; i < tail; i++)
      words.push_back(data_word(pixel(), pixel(), 1'b0, 1'b0));
  endfunction

  function automatic void send_frame(int link, int lines, int pixels, int period_words, int lead = 4, int tail = 4,
                                     int hold = 0);
    bit [25:0] words[$];

    frame_words(words, lines, pixels, period_words, lead, tail, hold);
    foreach (words[i])
      void'(send(link, words[i]));
  endfunction

  task automatic wait_sent(int link, int left);
    while (frames[link].size() > left)
      @(ref_clk);
  endtask

  task automatic wait_streams_done();
    for (int link = 0; link < LINKS; link++)
      wait_sent(link, 0);
  endtask

  // idle words between the bench's frames carry new pixels every cycle, because a hunting link counts
  // only changed data toward lock. Every link takes the same word, so that links in step stay in step
  bit idle_changes[LINKS] = '{default: 1'b1};
  bit [11:0] idle_pixel = 12'h001;

  always @(ref_clk) begin
    #2.0;
    idle_pixel = {idle_pixel[10:0], idle_pixel[11] ^ idle_pixel[10] ^ idle_pixel[9] ^ idle_pixel[3]};
    for (int link = 0; link < LINKS; link++)
      if (idle_changes[link])
        idle_word[link] = data_word(idle_pixel, ~idle_pixel, 1'b0, 1'b0);
  end

  // output bus monitor

  bit monitor_on = 1'b0;
  bit [31:0] entry_words[$];
  int entry_left = 0;
  int entry_link = 0;
  bit entry_gap = 1'b0;
  real entry_start_ns = 0.0;
  real last_valid_ns = 0.0;
  int line_tags = 0;
  int line_tag_links[$];
  int cut_tags = 0;
  bus_record bus_records[$];
  bit reset_sampled = 1'b0;
  bit verbose = 1'b0;
  longint out_edges = 0;
  longint forwarded_edges = 0;

  function automatic void finish_entry(int link);
    link_epoch epoch;
    bus_record record;

    epoch = current(link);
    foreach (entry_words[i])
      epoch.observed.push_back(entry_words[i]);
    record = new();
    record.link = link;
    record.kind = tag_kind(entry_words[0]);
    record.words = entry_words.size() - 1;
    record.start_ns = entry_start_ns;
    record.end_ns = $realtime;
    bus_records.push_back(record);
    if (verbose)
      note($sformatf("bus: %s", describe_word(entry_words[0])));
    entry_words.delete();
  endfunction

  always @(negedge out_clk) begin
    bit [31:0] word;

    if (monitor_on) begin
      if (!rst_n) begin
        if (reset_sampled)
          check(out_valid == 1'b0 && out_data == 32'h0, $sformatf("bus not idle in reset: valid %b data %08h",
                                                                   out_valid, out_data));
        reset_sampled = 1'b1;
        entry_left = 0;
        entry_gap = 1'b0;
        entry_words.delete();
      end
      else if (out_valid) begin
        reset_sampled = 1'b0;
        word = out_data;
        last_valid_ns = $realtime;
        if (entry_left > 0) begin
          if (is_tag(word)) begin
            if (tag_kind(word) == TAG_LINE_CUT && tag_link(word) == entry_link) begin
              current(entry_link).cut = 1'b1;
              current(entry_link).cut_words = entry_words;
              current(entry_link).cut_tag = word;
              cut_tags++;
            end
            else begin
              fail($sformatf("%s inside a line of link %0d with %0d words left", describe_word(word), entry_link,
                             entry_left));
            end
            entry_words.delete();
            entry_left = 0;
          end
          else begin
            if (entry_gap)
              fail($sformatf("gap inside a line of link %0d", entry_link));
            entry_words.push_back(word);
            entry_left--;
            if (entry_left == 0)
              finish_entry(entry_link);
          end
        end
        else if (!is_tag(word)) begin
          fail($sformatf("%s outside a line", describe_word(word)));
        end
        else begin
          entry_words.delete();
          entry_words.push_back(word);
          entry_link = tag_link(word);
          entry_start_ns = $realtime;
          case (tag_kind(word))
            TAG_LINE: begin
              line_tags++;
              line_tag_links.push_back(entry_link);
              entry_left = tag_words(word);
              if (entry_left == 0)
                finish_entry(entry_link);
            end
            TAG_FRAME_END:
              finish_entry(entry_link);
            default: begin
              fail($sformatf("%s outside a line", describe_word(word)));
              entry_words.delete();
            end
          endcase
        end
        entry_gap = 1'b0;
      end
      else begin
        reset_sampled = 1'b0;
        if (entry_left > 0)
          entry_gap = 1'b1;
      end
    end
  end

  always @(posedge out_clk)
    if (monitor_on && rst_n)
      out_edges++;

  // out_clk stops at its second rising edge after a line-cut tag, while armed
  int pause_cuts = -1;
  int pause_edges = 0;

  always @(posedge out_clk)
    if (pause_cuts >= 0 && cut_tags > pause_cuts) begin
      pause_edges++;
      if (pause_edges == 2) begin
        out_paused = 1'b1;
        pause_cuts = -1;
        pause_edges = 0;
      end
    end

  always @(posedge out_fwd_clk)
    if (monitor_on && rst_n)
      forwarded_edges++;

  task automatic wait_line_tags(int count, real timeout_ns);
    real deadline;

    deadline = $realtime + timeout_ns;
    while (line_tags < count && $realtime < deadline)
      @(negedge out_clk);
    check(line_tags >= count, $sformatf("only %0d line tags seen, waited for %0d", line_tags, count));
  endtask

  task automatic wait_bus_quiet(real quiet_ns, real timeout_ns);
    real deadline;
    real empty_ns;

    deadline = $realtime + timeout_ns;
    wait_streams_done();
    empty_ns = $realtime;
    while (($realtime - (last_valid_ns > empty_ns ? last_valid_ns : empty_ns) < quiet_ns || entry_left > 0)
           && $realtime < deadline)
      #100.0;
    check($realtime < deadline, "bus did not go quiet");
  endtask

  function automatic int epoch_lines(link_epoch epoch);
    int lines;

    lines = 0;
    foreach (epoch.observed[i])
      if (is_tag(epoch.observed[i]) && tag_kind(epoch.observed[i]) == TAG_LINE)
        lines++;
    return lines;
  endfunction

  // every epoch of every link against its reference

  int lines_dropped[LINKS] = '{0, 0, 0, 0};

  function automatic void check_links();
    string message;
    int result;
    int position;

    for (int link = 0; link < LINKS; link++) begin
      lines_dropped[link] = 0;
      foreach (epochs[link][e]) begin
        link_epoch epoch;

        epoch = epochs[link][e];
        if (epoch.unchecked)
          continue;
        if (epoch.candidates.size() > 0) begin
          result = -1;
          foreach (epoch.candidates[c]) begin
            int attempt;
            string attempt_message;

            attempt = epoch.candidates[c].match(epoch.observed, epoch.emptied, attempt_message);
            if (c == 0)
              message = attempt_message;
            if (attempt >= 0 && result < 0) begin
              result = attempt;
              epoch.reference = epoch.candidates[c];
              note($sformatf("link %0d epoch %0d matches with %0d frames delivered after the clock bits failed",
                             link, e, epoch.candidate_delivered[c]));
            end
          end
        end
        else begin
          result = epoch.reference.match(epoch.observed, epoch.emptied, message);
        end
        if (result < 0) begin
          fail($sformatf("link %0d epoch %0d: %s", link, e, message));
          continue;
        end
        epoch.dropped = epoch.reference.lines_dropped;
        if (epoch.dropped > 0 && !epoch.overflow_allowed)
          fail($sformatf("link %0d epoch %0d: %0d lines missing, as if overflowed", link, e, epoch.dropped));
        lines_dropped[link] += epoch.dropped;

        if (epoch.cut) begin
          position = epoch.observed.size();
          check(epoch.dropped == 0, $sformatf("link %0d: cut line after an overflow", link));
          check(epoch.cut_words.size() > 0, $sformatf("link %0d: cut line without its tag", link));
          foreach (epoch.cut_words[i])
            check(position + i < epoch.reference.expected.size()
                  && epoch.cut_words[i] == epoch.reference.expected[position + i],
                  $sformatf("link %0d: word %0d of the cut line is %s, expected %s", link, i,
                            describe_word(epoch.cut_words[i]),
                            position + i < epoch.reference.expected.size()
                            ? describe_word(epoch.reference.expected[position + i]) : "nothing"));
        end
      end
    end
  endfunction

  task automatic check_entries(string what);
    check_links();
    check(entry_left == 0, $sformatf("%s: bus stopped inside a line", what));
  endtask

  task automatic check_counters(int link, int corrected, int uncorrectable, int overflow, int lock_loss,
                                string what);
    int value;

    read_counter(link, CORRECTED, value);
    check(value == corrected, $sformatf("%s: CORRECTED[%0d] %0d, expected %0d", what, link, value, corrected));
    read_counter(link, UNCORRECTABLE, value);
    check(value == uncorrectable, $sformatf("%s: UNCORRECTABLE[%0d] %0d, expected %0d", what, link, value,
                                            uncorrectable));
    read_counter(link, OVERFLOW, value);
    check(value == overflow, $sformatf("%s: OVERFLOW[%0d] %0d, expected %0d", what, link, value, overflow));
    read_counter(link, LOCK_LOSS, value);
    check(value == lock_loss, $sformatf("%s: LOCK_LOSS[%0d] %0d, expected %0d", what, link, value, lock_loss));
  endtask

  task automatic check_bus_clock();
    check(out_edges > 100 && forwarded_edges > out_edges - 3 && forwarded_edges < out_edges + 3,
          $sformatf("out_fwd_clk rose %0d times against %0d out_clk edges", forwarded_edges, out_edges));
  endtask

  // back-channel line

  longint history_base = 0;
  longint fsync_rise_cycle[LINKS][$];

  task automatic restart_history();
    @(ref_clk);
    #0.1;
    clear_history();
    history_base = word_count;
    for (int link = 0; link < LINKS; link++)
      fsync_rise_cycle[link].delete();
  endtask

  // cells of two chips of two cycles: 01 bit 0, 10 bit 1, 11 and 00 halves of a marker
  function automatic void decode_line(int link, output line_event events[$], output string problem);
    int count;
    int start;
    int state;
    int bits;
    int value;
    int marker;
    line_event item;

    events.delete();
    problem = "";
    count = backchannel_seen[link].size();
    start = -1;
    for (int p = 0; p + 16 <= count && p < 64; p++) begin
      bit idle;

      idle = 1'b1;
      for (int i = 0; i < 16; i++)
        if (backchannel_seen[link][p + i] != ((i % 4) >= 2))
          idle = 1'b0;
      if (idle) begin
        start = p;
        break;
      end
    end
    if (start < 0) begin
      problem = $sformatf("link %0d: no idle cells at the start of the back-channel record", link);
      return;
    end

    state = 0;
    bits = 0;
    value = 0;
    marker = 0;
    for (int symbol_start = start; symbol_start + 4 <= count; symbol_start += 4) begin
      bit [1:0] symbol;

      if (backchannel_seen[link][symbol_start] != backchannel_seen[link][symbol_start + 1]
          || backchannel_seen[link][symbol_start + 2] != backchannel_seen[link][symbol_start + 3]) begin
        problem = $sformatf("link %0d: chip of one cycle at cycle %0d", link, history_base + symbol_start);
        return;
      end
      symbol = {backchannel_seen[link][symbol_start], backchannel_seen[link][symbol_start + 2]};
      case (state)
        0: begin
          if (symbol == 2'b11) begin
            state = 1;
            marker = symbol_start;
          end
          else if (symbol == 2'b00) begin
            state = 2;
            marker = symbol_start;
          end
          else if (symbol == 2'b10) begin
            problem = $sformatf("link %0d: bit 1 on an idle line at cycle %0d", link, history_base + symbol_start);
            return;
          end
        end
        1: begin
          if (symbol != 2'b00) begin
            problem = $sformatf("link %0d: broken control marker at cycle %0d", link, history_base + marker);
            return;
          end
          state = 3;
          bits = 0;
          value = 0;
        end
        2: begin
          if (symbol != 2'b11) begin
            problem = $sformatf("link %0d: broken frame-sync marker at cycle %0d", link, history_base + marker);
            return;
          end
          item = new();
          item.kind = LINE_FSYNC;
          item.cycle = history_base + marker;
          events.push_back(item);
          state = 0;
        end
        default: begin
          if (symbol == 2'b01 || symbol == 2'b10) begin
            if (symbol == 2'b10)
              value |= 1 << bits;
            bits++;
            if (bits == 9) begin
              item = new();
              item.kind = LINE_CONTROL;
              item.cycle = history_base + marker;
              item.value = value & 'hFF;
              item.parity_ok = ^value[8:0] == 1'b0;
              events.push_back(item);
              state = 0;
            end
          end
          else if (symbol == 2'b00) begin
            item = new();
            item.kind = LINE_CUT;
            item.cycle = history_base + marker;
            item.value = bits;
            events.push_back(item);
            state = 2;
            marker = symbol_start;
          end
          else begin
            problem = $sformatf("link %0d: marker inside a control frame at cycle %0d", link, history_base + symbol_start);
            return;
          end
        end
      endcase
    end
  endfunction

  function automatic string describe_events(line_event events[$]);
    string text;

    text = "";
    foreach (events[i])
      case (events[i].kind)
        LINE_CONTROL: text = {text, $sformatf(" control %02h@%0d", events[i].value, events[i].cycle)};
        LINE_FSYNC: text = {text, $sformatf(" fsync@%0d", events[i].cycle)};
        default: text = {text, $sformatf(" cut(%0d bits)@%0d", events[i].value, events[i].cycle)};
      endcase
    return text;
  endfunction

  // frame-sync inputs

  bit fsync_random_on = 1'b0;

  task automatic pulse_fsync(int link, int high_cycles);
    fsync[link] = 1'b1;
    fsync_rise_cycle[link].push_back(word_count);
    word_cycles(high_cycles);
    fsync[link] = 1'b0;
  endtask

  task automatic fsync_random(int link);
    while (fsync_random_on) begin
      word_cycles(4 * $urandom_range(5, 2));
      fsync[link] = 1'b1;
      word_cycles(4 * $urandom_range(4, 1));
      fsync[link] = 1'b0;
    end
  endtask

  // frame sync window
  function automatic void check_fsync_delay(int link, longint rise, longint marker, string what);
    check(marker - rise >= 2 && marker - rise <= 10,
          $sformatf("%s: frame sync on link %0d starts %0d cycles after the fsync edge", what, link, marker - rise));
  endfunction

  task automatic expect_dac(int link, string what);
    int first;
    bit [15:0] value;
    bit seen;

    first = dac_seen[link].size();
    spi_read(link_register(link, ECHO_DAC), value);
    seen = 1'b0;
    for (int i = first; i < dac_seen[link].size(); i++)
      if (value[7:0] == 8'(dac_seen[link][i]))
        seen = 1'b1;
    check(seen && value[15:8] == 8'h00, $sformatf("%s: ECHO_DAC[%0d] reads 0x%04h, not a code driven meanwhile",
                                                  what, link, value));
  endtask

  // bring-up

  // the ppm run judges lock acquisition too, the others start once the loops have settled
  task automatic start_chip(bit settle = 1'b1);
    rst_n = 1'b0;
    wait_ns(200.0);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b0, 1'b0, 1'b0);
    wait_ns(RESET_TO_SELECT_NS);
    wait_lock(4'hF, 30000.0, "start");
    if (settle) begin
      wait_ns(5000.0);
      clear_counters();
      spi_write(REG_IRQ_STATUS, 16'hFFFF);
      for (int link = 0; link < LINKS; link++) begin
        current(link).unchecked = 1'b1;
        new_epoch(link, 1'b0, 1'b0, 1'b0);
      end
    end
  endtask

  function automatic void random_phases();
    for (int link = 0; link < LINKS; link++)
      phase[link] = real'($urandom_range(999)) / 1000.0;
  endfunction

  // workload

  task automatic test_workload();
    int period;
    int lines[LINKS] = '{0, 0, 0, 0};
    longint pixels;
    real first_ns;
    real last_ns;
    real measured_ns;

    ppm[0] = 100.0;
    ppm[1] = -300.0;
    ppm[2] = 20.0;
    ppm[3] = 250.0;
    random_phases();
    start_chip();

    period = words_of_us(30.0);
    measured_ns = $realtime;
    for (int link = 0; link < LINKS; link++) begin
      send_blank(link, 8 + link * words_of_us(7.5), 1'b0);
      send_frame(link, 4, 1280, period);
    end
    wait_bus_quiet(2000.0, 250000.0);
    check_entries("workload");

    pixels = 0;
    first_ns = 1.0e15;
    last_ns = 0.0;
    foreach (bus_records[i]) begin
      if (bus_records[i].kind == TAG_LINE && bus_records[i].start_ns > measured_ns) begin
        lines[bus_records[i].link]++;
        pixels += 2 * bus_records[i].words;
        if (bus_records[i].start_ns < first_ns)
          first_ns = bus_records[i].start_ns;
        if (bus_records[i].end_ns > last_ns)
          last_ns = bus_records[i].end_ns;
      end
    end
    for (int link = 0; link < LINKS; link++)
      check(lines[link] == 4, $sformatf("workload: %0d lines of link %0d delivered", lines[link], link));
    if (last_ns > first_ns)
      $display("FIGURE output_mpix_per_s %0.1f", real'(pixels) * 1000.0 / (last_ns - first_ns));
    else
      fail("workload: no lines to measure");

    for (int link = 0; link < LINKS; link++)
      check_counters(link, 0, 0, 0, 0, "workload");
    expect_register(REG_IRQ_STATUS, 16'h0000, "workload");
    expect_register(REG_STATUS, 16'h000F, "workload");
    check(irq == 1'b0, "workload: irq high");
    check_bus_clock();
  endtask

  // frequency offsets

  task automatic ramp_ppm(real target, real time_ns);
    real start[LINKS];

    for (int link = 0; link < LINKS; link++)
      start[link] = ppm[link];
    for (int i = 1; i <= 100; i++) begin
      wait_ns(time_ns / 100.0);
      for (int link = 0; link < LINKS; link++)
        ppm[link] = start[link] + (target - start[link]) * real'(i) / 100.0;
    end
  endtask

  task automatic test_ppm();
    real offsets[LINKS];
    int period;
    bit [15:0] value;
    real expected;

    offsets[0] = 300.0;
    offsets[1] = -300.0;
    offsets[2] = 170.0;
    offsets[3] = -2.0;
    for (int link = 0; link < LINKS; link++)
      ppm[link] = offsets[link];
    random_phases();

    // at -2 ppm the edges drift slowly through the picked sample 25 to 55 us into the run
    phase[3] = 0.1 + real'($urandom_range(120)) / 1000.0;
    start_chip(1'b0);

    period = words_of_us(27.0);
    for (int link = 0; link < LINKS; link++) begin
      send_blank(link, 8 + link * words_of_us(3.0), 1'b0);
      send_frame(link, 3, 1280, period);
    end
    wait_bus_quiet(2000.0, 200000.0);
    check_entries("ppm");

    for (int link = 0; link < LINKS; link++) begin
      check(epoch_lines(current(link)) == 3, $sformatf("ppm: %0d lines of link %0d delivered", epoch_lines(current(link)), link));
      spi_read(link_register(link, CDR_FREQ), value);
      expected = -offsets[link] * 70.0 * 1024.0 * 1.0e-6;
      note($sformatf("link %0d at %0.0f ppm: CDR_FREQ %0d, expected about %0.1f", link, offsets[link],
                     $signed(value), expected));
      check(value[15:9] == {7{value[8]}}, $sformatf("ppm: CDR_FREQ[%0d] 0x%04h not sign-extended", link, value));
      check(real'($signed(value)) > expected - 8.0 && real'($signed(value)) < expected + 8.0,
            $sformatf("ppm: CDR_FREQ[%0d] is %0d at %0.0f ppm", link, $signed(value), offsets[link]));
      check_counters(link, 0, 0, 0, 0, "ppm");
    end
    expect_register(REG_IRQ_STATUS, 16'h0000, "ppm");

    // false lock half a bit off, on each sampling class in turn
    // at 0 ppm the loop comes to rest with F at 0, so a jump of half a bit puts the edges on
    // a known sampling class. slowing the camera by 30 ppm once the nudge has had time to act
    // drifts edges left there later through the picked sample, because F cannot follow.
    // an equal time at +30 ppm then returns the edges to their class
    ramp_ppm(0.0, 20000.0);
    word_cycles(1150);
    for (int step = 0; step < 4; step++) begin
      for (int link = 0; link < LINKS; link++)
        jump_wire(link, -0.5);
      word_cycles(230);
      for (int link = 0; link < LINKS; link++)
        ppm[link] = -30.0;
      word_cycles(575);
      for (int link = 0; link < LINKS; link++)
        ppm[link] = 30.0;
      word_cycles(575);
      for (int link = 0; link < LINKS; link++)
        ppm[link] = 0.0;
      word_cycles(1150);

      // a quarter-bit jump between the second and third steps reaches the two other classes
      if (step == 1) begin
        for (int link = 0; link < LINKS; link++)
          jump_wire(link, -0.25);
        word_cycles(1150);
      end
    end
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 1, 256, 0);
    wait_bus_quiet(2000.0, 50000.0);
    check_entries("ppm, false lock");
    for (int link = 0; link < LINKS; link++)
      check_counters(link, 0, 0, 0, 0, "ppm, false lock");
    expect_register(REG_STATUS, 16'h000F, "ppm, false lock");
  endtask

  // bit errors

  task automatic test_bit_errors();
    bit [25:0] words[$];
    int injected[LINKS][6];
    int inverted;
    int since_clock;
    bit [15:0] expected_status;
    bit [15:0] value;

    ppm[0] = 60.0;
    ppm[1] = -300.0;
    ppm[2] = 25.0;
    ppm[3] = 150.0;
    random_phases();
    start_chip();

    inverted = 0;
    for (int link = 0; link < LINKS; link++)
      for (int kind = 0; kind < 6; kind++)
        injected[link][kind] = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int frame_index = 0; frame_index < 2; frame_index++) begin
        frame_words(words, 4, 128, 104);
        since_clock = 10;
        foreach (words[w]) begin
          bit [34:0] flip;
          bit [34:0] frame;
          int kind;
          int first;
          int second;

          flip = '0;
          kind = -1;
          if (w > 0 && (words[w][25] || words[w - 1][25]) && $urandom_range(99) < 8) begin
            kind = $urandom_range(5);
            if (kind >= 2 && kind <= 4 && since_clock < 6)
              kind = 0;
          end
          case (kind)
            0: flip[$urandom_range(33, 2)] = 1'b1;
            1: begin
              first = $urandom_range(33, 2);
              do
                second = $urandom_range(33, 2);
              while (second == first);
              flip[first] = 1'b1;
              flip[second] = 1'b1;
            end
            2: flip[0] = 1'b1;
            3: flip[34] = 1'b1;
            4: flip = CLOCK_BITS;
            5: flip[1] = 1'b1;
            default: ;
          endcase
          if (kind >= 0)
            injected[link][kind]++;
          since_clock = kind >= 2 && kind <= 4 ? 0 : since_clock + 1;
          frame = send(link, words[w], flip);
          if (frame[1] ^ flip[1])
            inverted++;
        end
        send_blank(link, 20, 1'b0);
      end
    end
    wait_bus_quiet(2000.0, 100000.0);
    check_entries("bit errors");
    note($sformatf("%0d frames sent inverted for DC balance", inverted));
    check(inverted > 100, "bit errors: too few inverted frames in the stimulus");

    expected_status = 16'h0000;
    for (int link = 0; link < LINKS; link++) begin
      link_reference reference;

      reference = current(link).reference;
      note($sformatf("link %0d: %0d code, %0d double, %0d clock 0, %0d clock 34, %0d both clock, %0d flag errors; %0d corrected, %0d uncorrectable words",
                     link, injected[link][0], injected[link][1], injected[link][2], injected[link][3],
                     injected[link][4], injected[link][5], reference.corrected_words, reference.uncorrectable_words));
      for (int kind = 0; kind < 6; kind++)
        check(injected[link][kind] > 0, $sformatf("bit errors: no error of kind %0d on link %0d", kind, link));
      check_counters(link, reference.corrected_words, reference.uncorrectable_words, 0, 0, "bit errors");
      if (reference.uncorrectable_words > 0)
        expected_status[8 + link] = 1'b1;
    end

    expect_register(REG_IRQ_STATUS, expected_status, "bit errors");
    check(irq == 1'b0, "bit errors: irq high with nothing enabled");
    spi_write(REG_IRQ_ENABLE, 16'h0100);
    check(irq == expected_status[8], "bit errors: irq does not follow IRQ_STATUS bit 8");
    spi_write(REG_IRQ_STATUS, 16'h0000);
    expect_register(REG_IRQ_STATUS, expected_status, "bit errors, writing 0 to IRQ_STATUS");
    spi_write(REG_IRQ_STATUS, 16'h0100);
    expected_status[8] = 1'b0;
    expect_register(REG_IRQ_STATUS, expected_status, "bit errors, clearing bit 8");
    check(irq == 1'b0, "bit errors: irq high after its status bit was cleared");
    spi_write(REG_IRQ_ENABLE, 16'h0F00);
    check(irq == (expected_status != 0), "bit errors: irq does not follow IRQ_STATUS bits 11 to 9");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    expect_register(REG_IRQ_STATUS, 16'h0000, "bit errors, clearing all");
    check(irq == 1'b0, "bit errors: irq high after IRQ_STATUS was cleared");
    spi_read(REG_STATUS, value);
    check(value == 16'h000F, $sformatf("bit errors: STATUS 0x%04h", value));
    error_at_line_end();
  endtask

  // a double error in the last pixel word of a line, whose tag must carry the error
  task automatic error_at_line_end();
    for (int link = 0; link < LINKS; link++) begin
      send_blank(link, 4, 1'b1);
      send_line(link, 62);
      void'(send(link, data_word(pixel(), pixel(), 1'b1, 1'b1), 35'h0_0000_0084));
      send_blank(link, 20, 1'b1);
      send_line(link, 64);
      send_blank(link, 4, 1'b0);
    end
    wait_bus_quiet(2000.0, 50000.0);
    check_entries("double error at a line end");
  endtask

  // loss of frame lock

  // the frames delivered between the slip and the loss of lock straddle idle words, which stay at zero
  // meanwhile so that none of them opens a line
  task automatic slip_link(int link);
    send_frame(link, 2, 256, 200);
    idle_changes[link] = 1'b0;
    idle_word[link] = '0;
    wait_sent(link, 0);
    word_cycles(40);
    jump_wire(link, 1.0);
    current(link).reference.add_lock_loss();
    word_cycles(40);
    idle_changes[link] = 1'b1;
    word_cycles(words_of_us(4.0) * 2 - 40);
    send_frame(link, 2, 256, 200);
  endtask

  // hunt after a loss of lock
  // the fourth failing frame leaves the alignment in place, so the hunt counts the next 15 good frames on
  // it. The failing 16th must slip the alignment and restart the count, never give lock
  task automatic hunt_after_loss();
    int value;

    for (int link = 0; link < LINKS; link++)
      spi_write(link_register(link, LOCK_LOSS), 16'h0000);
    for (int link = 0; link < LINKS; link++) begin
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      send_blank(link, 20, 1'b0);
      for (int i = 0; i < 4; i++)
        void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
      current(link).reference.add_lock_loss();
      send_blank(link, 15, 1'b0);
      void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
      send_blank(link, 200, 1'b0);
      send_frame(link, 1, 256, 0);
    end
    wait_bus_quiet(2000.0, 60000.0);
    check_entries("hunt after a loss of lock");
    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, LOCK_LOSS, value);
      check(value == 1, $sformatf("hunt after a loss of lock: LOCK_LOSS[%0d] %0d, expected 1", link, value));
      check(epoch_lines(current(link)) == 1, $sformatf("hunt after a loss of lock: %0d lines of link %0d",
                                                       epoch_lines(current(link)), link));
    end
  endtask

  // a hunt after a loss of lock that counts 11 frames
  // ten words are each sent twice and the camera then repeats one word. Every frame passes both checks at
  // the kept alignment, but a frame whose data repeats the one before it is not counted, so no link may
  // lock before the data changes again
  task automatic short_hunt();
    bit [15:0] status;
    bit [25:0] repeated;
    bit [25:0] word;
    int value;

    for (int link = 0; link < LINKS; link++)
      spi_write(link_register(link, LOCK_LOSS), 16'h0000);
    repeated = data_word(pixel(), pixel(), 1'b0, 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      send_blank(link, 20, 1'b0);
      for (int i = 0; i < 4; i++)
        void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
      current(link).reference.add_lock_loss();
      for (int i = 0; i < 10; i++) begin
        word = data_word(pixel(), pixel(), 1'b0, 1'b0);
        void'(send(link, word));
        void'(send(link, word));
      end
      idle_changes[link] = 1'b0;
      idle_word[link] = repeated;
    end
    wait_streams_done();
    word_cycles(200);
    spi_read(REG_STATUS, status);
    check(status[3:0] == 4'b0000, $sformatf("short hunt: STATUS 0x%04h after 11 counted frames", status));

    for (int link = 0; link < LINKS; link++)
      idle_changes[link] = 1'b1;
    word_cycles(200);
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 1, 256, 0);
    wait_bus_quiet(2000.0, 60000.0);
    check_entries("short hunt");
    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, LOCK_LOSS, value);
      check(value == 1, $sformatf("short hunt: LOCK_LOSS[%0d] %0d, expected 1", link, value));
      check(epoch_lines(current(link)) == 1, $sformatf("short hunt: %0d lines of link %0d", epoch_lines(current(link)),
                                                       link));
    end
  endtask

  // hunts with a failing frame
  // a loss of lock keeps the alignment, so each hunt starts on a frame boundary with two passing frames. The
  // wire then steps back one bit inside the third frame, whose bit 33 is 1, so that window fails wherever the
  // repeated bit lies and the next one starts on a boundary again. Lock must come on the 16th frame after the
  // failing one, a one-word line that the writer never sees, and the first frame delivered is a blanking word
  // with a single bit error, which the decoder corrects and counts.
  // A failing frame takes one bit more than a passing one, so the bits held when the failing frame is checked
  // drop by one from each hunt to the next. They lie between 36 and 53, and at 36 the next frame is checked
  // three cycles later instead of two, so 18 hunts meet every level.
  localparam int FAILED_HUNTS = 18;
  localparam int HUNT_FRAMES = 19;
  localparam bit [34:0] SINGLE_ERROR = 35'h0_0010_0000;

  // links 2 and 3 repeat a signature with other data: bits 0 and 8 meet in signature bit 0
  function automatic bit [25:0] repeated_signature(int link, bit [25:0] data);
    return link >= 2 ? data ^ 26'h000_0101 : data;
  endfunction

  function automatic bit [25:0] fresh_word(ref bit [7:0] used[$], input bit line);
    bit [25:0] data;
    bit taken;

    do begin
      data = data_word(pixel(), pixel(), line, line);
      taken = 1'b0;
      foreach (used[i])
        if (used[i] == data_signature(data))
          taken = 1'b1;
    end while (taken);
    used.push_back(data_signature(data));
    return data;
  endfunction

  // frames after the failing one, from index 0: in the first kind of hunt the first frame repeats B, in the
  // other the second and third repeat A and B, and each counts because the history starts again at the failure
  function automatic bit [25:0] passing_word(int link, int index, bit history, bit [25:0] first, bit [25:0] second,
                                             ref bit [7:0] used[$]);
    if (!history && index == 0)
      return repeated_signature(link, second);
    if (history && index == 1)
      return repeated_signature(link, first);
    if (history && index == 2)
      return repeated_signature(link, second);
    return fresh_word(used, index == 15);
  endfunction

  // the reference gearbox from the first window of the hunt, with one bit of the failing frame sent twice
  function automatic string predicted_lock(bit [34:0] hunt[$], int repeated);
    gearbox_reference gearbox;
    bit stream[$];
    bit [17:0] chunk;
    int lock_frame;
    int first_frame;

    foreach (hunt[f])
      for (int b = 0; b < 35; b++) begin
        stream.push_back(hunt[f][b]);
        if (f == 2 && b == repeated)
          stream.push_back(hunt[f][b]);
      end
    gearbox = new();
    for (int position = 0; position < stream.size(); position += 18) begin
      chunk = '0;
      for (int b = 0; b < 18 && position + b < stream.size(); b++)
        chunk[b] = stream[position + b];
      gearbox.add_bits(chunk, stream.size() - position < 18 ? stream.size() - position : 18);
    end
    lock_frame = -1;
    first_frame = -1;
    foreach (gearbox.events[e])
      foreach (hunt[f]) begin
        if (gearbox.events[e].kind == GEARBOX_LOCK && lock_frame < 0 && hunt[f] == gearbox.events[e].frame)
          lock_frame = f;
        if (gearbox.events[e].kind == GEARBOX_FRAME && first_frame < 0 && hunt[f] == gearbox.events[e].frame)
          first_frame = f;
      end
    if (lock_frame == HUNT_FRAMES - 1 && first_frame == HUNT_FRAMES)
      return "";
    return $sformatf("the reference gearbox locks on frame %0d and delivers frame %0d first", lock_frame, first_frame);
  endfunction

  longint failing_frames[LINKS][$];

  function automatic void failing_hunt(int link, bit history, string what);
    int repeated[3] = '{0, 16, 33};
    bit [7:0] used[$];
    bit [34:0] hunt[$];
    bit [25:0] first;
    bit [25:0] second;
    bit [25:0] data;
    bit [34:0] frame;
    int trial;
    string problem;

    send_blank(link, 4, 1'b0);
    for (int i = 0; i < 4; i++)
      void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
    current(link).reference.add_lock_loss();

    capture_on = 1'b1;
    first = fresh_word(used, 1'b0);
    second = fresh_word(used, 1'b0);
    hunt.push_back(send(link, first));
    hunt.push_back(send(link, second));

    // frame bit 33 is frame valid, inverted by the flag
    do begin
      data = data_word(pixel(), pixel(), 1'b0, 1'($urandom()));
      trial = disparity[link];
      frame = encode_frame(data, trial);
    end while (!frame[33]);
    hunt.push_back(send(link, data));
    failing_frames[link].push_back(frames_sent[link] + longint'(frames[link].size()));

    for (int i = 0; i < HUNT_FRAMES - 3; i++)
      hunt.push_back(send(link, passing_word(link, i, history, first, second, used)));
    capture_on = 1'b0;
    captured.delete();
    hunt.push_back(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), SINGLE_ERROR));

    foreach (repeated[i]) begin
      problem = predicted_lock(hunt, repeated[i]);
      check(problem == "", $sformatf("%s: link %0d, bit %0d of the failing frame repeated: %s", what, link,
                                     repeated[i], problem));
    end
  endfunction

  // the step lands 8 to 26 bits into the failing frame, well clear of its clock bits
  task automatic step_back(int link, string what);
    real start;
    real position;

    foreach (failing_frames[link][i]) begin
      start = 35.0 * real'(failing_frames[link][i] - 1);
      do begin
        @(ref_clk);
        #1.0;
        position = wire_position(link);
      end while (position < start + 8.0);
      check(position < start + 26.0, $sformatf("%s: link %0d stepped back at %.2f bits, %.2f into the failing frame",
                                               what, link, position, position - start));
      jump_wire(link, -1.0);
    end
  endtask

  task automatic failing_hunts(bit history, string what);
    int value;

    for (int link = 0; link < LINKS; link++) begin
      clear_link_counters(link);
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      failing_frames[link].delete();
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int hunt = 0; hunt < FAILED_HUNTS; hunt++)
        failing_hunt(link, history, what);
      send_blank(link, 20, 1'b0);
      send_frame(link, 1, 64, 0);
    end
    fork
      step_back(0, what);
      step_back(1, what);
      step_back(2, what);
      step_back(3, what);
    join
    wait_bus_quiet(2000.0, 60000.0);
    check_entries(what);
    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, LOCK_LOSS, value);
      check(value == FAILED_HUNTS, $sformatf("%s: LOCK_LOSS[%0d] %0d, expected %0d", what, link, value, FAILED_HUNTS));
      read_counter(link, CORRECTED, value);
      check(value == FAILED_HUNTS, $sformatf("%s: CORRECTED[%0d] %0d, expected %0d, one after each lock", what, link,
                                             value, FAILED_HUNTS));
      read_counter(link, UNCORRECTABLE, value);
      check(value == 0, $sformatf("%s: UNCORRECTABLE[%0d] %0d", what, link, value));
      check(epoch_lines(current(link)) == 1, $sformatf("%s: %0d lines of link %0d, expected the last frame's one", what,
                                                       epoch_lines(current(link)), link));
    end
    expect_register(REG_STATUS, 16'h000F, what);
  endtask

  task automatic test_frame_lock();
    bit [34:0] corrupted[$];
    bit [34:0] after[$];
    link_epoch epoch;
    bit [25:0] words[$];
    bit [15:0] value;
    int remaining;
    int counts[4];

    random_phases();
    start_chip();

    // link 0: clock bits fail mid-line
    send_blank(0, 4, 1'b1);
    send_line(0, 256);
    send_blank(0, 100, 1'b1);
    send_line(0, 80);
    capture_on = 1'b1;
    captured.delete();
    for (int i = 0; i < 88; i++)
      void'(send(0, data_word(pixel(), pixel(), 1'b1, 1'b1), CLOCK_BITS));
    for (int i = 0; i < 8; i++)
      void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
    corrupted = captured;
    captured.delete();
    send_blank(0, 300, 1'b0);
    send_frame(0, 2, 256, 200);
    after = captured;
    capture_on = 1'b0;
    epoch = current(0);
    for (int delivered = 3; delivered <= 4; delivered++) begin
      link_reference candidate;

      candidate = new(0);
      candidate.events = epoch.reference.events;
      for (int i = 0; i < delivered; i++)
        candidate.add_frame(corrupted[i]);
      candidate.add_lock_loss();
      foreach (after[i])
        candidate.add_frame(after[i]);
      epoch.candidates.push_back(candidate);
      epoch.candidate_delivered.push_back(delivered);
    end

    // link 2: long failure between frames
    send_frame(2, 3, 256, 200);
    for (int i = 0; i < 600; i++)
      void'(send(2, data_word(12'h000, 12'h000, 1'b0, 1'b0), CLOCK_BITS));
    current(2).reference.add_lock_loss();
    frame_words(words, 2, 256, 200);
    remaining = 300 + words.size();
    send_blank(2, 300, 1'b0);
    foreach (words[i])
      void'(send(2, words[i]));

    // link 3: three failures keep lock
    send_frame(3, 2, 256, 200);
    send_blank(3, 500, 1'b0);
    send_blank(3, 4, 1'b1);
    send_line(3, 100);
    for (int i = 0; i < 3; i++)
      void'(send(3, data_word(pixel(), pixel(), 1'b1, 1'b1), CLOCK_BITS));
    send_line(3, 150);
    send_blank(3, 4, 1'b0);

    // link 1: bit slip between frames
    fork
      slip_link(1);
    join_none

    wait_sent(2, remaining + 500);
    spi_read(REG_STATUS, value);
    check(value[2] == 1'b0, $sformatf("frame lock: STATUS 0x%04h while link 2 has no valid clock bits", value));

    word_cycles(words_of_us(10.0) * 2);
    wait_bus_quiet(2000.0, 100000.0);
    check_entries("frame lock");

    counts = '{1, 1, 1, 0};
    for (int link = 0; link < LINKS; link++) begin
      int value_read;
      int decoded_errors;

      read_counter(link, LOCK_LOSS, value_read);
      check(value_read == counts[link], $sformatf("frame lock: LOCK_LOSS[%0d] %0d, expected %0d", link,
                                                  value_read, counts[link]));
      read_counter(link, OVERFLOW, value_read);
      check(value_read == 0, $sformatf("frame lock: OVERFLOW[%0d] %0d", link, value_read));
      // up to four frames after the slip reach the decoder before lock is lost
      read_counter(link, CORRECTED, value_read);
      decoded_errors = value_read;
      read_counter(link, UNCORRECTABLE, value_read);
      decoded_errors += value_read;
      check(decoded_errors == 0 || (link == 1 && decoded_errors <= 4),
            $sformatf("frame lock: %0d corrected and uncorrectable words on link %0d", decoded_errors, link));
    end
    spi_read(REG_IRQ_STATUS, value);
    check(value[7:0] == 8'h70 && value[15:12] == 4'h0 && (value[11:8] & 4'b1101) == 4'b0000,
          $sformatf("frame lock: IRQ_STATUS 0x%04h, expected lock loss on links 0 to 2", value));
    expect_register(REG_STATUS, 16'h000F, "frame lock, after");
    hunt_after_loss();
    short_hunt();
    failing_hunts(1'b0, "first frame after a failing frame");
    failing_hunts(1'b1, "frames after a failing frame");
  endtask

  // blanking from the release of rst_n
  // a camera that repeats one word can send a stream that passes both checks at a wrong alignment (links 0
  // to 2 here, at 0 ppm) or the clock check alone (link 3), so no link may lock until its data changes. The
  // data changes first at the first frame's frame-valid words, so every link locks inside that frame, which
  // the writer skips after the reset, and the later frames reach the bus whole
  task automatic blanking_lock();
    bit [11:0] blanking[LINKS];
    bit [15:0] status;
    bit [3:0] locked_seen;
    longint start;
    int polls;

    blanking = '{12'h17f, 12'h2cf, 12'h9dc, 12'h593};
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      idle_changes[link] = 1'b0;
      idle_word[link] = data_word(blanking[link], blanking[link], 1'b0, 1'b0);
      ppm[link] = 0.0;
      new_epoch(link, 1'b1, 1'b0, 1'b0);
      current(link).reference.add_ring_reset(1'b1);
    end
    wait_ns(200.0);
    rst_n = 1'b1;
    start = word_count;
    spi_released_ns = $realtime + RESET_TO_SELECT_NS - DESELECT_NS;

    locked_seen = 4'b0000;
    polls = 0;
    while (word_count < start + 2600) begin
      spi_read(REG_STATUS, status);
      locked_seen |= status[3:0];
      polls++;
    end
    check(locked_seen == 4'b0000, $sformatf("blanking: links %04b locked while their cameras repeated one word (%0d STATUS reads)",
                                            locked_seen, polls));
    while (word_count < start + 3000)
      @(ref_clk);

    // the first frame's blanking words go to no reference, which waits for a frame start as the writer does
    for (int link = 0; link < LINKS; link++) begin
      for (int frame = 0; frame < 3; frame++) begin
        capture_on = frame == 0;
        for (int i = 0; i < 4; i++)
          void'(send(link, data_word(blanking[link], blanking[link], 1'b0, 1'b0)));
        capture_on = 1'b0;
        send_blank(link, 2, 1'b1);
        for (int line = 0; line < 4; line++) begin
          send_line(link, 40);
          send_blank(link, 4, 1'b1);
        end
        void'(send(link, data_word(blanking[link], blanking[link], 1'b0, 1'b0)));
      end
    end
    captured.delete();
    wait_bus_quiet(2000.0, 60000.0);
    check_entries("blanking");
    for (int link = 0; link < LINKS; link++) begin
      check(epoch_lines(current(link)) == 8, $sformatf("blanking: %0d lines of link %0d, expected the 8 of the second and third frames",
                                                       epoch_lines(current(link)), link));
      check_counters(link, 0, 0, 0, 0, "blanking");
    end
    expect_register(REG_IRQ_STATUS, 16'h0000, "blanking");
    expect_register(REG_STATUS, 16'h000F, "blanking, after the frames");
    for (int link = 0; link < LINKS; link++)
      idle_changes[link] = 1'b1;
  endtask

  // blanking that repeats a sequence of words from the release of rst_n
  // Every window at one wrong offset of each link's stream passes both checks from the sequence's second repeat
  // on, and its data change from frame to frame, so a hunt that counted any change of data would lock there and
  // decode the blanking as pixels and valids. Link 3's three words test the third frame of the history. The words
  // come from scripts/blanking_search.sh: link 2's and link 3's from +seed=1 +pairs=1 +triples=1
  // +least_offset=10, and links 0 and 1 were checked with +word0 and +word1
  bit [25:0] repeated_words[LINKS][$];
  int repeated_next[LINKS];
  bit repeating = 1'b0;

  function automatic bit [25:0] next_repeated(int link);
    bit [25:0] word;

    word = repeated_words[link][repeated_next[link]];
    repeated_next[link] = (repeated_next[link] + 1) % repeated_words[link].size();
    return word;
  endfunction

  // the queue is kept short, so that the frames follow the blanking without a gap
  task automatic keep_repeating();
    while (repeating) begin
      for (int link = 0; link < LINKS; link++)
        while (frames[link].size() < 4)
          void'(send_word(link, next_repeated(link)));
      @(ref_clk);
    end
  endtask

  // wire position of each link's next sample 0, in bits: the front end's model starts each link at phase[link]
  // on its first edge, moves it 70 samples of a quarter bit at every edge at 0 ppm, and adds each phase jump,
  // which the bench writes through jump_wire
  real first_phase[LINKS];
  bit first_phase_taken = 1'b0;
  real wire_jumps[LINKS] = '{default: 0.0};
  bit wire_offset = 1'b0;

  always @(ref_clk) begin
    #0.5;
    if (!first_phase_taken && word_count > 0) begin
      first_phase = phase;
      first_phase_taken = 1'b1;
    end
    for (int link = 0; link < LINKS; link++)
      if (ppm[link] != 0.0)
        wire_offset = 1'b1;
  end

  function automatic void jump_wire(int link, real bits);
    phase_jump[link] = bits;
    wire_jumps[link] += bits;
  endfunction

  function automatic real wire_position(int link);
    real position;

    position = first_phase[link] + 17.5 * real'(word_count) + wire_jumps[link];
    if (wire_offset)
      fail($sformatf("wire position of link %0d: a frequency offset came first", link));
    if (frames_sent[link] != longint'($floor((position - 0.25) / 35.0)) + 1)
      fail($sformatf("wire position of link %0d: %.2f bits, but %0d frames sent", link, position, frames_sent[link]));
    return position;
  endfunction

  // The first bit that the CDR picks after the reset lies first_bit[link] bits into a frame. The hunt's first
  // two windows hold the picker's 53 zero bits, so its third starts 19 bits later, four bits before the wrong
  // offset
  task automatic repeated_blanking();
    int wrong_offset[LINKS];
    int first_bit[LINKS];
    bit [15:0] status;
    bit [3:0] locked_seen;
    longint start;
    int polls;
    int records;
    int lines;
    int frame_ends;

    repeated_words[0] = '{26'h0135570, 26'h0732721};
    repeated_words[1] = '{26'h095750A, 26'h0E2BEB3};
    repeated_words[2] = '{26'h0162144, 26'h0D8380A};
    repeated_words[3] = '{26'h090D07F, 26'h043C4EF, 26'h0315C3F};
    wrong_offset = '{22, 19, 27, 22};

    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      idle_changes[link] = 1'b0;
      ppm[link] = 0.0;
      new_epoch(link, 1'b1, 1'b0, 1'b0);
      current(link).reference.add_ring_reset(1'b1);
      first_bit[link] = (wrong_offset[link] - 19 - 4 + 35) % 35;
    end

    // bit phases
    // the CDR's first word comes four words after the jump, 70 bits on, and its sampling class starts
    // half a bit after sample 0
    wait_ns(200.0);
    @(ref_clk);
    #1.0;
    for (int link = 0; link < LINKS; link++) begin
      real jump;

      jump = real'(first_bit[link]) - wire_position(link);
      jump -= 35.0 * $floor(jump / 35.0);
      jump_wire(link, jump);
    end
    @(ref_clk);
    #1.0;
    for (int link = 0; link < LINKS; link++) begin
      frames[link].delete();
      disparity[link] = 0;
      repeated_next[link] = 0;
    end
    repeating = 1'b1;
    fork
      keep_repeating();
    join_none
    word_cycles(2);
    #3.0;
    rst_n = 1'b1;
    start = word_count;
    records = bus_records.size();
    spi_released_ns = $realtime + RESET_TO_SELECT_NS - DESELECT_NS;

    // no lock, no entry and nothing counted during the blanking
    locked_seen = 4'b0000;
    polls = 0;
    while (word_count < start + 3000) begin
      spi_read(REG_STATUS, status);
      locked_seen |= status[3:0];
      polls++;
    end
    check(locked_seen == 4'b0000, $sformatf("repeated blanking: links %04b locked during the blanking (%0d STATUS reads)",
                                            locked_seen, polls));
    for (int link = 0; link < LINKS; link++) begin
      int value;

      read_counter(link, CORRECTED, value);
      check(value == 0, $sformatf("repeated blanking: CORRECTED[%0d] %0d after the blanking", link, value));
      read_counter(link, UNCORRECTABLE, value);
      check(value == 0, $sformatf("repeated blanking: UNCORRECTABLE[%0d] %0d after the blanking", link, value));
      read_counter(link, LOCK_LOSS, value);
      check(value == 0, $sformatf("repeated blanking: LOCK_LOSS[%0d] %0d after the blanking", link, value));
    end
    expect_register(REG_IRQ_STATUS, 16'h0000, "repeated blanking, after the blanking");
    expect_register(REG_STATUS, 16'h0000, "repeated blanking, after the blanking");
    for (int link = 0; link < LINKS; link++)
      check(current(link).observed.size() == 0, $sformatf("repeated blanking: %0d bus words of link %0d during the blanking",
                                                          current(link).observed.size(), link));
    check(bus_records.size() == records && entry_left == 0,
          $sformatf("repeated blanking: %0d bus entries during the blanking", bus_records.size() - records));

    // three frames follow the blanking; the writer skips the first, inside which every link locks
    repeating = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      for (int frame = 0; frame < 3; frame++) begin
        capture_on = frame == 0;
        for (int i = 0; i < 4; i++)
          void'(send(link, next_repeated(link)));
        capture_on = 1'b0;
        send_blank(link, 2, 1'b1);
        for (int line = 0; line < 4; line++) begin
          send_line(link, 40);
          send_blank(link, 4, 1'b1);
        end
        void'(send(link, next_repeated(link)));
      end
    end
    captured.delete();
    wait_bus_quiet(2000.0, 60000.0);
    check_entries("repeated blanking");
    for (int link = 0; link < LINKS; link++) begin
      link_epoch epoch;

      epoch = current(link);
      lines = 0;
      frame_ends = 0;
      foreach (epoch.observed[i])
        if (is_tag(epoch.observed[i])) begin
          lines += tag_kind(epoch.observed[i]) == TAG_LINE;
          frame_ends += tag_kind(epoch.observed[i]) == TAG_FRAME_END;
        end
      check(lines == 8 && frame_ends == 2,
            $sformatf("repeated blanking: %0d lines and %0d frame ends of link %0d, expected those of the second and third frames",
                      lines, frame_ends, link));
      check_counters(link, 0, 0, 0, 0, "repeated blanking");
    end
    expect_register(REG_IRQ_STATUS, 16'h0000, "repeated blanking");
    expect_register(REG_STATUS, 16'h000F, "repeated blanking, after the frames");
    for (int link = 0; link < LINKS; link++)
      idle_changes[link] = 1'b1;
  endtask

  // back-channel, frame sync and echo cancellation

  bit fsync_repeat_on = 1'b0;

  task automatic fsync_pulses(int link, int count);
    for (int i = 0; i < count; i++) begin
      word_cycles($urandom_range(60, 30));
      pulse_fsync(link, 6);
    end
  endtask

  task automatic fsync_repeat(int link);
    while (fsync_repeat_on) begin
      pulse_fsync(link, 20);
      word_cycles(20);
    end
  endtask

  // four ones in a row open a control marker, because an idle line has at most two
  task automatic wait_control_marker(int link, int from);
    real deadline;
    int ones;
    int next;

    deadline = $realtime + 4000.0;
    ones = 0;
    next = from;
    forever begin
      while (next < backchannel_seen[link].size() && ones < 4) begin
        ones = backchannel_seen[link][next] ? ones + 1 : 0;
        next++;
      end
      if (ones == 4)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("backchannel: no control marker on link %0d", link));
        break;
      end
      @(ref_clk);
    end
  endtask

  // back-channel record against the stimulus
  task automatic check_line(int link, bit [7:0] bytes[$], int least_cuts, string what);
    line_event events[$];
    string problem;
    int fsyncs;
    int controls;
    int cuts;
    int delay;
    int shortest;
    int longest;

    decode_line(link, events, problem);
    check(problem == "", $sformatf("%s: %s", what, problem));
    note($sformatf("link %0d back-channel:%s", link, describe_events(events)));
    fsyncs = 0;
    controls = 0;
    cuts = 0;
    shortest = 1000;
    longest = 0;
    foreach (events[i]) begin
      case (events[i].kind)
        LINE_FSYNC: begin
          if (fsyncs < fsync_rise_cycle[link].size()) begin
            delay = int'(events[i].cycle - fsync_rise_cycle[link][fsyncs]);
            check_fsync_delay(link, fsync_rise_cycle[link][fsyncs], events[i].cycle, what);
            shortest = delay < shortest ? delay : shortest;
            longest = delay > longest ? delay : longest;
          end
          fsyncs++;
        end
        LINE_CONTROL: begin
          check(events[i].parity_ok, $sformatf("%s: control byte %02h on link %0d has odd parity", what,
                                               events[i].value, link));
          check(controls < bytes.size() && events[i].value == bytes[controls],
                $sformatf("%s: control byte %02h on link %0d, expected %s", what, events[i].value, link,
                          controls < bytes.size() ? $sformatf("%02h", bytes[controls]) : "none"));
          controls++;
        end
        default: begin
          cuts++;
          check(i + 2 < events.size() && events[i + 1].kind == LINE_FSYNC && events[i + 2].kind != LINE_FSYNC
                && events[i + 2].cycle == events[i + 1].cycle + 8,
                $sformatf("%s: control frame on link %0d cut at cycle %0d is not resent after its frame sync",
                          what, link, events[i].cycle));
        end
      endcase
    end
    check(fsyncs == fsync_rise_cycle[link].size(), $sformatf("%s: %0d frame syncs on link %0d for %0d fsync edges",
                                                             what, fsyncs, link, fsync_rise_cycle[link].size()));
    check(controls == bytes.size(), $sformatf("%s: %0d control bytes on link %0d, expected %0d", what, controls,
                                              link, bytes.size()));
    check(cuts >= least_cuts, $sformatf("%s: %0d cut control frames on link %0d", what, cuts, link));
    if (fsyncs > 0)
      note($sformatf("link %0d: frame sync %0d to %0d cycles after the fsync edge", link, shortest, longest));
  endtask

  task automatic test_backchannel();
    bit [7:0] bytes[LINKS][$];
    bit [7:0] value_byte;
    bit [7:0] dropped_byte;
    bit [15:0] value;
    int from;
    int errors;
    int counter;
    longint large_residuals[LINKS];
    int taps[8];
    real deadline;

    record_enable = 1'b1;
    random_phases();
    start_chip();
    restart_history();

    // control byte on each link
    for (int link = 0; link < LINKS; link++) begin
      value_byte = 8'($urandom());
      bytes[link].push_back(value_byte);
      spi_write(link_register(link, BC_TX), {8'($urandom()), value_byte});
    end
    for (int link = 0; link < LINKS; link++)
      expect_register(link_register(link, BC_TX), {8'h00, bytes[link][0]}, "backchannel, byte read back");

    // frame syncs on every link
    fork
      fsync_pulses(0, 3);
      fsync_pulses(1, 3);
      fsync_pulses(2, 3);
      fsync_pulses(3, 3);
    join

    // frame sync inside a control frame
    for (int link = 0; link < LINKS; link++) begin
      value_byte = 8'($urandom());
      bytes[link].push_back(value_byte);
      from = backchannel_seen[link].size();
      spi_write(link_register(link, BC_TX), {8'h00, value_byte});
      wait_control_marker(link, from);
      word_cycles(16);
      pulse_fsync(link, 6);
      word_cycles(120);
    end

    // control frame held busy by frame syncs
    fsync_repeat_on = 1'b1;
    fork
      fsync_repeat(1);
    join_none
    word_cycles(100);
    value_byte = 8'($urandom());
    dropped_byte = ~value_byte;
    bytes[1].push_back(value_byte);
    spi_write(link_register(1, BC_TX), {8'h00, value_byte});
    expect_register(link_register(1, BC_TX), {7'b0, 1'b1, value_byte}, "backchannel, busy while frame syncs cut it");
    spi_read(REG_STATUS, value);
    check(value[7:4] == 4'b0010, $sformatf("backchannel: STATUS 0x%04h, expected link 1 busy", value));
    spi_write(link_register(1, BC_TX), {8'h00, dropped_byte});
    expect_register(link_register(1, BC_TX), {7'b0, 1'b1, value_byte}, "backchannel, write while busy");
    fsync_repeat_on = 1'b0;
    word_cycles(200);
    expect_register(link_register(1, BC_TX), {8'h00, value_byte}, "backchannel, after the frame syncs stop");
    spi_read(REG_STATUS, value);
    check(value[7:4] == 4'b0000, $sformatf("backchannel: STATUS 0x%04h, expected no link busy", value));

    for (int link = 0; link < LINKS; link++)
      check_line(link, bytes[link], 1, "backchannel");

    // echo above the data level, canceller off
    taps = '{36, -26, 18, -12, 9, -6, 4, -3};
    for (int link = 0; link < LINKS; link++) begin
      for (int k = 0; k < 8; k++)
        echo_tap[link][k] = (link % 2 == 0 ? 1 : -1) * (taps[k] + link);
      spi_write(link_register(link, ECHO_CTRL), 16'h0008);
      current(link).unchecked = 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      large_residuals[link] = residual_large[link];
      echo_enable[link] = 1'b1;
    end
    fsync_random_on = 1'b1;
    fork
      fsync_random(0);
      fsync_random(1);
      fsync_random(2);
      fsync_random(3);
    join_none
    word_cycles(400);
    for (int link = 0; link < LINKS; link++) begin
      check(residual_large[link] > large_residuals[link], $sformatf("backchannel: echo on link %0d never above the data level",
                                                          link));
      expect_register(link_register(link, ECHO_DAC), 16'h0000, "backchannel, cancel off");
      errors = 0;
      for (int offset = CORRECTED; offset <= LOCK_LOSS; offset++) begin
        read_counter(link, offset, counter);
        errors += counter;
      end
      check(errors > 0, $sformatf("backchannel: no bit errors on link %0d before the canceller runs", link));
    end

    // adaptation at the default step
    for (int link = 0; link < LINKS; link++)
      spi_write(link_register(link, ECHO_CTRL), 16'h000B);
    deadline = $realtime + 110000.0;
    while ($realtime < deadline)
      spi_write(link_register($urandom_range(3), BC_TX), 16'($urandom_range(255)));

    // converged echo
    // idle words first end any frame that the errors opened
    for (int link = 0; link < LINKS; link++)
      send_blank(link, 300, 1'b0);
    wait_streams_done();
    wait_ns(4000.0);
    clear_counters();
    for (int link = 0; link < LINKS; link++) begin
      large_residuals[link] = residual_large[link];
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      send_frame(link, 2, 256, 200);
    end
    while (frames[0].size() > 0 || frames[1].size() > 0 || frames[2].size() > 0 || frames[3].size() > 0)
      spi_write(link_register($urandom_range(3), BC_TX), 16'($urandom_range(255)));
    wait_bus_quiet(2000.0, 50000.0);
    check_entries("backchannel, echo cancelled");
    for (int link = 0; link < LINKS; link++) begin
      check(residual_large[link] == large_residuals[link], $sformatf("backchannel: %0d words on link %0d with a residual echo above the data level after convergence",
                                                           residual_large[link] - large_residuals[link], link));
      check_counters(link, 0, 0, 0, 0, "backchannel, echo cancelled");
      expect_dac(link, "backchannel, echo cancelled");
      spi_read(link_register(link, ECHO_DAC), value);
      check(value[7:0] != 8'h00, $sformatf("backchannel: ECHO_DAC[%0d] is 0 with an echo of %0d", link, echo_tap[link][0]));
    end
    fsync_random_on = 1'b0;
    word_cycles(100);
  endtask

  // echo canceller replayed from the recorded chips and error bits

  // the chip is built with 11 taps, and the replay must hold the same count
  localparam int ECHO_TAPS = 11;
  localparam int WEIGHT_LIMIT = 8192;

  // the canceller's chip history is cleared in reset, which reads as -1
  function automatic int recorded_chip(int link, int edge_index, int first_edge);
    if (edge_index < first_edge)
      return -1;
    return backchannel_seen[link][edge_index] ? 1 : -1;
  endfunction

  // weights count 1/64 of a DAC step, and the error bit of word n moves them at edge n + 2
  function automatic int echo_mismatches(int link, int first_edge, int step, output int edges_at_limit,
                                         output string message);
    int edges;
    int weights[];
    int mismatches;

    edges = dac_seen[link].size();
    weights = new[(edges + 1) * ECHO_TAPS];
    foreach (weights[i])
      weights[i] = 0;
    edges_at_limit = 0;
    for (int t = first_edge; t < edges; t++) begin
      bit error_bit;

      error_bit = t > first_edge && residual[link][t - 2] > 0;
      for (int k = 0; k < ECHO_TAPS; k++) begin
        int weight;

        weight = weights[t * ECHO_TAPS + k];
        weight += error_bit == (recorded_chip(link, t - 4 - 2 * k, first_edge) > 0) ? step : -step;
        if (weight > WEIGHT_LIMIT - 1)
          weight = WEIGHT_LIMIT - 1;
        if (weight < -WEIGHT_LIMIT)
          weight = -WEIGHT_LIMIT;
        weights[(t + 1) * ECHO_TAPS + k] = weight;
      end
      if (weights[(t + 1) * ECHO_TAPS] == WEIGHT_LIMIT - 1 || weights[(t + 1) * ECHO_TAPS] == -WEIGHT_LIMIT)
        edges_at_limit++;
    end

    // code captured at edge m, tap k's weight taken 1 + (k - 1) / 4 cycles early
    mismatches = 0;
    message = "";
    for (int m = first_edge + 8; m < edges; m++) begin
      int sum;
      int code;

      sum = 32;
      for (int k = 0; k < ECHO_TAPS; k++) begin
        int delay;

        delay = k == 0 ? 0 : 1 + (k - 1) / 4;
        sum += weights[(m - 1 - delay) * ECHO_TAPS + k] * recorded_chip(link, m - 1 - 2 * k, first_edge);
      end
      code = sum >>> 6;
      if (code > 127)
        code = 127;
      if (code < -128)
        code = -128;
      if (code != dac_seen[link][m]) begin
        if (mismatches == 0)
          message = $sformatf("link %0d: DAC code %0d at edge %0d after the reset, expected %0d", link,
                              dac_seen[link][m], m - first_edge, code);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  task automatic test_echo();
    int taps[ECHO_TAPS];
    int first_edge;
    int mismatches;
    int edges_at_limit;
    string message;
    real deadline;

    record_enable = 1'b1;
    taps = '{36, -26, 18, -12, 9, -6, 4, -3, 2, -2, 1};
    for (int link = 0; link < LINKS; link++) begin
      for (int k = 0; k < ECHO_TAPS; k++)
        echo_tap[link][k] = (link % 2 == 0 ? 1 : -1) * (taps[k] + (taps[k] > 0 ? link : -link));
      echo_enable[link] = 1'b1;
    end

    // link 1's first tap lies beyond the weights' range, so its weight saturates
    for (int k = 0; k < ECHO_TAPS; k++)
      echo_tap[1][k] = 0;
    echo_tap[1][0] = 150;

    // the reset synchronizer releases two edges after rst_n rises
    rst_n = 1'b0;
    wait_ns(204.0);
    rst_n = 1'b1;
    first_edge = int'(word_count) + 2;
    monitor_on = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      current(link).unchecked = 1'b1;
    end
    wait_ns(RESET_TO_SELECT_NS);

    // control bytes and frame syncs vary the chips
    fsync_random_on = 1'b1;
    fork
      fsync_random(0);
      fsync_random(1);
      fsync_random(2);
      fsync_random(3);
    join_none
    deadline = $realtime + 36000.0;
    while ($realtime < deadline)
      spi_write(link_register($urandom_range(3), BC_TX), 16'($urandom_range(255)));
    fsync_random_on = 1'b0;
    for (int link = 0; link < LINKS; link++)
      expect_dac(link, "echo");

    for (int link = 0; link < LINKS; link++) begin
      mismatches = echo_mismatches(link, first_edge, 4, edges_at_limit, message);
      note($sformatf("link %0d: %0d DAC codes, %0d off the echo cancellation rule, tap 0 at its limit for %0d edges",
                     link, dac_seen[link].size() - first_edge - 8, mismatches, edges_at_limit));
      check(mismatches == 0, $sformatf("echo: %0d DAC codes off the rule, first: %s", mismatches, message));
      if (link == 1)
        check(edges_at_limit > 1000, "echo: tap 0 of link 1 did not stay at its limit");
    end
  endtask

  // registers and the spi port

  task automatic reset_chip(real low_ns);
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    wait_ns(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_spi();
    bit [15:0] value;
    bit [31:0] ignored;
    bit [7:0] bytes[LINKS][$];
    bit [15:0] status;
    bit [15:0] expected_status;
    int corrected[LINKS];
    real released_ns;

    record_enable = 1'b1;

    // random samples keep every link out of lock while the reset values are read
    for (int link = 0; link < LINKS; link++)
      sample_flip_ppm[link] = 300000;
    rst_n = 1'b0;
    wait_ns(200.0);
    rst_n = 1'b1;
    released_ns = $realtime;
    monitor_on = 1'b1;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b0, 1'b0, 1'b0);
    restart_history();
    wait_ns(released_ns + RESET_TO_SELECT_NS - $realtime);

    // reset values
    expect_register(REG_CHIP_ID, 16'h4D44, "spi, first access after reset");
    expect_register(REG_SOFT_RESET, 16'h0000, "spi, reset value");
    expect_register(REG_STATUS, 16'h0000, "spi, reset value");
    expect_register(REG_IRQ_STATUS, 16'h0000, "spi, reset value");
    expect_register(REG_IRQ_ENABLE, 16'h0000, "spi, reset value");
    spi_read(REG_REVISION, value);
    check(value == REVISION, $sformatf("spi: REVISION reads 0x%04h, expected 0x%04h", value, REVISION));
    check(value[15:8] == 8'h04, $sformatf("spi: REVISION all-layer revision 0x%02h, expected 0x04", value[15:8]));
    check(value[7:0] == 8'h00, $sformatf("spi: REVISION metal revision 0x%02h, expected 0x00", value[7:0]));
    expect_register(REG_BC_DONE, 16'h0000, "spi, reset value");
    expect_register(REG_BC_DONE_ENABLE, 16'h0000, "spi, reset value");
    expect_register(REG_BC_CONTROL, 16'h0000, "spi, reset value");
    for (int link = 0; link < LINKS; link++) begin
      for (int offset = CORRECTED; offset <= BC_TX; offset++)
        expect_register(link_register(link, offset), 16'h0000, "spi, reset value");
      expect_register(link_register(link, ECHO_CTRL), 16'h000B, "spi, reset value");
      expect_dac(link, "spi, after reset");
      spi_read(link_register(link, CDR_FREQ), value);
      note($sformatf("link %0d without lock: CDR_FREQ %0d", link, $signed(value)));
      check(value[15:9] == {7{value[8]}}, $sformatf("spi: CDR_FREQ[%0d] 0x%04h not sign-extended", link, value));
    end
    expect_register(7'h0F, 16'h0000, "spi, unlisted address");
    expect_register(7'h30, 16'h0000, "spi, unlisted address");
    expect_register(7'h7F, 16'h0000, "spi, unlisted address");
    check(irq == 1'b0, "spi: irq high after reset");

    // access types
    spi_write(REG_CHIP_ID, 16'hFFFF);
    expect_register(REG_CHIP_ID, 16'h4D44, "spi, CHIP_ID written");
    spi_write(REG_STATUS, 16'hFFFF);
    expect_register(REG_STATUS, 16'h0000, "spi, STATUS written");
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    expect_register(REG_IRQ_STATUS, 16'h0000, "spi, IRQ_STATUS written with nothing pending");
    spi_write(REG_IRQ_ENABLE, 16'hFFFF);
    expect_register(REG_IRQ_ENABLE, 16'h0FFF, "spi, IRQ_ENABLE all ones");
    check(irq == 1'b0, "spi: irq high with no status bit set");
    spi_write(REG_IRQ_ENABLE, 16'h0A5A);
    spi_write(REG_REVISION, 16'hFFFF);
    spi_write(7'h7F, 16'hFFFF);
    expect_register(REG_REVISION, REVISION, "spi, REVISION written");
    expect_register(7'h7F, 16'h0000, "spi, unlisted address written");
    expect_register(REG_IRQ_ENABLE, 16'h0A5A, "spi, IRQ_ENABLE after writes to unlisted addresses");
    spi_write(REG_SOFT_RESET, 16'hFFE0);
    expect_register(REG_SOFT_RESET, 16'h0000, "spi, SOFT_RESET unused bits written");
    for (int link = 0; link < LINKS; link++) begin
      spi_write(link_register(link, ECHO_CTRL), 16'hFFF6);
      expect_register(link_register(link, ECHO_CTRL), 16'h0006, "spi, ECHO_CTRL written");
      spi_write(link_register(link, ECHO_CTRL), 16'h0009);
      word_cycles(8);
      expect_register(link_register(link, ECHO_DAC), 16'h0000, "spi, ECHO_DAC with cancel clear");
      spi_write(link_register(link, ECHO_CTRL), 16'h000B);
      spi_write(link_register(link, ECHO_DAC), 16'h00FF);
      expect_dac(link, "spi, ECHO_DAC written");
      spi_write(link_register(link, CDR_FREQ), 16'h0155);
      spi_read(link_register(link, CDR_FREQ), value);
      check(value[15:9] == {7{value[8]}}, $sformatf("spi: CDR_FREQ[%0d] 0x%04h after a write", link, value));
    end
    for (int link = 0; link < LINKS; link++) begin
      bytes[link].push_back(8'($urandom()));
      spi_write(link_register(link, BC_TX), {8'hFF, bytes[link][0]});
    end
    for (int link = 0; link < LINKS; link++)
      expect_register(link_register(link, BC_TX), {8'h00, bytes[link][0]}, "spi, BC_TX read back");
    for (int link = 0; link < LINKS; link++)
      check_line(link, bytes[link], 0, "spi");

    // one event of each kind per link
    // the loop's frequency wandered on random samples, so it settles before counting starts
    for (int link = 0; link < LINKS; link++)
      sample_flip_ppm[link] = 0;
    wait_lock(4'hF, 30000.0, "spi, lock");
    wait_ns(5000.0);
    clear_counters();
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    expect_register(REG_STATUS, 16'h000F, "spi, locked");
    for (int link = 0; link < LINKS; link++) begin
      corrected[link] = link + 1;
      for (int i = 0; i < corrected[link]; i++) begin
        send_blank(link, 20, 1'b0);
        void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'(1) << $urandom_range(33, 2)));
      end
      send_blank(link, 20, 1'b0);
      if (link % 2 == 0) begin
        send_frame(link, 1, 2200, 0);
        current(link).overflow_allowed = 1'b1;
      end
      else begin
        send_blank(link, 4, 1'b1);
        send_line(link, 64);
        send_blank(link, 20, 1'b1);
        for (int i = 0; i < 6; i++)
          void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b1), CLOCK_BITS));
        current(link).reference.add_lock_loss();
        for (int i = 0; i < 4; i++)
          void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), CLOCK_BITS));
      end
      send_blank(link, 100, 1'b0);
      void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'h0_0000_0084));
      send_blank(link, 20, 1'b0);
    end
    wait_bus_quiet(2000.0, 100000.0);
    check_entries("spi, events");
    for (int link = 0; link < LINKS; link++) begin
      check(lines_dropped[link] == (link % 2 == 0 ? 1 : 0), $sformatf("spi: %0d lines dropped on link %0d",
                                                                       lines_dropped[link], link));
      check_counters(link, corrected[link], 1, link % 2 == 0 ? 1 : 0, link % 2, "spi, events");
    end

    // interrupt status and enable
    expected_status = 16'h0FA5;
    expect_register(REG_IRQ_STATUS, expected_status, "spi, events");
    check(irq == 1'b1, "spi: irq low with enabled status bits set");
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    check(irq == 1'b0, "spi: irq high with nothing enabled");
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    check(irq == 1'b1, "spi: irq low with bit 2 enabled and set");
    spi_write(REG_IRQ_STATUS, 16'h0004);
    expected_status[2] = 1'b0;
    expect_register(REG_IRQ_STATUS, expected_status, "spi, IRQ_STATUS bit 2 cleared");
    check(irq == 1'b0, "spi: irq high after its status bit was cleared");
    spi_write(REG_IRQ_STATUS, 16'h0000);
    expect_register(REG_IRQ_STATUS, expected_status, "spi, IRQ_STATUS written with zeros");
    spi_write(REG_IRQ_ENABLE, 16'h0080);
    check(irq == 1'b1, "spi: irq low with bit 7 enabled and set");
    spi_write(REG_IRQ_STATUS, 16'h0F80);
    expected_status = 16'h0021;
    expect_register(REG_IRQ_STATUS, expected_status, "spi, IRQ_STATUS bits 11 to 7 cleared");
    check(irq == 1'b0, "spi: irq high after bit 7 was cleared");

    // any write clears a counter
    spi_write(link_register(2, CORRECTED), 16'hBEEF);
    spi_write(link_register(0, UNCORRECTABLE), 16'h0001);
    spi_write(link_register(0, OVERFLOW), 16'h0000);
    spi_write(link_register(3, LOCK_LOSS), 16'hFFFF);
    check_counters(2, 0, 1, 1, 0, "spi, counter cleared");
    check_counters(0, 1, 0, 0, 0, "spi, counters cleared");
    check_counters(3, 4, 1, 0, 0, "spi, counter cleared");
    check_counters(1, 2, 1, 0, 1, "spi, other counters kept");

    // SOFT_RESET bits
    spi_write(REG_SOFT_RESET, 16'h0000);
    check_counters(3, 4, 1, 0, 0, "spi, SOFT_RESET written with zeros");
    soft_reset(5'h08, 20000.0, 1'b0, "spi, link 3 reset");
    new_epoch(3, 1'b1, 1'b1, 1'b1);
    check_counters(3, 0, 0, 0, 0, "spi, counters after the link 3 reset");
    soft_reset(5'h10, 20000.0, 1'b0, "spi, output-path reset");
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b0);
    check_counters(1, 2, 1, 0, 1, "spi, counters after the output-path reset");

    // aborted frames
    spi_write(REG_IRQ_ENABLE, 16'h0123);
    spi_abort({8'h00, 1'b0, REG_IRQ_ENABLE, 16'h0FFF}, 24, 23);
    expect_register(REG_IRQ_ENABLE, 16'h0123, "spi, write cut one bit short");
    spi_abort({1'b1, REG_CHIP_ID, 24'h0}, 32, 12);
    spi_abort({8'h00, 1'b0, REG_IRQ_ENABLE, 16'h0FFF}, 24, 7);
    spi_write(REG_IRQ_ENABLE, 16'h0321);
    expect_register(REG_IRQ_ENABLE, 16'h0321, "spi, write after aborted frames");

    // rst_n inside a frame
    spi_write(link_register(0, ECHO_CTRL), 16'h0006);
    spi_begin();
    spi_bits({1'b1, REG_CHIP_ID, 24'h0}, 10, ignored);
    reset_chip(150.0);
    spi_bits({8'h00, 1'b0, link_register(0, ECHO_CTRL), 16'h0004}, 24, ignored);
    spi_end();
    expect_register(link_register(0, ECHO_CTRL), 16'h000B, "spi, write after a reset that ended inside its frame");
    expect_register(REG_IRQ_ENABLE, 16'h0000, "spi, IRQ_ENABLE after rst_n during a frame");

    // rst_n, then a write at once
    spi_write(REG_IRQ_ENABLE, 16'h0A0A);
    wait_ns(200.0);
    reset_chip(200.0);
    released_ns = $realtime;
    spi_released_ns = released_ns + RESET_TO_SELECT_NS - DESELECT_NS;
    spi_write(REG_IRQ_ENABLE, 16'h0505);
    expect_register(REG_IRQ_ENABLE, 16'h0505, "spi, write in the first cycle after rst_n");
    expect_register(REG_CHIP_ID, 16'h4D44, "spi, after rst_n");
  endtask

  // resets in mid-traffic

  // a corrected and an uncorrectable word on each link, between frames
  task automatic send_error_words();
    int first;

    for (int link = 0; link < LINKS; link++) begin
      send_blank(link, 10, 1'b0);
      void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'(1) << $urandom_range(33, 2)));
      send_blank(link, 10, 1'b0);
      first = $urandom_range(33, 3);
      void'(send(link, data_word(pixel(), pixel(), 1'b0, 1'b0),
                 (35'(1) << first) | (35'(1) << $urandom_range(first - 1, 2))));
      send_blank(link, 10, 1'b0);
    end
    wait_streams_done();
    word_cycles(60);
  endtask

  task automatic expect_error_counts(bit [3:0] reset_links, string what);
    int value;

    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, CORRECTED, value);
      check(value == (reset_links[link] ? 0 : 1), $sformatf("%s: CORRECTED[%0d] %0d after the reset", what, link,
                                                            value));
      read_counter(link, UNCORRECTABLE, value);
      check(value == (reset_links[link] ? 0 : 1), $sformatf("%s: UNCORRECTABLE[%0d] %0d after the reset", what,
                                                            link, value));
    end
  endtask

  task automatic clean_frames(string what);
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 256, 200);
    wait_bus_quiet(1500.0, 60000.0);
  endtask

  task automatic test_resets();
    int period;
    int target;
    int first;
    int others[$];
    int cuts;
    bit [7:0] bytes[$];
    bit [15:0] value;
    real released_ns;
    int lagging[3];

    record_enable = 1'b1;
    random_phases();
    start_chip();
    spi_write(link_register(1, ECHO_CTRL), 16'h0005);
    send_error_words();

    // link reset, writer far ahead
    period = words_of_us(25.0);
    first = line_tags;
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 1280, period, 4, 8);
    wait_line_tags(first + 4, 60000.0);
    target = line_tag_links[first + 3];
    note($sformatf("link %0d reset while its line is sent", target));
    soft_reset(5'(1 << target), 20000.0, 1'b1, "link reset");
    new_epoch(target, 1'b1, 1'b1, 1'b1);
    restart_history();
    bytes.push_back(8'($urandom()));
    spi_write(link_register(target, BC_TX), {8'h00, bytes[0]});
    expect_error_counts(4'(1 << target), "link reset");
    pulse_fsync(target, 6);
    wait_streams_done();
    word_cycles(100);
    check_line(target, bytes, 0, "link reset");
    clean_frames("after the link reset");

    // output-path reset mid-line
    first = line_tags;
    cuts = cut_tags;
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 1280, period, 4, 8);
    wait_line_tags(first + 1, 60000.0);
    soft_reset(5'h10, 20000.0, 1'b0, "output-path reset");
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b0);
    expect_register(REG_CHIP_ID, 16'h4D44, "first access after the output-path reset");
    check(cut_tags == cuts + 1, $sformatf("output-path reset: %0d line-cut tags", cut_tags - cuts));
    for (int link = 0; link < LINKS; link++)
      if (epochs[link][epochs[link].size() - 2].cut)
        note($sformatf("line of link %0d cut after %0d words: %s", link,
                       epochs[link][epochs[link].size() - 2].cut_words.size() - 1,
                       describe_word(epochs[link][epochs[link].size() - 2].cut_tag)));
    wait_streams_done();
    word_cycles(100);
    clean_frames("after the output-path reset");

    // rst_n mid-line
    first = line_tags;
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 1280, words_of_us(14.0), 4, 8);
    wait_line_tags(first + 2, 60000.0);
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    word_cycles(8);
    check(irq == 1'b0, "rst_n: irq high in reset");
    for (int link = 0; link < LINKS; link++)
      check(dac_seen[link][dac_seen[link].size() - 1] == 0, $sformatf("rst_n: DAC code %0d on link %0d in reset",
                                                                      dac_seen[link][dac_seen[link].size() - 1],
                                                                      link));
    pulse_fsync(1, 6);
    wait_streams_done();
    wait_ns(1000.0);
    rst_n = 1'b1;
    released_ns = $realtime;
    restart_history();
    wait_ns(released_ns + RESET_TO_SELECT_NS - $realtime);
    expect_register(REG_CHIP_ID, 16'h4D44, "first access after rst_n");
    expect_register(link_register(1, ECHO_CTRL), 16'h000B, "rst_n");
    expect_error_counts(4'hF, "rst_n");
    pulse_fsync(0, 6);
    word_cycles(60);
    bytes.delete();
    check_line(0, bytes, 0, "rst_n");
    check_line(1, bytes, 0, "rst_n");
    wait_lock(4'hF, 30000.0, "rst_n");
    clean_frames("after rst_n");

    // spi_cs_n high mid-frame
    spi_write(REG_IRQ_ENABLE, 16'h0111);
    spi_abort({8'h00, 1'b0, REG_IRQ_ENABLE, 16'h0FFF}, 24, 16);
    expect_register(REG_IRQ_ENABLE, 16'h0111, "first access after an aborted write");
    spi_abort({1'b1, REG_IRQ_ENABLE, 24'h0}, 32, 20);
    spi_write(REG_IRQ_ENABLE, 16'h0222);
    expect_register(REG_IRQ_ENABLE, 16'h0222, "write after an aborted read");

    // remaining link resets
    send_error_words();
    for (int link = 0; link < LINKS; link++)
      if (link != target)
        others.push_back(link);
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 1280, period, 4, 8);
    wait_sent(others[2], frames[others[2]].size() - 320);
    soft_reset(5'(1 << others[2]), 20000.0, 1'b0, "link reset in the middle of a line");
    new_epoch(others[2], 1'b1, 1'b1, 1'b1);
    restart_history();
    bytes.delete();
    bytes.push_back(8'($urandom()));
    spi_write(link_register(others[2], BC_TX), {8'h00, bytes[0]});

    first = line_tags;
    do begin
      wait_line_tags(first + 1, 60000.0);
      first++;
    end while (line_tags >= first && line_tag_links[first - 1] != others[0] && line_tag_links[first - 1] != others[1]);
    if (line_tag_links[first - 1] == others[1]) begin
      others[1] = others[0];
      others[0] = line_tag_links[first - 1];
    end
    spi_write(REG_SOFT_RESET, 16'(1 << others[0]));
    spi_write(REG_SOFT_RESET, 16'(1 << others[1]));
    spi_read(REG_SOFT_RESET, value);
    check(value[others[0]] == 1'b1, $sformatf("overlapping link resets: SOFT_RESET 0x%04h while link %0d's line is sent",
                                              value, others[0]));
    released_ns = $realtime + 20000.0;
    while (value[4:0] != 0 && $realtime < released_ns)
      spi_read(REG_SOFT_RESET, value);
    check(value[4:0] == 0, $sformatf("overlapping link resets: SOFT_RESET still 0x%04h", value));
    new_epoch(others[0], 1'b1, 1'b1, 1'b1);
    new_epoch(others[1], 1'b1, 1'b1, 1'b1);
    expect_error_counts(4'hF & ~4'(1 << target), "link resets");
    check_line(others[2], bytes, 0, "link reset in the middle of a line");
    wait_streams_done();
    word_cycles(100);
    clean_frames("after the link resets");

    // output-path reset after a link's acknowledge, with rings 1, 2 and 0 last in turn
    // at an out_clk period of 3 us the ring that runs a second handshake ends microseconds after
    // the others, which SPI reads can resolve. SOFT_RESET[4] reads 1 until that ring is done, so
    // every camera's next frame after it reads 0 must be delivered
    lagging = '{1, 2, 0};
    foreach (lagging[i]) begin
      out_half_ns = 1500.0;
      wait_ns(3000.0);
      spi_write(REG_SOFT_RESET, 16'(1 << lagging[i]));
      wait_ns(7400.0);
      spi_write(REG_SOFT_RESET, 16'h0010);
      for (int link = 0; link < LINKS; link++)
        new_epoch(link, 1'b1, 1'b1, link == lagging[i]);
      released_ns = $realtime + 100000.0;
      do
        spi_read(REG_SOFT_RESET, value);
      while (value[4:0] != 0 && $realtime < released_ns);
      check(value[4:0] == 0, $sformatf("link %0d reset, then output-path reset: SOFT_RESET still 0x%04h",
                                       lagging[i], value));
      for (int link = 0; link < LINKS; link++)
        send_frame(link, 1, 32, 0);
      wait_streams_done();
      word_cycles(100);
      out_half_ns = 5.0;
      wait_bus_quiet(1500.0, 60000.0);
      for (int link = 0; link < LINKS; link++)
        check(epoch_lines(current(link)) == 1,
              $sformatf("link %0d reset, then output-path reset: %0d lines of link %0d after SOFT_RESET read 0",
                        lagging[i], epoch_lines(current(link)), link));
    end
    deferred_output_rings();
    first_cycle_resets();
    check_entries("resets");
  endtask

  // four aligned cameras

  // four links in step
  // links with the same phase, offset and stream from the same reset must hold the same F and drive the
  // same back-channel and DAC codes. A line held at 0 has no edges, so F stands still while it is read
  function automatic void send_in_step(bit [25:0] words[$]);
    foreach (words[i])
      for (int link = 0; link < LINKS; link++)
        void'(send(link, words[i]));
  endfunction

  function automatic void blank_in_step(int count, bit frame_valid);
    bit [25:0] words[$];

    for (int i = 0; i < count; i++)
      words.push_back(data_word(pixel(), pixel(), 1'b0, frame_valid));
    send_in_step(words);
  endfunction

  function automatic void line_in_step(int pixels);
    bit [25:0] words[$];

    for (int i = 0; i < pixels / 2; i++)
      words.push_back(data_word(pixel(), pixel(), 1'b1, 1'b1));
    send_in_step(words);
  endfunction

  task automatic frozen_frequencies(output bit [15:0] values[LINKS], input string what);
    for (int link = 0; link < LINKS; link++) begin
      frames[link].delete();
      for (int i = 0; i < 1000; i++)
        send_raw(link, 35'd0);
    end
    word_cycles(40);
    for (int link = 0; link < LINKS; link++)
      spi_read(link_register(link, CDR_FREQ), values[link]);
    for (int link = 0; link < LINKS; link++) begin
      check(values[link] == values[0], $sformatf("%s: CDR_FREQ[%0d] 0x%04h, link 0 0x%04h with the same samples",
                                                what, link, values[link], values[0]));
      frames[link].delete();
    end
    note($sformatf("%s: F %0d", what, $signed(values[0])));
  endtask

  // ring filled exactly, then overflowed inside a line
  // after the link resets the first line of 8 words puts the next header at 8, so the last pixel
  // words of the line of 1,023 go to addresses 1,024 to 1,031. The line of 1,100 cannot fit
  task automatic ring_lines_in_step();
    int value;

    for (int link = 0; link < LINKS; link++) begin
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      current(link).overflow_allowed = 1'b1;
    end
    blank_in_step(4, 1'b1);
    line_in_step(14);
    blank_in_step(4, 1'b1);
    line_in_step(2046);
    blank_in_step(words_of_us(35.0), 1'b1);
    line_in_step(2200);
    blank_in_step(4, 1'b1);
    line_in_step(256);
    blank_in_step(4, 1'b0);
    wait_bus_quiet(2000.0, 150000.0);
    check_entries("links in step, ring lines");
    for (int link = 0; link < LINKS; link++) begin
      check(epoch_lines(current(link)) == 3 && current(link).dropped == 1,
            $sformatf("links in step: link %0d sent %0d lines and dropped %0d, expected 3 and the line of 1,100 words",
                      link, epoch_lines(current(link)), current(link).dropped));
      read_counter(link, OVERFLOW, value);
      check(value == 1, $sformatf("links in step: OVERFLOW[%0d] %0d, expected 1", link, value));
    end
  endtask

  task automatic links_in_step();
    bit [15:0] values[LINKS];
    bit [25:0] still[$];
    int frequency;

    // chip reset, then 300 cycles of acquisition
    for (int link = 0; link < LINKS; link++)
      disparity[link] = 0;
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    wait_ns(200.0);
    rst_n = 1'b1;
    spi_released_ns = $realtime + RESET_TO_SELECT_NS - DESELECT_NS;
    blank_in_step(400, 1'b0);
    word_cycles(300);
    frozen_frequencies(values, "links in step, acquisition after rst_n");

    // link resets of all four, and frame syncs on all four
    record_enable = 1'b1;
    restart_history();
    soft_reset(5'h0F, 20000.0, 1'b0, "links in step");
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    blank_in_step(400, 1'b0);
    fsync = 4'hF;
    word_cycles(4);
    fsync = 4'h0;
    word_cycles(300);
    frozen_frequencies(values, "links in step, acquisition after the link resets");
    blank_in_step(1000, 1'b0);
    wait_lock(4'hF, 30000.0, "links in step");
    ring_lines_in_step();
    deferred_resets_in_step();

    // a fast camera moves the edges across a class inside many words, so that two classes share a
    // word's votes. At 3,700 ppm the drift of 265/1,024 sample a cycle holds F at its limit of -255. The
    // offset ramps, because a step of more than about 1,000 ppm throws the loop out of lock
    blank_in_step(1000, 1'b0);
    ramp_ppm(3000.0, 8000.0);
    word_cycles(500);
    frozen_frequencies(values, "links in step, 3000 ppm");
    blank_in_step(800, 1'b0);
    ramp_ppm(3700.0, 3000.0);
    word_cycles(500);
    frozen_frequencies(values, "links in step, -255 limit");
    frequency = int'($signed(values[0]));
    check(frequency >= -255 && frequency <= -250,
          $sformatf("links in step: F %0d at +3700 ppm, expected -255 to -250", frequency));
    for (int link = 1; link < LINKS; link++) begin
      check(backchannel_seen[link] == backchannel_seen[0],
            $sformatf("links in step: back-channel of link %0d differs from link 0's", link));
      check(dac_seen[link] == dac_seen[0], $sformatf("links in step: DAC codes of link %0d differ from link 0's", link));
    end

    // quarter-bit steps on words without data
    // their frames hold two to four edges, so a word's class votes are counts of one or two against none.
    // Each step moves the edges by one class, four steps go each way, and the loop must answer every step
    // alike on every link
    blank_in_step(1200, 1'b0);
    ramp_ppm(0.0, 12000.0);
    word_cycles(300);
    for (int step = 0; step < 8; step++) begin
      for (int link = 0; link < LINKS; link++)
        frames[link].delete();
      still.delete();
      for (int i = 0; i < 400; i++)
        still.push_back(26'h0);
      send_in_step(still);
      word_cycles(300);
      for (int link = 0; link < LINKS; link++)
        jump_wire(link, step < 4 ? 0.25 : -0.25);
      word_cycles(40);
      frozen_frequencies(values, $sformatf("links in step, quarter-bit step %0d", step + 1));
    end
  endtask

  task automatic test_alignment();
    int period;
    int total;
    int value;
    bit [15:0] status;
    bit [3:0] overflowed;

    for (int link = 0; link < LINKS; link++) begin
      ppm[link] = 300.0;
      phase[link] = 0.5;
    end
    start_chip();

    // the shortest line period at which the specification rules out overflow, in whole words at +300 ppm
    period = int'($ceil(23900.0 * (1.0 + 300.0e-6) / WORD_NS));
    note($sformatf("aligned lines every %0d words", period));
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 1280, period, 4, 8);
    wait_bus_quiet(2000.0, 150000.0);
    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, OVERFLOW, value);
      check(value == 0, $sformatf("alignment: OVERFLOW[%0d] %0d at the shortest line period without overflow",
                                  link, value));
      check(epoch_lines(current(link)) == 2, $sformatf("alignment: %0d lines of link %0d",
                                                       epoch_lines(current(link)), link));
    end
    clear_counters();
    spi_write(REG_IRQ_STATUS, 16'hFFFF);

    // overflow below that period
    period = words_of_us(20.0);
    for (int link = 0; link < LINKS; link++) begin
      new_epoch(link, 1'b0, 1'b0, 1'b0);
      current(link).overflow_allowed = 1'b1;
      send_frame(link, 3, 1280, period, 4, 8);
    end
    wait_bus_quiet(2000.0, 150000.0);
    check_entries("alignment");
    total = 0;
    overflowed = 4'b0000;
    for (int link = 0; link < LINKS; link++) begin
      read_counter(link, OVERFLOW, value);
      check(value == current(link).dropped, $sformatf("alignment: OVERFLOW[%0d] %0d for %0d lines dropped", link,
                                                      value, current(link).dropped));
      note($sformatf("link %0d: %0d lines dropped at a 20 us line period", link, current(link).dropped));
      total += current(link).dropped;
      overflowed[link] = current(link).dropped > 0;
      check(epoch_lines(current(link)) + current(link).dropped == 3,
            $sformatf("alignment: link %0d lines %0d, dropped %0d", link, epoch_lines(current(link)),
                      current(link).dropped));
    end
    check(total > 0, "alignment: no overflow at a 20 us line period");
    spi_read(REG_IRQ_STATUS, status);
    check(status == {12'h000, overflowed}, $sformatf("alignment: IRQ_STATUS 0x%04h", status));
    links_in_step();
  endtask

  // round-robin order

  task automatic test_round_robin();
    int first;

    for (int link = 0; link < LINKS; link++)
      phase[link] = 0.5;
    start_chip();

    // identical cameras commit in the same cycle, so every entry is of the link after the previous one
    first = bus_records.size();
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 256, words_of_us(8.0));
    wait_bus_quiet(2000.0, 50000.0);
    check(bus_records.size() - first == 12, $sformatf("round robin: %0d entries from four aligned frames",
                                                      bus_records.size() - first));
    for (int i = first + 1; i < bus_records.size(); i++)
      check(bus_records[i].link == (bus_records[i - 1].link + 1) % LINKS,
            $sformatf("round robin: aligned entry %0d from link %0d follows link %0d", i - first,
                      bus_records[i].link, bus_records[i - 1].link));

    // links 0 and 1 commit 41 entries each while link 3's long line holds the bus
    first = bus_records.size();
    send_frame(3, 1, 1280, 0, 4, 4, words_of_us(25.0));
    for (int link = 0; link < 2; link++) begin
      send_blank(link, 4 + 640 + 60, 1'b0);
      send_frame(link, 40, 8, 8);
    end
    wait_bus_quiet(2000.0, 100000.0);
    check_entries("round robin");

    // then the two alternate, back to back
    if (bus_records.size() - first != 84 || bus_records[first].link != 3) begin
      fail($sformatf("round robin: %0d entries after the aligned frames, expected 84 from link 3's line on",
                     bus_records.size() - first));
      return;
    end
    for (int i = first + 1; i < bus_records.size() - 1; i++) begin
      check(bus_records[i].link == (i - first - 1) % 2,
            $sformatf("round robin: entry %0d after link 3's line is from link %0d, with links 0 and 1 waiting",
                      i - first - 1, bus_records[i].link));
      if (bus_records[i - 1].words > 0)
        check(bus_records[i].start_ns - bus_records[i - 1].end_ns < 10.5,
              $sformatf("round robin: %0.1f ns from the last pixel word of entry %0d to the next tag",
                        bus_records[i].start_ns - bus_records[i - 1].end_ns, i - first - 1));
    end
    check(bus_records[first + 83].link == 3 && bus_records[first + 83].kind == TAG_FRAME_END,
          "round robin: link 3's frame end is not the last entry");
  endtask

  // frame-end entries waiting while out_clk is stopped
  // 300 frames without lines leave 300 one-word entries in link 0's ring, more than an 8-bit count tells
  // apart. Every one must reach the bus once out_clk runs, and the frames after them whole
  task automatic waiting_frame_ends();
    link_epoch epoch;
    int frame_ends;
    int lines;

    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    wait_ns(200.0);
    rst_n = 1'b1;
    spi_released_ns = $realtime + RESET_TO_SELECT_NS - DESELECT_NS;
    repeat (300)
      @(posedge out_clk);
    pause_out();
    wait_lock(4'hF, 30000.0, "waiting frame ends");
    wait_ns(5000.0);
    clear_link_counters(0);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    current(0).unchecked = 1'b1;
    new_epoch(0, 1'b0, 1'b0, 1'b0);

    for (int i = 0; i < 300; i++) begin
      void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b1)));
      void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b0)));
    end
    wait_sent(0, 0);
    word_cycles(100);
    out_paused = 1'b0;
    word_cycles(2000);
    for (int frame = 0; frame < 6; frame++)
      send_frame(0, 4, 200, 150);
    wait_bus_quiet(2000.0, 100000.0);
    check_entries("waiting frame ends");

    epoch = current(0);
    frame_ends = 0;
    lines = 0;
    foreach (epoch.observed[i])
      if (is_tag(epoch.observed[i])) begin
        frame_ends += tag_kind(epoch.observed[i]) == TAG_FRAME_END;
        lines += tag_kind(epoch.observed[i]) == TAG_LINE;
      end
    check(frame_ends == 306 && lines == 24, $sformatf("waiting frame ends: %0d frame-end and %0d line tags of link 0, expected 306 and 24",
                                                      frame_ends, lines));
    check_counters(0, 0, 0, 0, 0, "waiting frame ends");
    expect_register(REG_IRQ_STATUS, 16'h0000, "waiting frame ends");
  endtask

  // frame valid and line valid

  task automatic test_frame_end();
    real fall_ns;
    int lines;
    int frame_ends;

    random_phases();
    start_chip();

    // link 0: late frame valid fall
    send_frame(0, 3, 256, 200, 4, 8, words_of_us(15.0));

    // link 1: back-to-back frames
    send_frame(1, 2, 128, 100, 0, 1);
    send_frame(1, 2, 128, 100, 0, 8);

    // link 2: early frame valid, empty frame
    send_frame(2, 2, 64, 100, words_of_us(5.0), 20);
    send_frame(2, 0, 0, 0, 50, 20);
    send_frame(2, 1, 1280, 0, 4, 8);

    // link 3: mixed line lengths
    send_blank(3, 4, 1'b1);
    send_line(3, 64);
    send_blank(3, 30, 1'b1);
    send_line(3, 1280);
    send_blank(3, 30, 1'b1);
    send_line(3, 640);
    send_blank(3, 8, 1'b0);

    wait_sent(0, 8);
    fall_ns = $realtime;
    lines = 0;
    foreach (bus_records[i])
      if (bus_records[i].link == 0 && bus_records[i].kind == TAG_LINE)
        lines++;
    check(lines == 3, $sformatf("frame end: %0d of 3 lines of link 0 sent before frame valid fell", lines));

    wait_bus_quiet(2000.0, 100000.0);
    check_entries("frame end");
    frame_ends = 0;
    foreach (bus_records[i])
      if (bus_records[i].link == 0 && bus_records[i].kind == TAG_FRAME_END) begin
        frame_ends++;
        check(bus_records[i].start_ns > fall_ns, "frame end: frame-end tag of link 0 before frame valid fell");
      end
    check(frame_ends == 1, $sformatf("frame end: %0d frame-end tags of link 0", frame_ends));
    for (int link = 0; link < LINKS; link++)
      check_counters(link, 0, 0, 0, 0, "frame end");
  endtask

  // a dropped line's error
  // with out_clk stopped and the ring empty, a line of 900 pixel words leaves room for 122 of the next
  // line's, which is dropped after its uncorrectable word 85. That error must reach the frame-end tag
  task automatic dropped_line_error();
    link_epoch epoch;
    bit [31:0] frame_end;

    wait_bus_quiet(1500.0, 60000.0);
    clear_link_counters(0);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    new_epoch(0, 1'b0, 1'b0, 1'b0);
    current(0).overflow_allowed = 1'b1;
    pause_out();

    void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b1)));
    send_line(0, 1800);
    void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b1)));
    for (int i = 0; i < 200; i++)
      void'(send(0, data_word(pixel(), pixel(), 1'b1, 1'b1), i == 85 ? 35'h0_0000_0084 : 35'h0));
    void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b1)));
    void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b0)));
    wait_sent(0, 0);
    word_cycles(100);
    out_paused = 1'b0;
    wait_bus_quiet(1500.0, 60000.0);
    check_entries("dropped line's error");

    epoch = current(0);
    frame_end = '0;
    foreach (epoch.observed[i])
      if (is_tag(epoch.observed[i]) && tag_kind(epoch.observed[i]) == TAG_FRAME_END)
        frame_end = epoch.observed[i];
    check(epoch.dropped == 1 && epoch_lines(epoch) == 1,
          $sformatf("dropped line's error: %0d lines sent and %0d dropped, expected 1 and 1", epoch_lines(epoch),
                    epoch.dropped));
    check(frame_end == 32'hA200_2000, $sformatf("dropped line's error: frame-end tag %08h, expected a200_2000", frame_end));
    check_counters(0, 0, 1, 1, 0, "dropped line's error");
    expect_register(REG_IRQ_STATUS, 16'h0101, "dropped line's error");
  endtask

  // frame start past 4,095 lines
  // line numbers wrap at 4,096, and only the first line of the frame carries frame start
  task automatic long_frame();
    link_epoch epoch;
    bit [31:0] wrapped;
    bit [31:0] frame_end;
    int lines;
    int starts;

    clear_link_counters(0);
    spi_write(REG_IRQ_STATUS, 16'hFFFF);
    new_epoch(0, 1'b0, 1'b0, 1'b0);
    send_blank(0, 4, 1'b1);
    for (int line = 0; line < 4098; line++) begin
      void'(send(0, data_word(pixel(), pixel(), 1'b1, 1'b1)));
      send_blank(0, 6, 1'b1);
    end
    void'(send(0, data_word(pixel(), pixel(), 1'b0, 1'b0)));
    wait_bus_quiet(2000.0, 700000.0);
    check_entries("frame past 4,095 lines");

    epoch = current(0);
    wrapped = '0;
    frame_end = '0;
    lines = 0;
    starts = 0;
    foreach (epoch.observed[i])
      if (is_tag(epoch.observed[i])) begin
        if (tag_kind(epoch.observed[i]) == TAG_LINE) begin
          if (lines == 4096)
            wrapped = epoch.observed[i];
          lines++;
          starts += tag_frame_start(epoch.observed[i]);
        end
        else begin
          frame_end = epoch.observed[i];
        end
      end
    check(lines == 4098 && starts == 1, $sformatf("frame past 4,095 lines: %0d line tags, %0d with frame start, expected 4098 and 1",
                                                  lines, starts));
    check(wrapped == 32'h8000_0001, $sformatf("frame past 4,095 lines: tag of line 4,096 %08h, expected 8000_0001", wrapped));
    check(frame_end == 32'hA000_2000, $sformatf("frame past 4,095 lines: frame-end tag %08h, expected a000_2000", frame_end));
    check_counters(0, 0, 0, 0, 0, "frame past 4,095 lines");
    expect_register(REG_IRQ_STATUS, 16'h0000, "frame past 4,095 lines");
  endtask

  // test mode

  // in test mode the spi_sck root takes out_clk and only rst_n ends a frame, so every read starts with an rst_n
  // pulse. spi_mosi changes and spi_miso is read at the falling edge.
  // frame bits on spi_mosi after each falling edge of out_clk, from the one just past
  task automatic test_mode_shift(bit [31:0] value, int bits, output bit [31:0] miso_bits);
    miso_bits = '0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = value[i];
      miso_bits = {miso_bits[30:0], spi_miso};
      @(negedge out_clk);
    end
    spi_mosi = 1'b0;
  endtask

  task automatic test_mode_read(bit [6:0] address, output bit [15:0] data);
    bit [31:0] miso_bits;

    @(negedge out_clk);
    rst_n = 1'b0;
    repeat (2)
      @(negedge out_clk);
    rst_n = 1'b1;
    test_mode_shift({1'b1, address, 8'h00, 16'h0000}, 32, miso_bits);
    data = miso_bits[15:0];
  endtask

  // In test mode rst_n bypasses the reset synchronizers, so a pulse between two
  // out_clk edges meets whatever a BC_TX write left in flight. The sweep puts it
  // in each cycle after a write to each link, and no control frame may start after it.
  task automatic test_mode_reset_after_byte();
    bit [31:0] miso_bits;
    bit [15:0] status;
    int delay;

    for (int trial = 0; trial < 4 * 8; trial++) begin
      delay = trial % 8;
      @(negedge out_clk);
      rst_n = 1'b0;
      repeat (2)
        @(negedge out_clk);
      rst_n = 1'b1;
      test_mode_shift({8'h00, 1'b0, link_register(trial / 8, BC_TX), 16'h00C3}, 24, miso_bits);
      repeat (delay)
        @(negedge out_clk);
      #(out_half_ns / 4.0);
      rst_n = 1'b0;
      #(out_half_ns / 4.0);
      rst_n = 1'b1;
      test_mode_shift({1'b1, REG_STATUS, 8'h00, 16'h0000}, 32, miso_bits);
      status = miso_bits[15:0];
      check(status == 16'h0000, $sformatf("test clock: STATUS reads 0x%04h after rst_n %0d cycles after a BC_TX[%0d] write, expected 0",
                                          status, delay, trial / 8));
    end
  endtask

  // links in step in test mode
  // with ref_clk stopped every link holds the same samples, and a pulse of rst_n between two out_clk edges
  // resets every register directly, so the F of every link, read the same number of cycles after such a
  // pulse, must be the same. Each read follows a pulse that ended the frame before, at a spacing that
  // puts the pulses of one pass in cycles of one word parity and those of the other pass in the other
  task automatic test_mode_frequencies();
    bit [31:0] miso_bits;
    bit [15:0] values[LINKS];

    for (int spacing = 0; spacing < 2; spacing++) begin
      for (int read = -1; read < LINKS; read++) begin
        repeat (40 + spacing)
          @(negedge out_clk);
        #(out_half_ns / 4.0);
        rst_n = 1'b0;
        #(out_half_ns / 4.0);
        rst_n = 1'b1;
        test_mode_shift({1'b1, link_register(read < 0 ? 0 : read, CDR_FREQ), 8'h00, 16'h0000}, 32, miso_bits);
        if (read >= 0)
          values[read] = miso_bits[15:0];
      end
      note($sformatf("test clock: CDR_FREQ 0x%04h 0x%04h 0x%04h 0x%04h after pulses %0d cycles apart", values[0],
                     values[1], values[2], values[3], 72 + spacing));
      for (int link = 1; link < LINKS; link++)
        check(values[link] == values[0], $sformatf("test clock: CDR_FREQ[%0d] 0x%04h after a pulse of rst_n, link 0 0x%04h with the same samples",
                                                   link, values[link], values[0]));
    end
  endtask

  // test mode entered with state kept
  // a done bit and its enable set in functional operation hold irq high. test_mode then rises with out_clk
  // and spi_sck low, and an SPI write clears the bit. Every root takes out_clk in test mode, so irq must
  // fall at a rising edge of out_clk
  task automatic test_mode_irq_edge();
    bit [15:0] identity;
    bit [31:0] value;
    real fall_ns;
    bit clock_at_fall;

    rst_n = 1'b0;
    wait_ns(200.0);
    rst_n = 1'b1;
    spi_released_ns = $realtime + RESET_TO_SELECT_NS - DESELECT_NS;
    // an RTL run from an all-ones start loses the first frame after power-up, so a read goes first
    spi_read(REG_CHIP_ID, identity);
    spi_write(REG_BC_DONE_ENABLE, 16'h0001);
    spi_write(link_register(0, BC_TX), 16'h00A5);
    word_cycles(CONTROL_FRAME_CYCLES + 20);
    check(irq === 1'b1, "test mode entry: irq low after the control frame with its done enabled");

    out_half_ns = 20.0;
    @(negedge out_clk);
    ref_running = 1'b0;
    test_mode = 1'b1;
    spi_cs_n = 1'b0;
    fall_ns = -1.0;
    clock_at_fall = 1'b0;
    fork
      begin
        @(negedge irq);
        fall_ns = $realtime;
        clock_at_fall = out_clk;
      end
    join_none
    value = {8'h00, 1'b0, REG_BC_DONE, 16'h0001};
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = value[i];
      @(negedge out_clk);
    end
    spi_mosi = 1'b0;
    repeat (12)
      @(negedge out_clk);
    check(fall_ns > 0.0, "test mode entry: irq did not fall after BC_DONE was cleared");
    check(clock_at_fall, $sformatf("test mode entry: irq fell at %0.1f ns with out_clk low", fall_ns));
  endtask

  // with ref_clk stopped the front end gives no word clock, so only out_clk through the clock muxes can serve a read
  task automatic test_test_clock();
    bit [15:0] value;

    // a quarter bit later every edge falls on an odd sample class, which gives the held samples votes of
    // classes 1 and 3
    for (int link = 0; link < LINKS; link++)
      phase[link] = 0.75;
    test_mode_irq_edge();
    ref_running = 1'b0;
    out_half_ns = 20.0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    spi_cs_n = 1'b0;
    monitor_on = 1'b1;

    test_mode_read(REG_CHIP_ID, value);
    check(value == 16'h4D44, $sformatf("test clock: CHIP_ID reads 0x%04h, expected 0x4D44", value));
    test_mode_read(link_register(3, ECHO_CTRL), value);
    check(value == 16'h000B, $sformatf("test clock: ECHO_CTRL[3] reads 0x%04h, expected 0x000B", value));
    check(out_valid == 1'b0, "test clock: out_valid high without traffic");
    test_mode_frequencies();
    test_mode_reset_after_byte();
  endtask

  // back-channel done

  interrupt_reference registers = new();

  // irq after every word_clk edge
  bit irq_before = 1'b0;
  longint irq_rises[$];
  longint irq_falls[$];
  longint edge_cycle = 0;
  real edge_ns = 0.0;

  always @(ref_clk) begin
    #2.0;
    edge_cycle = word_count - 1;
    edge_ns = $realtime - 2.0;
    if (irq === 1'b1 && !irq_before)
      irq_rises.push_back(edge_cycle);
    if (irq !== 1'b1 && irq_before)
      irq_falls.push_back(edge_cycle);
    irq_before = irq === 1'b1;
  end

  function automatic real cycle_ns(longint cycle);
    return edge_ns + real'(cycle - edge_cycle) * ref_period_ns / 2.0;
  endfunction

  // the marker is captured one cycle after the framer loads it, so the parity cell ends 43 cycles after that capture
  function automatic longint done_irq_cycle(longint marker);
    return marker + CONTROL_FRAME_CYCLES - 1 + DONE_SET_CYCLES + IRQ_CYCLES;
  endfunction

  function automatic int count_between(longint cycles[$], longint first, longint last);
    int count;

    count = 0;
    foreach (cycles[i])
      if (cycles[i] >= first && cycles[i] <= last)
        count++;
    return count;
  endfunction

  // irq rises from a cycle on
  task automatic expect_irq_rises(longint first, longint expected[$], string what);
    longint seen[$];
    string text;

    foreach (irq_rises[i])
      if (irq_rises[i] >= first)
        seen.push_back(irq_rises[i]);
    text = "";
    foreach (seen[i])
      text = {text, $sformatf(" %0d", seen[i])};
    check(seen == expected, $sformatf("%s: irq rose at cycles%s, expected %0d rises from cycle %0d on", what,
                                      seen.size() > 0 ? text : " (none)", expected.size(), first));
    foreach (expected[i])
      check(i < seen.size() && seen[i] == expected[i],
            $sformatf("%s: irq rise %0d expected at cycle %0d", what, i, expected[i]));
  endtask

  task automatic expect_model(bit [6:0] address, string what);
    expect_register(address, registers.read(address), what);
  endtask

  task automatic expect_irq(string what);
    check(irq === registers.irq(), $sformatf("%s: irq %b, expected %b", what, irq, registers.irq()));
  endtask

  task automatic write_model(bit [6:0] address, bit [15:0] data);
    spi_write(address, data);
    registers.write(address, data);
  endtask

  // control frames sent to their end
  task automatic sent_markers(int link, output longint markers[$], input string what);
    line_event events[$];
    string problem;

    markers.delete();
    decode_line(link, events, problem);
    check(problem == "", $sformatf("%s: %s", what, problem));
    foreach (events[i])
      if (events[i].kind == LINE_CONTROL)
        markers.push_back(events[i].cycle);
  endtask

  // done cleared, then the byte
  task automatic send_control(int link, bit [7:0] value, output longint marker, input string what);
    longint markers[$];
    int from;

    write_model(REG_BC_DONE, 16'(1 << link));
    from = backchannel_seen[link].size();
    spi_write(link_register(link, BC_TX), {8'h00, value});
    wait_control_marker(link, from);
    word_cycles(CONTROL_FRAME_CYCLES + 4);
    sent_markers(link, markers, what);
    marker = markers.size() > 0 ? markers[markers.size() - 1] : -1;
    check(marker >= history_base + from, $sformatf("%s: no control frame sent on link %0d", what, link));
    registers.frame_sent(link);
  endtask

  // frame syncs every 36 cycles keep a 44-cycle control frame from ending, on every held link at once
  bit hold_on = 1'b0;
  bit hold_running = 1'b0;
  bit [3:0] held_links = 4'b0000;
  longint hold_pulse_cycle = 0;

  task automatic fsync_hold();
    bit [3:0] raised;

    hold_running = 1'b1;
    while (hold_on) begin
      raised = held_links;
      fsync = fsync | raised;
      hold_pulse_cycle = word_count;
      for (int link = 0; link < LINKS; link++)
        if (raised[link])
          fsync_rise_cycle[link].push_back(word_count);
      word_cycles(4);
      fsync = fsync & ~raised;
      for (int i = 0; i < 32 && hold_on; i++)
        word_cycles(1);
    end
    hold_running = 1'b0;
  endtask

  task automatic start_hold();
    held_links = 4'b0000;
    hold_on = 1'b1;
    fork
      fsync_hold();
    join_none
    word_cycles(1);
  endtask

  // the byte lands just after a frame sync, so that the next one cuts the frame among its data bits
  task automatic hold_control(int link, bit [7:0] value);
    longint pulse;

    spi_write_begin(link_register(link, BC_TX), {8'h00, value});
    pulse = hold_pulse_cycle;
    while (hold_pulse_cycle == pulse)
      word_cycles(1);
    spi_write_end(cycle_ns(hold_pulse_cycle + 14));
    held_links[link] = 1'b1;
  endtask

  // last frame sync, then the resend
  task automatic release_hold(output longint markers[LINKS], input string what);
    line_event events[$];
    string problem;
    bit [3:0] links;

    links = held_links;
    hold_on = 1'b0;
    while (hold_running)
      word_cycles(1);

    // the last frame sync must find the previous one sent and the resend not yet ended
    while (word_count < hold_pulse_cycle + 28)
      word_cycles(1);
    fsync = fsync | links;
    for (int link = 0; link < LINKS; link++)
      if (links[link])
        fsync_rise_cycle[link].push_back(word_count);
    word_cycles(4);
    fsync = fsync & ~links;
    held_links = 4'b0000;
    word_cycles(16);
    for (int link = 0; link < LINKS; link++) begin
      markers[link] = -1;
      if (!links[link])
        continue;
      decode_line(link, events, problem);
      check(problem == "", $sformatf("%s: %s", what, problem));
      if (events.size() > 0 && events[events.size() - 1].kind == LINE_FSYNC)
        markers[link] = events[events.size() - 1].cycle + 8;
      check(markers[link] > 0 && backchannel_seen[link][markers[link] - history_base] == 1'b1,
            $sformatf("%s: no control frame resent on link %0d after the last frame sync", what, link));
    end
  endtask

  // write with a timed last edge
  bit held_bit = 1'b0;

  task automatic spi_write_begin(bit [6:0] address, bit [15:0] data);
    bit [31:0] ignored;

    spi_begin();
    spi_bits({8'h00, 1'b0, address, data[15:1]}, 23, ignored);
    held_bit = data[0];
  endtask

  task automatic spi_write_end(real rise_ns);
    spi_mosi = held_bit;
    #(SPI_HALF_NS - 20.0);
    spi_sck = 1'b0;
    check(rise_ns >= $realtime + SPI_HALF_NS, $sformatf("last spi_sck edge wanted %0.1f ns ago", $realtime - rise_ns));
    if (rise_ns > $realtime)
      #(rise_ns - $realtime);
    spi_sck = 1'b1;
    #20.0;
    spi_end();
  endtask

  // stimulus left by the run's own test
  task automatic quiet_stimulus();
    fsync_random_on = 1'b0;
    fsync_repeat_on = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      echo_enable[link] = 1'b0;
      sample_flip_ppm[link] = 0;
      ppm[link] = 0.0;
    end
    out_half_ns = 5.0;
    record_enable = 1'b1;
    word_cycles(100);
  endtask

  // done bits and enables set before a reset, which must clear them
  task automatic restart_with_done();
    longint marker;

    spi_write(REG_BC_DONE_ENABLE, 16'h000A);
    restart_history();
    spi_write(link_register(3, BC_TX), 16'h00C3);
    word_cycles(120);
    start_chip();
    registers.chip_reset();
    registers.write(REG_IRQ_STATUS, 16'hFFFF);
    restart_history();
  endtask

  // done registers
  task automatic test_done_registers();
    bit [15:0] value;
    longint marker;
    longint first;
    longint expected[$];
    int kept;
    int cleared;
    int meeting;
    bit previous_kept;

    quiet_stimulus();
    restart_with_done();

    expect_model(REG_REVISION, "done registers, REVISION");
    expect_model(REG_BC_DONE, "done registers, BC_DONE after rst_n");
    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE after rst_n");
    expect_irq("done registers, after rst_n");

    // access types
    spi_write(REG_REVISION, 16'hFFFF);
    expect_model(REG_REVISION, "done registers, REVISION written");
    write_model(REG_BC_DONE_ENABLE, 16'hFFFF);
    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE all ones");
    expect_model(REG_IRQ_ENABLE, "done registers, IRQ_ENABLE after BC_DONE_ENABLE");
    write_model(REG_BC_DONE_ENABLE, 16'h0005);
    expect_model(REG_BC_DONE_ENABLE, "done registers, BC_DONE_ENABLE 0x0005");
    write_model(REG_BC_DONE, 16'hFFFF);
    expect_model(REG_BC_DONE, "done registers, BC_DONE written with nothing set");
    write_model(REG_BC_DONE_ENABLE, 16'h0000);

    // 0xFFFF in IRQ_ENABLE enables no done bit
    write_model(REG_IRQ_ENABLE, 16'hFFFF);
    expect_model(REG_IRQ_ENABLE, "done registers, IRQ_ENABLE all ones");
    first = edge_cycle;
    send_control(1, 8'h5A, marker, "IRQ_ENABLE all ones");
    word_cycles(8);
    expected.delete();
    expect_irq_rises(first, expected, "IRQ_ENABLE all ones, control byte sent");
    expect_model(REG_BC_DONE, "IRQ_ENABLE all ones, BC_DONE");
    expect_model(REG_IRQ_STATUS, "IRQ_ENABLE all ones, IRQ_STATUS");
    expect_irq("IRQ_ENABLE all ones");
    write_model(REG_IRQ_ENABLE, 16'h0000);

    // enable masks
    send_control(2, 8'h0F, marker, "done registers, link 2");
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    expect_irq("done registers, link 0 enabled and clear");
    for (int link = 0; link < LINKS; link++) begin
      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
      expect_irq($sformatf("done registers, only link %0d enabled", link));
    end
    write_model(REG_BC_DONE, 16'h0000);
    expect_model(REG_BC_DONE, "done registers, BC_DONE written with zeros");
    write_model(REG_BC_DONE_ENABLE, 16'h0006);
    expect_irq("done registers, links 1 and 2 enabled");
    write_model(REG_BC_DONE, 16'h0002);
    expect_model(REG_BC_DONE, "done registers, link 1 cleared");
    expect_irq("done registers, link 1 cleared");
    write_model(REG_BC_DONE, 16'h0004);
    expect_model(REG_BC_DONE, "done registers, link 2 cleared");
    expect_irq("done registers, both cleared");

    // either irq source
    send_control(2, 8'h81, marker, "done registers, with IRQ_STATUS");
    void'(send(2, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'h0_0000_0084));
    wait_streams_done();
    word_cycles(20);
    registers.irq_event(12'h400);
    expect_model(REG_IRQ_STATUS, "done registers, uncorrectable word");
    write_model(REG_IRQ_ENABLE, 16'h0400);
    write_model(REG_BC_DONE_ENABLE, 16'h0004);
    expect_irq("done registers, both sources");
    write_model(REG_IRQ_STATUS, 16'h0400);
    expect_irq("done registers, done bit alone");
    void'(send(2, data_word(pixel(), pixel(), 1'b0, 1'b0), 35'h0_0000_0084));
    wait_streams_done();
    word_cycles(20);
    registers.irq_event(12'h400);
    write_model(REG_BC_DONE, 16'h0004);
    expect_irq("done registers, IRQ_STATUS bit alone");
    write_model(REG_IRQ_STATUS, 16'h0FFF);
    expect_irq("done registers, both cleared");
    write_model(REG_IRQ_ENABLE, 16'h0000);

    // clearing write meeting the set
    // each trial moves the write's last spi_sck edge by a third of a cycle. A trial whose write lands
    // one cycle after the set shows a one-cycle irq pulse, and the trial before it met the set.
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    kept = 0;
    cleared = 0;
    meeting = 0;
    previous_kept = 1'b0;
    for (int trial = 0; trial < 21; trial++) begin
      longint markers[LINKS];
      longint set_cycle;
      longint rise;
      longint fall;
      real rise_ns;
      bit bit_kept;

      write_model(REG_BC_DONE, 16'h0001);
      restart_history();
      start_hold();
      hold_control(0, 8'(8'h30 + trial));
      spi_write_begin(REG_BC_DONE, 16'h0001);
      release_hold(markers, "meeting");
      set_cycle = done_irq_cycle(markers[0]) - IRQ_CYCLES;
      rise_ns = cycle_ns(set_cycle) - 6.0 * ref_period_ns / 2.0 + real'(trial) * ref_period_ns / 6.0;
      spi_write_end(rise_ns);
      word_cycles(40);
      rise = -1;
      fall = -1;
      foreach (irq_rises[i])
        if (irq_rises[i] > markers[0])
          rise = irq_rises[i];
      foreach (irq_falls[i])
        if (irq_falls[i] > rise && rise >= 0)
          fall = irq_falls[i];
      check(rise == set_cycle + IRQ_CYCLES, $sformatf("meeting, trial %0d: irq rose at %0d, the frame's done sets the bit at %0d",
                                                       trial, rise, set_cycle));
      bit_kept = fall < 0;
      if (bit_kept) begin
        registers.write(REG_BC_DONE, 16'h0001, 4'b0001);
        kept++;
      end
      else begin
        registers.frame_sent(0);
        registers.write(REG_BC_DONE, 16'h0001);
        cleared++;
        if (previous_kept && fall - rise == 1)
          meeting++;
      end
      previous_kept = bit_kept;
      expect_model(REG_BC_DONE, $sformatf("meeting, trial %0d", trial));
      expect_irq($sformatf("meeting, trial %0d", trial));
    end
    note($sformatf("meeting: %0d trials kept the done bit, %0d cleared it", kept, cleared));
    check(meeting == 1, $sformatf("meeting: %0d trials with the write in the cycle of the set", meeting));
    write_model(REG_BC_DONE, 16'h000F);
    expect_irq("done registers, end");
  endtask

  // done bits of sent control frames
  task automatic test_done_frames();
    bit [7:0] bytes[LINKS][$];
    longint marker;
    longint markers[LINKS];
    longint sent[$];
    longint first;
    longint expected[$];
    line_event events[$];
    string problem;
    int cuts;
    int from;

    quiet_stimulus();
    restart_with_done();

    // one control byte
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    first = edge_cycle;
    bytes[0].push_back(8'h96);
    send_control(0, bytes[0][0], marker, "done frames, one byte");
    expected = '{done_irq_cycle(marker)};
    expect_irq_rises(first, expected, "done frames, one byte");
    expect_model(REG_BC_DONE, "done frames, one byte");
    expect_irq("done frames, one byte");

    // frame sync inside the frame
    write_model(REG_BC_DONE, 16'h0001);
    first = edge_cycle;
    bytes[0].push_back(8'h3C);
    from = backchannel_seen[0].size();
    spi_write(link_register(0, BC_TX), {8'h00, bytes[0][1]});
    wait_control_marker(0, from);
    word_cycles(16);
    pulse_fsync(0, 4);
    word_cycles(CONTROL_FRAME_CYCLES + 30);
    registers.frame_sent(0);
    decode_line(0, events, problem);
    check(problem == "", $sformatf("done frames, frame sync: %s", problem));
    cuts = 0;
    marker = -1;
    foreach (events[i]) begin
      if (events[i].kind == LINE_CUT && events[i].cycle > first)
        cuts++;
      if (events[i].kind == LINE_CONTROL)
        marker = events[i].cycle;
    end
    check(cuts == 1, $sformatf("done frames, frame sync: %0d cut control frames", cuts));
    expected = '{done_irq_cycle(marker)};
    expect_irq_rises(first, expected, "done frames, frame sync inside the frame");
    expect_model(REG_BC_DONE, "done frames, frame sync inside the frame");

    // back-to-back bytes on one link
    first = edge_cycle;
    sent.delete();
    for (int i = 0; i < 4; i++) begin
      bytes[0].push_back(8'($urandom()));
      send_control(0, bytes[0][$], marker, $sformatf("done frames, byte %0d of four", i));
      sent.push_back(done_irq_cycle(marker));
    end
    expect_irq_rises(first, sent, "done frames, four bytes on link 0");
    expect_model(REG_BC_DONE, "done frames, four bytes on link 0");
    check_line(0, bytes[0], 1, "done frames, link 0");

    // all four links at once
    write_model(REG_BC_DONE, 16'h000F);
    write_model(REG_BC_DONE_ENABLE, 16'h000F);
    expect_irq("done frames, four links cleared");
    restart_history();
    first = edge_cycle;
    start_hold();
    for (int link = 0; link < LINKS; link++) begin
      bytes[link].delete();
      bytes[link].push_back(8'($urandom()));
      hold_control(link, bytes[link][0]);
    end
    release_hold(markers, "done frames, four links");
    word_cycles(CONTROL_FRAME_CYCLES + 8);
    for (int link = 0; link < LINKS; link++) begin
      registers.frame_sent(link);
      check(markers[link] == markers[0], $sformatf("done frames, four links: link %0d resent at %0d, link 0 at %0d",
                                                  link, markers[link], markers[0]));
    end
    expected = '{done_irq_cycle(markers[0])};
    expect_irq_rises(first, expected, "done frames, four links at once");
    expect_model(REG_BC_DONE, "done frames, four links at once");
    for (int link = 0; link < LINKS; link++)
      check_line(link, bytes[link], 1, "done frames, four links at once");

    // enables and clears per link
    for (int link = 0; link < LINKS; link++) begin
      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
      expect_irq($sformatf("done frames, link %0d enabled", link));
      write_model(REG_BC_DONE, 16'(1 << link));
      expect_model(REG_BC_DONE, $sformatf("done frames, link %0d cleared", link));
      expect_irq($sformatf("done frames, link %0d cleared", link));
    end

    // clear, then write
    write_model(REG_BC_DONE_ENABLE, 16'h0004);
    first = edge_cycle;
    restart_history();
    send_control(2, 8'hA5, marker, "done frames, clear then write");
    expected = '{done_irq_cycle(marker)};
    expect_irq_rises(first, expected, "done frames, clear then write");
    expect_model(REG_BC_DONE, "done frames, clear then write");
    expect_irq("done frames, clear then write");

    // write, then clear, which loses the done
    first = edge_cycle;
    spi_write(link_register(2, BC_TX), 16'h005A);
    registers.frame_sent(2);
    write_model(REG_BC_DONE, 16'h0004);
    expect_model(REG_BC_DONE, "done frames, write then clear");
    expect_irq("done frames, write then clear");
    check(count_between(irq_falls, first, edge_cycle) == 1, "done frames, write then clear: irq did not fall once");
  endtask

  // done bits across resets
  task automatic test_done_resets();
    longint marker;
    longint markers[LINKS];
    longint first;
    longint expected[$];
    bit [15:0] value;
    real deadline;
    real released_ns;
    int from;

    quiet_stimulus();
    restart_with_done();

    // link 1 reset inside its frame, link 3 sent
    write_model(REG_BC_DONE_ENABLE, 16'h0002);
    restart_history();
    first = edge_cycle;
    start_hold();
    hold_control(1, 8'hE1);
    hold_control(3, 8'hE3);
    spi_write_begin(REG_SOFT_RESET, 16'h0002);
    release_hold(markers, "done resets, link reset");
    spi_write_end(cycle_ns(markers[1] + 30));
    registers.frame_sent(3);
    deadline = $realtime + 20000.0;
    do
      spi_read(REG_SOFT_RESET, value);
    while (value[1] && $realtime < deadline);
    check(!value[1], "done resets, link reset: SOFT_RESET[1] still set");

    // first access after the link reset
    // the reset restarts the link's bit cells, so the marker is found as four ones and a zero
    from = backchannel_seen[1].size();
    spi_write(link_register(1, BC_TX), 16'h00D1);
    wait_control_marker(1, from);
    word_cycles(2);
    marker = -1;
    for (int i = from; i + 4 < backchannel_seen[1].size(); i++)
      if (marker < 0 && backchannel_seen[1][i] && backchannel_seen[1][i + 1] && backchannel_seen[1][i + 2]
          && backchannel_seen[1][i + 3] && !backchannel_seen[1][i + 4])
        marker = history_base + i;
    word_cycles(CONTROL_FRAME_CYCLES + 8);
    registers.frame_sent(1);
    expected = '{done_irq_cycle(marker)};
    expect_irq_rises(first, expected, "done resets, link reset in the frame, then a byte");
    expect_model(REG_BC_DONE, "done resets, link reset in the frame, then a byte");
    expect_model(REG_BC_DONE_ENABLE, "done resets, after the link reset");
    expect_register(link_register(1, BC_TX), 16'h00D1, "done resets, byte after the link reset");

    // rst_n inside a frame
    write_model(REG_BC_DONE_ENABLE, 16'h000F);
    from = backchannel_seen[0].size();
    spi_write(link_register(0, BC_TX), 16'h0077);
    wait_control_marker(0, from);
    word_cycles(20);
    reset_chip(200.0);
    registers.chip_reset();
    released_ns = $realtime;
    spi_released_ns = released_ns + RESET_TO_SELECT_NS - DESELECT_NS;
    first = edge_cycle;
    expect_model(REG_BC_DONE, "done resets, first access after rst_n");
    expect_model(REG_BC_DONE_ENABLE, "done resets, after rst_n");
    expect_model(REG_REVISION, "done resets, after rst_n");
    expect_irq("done resets, after rst_n");
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    expect_irq("done resets, enabled after rst_n");
    expected.delete();
    expect_irq_rises(first, expected, "done resets, after rst_n");
  endtask

  // back-channel control

  // BC_CONTROL set before a chip reset, which must clear it
  task automatic restart_with_control();
    spi_write(REG_BC_CONTROL, 16'h0001);
    start_chip();
    registers.chip_reset();
    registers.write(REG_IRQ_STATUS, 16'hFFFF);
    restart_history();
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after rst_n");
    expect_model(REG_REVISION, "control, REVISION");
  endtask

  // a byte to an idle link, its frame and its done, with irq against the model
  task automatic clearing_byte(int link, bit [7:0] value, string what);
    longint markers[$];
    longint marker;
    longint first;
    longint expected[$];
    bit irq_before;
    bit irq_written;
    int from;

    restart_history();
    first = edge_cycle;
    from = backchannel_seen[link].size();
    irq_before = registers.irq();
    spi_write(link_register(link, BC_TX), {8'h00, value});
    registers.write(link_register(link, BC_TX), {8'h00, value});
    irq_written = registers.irq();
    expect_irq($sformatf("%s, byte written", what));
    wait_control_marker(link, from);
    word_cycles(CONTROL_FRAME_CYCLES + 4);
    sent_markers(link, markers, what);
    marker = markers.size() > 0 ? markers[markers.size() - 1] : -1;
    check(marker >= history_base + from, $sformatf("%s: no control frame sent on link %0d", what, link));
    registers.frame_sent(link);
    expected.delete();
    if (!irq_written && registers.irq())
      expected.push_back(done_irq_cycle(marker));
    expect_irq_rises(first, expected, what);
    check(count_between(irq_falls, first, edge_cycle) == int'(irq_before && !irq_written),
          $sformatf("%s: irq fell %0d times after the byte", what, count_between(irq_falls, first, edge_cycle)));
    expect_model(REG_BC_DONE, what);
    expect_irq(what);
  endtask

  // BC_CONTROL and REVISION registers
  task automatic test_control_registers();
    bit [6:0] neighbours[7];
    bit [15:0] value;

    quiet_stimulus();
    restart_with_control();

    spi_read(REG_REVISION, value);
    check(value == 16'h0400, $sformatf("control: REVISION reads 0x%04h, expected 0x0400", value));
    spi_write(REG_REVISION, 16'h00FE);
    expect_model(REG_REVISION, "control, REVISION written");

    // access types
    write_model(REG_BC_CONTROL, 16'hFFFF);
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL all ones");
    write_model(REG_BC_CONTROL, 16'hFFFE);
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL with bit 0 clear");
    write_model(REG_BC_CONTROL, 16'h0001);
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL 0x0001");

    // addresses one bit away from 0x08
    neighbours = '{7'h09, 7'h0A, 7'h0C, 7'h00, 7'h18, 7'h28, 7'h48};
    foreach (neighbours[i])
      spi_write(neighbours[i], 16'h0000);
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after zeros at its neighbours");
    write_model(REG_BC_CONTROL, 16'h0000);
    foreach (neighbours[i])
      spi_write(neighbours[i], 16'hFFFF);
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after ones at its neighbours");
    expect_register(7'h09, 16'h0000, "control, unlisted address 0x09");
    expect_register(7'h48, 16'h0000, "control, unlisted address 0x48");

    // other registers untouched
    write_model(REG_IRQ_ENABLE, 16'h0A5A);
    write_model(REG_BC_DONE_ENABLE, 16'h0005);
    write_model(REG_BC_CONTROL, 16'hFFFF);
    expect_model(REG_IRQ_ENABLE, "control, IRQ_ENABLE after BC_CONTROL");
    expect_model(REG_BC_DONE_ENABLE, "control, BC_DONE_ENABLE after BC_CONTROL");
    expect_model(REG_BC_DONE, "control, BC_DONE after BC_CONTROL");
    expect_model(REG_BC_CONTROL, "control, BC_CONTROL after the enables");
    write_model(REG_BC_DONE_ENABLE, 16'h0000);
    write_model(REG_IRQ_ENABLE, 16'h0000);
    expect_irq("control registers, end");
  endtask

  // last spi_sck edge of a trial's byte, from 4.3 cycles before the done in steps of a third of a cycle
  function automatic real trial_rise_ns(longint set_cycle, int trial);
    return cycle_ns(set_cycle) + real'(trial - 13) * ref_period_ns / 6.0;
  endfunction

  // link reset meeting the end of a control frame
  // the SOFT_RESET write takes the path of a BC_TX write, so moving the auto-clear meeting's last edge back
  // by 9 and 6 trials lands it 3 and 2 cycles before the cycle that sets the done bit, which follows the
  // frame's last cycle. A write that lands in cycle n holds the link from cycle n + 2, so the first trial
  // holds it from the frame's last cycle (no done) and the second from the cycle after (done)
  task automatic link_reset_meeting(int meeting_trial);
    longint markers[LINKS];
    bit [15:0] value;
    real deadline;
    int shift[2];

    shift = '{-9, -6};
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    foreach (shift[i]) begin
      string what;

      what = $sformatf("link reset meeting, %0d cycles before the done", -shift[i] / 3);
      write_model(REG_BC_DONE, 16'h0001);
      restart_history();
      start_hold();
      hold_control(0, 8'(8'h60 + i));
      registers.write(link_register(0, BC_TX), {8'h00, 8'(8'h60 + i)});
      spi_write_begin(REG_SOFT_RESET, 16'h0001);
      release_hold(markers, what);
      spi_write_end(trial_rise_ns(done_irq_cycle(markers[0]) - IRQ_CYCLES, meeting_trial + shift[i]));
      new_epoch(0, 1'b1, 1'b1, 1'b1);
      deadline = $realtime + 20000.0;
      do
        spi_read(REG_SOFT_RESET, value);
      while (value[0] && $realtime < deadline);
      check(!value[0], $sformatf("%s: SOFT_RESET[0] still set", what));
      if (shift[i] > -9)
        registers.frame_sent(0);
      expect_model(REG_BC_DONE, what);
      expect_irq(what);
    end
    write_model(REG_BC_DONE_ENABLE, 16'h0000);
    wait_lock(4'h1, 30000.0, "link reset meeting");
  endtask

  // auto-clear with control frames
  task automatic test_control_frames();
    bit [7:0] bytes[$];
    longint marker;
    longint markers[LINKS];
    longint first;
    longint expected[$];
    line_event events[$];
    string problem;
    int dropped;
    int met;
    int after;
    int order;
    int meeting_trials[$];
    int meeting_trial;
    int shortest_pulse;
    int longest_pulse;
    bit irq_before;
    int first_tag;
    bit [15:0] value;
    real deadline;

    quiet_stimulus();
    restart_with_control();

    // off: the byte leaves the done bit
    write_model(REG_BC_DONE_ENABLE, 16'h0002);
    send_control(1, 8'h6B, marker, "auto-clear off, first byte");
    expect_model(REG_BC_DONE, "auto-clear off, first byte");
    expect_irq("auto-clear off, first byte");
    restart_history();
    first = edge_cycle;
    start_hold();
    hold_control(1, 8'h94);
    registers.write(link_register(1, BC_TX), 16'h0094);
    expect_model(REG_BC_DONE, "auto-clear off, byte taken with the done bit set");
    expect_register(link_register(1, BC_TX), 16'h0194, "auto-clear off, byte taken");
    expect_irq("auto-clear off, byte taken");
    release_hold(markers, "auto-clear off");
    word_cycles(CONTROL_FRAME_CYCLES + 8);
    registers.frame_sent(1);
    check(count_between(irq_falls, first, edge_cycle) == 0, "auto-clear off: irq fell while the done bit stayed set");
    expect_model(REG_BC_DONE, "auto-clear off, second frame sent");
    expect_irq("auto-clear off, second frame sent");
    bytes = '{8'h94};
    check_line(1, bytes, 1, "auto-clear off");

    // on: only the written link's bit clears
    send_control(0, 8'h11, marker, "auto-clear on, link 0 done");
    send_control(2, 8'h22, marker, "auto-clear on, link 2 done");
    send_control(3, 8'h33, marker, "auto-clear on, link 3 done");
    write_model(REG_BC_CONTROL, 16'h0001);
    write_model(REG_BC_DONE_ENABLE, 16'h0004);
    expect_model(REG_BC_DONE, "auto-clear on, four done bits");
    expect_irq("auto-clear on, link 2 enabled");
    restart_history();
    first = edge_cycle;
    start_hold();
    hold_control(2, 8'hC5);
    registers.write(link_register(2, BC_TX), 16'h00C5);
    expect_model(REG_BC_DONE, "auto-clear on, link 2 written");
    expect_irq("auto-clear on, link 2 written");
    check(count_between(irq_falls, first, edge_cycle) == 1, "auto-clear on: irq did not fall once after the byte");
    release_hold(markers, "auto-clear on");
    word_cycles(CONTROL_FRAME_CYCLES + 8);
    registers.frame_sent(2);
    expected = '{done_irq_cycle(markers[2])};
    expect_irq_rises(first, expected, "auto-clear on, link 2's frame sent");
    expect_model(REG_BC_DONE, "auto-clear on, link 2's frame sent");

    // another enabled bit keeps irq high
    write_model(REG_BC_DONE_ENABLE, 16'h0005);
    first = edge_cycle;
    spi_write(link_register(2, BC_TX), 16'h005C);
    registers.write(link_register(2, BC_TX), 16'h005C);
    registers.frame_sent(2);
    expect_model(REG_BC_DONE, "auto-clear on, link 2 written with link 0 enabled");
    check(count_between(irq_falls, first, edge_cycle) == 0, "auto-clear on: irq fell with link 0's bit set");
    expect_irq("auto-clear on, link 0's bit set");
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    clearing_byte(0, 8'hE7, "auto-clear on, link 0 alone");

    // dropped while busy
    write_model(REG_BC_CONTROL, 16'h0000);
    write_model(REG_BC_DONE_ENABLE, 16'h0008);
    restart_history();
    first = edge_cycle;
    start_hold();
    hold_control(3, 8'h3A);
    registers.write(link_register(3, BC_TX), 16'h003A);
    write_model(REG_BC_CONTROL, 16'h0001);
    spi_write(link_register(3, BC_TX), 16'h00A3);
    registers.write(link_register(3, BC_TX), 16'h00A3, 4'b0000, 1'b0);
    expect_model(REG_BC_DONE, "auto-clear on, write dropped while busy");
    expect_register(link_register(3, BC_TX), 16'h013A, "auto-clear on, write dropped while busy");
    expect_irq("auto-clear on, write dropped while busy");
    release_hold(markers, "dropped while busy");
    word_cycles(CONTROL_FRAME_CYCLES + 8);
    registers.frame_sent(3);
    check(count_between(irq_falls, first, edge_cycle) == 0, "dropped while busy: irq fell");
    expect_model(REG_BC_DONE, "dropped while busy, frame sent");
    bytes = '{8'h3A};
    check_line(3, bytes, 1, "dropped while busy");

    // accepted write meeting the previous frame's done
    // each trial moves the next byte's last spi_sck edge by a third of a cycle. The byte lands before the
    // done while the link is busy (dropped, the bit set), in its cycle (taken, the bit clear) or k cycles
    // after it (taken, an irq pulse of k cycles), in that order over the trials, so the shortest pulse
    // shows irq falling one cycle after the clear.
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    dropped = 0;
    met = 0;
    after = 0;
    order = 0;
    longest_pulse = 0;
    shortest_pulse = 0;
    for (int trial = 0; trial < 14; trial++) begin
      longint set_cycle;
      longint next_marker;
      bit [7:0] held;
      bit [7:0] next;
      bit rose;
      bit irq_model;
      int pulse;
      int kind;
      string what;

      what = $sformatf("auto-clear meeting, trial %0d", trial);
      held = 8'(8'h40 + trial);
      next = 8'(8'hA0 + trial);
      restart_history();
      first = edge_cycle;
      start_hold();
      hold_control(0, held);
      registers.write(link_register(0, BC_TX), {8'h00, held});
      spi_write_begin(link_register(0, BC_TX), {8'h00, next});
      release_hold(markers, what);
      set_cycle = done_irq_cycle(markers[0]) - IRQ_CYCLES;
      spi_write_end(trial_rise_ns(set_cycle, trial));
      word_cycles(CONTROL_FRAME_CYCLES + 40);

      decode_line(0, events, problem);
      check(problem == "", $sformatf("%s: %s", what, problem));
      next_marker = -1;
      foreach (events[i])
        if (events[i].kind == LINE_CONTROL && events[i].cycle > markers[0]) begin
          check(next_marker < 0 && events[i].value == next, $sformatf("%s: control byte %02h at %0d after the resend",
                                                                     what, events[i].value, events[i].cycle));
          next_marker = events[i].cycle;
        end
      rose = 1'b0;
      pulse = -1;
      foreach (irq_rises[i])
        if (irq_rises[i] == set_cycle + IRQ_CYCLES)
          rose = 1'b1;
      foreach (irq_falls[i])
        if (rose && pulse < 0 && irq_falls[i] > set_cycle + IRQ_CYCLES)
          pulse = int'(irq_falls[i] - set_cycle - IRQ_CYCLES);

      // the model gives the irq rises of the outcome seen
      expected.delete();
      irq_model = registers.irq();
      if (next_marker < 0 && rose && pulse < 0) begin
        kind = 0;
        dropped++;
        registers.write(link_register(0, BC_TX), {8'h00, next}, 4'b0000, 1'b0);
        registers.frame_sent(0);
        if (!irq_model && registers.irq())
          expected.push_back(set_cycle + IRQ_CYCLES);
      end
      else if (next_marker >= 0 && !rose) begin
        kind = 1;
        met++;
        meeting_trials.push_back(trial);
        registers.write(link_register(0, BC_TX), {8'h00, next}, 4'b0001);
        if (!irq_model && registers.irq())
          expected.push_back(set_cycle + IRQ_CYCLES);
        irq_model = registers.irq();
        registers.frame_sent(0);
        if (!irq_model && registers.irq())
          expected.push_back(done_irq_cycle(next_marker));
      end
      else if (next_marker >= 0 && pulse > 0) begin
        kind = 2;
        after++;
        check(pulse >= longest_pulse, $sformatf("%s: irq pulse of %0d cycles after one of %0d", what, pulse,
                                                longest_pulse));
        longest_pulse = pulse;
        if (after == 1)
          shortest_pulse = pulse;
        registers.frame_sent(0);
        if (!irq_model && registers.irq())
          expected.push_back(set_cycle + IRQ_CYCLES);
        registers.write(link_register(0, BC_TX), {8'h00, next});
        irq_model = registers.irq();
        registers.frame_sent(0);
        if (!irq_model && registers.irq())
          expected.push_back(done_irq_cycle(next_marker));
      end
      else begin
        kind = order;
        fail($sformatf("%s: byte %s, irq %s at the done of cycle %0d", what, next_marker < 0 ? "dropped" : "sent",
                       rose ? (pulse > 0 ? "pulsed" : "rose and stayed") : "stayed low", set_cycle));
      end
      check(kind >= order, $sformatf("%s: outcome %0d after outcome %0d", what, kind, order));
      order = kind;
      expect_irq_rises(first, expected, what);
      expect_model(REG_BC_DONE, what);
      expect_irq(what);
    end
    note($sformatf("auto-clear meeting: %0d trials dropped the byte, %0d met the done, %0d came after it with irq pulses of %0d to %0d cycles",
                   dropped, met, after, shortest_pulse, longest_pulse));
    check(dropped > 0 && met > 0 && after > 0, "auto-clear meeting: the trials did not reach every outcome");
    check(shortest_pulse == 1, $sformatf("auto-clear meeting: shortest irq pulse %0d cycles, expected 1", shortest_pulse));

    // a byte dropped by a waiting link reset, meeting the end of a frame
    // out_clk stops two edges after the output-path reset cuts a line, so that its handshake stays
    // acknowledged. A link reset written then sets SOFT_RESET[0] at once but holds the link only when
    // that handshake has ended, after out_clk runs again, so the held frame ends in between.
    meeting_trial = met > 0 ? meeting_trials[met / 2] : 5;
    first_tag = line_tags;
    send_frame(1, 1, 1280, 0);
    restart_history();
    first = edge_cycle;
    start_hold();
    hold_control(0, 8'h5C);
    registers.write(link_register(0, BC_TX), 16'h005C);
    wait_line_tags(first_tag + 1, 60000.0);
    pause_cuts = cut_tags;
    spi_write(REG_SOFT_RESET, 16'h0010);
    wait_ns(200.0);
    check(out_paused, "dropped by a waiting link reset: the output-path reset cut no line");
    spi_write(REG_SOFT_RESET, 16'h0001);
    spi_write_begin(link_register(0, BC_TX), 16'h00C3);
    release_hold(markers, "dropped by a waiting link reset");
    spi_write_end(trial_rise_ns(done_irq_cycle(markers[0]) - IRQ_CYCLES, meeting_trial));
    irq_before = registers.irq();
    registers.write(link_register(0, BC_TX), 16'h00C3, 4'b0001, 1'b0);
    expected.delete();
    if (!irq_before && registers.irq())
      expected.push_back(done_irq_cycle(markers[0]));
    word_cycles(CONTROL_FRAME_CYCLES + 40);
    out_paused = 1'b0;
    deadline = $realtime + 20000.0;
    do
      spi_read(REG_SOFT_RESET, value);
    while (value[4:0] != 0 && $realtime < deadline);
    check(value[4:0] == 0, $sformatf("dropped by a waiting link reset: SOFT_RESET still 0x%04h", value));
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, link == 0);
    expect_irq_rises(first, expected, "dropped by a waiting link reset");
    expect_model(REG_BC_DONE, "dropped by a waiting link reset");
    expect_model(REG_BC_CONTROL, "dropped by a waiting link reset");
    expect_irq("dropped by a waiting link reset");
    expect_register(link_register(0, BC_TX), 16'h005C, "dropped by a waiting link reset, last byte taken");
    for (int i = int'(markers[0] - history_base) + CONTROL_FRAME_CYCLES; i + 3 < backchannel_seen[0].size(); i++)
      check(!(backchannel_seen[0][i] && backchannel_seen[0][i + 1] && backchannel_seen[0][i + 2]
              && backchannel_seen[0][i + 3]),
            $sformatf("dropped by a waiting link reset: control marker at cycle %0d", history_base + i));
    wait_streams_done();
    write_model(REG_BC_DONE_ENABLE, 16'h0000);
    link_reset_meeting(meeting_trial);
  endtask

  // BC_CONTROL across each reset alone, in mid-traffic
  task automatic test_control_resets();
    real released_ns;
    int first;

    quiet_stimulus();
    restart_with_control();
    write_model(REG_BC_CONTROL, 16'h0001);

    // each link reset in the middle of a line, then its own byte at once
    for (int link = 0; link < LINKS; link++) begin
      string what;
      longint marker;

      what = $sformatf("control, link %0d reset", link);
      write_model(REG_BC_DONE_ENABLE, 16'(1 << link));
      send_control(link, 8'(8'h70 + link), marker, what);
      for (int other = 0; other < LINKS; other++)
        send_frame(other, 1, 1280, 0);
      wait_sent(link, frames[link].size() - 320);
      soft_reset(5'(1 << link), 20000.0, 1'b0, what);
      new_epoch(link, 1'b1, 1'b1, 1'b1);
      expect_irq($sformatf("%s, done bit kept", what));
      clearing_byte(link, 8'(8'h80 + link), $sformatf("%s, first byte after it", what));
      expect_model(REG_BC_CONTROL, what);
      wait_streams_done();
      word_cycles(100);
    end

    // output-path reset while a line is sent
    write_model(REG_BC_DONE_ENABLE, 16'h0001);
    first = line_tags;
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 1, 1280, 0);
    wait_line_tags(first + 1, 60000.0);
    soft_reset(5'h10, 20000.0, 1'b0, "control, output-path reset");
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b0);
    expect_model(REG_BC_CONTROL, "control, first access after the output-path reset");
    clearing_byte(0, 8'h90, "control, byte after the output-path reset");
    wait_streams_done();
    wait_bus_quiet(1500.0, 60000.0);

    // spi_cs_n high inside frames to BC_CONTROL
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 1, 1280, 0);
    wait_sent(0, frames[0].size() - 320);
    spi_abort({8'h00, 1'b0, REG_BC_CONTROL, 16'h0000}, 24, 23);
    expect_model(REG_BC_CONTROL, "control, first access after a write cut one bit short");
    spi_abort({8'h00, 1'b0, REG_BC_CONTROL, 16'h0000}, 24, 8);
    expect_model(REG_BC_CONTROL, "control, first access after a write cut after its command");
    clearing_byte(0, 8'h91, "control, byte after the cut writes");
    wait_streams_done();
    wait_bus_quiet(1500.0, 60000.0);

    // rst_n in the middle of a line
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 1, 1280, 0);
    wait_sent(2, frames[2].size() - 320);
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    registers.chip_reset();
    wait_streams_done();
    wait_ns(1000.0);
    rst_n = 1'b1;
    released_ns = $realtime;
    spi_released_ns = released_ns + RESET_TO_SELECT_NS - DESELECT_NS;
    expect_model(REG_BC_CONTROL, "control, first access after rst_n");
    write_model(REG_BC_CONTROL, 16'h0001);
    expect_model(REG_BC_CONTROL, "control, written after rst_n");
    expect_model(REG_BC_DONE, "control, BC_DONE after rst_n");
    wait_lock(4'hF, 30000.0, "control, rst_n");
    clean_frames("control, after rst_n");
    check_entries("control resets");
  endtask

  // first cycle after each reset

  // word_clk rises at every ref_clk edge, numbered as the front end's model counts them
  real word_edge_ns = 0.0;
  real word_step_ns = 8.696;
  longint word_edge_number = 0;
  real out_toggle_ns = 0.0;
  bit edge_clash = 1'b0;

  always @(ref_clk) begin
    real edge_ns;

    edge_ns = $realtime;
    #0.5;
    word_step_ns = edge_ns - word_edge_ns;
    word_edge_ns = edge_ns;
    word_edge_number = word_count - 1;
  end

  always @(posedge out_clk or negedge out_clk)
    out_toggle_ns = $realtime;

  // a crossing whose sampling edge meets the change would have no defined cycle
  function automatic void note_clash(real position);
    if (position - $floor(position) < 0.0002 || position - $floor(position) > 0.9998)
      edge_clash = 1'b1;
  endfunction

  // n-th word_clk edge after a time
  function automatic real word_after(real time_ns, int count);
    real position;

    position = (time_ns - word_edge_ns) / word_step_ns;
    note_clash(position);
    return word_edge_ns + ($floor(position) + real'(count)) * word_step_ns;
  endfunction

  function automatic longint word_number(real edge_ns);
    return word_edge_number + longint'($floor((edge_ns - word_edge_ns) / word_step_ns + 0.5));
  endfunction

  // n-th rising edge after a time, on an out_clk that rises at first_ns and runs on
  function automatic real out_after(real first_ns, real time_ns, int count);
    real position;

    position = (time_ns - first_ns) / (2.0 * out_half_ns);
    note_clash(position);
    return first_ns + ($floor(position) + real'(count)) * 2.0 * out_half_ns;
  endfunction

  // out_clk is held high from just after a rising edge, and its generator keeps its grid meanwhile
  task automatic pause_out();
    @(posedge out_clk);
    #1.0;
    out_paused = 1'b1;
  endtask

  // halfway between two grid points, at least 10 ns on
  function automatic real resume_time(real earliest_ns);
    return out_toggle_ns + out_half_ns * ($floor((earliest_ns - out_toggle_ns) / out_half_ns) + 1.5);
  endfunction

  // first rising edge after a resume, which the pause left high
  function automatic real resumed_rise(real resume_ns);
    return out_toggle_ns + out_half_ns * ($floor((resume_ns - out_toggle_ns) / out_half_ns) + 2.0);
  endfunction

  task automatic resume_out(real resume_ns);
    #(resume_ns - $realtime);
    out_paused = 1'b0;
  endtask

  task automatic pause_after(real rise_ns);
    #(rise_ns + 1.0 - $realtime);
    out_paused = 1'b1;
  endtask

  task automatic pulse_fsync_at(int link, real rise_ns);
    #(rise_ns - $realtime);
    fsync[link] = 1'b1;
    word_cycles(6);
    fsync[link] = 1'b0;
  endtask

  // back-channel record against the model from the first cycle out of reset, with the held-low cycles before it
  function automatic void check_reset_line(int link, longint first_edge, bit fsync_sent, bit control_sent,
                                           bit [7:0] value, string what);
    bit chips[$];
    int first;
    int mismatches;
    string text;

    reset_line(chips, fsync_sent, control_sent, value, 64);
    first = int'(first_edge - history_base);
    if (first < 4 || first + 64 > backchannel_seen[link].size()) begin
      fail($sformatf("%s: back-channel record of link %0d does not cover the reset's end", what, link));
      return;
    end
    mismatches = 0;
    text = "";
    for (int i = -4; i < 64; i++) begin
      bit expected;

      expected = i < 0 ? 1'b0 : chips[i];
      text = {text, backchannel_seen[link][first + i] ? "1" : "0"};
      if (backchannel_seen[link][first + i] != expected)
        mismatches++;
    end
    check(mismatches == 0, $sformatf("%s: back-channel of link %0d from 4 cycles before the release: %s, %0d chips off the model (frame sync %0d, control %0d)",
                                     what, link, text, mismatches, fsync_sent, control_sent));
  endfunction

  // link software reset in the middle of a line, with a frame sync and a control byte each in the first cycle
  // that takes it, or each one cycle earlier
  task automatic link_first_cycle(int link, bit early);
    string what;
    bit [7:0] value;
    real resume_ns;
    real rise_ns;
    real fall_ns;
    real release_ns;
    real cleared_ns;
    real write_ns;
    real fsync_ns;
    int attempt;

    what = $sformatf("link %0d reset, %s", link, early ? "one cycle before each port takes a transfer"
                                                        : "first cycle of each port");
    value = 8'($urandom_range(255, 1));
    for (int other = 0; other < LINKS; other++)
      if (other != link)
        send_frame(other, 2, 256, 200);
    send_blank(link, 150, 1'b0);
    send_frame(link, 1, 256, 0);
    wait_sent(link, 68);

    // the pause holds the request until the write is done, and the next one holds the ring in its release
    pause_out();
    restart_history();
    spi_write(REG_SOFT_RESET, 16'(1 << link));
    new_epoch(link, 1'b1, 1'b1, 1'b1);
    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 3);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);

    // the acknowledge falls at the fourth edge after the resume, the link leaves reset at the sixth word_clk
    // edge after that and SOFT_RESET clears one edge later
    spi_write_begin(link_register(link, BC_TX), {8'h00, value});
    attempt = 0;
    do begin
      edge_clash = 1'b0;
      resume_ns = resume_time($realtime + 10.0 + 10.0 * attempt);
      fall_ns = out_after(resumed_rise(resume_ns), resume_ns, 4);
      release_ns = word_after(fall_ns, 3) + 3.0 * word_step_ns;
      cleared_ns = release_ns + word_step_ns;
      write_ns = cleared_ns + (early ? -2.5 : -1.5) * word_step_ns;
      fsync_ns = release_ns + (early ? -2.5 : -1.5) * word_step_ns;
      attempt++;
    end while ((edge_clash || write_ns < $realtime + 90.0) && attempt < 20);
    check(!edge_clash, $sformatf("%s: no resume time without an edge clash", what));
    note($sformatf("%s: release edge %0d at %0.3f ns", what, word_number(release_ns), release_ns));
    fork
      resume_out(resume_ns);
      pulse_fsync_at(link, fsync_ns);
    join_none
    spi_write_end(write_ns);
    registers.write(link_register(link, BC_TX), {8'h00, value}, 4'b0000, !early);

    word_cycles(80);
    check_reset_line(link, word_number(release_ns) + 1, !early, !early, value, what);
    if (!early) begin
      registers.frame_sent(link);
      expect_register(link_register(link, BC_TX), {8'h00, value}, what);
    end
    expect_model(REG_BC_DONE, what);
    wait_lock(4'(1 << link), 30000.0, what);
    wait_bus_quiet(1500.0, 60000.0);
  endtask

  // output-path reset cutting a line, then a short line of each other link ready when the reset ends
  task automatic output_first_cycle(int cut_link);
    string what;
    real resume_ns;
    real first_ns;
    real rise_ns;
    real cleared_ns;
    real valid_ns;
    bit [31:0] expected;
    int cuts;
    int attempt;
    int first_link;

    what = "output-path reset, first bus cycle";
    cuts = cut_tags;
    send_frame(cut_link, 1, 1280, 0);
    while (!(entry_left > 200 && entry_link == cut_link))
      @(negedge out_clk);

    // both requests cross together at the resume: the other rings acknowledge at the third edge and the cut
    // ring one edge later
    pause_out();
    spi_write(REG_SOFT_RESET, 16'h0010);
    for (int link = 0; link < LINKS; link++)
      if (link != cut_link)
        new_epoch(link, 1'b1, 1'b1, 1'b0);
    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 3);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);
    wait_ns(200.0);

    // the other rings drop their acknowledges at the fourth edge while the cut ring raises its own
    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 4);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);

    // the other writers resume at their next frame start while the cut ring waits in its release
    wait_ns(150.0);
    for (int link = 0; link < LINKS; link++)
      if (link != cut_link)
        send_frame(link, 1, 16, 0);
    wait_streams_done();
    word_cycles(60);

    // the cut ring's acknowledge falls at the fourth edge, SOFT_RESET[4] clears at the seventh word_clk edge
    // after it, and the first tag reaches out_data at the seventh out_clk edge after that
    attempt = 0;
    do begin
      edge_clash = 1'b0;
      resume_ns = resume_time($realtime + 10.0 + 10.0 * attempt);
      first_ns = resumed_rise(resume_ns);
      cleared_ns = word_after(out_after(first_ns, resume_ns, 4), 3) + 4.0 * word_step_ns;
      valid_ns = out_after(first_ns, cleared_ns, 7);
      attempt++;
    end while (edge_clash && attempt < 20);
    check(!edge_clash, $sformatf("%s: no resume time without an edge clash", what));
    first_link = cut_link == 0 ? 1 : 0;
    current(first_link).reference.build();
    expected = current(first_link).reference.expected.size() > 0 ? current(first_link).reference.expected[0] : '0;
    note($sformatf("%s: SOFT_RESET[4] clears at %0.3f ns, first word expected at %0.3f ns", what, cleared_ns,
                   valid_ns));
    fork
      resume_out(resume_ns);
    join_none
    #(valid_ns - 1.0 - $realtime);
    check(out_valid == 1'b0, $sformatf("%s: bus word one cycle early: %s", what, describe_word(out_data)));
    #2.0;
    check(out_valid == 1'b1 && out_data == expected, $sformatf("%s: valid %b, %s, expected %s", what, out_valid,
                                                               describe_word(out_data), describe_word(expected)));
    check(cut_tags == cuts + 1, $sformatf("%s: %0d line-cut tags", what, cut_tags - cuts));
    new_epoch(cut_link, 1'b1, 1'b1, 1'b0);
    wait_bus_quiet(1500.0, 60000.0);
    expect_register(REG_SOFT_RESET, 16'h0000, what);
  endtask

  // rst_n in the middle of lines, then an SPI frame whose spi_cs_n falls a quarter cycle after the first
  // word_clk edge and an fsync rise after the third, or each in the cycle before
  task automatic chip_reset_first_cycle(bit early);
    string what;
    int first;
    real edge_ns;

    what = $sformatf("rst_n, %s", early ? "one cycle before each port takes a transfer" : "first cycle of each port");
    first = line_tags;
    for (int link = 0; link < LINKS; link++)
      send_frame(link, 2, 256, 200);
    wait_line_tags(first + 1, 60000.0);
    rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    registers.chip_reset();
    restart_history();
    wait_ns(200.0);
    @(ref_clk);
    #(word_step_ns / 2.0);
    rst_n = 1'b1;
    edge_ns = word_after($realtime, 1);
    fork
      pulse_fsync_at(1, edge_ns + (early ? 1.5 : 2.5) * word_step_ns);
    join_none
    spi_released_ns = $realtime - DESELECT_NS;
    #(edge_ns + (early ? -0.25 : 0.25) * word_step_ns - $realtime);
    spi_write(REG_BC_DONE_ENABLE, 16'h000A);
    if (!early)
      registers.write(REG_BC_DONE_ENABLE, 16'h000A);
    expect_model(REG_BC_DONE_ENABLE, what);
    word_cycles(20);
    check_reset_line(1, word_number(edge_ns) + 2, !early, 1'b0, 8'h00, what);
    write_model(REG_BC_DONE_ENABLE, 16'h0000);
    wait_lock(4'hF, 30000.0, what);
  endtask

  // output-path reset, then link resets of all four once every ring has acknowledged it
  // each link then starts its own handshake when the output-path reset ends, all four at the same edge.
  // out_clk stops after the acknowledges rise and again after they fall, so that SOFT_RESET reads 0x001F
  // and then 0x000F. A frame sync on all four links puts a marker's high cell where the holds begin
  task automatic deferred_resets_in_step();
    string what;
    bit [15:0] value;
    real resume_ns;
    real rise_ns;
    real fall_ns;
    real cleared_ns;
    real probe_ns;
    real fsync_ns;
    real deadline;
    longint probe_edge;
    longint high_edge;
    longint cleared_edge;
    longint target;
    longint hold_edge;
    int first;
    int cells;
    int attempt;

    what = "links in step, link resets after the output-path reset's acknowledges";
    wait_bus_quiet(1500.0, 60000.0);

    // the acknowledges rise at the third edge after the resume, and the writers drop their requests
    pause_out();
    spi_write(REG_SOFT_RESET, 16'h0010);
    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 3);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);

    // marker timing: a frame sync raised half a cycle after an edge, on all four links
    @(ref_clk);
    #(word_step_ns / 2.0);
    probe_ns = $realtime;
    probe_edge = word_number(word_after(probe_ns, 1));
    fsync = 4'hF;
    word_cycles(4);
    fsync = 4'h0;
    word_cycles(40);
    high_edge = -1;
    for (int i = int'(probe_edge - history_base); i + 3 < backchannel_seen[0].size() && high_edge < 0; i++)
      if (backchannel_seen[0][i] && backchannel_seen[0][i + 1] && backchannel_seen[0][i + 2]
          && backchannel_seen[0][i + 3])
        high_edge = history_base + i;
    check(high_edge > 0, $sformatf("%s: no marker after the frame sync at edge %0d", what, probe_edge));

    spi_write(REG_SOFT_RESET, 16'h000F);
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, 1'b1);
    spi_read(REG_SOFT_RESET, value);
    check(value == 16'h001F, $sformatf("%s: SOFT_RESET 0x%04h while out_clk stops after the acknowledges", what,
                                       value));

    // the acknowledges fall at the fourth edge after the resume and SOFT_RESET[4] clears at the seventh
    // word_clk edge after that. A frame sync a whole number of cells after the first puts its high cell
    // on the second to fifth edges after that clear
    attempt = 0;
    do begin
      edge_clash = 1'b0;
      resume_ns = resume_time($realtime + 150.0 + 10.0 * attempt);
      fall_ns = out_after(resumed_rise(resume_ns), resume_ns, 4);
      cleared_ns = word_after(fall_ns, 3) + 4.0 * word_step_ns;
      cleared_edge = word_number(cleared_ns);
      target = cleared_edge + 2;
      cells = int'((target - high_edge) / 4);
      fsync_ns = probe_ns + 4.0 * real'(cells) * word_step_ns;
      attempt++;
    end while ((edge_clash || (target - high_edge) % 4 != 0 || fsync_ns < $realtime + 20.0) && attempt < 40);
    check(!edge_clash && (target - high_edge) % 4 == 0, $sformatf("%s: no resume time that places the marker",
                                                                  what));
    fork
      resume_out(resume_ns);
      begin
        #(fsync_ns - $realtime);
        fsync = 4'hF;
        word_cycles(4);
        fsync = 4'h0;
      end
    join_none
    pause_after(fall_ns);

    // each link's own handshake waits for out_clk
    word_cycles(60);
    spi_read(REG_SOFT_RESET, value);
    check(value == 16'h000F, $sformatf("%s: SOFT_RESET 0x%04h after the output-path reset ended, expected 0x000F",
                                       what, value));
    resume_out(resume_time($realtime + 10.0));
    deadline = $realtime + 20000.0;
    do
      spi_read(REG_SOFT_RESET, value);
    while (value[4:0] != 0 && $realtime < deadline);
    check(value == 16'h0000, $sformatf("%s: SOFT_RESET still 0x%04h", what, value));

    // the holds begin at the same edge on every link
    first = int'(target - history_base) - 4;
    hold_edge = -1;
    for (int i = first + 4; i < first + 12 && hold_edge < 0; i++)
      if (!backchannel_seen[0][i])
        hold_edge = history_base + i;
    note($sformatf("%s: SOFT_RESET[4] clears at edge %0d, high cell from edge %0d, link 0 low from edge %0d", what,
                   cleared_edge, target, hold_edge));
    for (int link = 1; link < LINKS; link++)
      for (int i = first; i < first + 24; i++) begin
        check(backchannel_seen[link][i] == backchannel_seen[0][i],
              $sformatf("%s: back-channel bit %b of link %0d at edge %0d, link 0's %b", what,
                        backchannel_seen[link][i], link, history_base + i, backchannel_seen[0][i]));
        check(dac_seen[link][i] == dac_seen[0][i],
              $sformatf("%s: DAC code %0d of link %0d at edge %0d, link 0's %0d", what, dac_seen[link][i], link,
                        history_base + i, dac_seen[0][i]));
      end
  endtask

  // output-path reset written after a ring has acknowledged a link reset of its own link
  // the ring starts its own handshake for the output-path reset when the link's ends. out_clk stops just
  // after the edge halfway between the second and third word_clk edges after the link's release, then
  // gives two edges and, after a pause, four more, and stops while SOFT_RESET is read. Every ring
  // follows the same rule, so the read must not depend on the ring
  task automatic deferred_output_trial(int ring, output bit [15:0] value);
    real resume_ns;
    real first_ns;
    real rise_ns;
    real fall_ns;
    real release_ns;
    real cross_ns;
    real position;
    real deadline;
    bit [15:0] polled;
    int attempt;

    wait_bus_quiet(1500.0, 60000.0);
    pause_out();
    spi_write(REG_SOFT_RESET, 16'(1 << ring));
    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 3);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);
    spi_write(REG_SOFT_RESET, 16'h0010);
    for (int link = 0; link < LINKS; link++)
      new_epoch(link, 1'b1, 1'b1, link == ring);

    // the acknowledge falls at the fourth edge after the resume, and the link's release follows at the
    // sixth word_clk edge after that
    attempt = 0;
    do begin
      edge_clash = 1'b0;
      resume_ns = resume_time($realtime + 10.0 + 10.0 * attempt);
      first_ns = resumed_rise(resume_ns);
      fall_ns = out_after(first_ns, resume_ns, 4);
      release_ns = word_after(fall_ns, 3) + 3.0 * word_step_ns;
      cross_ns = first_ns + 2.0 * out_half_ns * $floor((release_ns + 2.5 * word_step_ns - first_ns)
                                                       / (2.0 * out_half_ns) + 0.5);
      position = (cross_ns - release_ns) / word_step_ns;
      attempt++;
    end while ((edge_clash || position < 2.2 || position > 2.8) && attempt < 40);
    check(!edge_clash && position >= 2.2 && position <= 2.8,
          $sformatf("ring %0d, output-path reset after its link reset: no out_clk edge between release edges", ring));
    fork
      resume_out(resume_ns);
    join_none
    pause_after(cross_ns);
    wait_ns(200.0);

    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 2);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);
    wait_ns(300.0);

    resume_ns = resume_time($realtime + 10.0);
    rise_ns = out_after(resumed_rise(resume_ns), resume_ns, 4);
    fork
      resume_out(resume_ns);
    join_none
    pause_after(rise_ns);
    wait_ns(300.0);
    spi_read(REG_SOFT_RESET, value);

    resume_out(resume_time($realtime + 10.0));
    deadline = $realtime + 20000.0;
    do
      spi_read(REG_SOFT_RESET, polled);
    while (polled[4:0] != 0 && $realtime < deadline);
    check(polled == 16'h0000, $sformatf("ring %0d, output-path reset after its link reset: SOFT_RESET still 0x%04h",
                                        ring, polled));
  endtask

  task automatic deferred_output_rings();
    bit [15:0] first;
    bit [15:0] last;

    deferred_output_trial(0, first);
    deferred_output_trial(3, last);
    note($sformatf("output-path reset after a link reset: SOFT_RESET 0x%04h with ring 0 lagging, 0x%04h with ring 3",
                   first, last));
    check(first == last, $sformatf("output-path reset after a link reset: SOFT_RESET 0x%04h with ring 0 lagging, 0x%04h with ring 3",
                                   first, last));
    clean_frames("after the output-path resets behind link resets");
  endtask

  task automatic first_cycle_resets();
    wait_bus_quiet(1500.0, 60000.0);
    write_model(REG_BC_DONE, 16'h000F);
    for (int link = 0; link < LINKS; link++) begin
      link_first_cycle(link, 1'b1);
      link_first_cycle(link, 1'b0);
    end
    output_first_cycle(2);
    chip_reset_first_cycle(1'b1);
    chip_reset_first_cycle(1'b0);
  endtask

  // run selection

  initial begin
    real limit_ns;
    string done_name;
    string control_name;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    // gate-level runs start every variable without an initial value at random
    for (int link = 0; link < LINKS; link++) begin
      ppm[link] = 0.0;
      phase[link] = 0.5;
      phase_jump[link] = 0.0;
      idle_word[link] = '0;
      disparity[link] = 0;
      echo_enable[link] = 1'b0;
      sample_flip_ppm[link] = 0;
      for (int k = 0; k < ECHO_TAPS_MAX; k++)
        echo_tap[link][k] = 0;
    end
    record_enable = 1'b0;
    idle_changes = '{default: 1'b1};
    idle_pixel = 12'h001;

    // the done and control cases follow the run's own test, each from a chip reset
    done_name = "";
    limit_ns = 800000.0;
    if ($value$plusargs("done=%s", done_name))
      limit_ns = 1600000.0;
    control_name = "";
    if ($value$plusargs("control=%s", control_name))
      limit_ns += 800000.0;
    // the frame of 4,098 lines takes half a millisecond to send
    if (test_name == "frame_end")
      limit_ns += 800000.0;
    fork
      begin
        #(limit_ns);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "bit_errors": test_bit_errors();
      "frame_lock": begin
        test_frame_lock();
        blanking_lock();
        repeated_blanking();
      end
      "backchannel": test_backchannel();
      "echo": test_echo();
      "spi": test_spi();
      "resets": test_resets();
      "alignment": test_alignment();
      "frame_end": begin
        test_frame_end();
        dropped_line_error();
        long_frame();
      end
      "round_robin": begin
        test_round_robin();
        waiting_frame_ends();
      end
      "test_clock": test_test_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    case (done_name)
      "": ;
      "registers": test_done_registers();
      "frames": test_done_frames();
      "resets": test_done_resets();
      default: fail($sformatf("unknown done cases %s", done_name));
    endcase
    case (control_name)
      "": ;
      "registers": test_control_registers();
      "frames": test_control_frames();
      "resets": test_control_resets();
      default: fail($sformatf("unknown control cases %s", control_name));
    endcase
    finish_run();
  end

endmodule
