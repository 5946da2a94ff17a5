`timescale 1ns/1ps

module model_tb;

  import mookaite_model::*;
  import frontend_stimulus_pkg::*;

  int checks;
  int failures;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20)
        $display("FAIL: %s", what);
    end
  endfunction

  // code word

  task automatic test_code_word();
    bit [25:0] data;
    bit [31:0] code;
    bit [34:0] frame;
    bit [34:0] damaged;
    decoded_frame_t decoded;
    int disparity;
    int first;
    int second;
    int flagged;
    int unflagged;
    int single_failures;
    int double_failures;
    int flag_failures;

    check(hamming_encode(26'h0000001) == 32'h0000000F, "code word of d[0] is c[0] to c[3]");
    check(hamming_encode(26'h2000000) == 32'h80010116, "code word of d[25] is c[31] and five check bits");
    check(hamming_encode(26'h0000000) == 32'h00000000, "code word of zero data is zero");
    check(hamming_encode(26'h3FFFFFF) == 32'hFFFFFFFF, "code word of all-ones data is all ones");
    check(data_word(12'hABC, 12'h123, 1'b1, 1'b0) == 26'h1123ABC, "data word field order");

    frame = encode_frame_flag(26'h155AA55, 1'b0);
    check(frame[0] == 1'b1 && frame[34] == 1'b0 && frame[1] == 1'b0, "frame clock bits and clear flag");
    check(frame[33:2] == hamming_encode(26'h155AA55), "frame carries c[0] first at frame bit 2");
    code = hamming_encode(26'h155AA55);
    frame = encode_frame_flag(26'h155AA55, 1'b1);
    check(frame[1] == 1'b1 && frame[3:2] == code[1:0], "flag leaves c[0] and c[1]");
    check(frame[33:4] == ~code[31:2], "flag inverts c[2] to c[31]");

    disparity = 0;
    flagged = 0;
    unflagged = 0;
    single_failures = 0;
    double_failures = 0;
    flag_failures = 0;
    for (int n = 0; n < 4000; n++) begin
      data = 26'($urandom());
      frame = encode_frame(data, disparity);
      if (frame[1])
        flagged++;
      else
        unflagged++;

      decoded = decode_frame(frame);
      check(decoded.clock_ok && decoded.data == data && !decoded.corrected && !decoded.uncorrectable
            && decoded.syndrome == 0 && decoded.parity == 0, $sformatf("clean frame %09h", frame));

      for (int position = 2; position < 34; position++) begin
        damaged = frame;
        damaged[position] = ~damaged[position];
        decoded = decode_frame(damaged);
        if (!(decoded.corrected && !decoded.uncorrectable && decoded.data == data
              && decoded.syndrome == 5'(position - 2)))
          single_failures++;
      end

      for (int pair = 0; pair < 8; pair++) begin
        first = $urandom_range(33, 2);
        do
          second = $urandom_range(33, 2);
        while (second == first);
        damaged = frame;
        damaged[first] = ~damaged[first];
        damaged[second] = ~damaged[second];
        decoded = decode_frame(damaged);
        if (!(decoded.uncorrectable && !decoded.corrected && decoded.parity == 0))
          double_failures++;
      end

      damaged = frame;
      damaged[1] = ~damaged[1];
      decoded = decode_frame(damaged);
      if (!(decoded.uncorrectable && !decoded.corrected && decoded.syndrome == 1 && decoded.parity == 0))
        flag_failures++;
    end
    check(single_failures == 0, $sformatf("%0d single errors not corrected", single_failures));
    check(double_failures == 0, $sformatf("%0d double errors not flagged", double_failures));
    check(flag_failures == 0, $sformatf("%0d flag errors not flagged as double", flag_failures));
    check(flagged > 1000 && unflagged > 1000, $sformatf("both flag values used (%0d set, %0d clear)", flagged, unflagged));

    damaged = encode_frame_flag(26'h0ABCDEF, 1'b0);
    damaged[0] = 1'b0;
    check(!decode_frame(damaged).clock_ok, "clock check fails on frame bit 0");
    damaged = encode_frame_flag(26'h0ABCDEF, 1'b0);
    damaged[34] = 1'b1;
    check(!decode_frame(damaged).clock_ok, "clock check fails on frame bit 34");
  endtask

  // running disparity

  task automatic test_disparity();
    bit [34:0] frame;
    int disparity;
    int counted;
    int largest;

    disparity = 0;
    counted = 0;
    largest = 0;
    for (int n = 0; n < 200000; n++) begin
      frame = encode_frame(26'($urandom()), disparity);
      for (int i = 1; i < 34; i++)
        counted += frame[i] ? 1 : -1;
      if (disparity > largest)
        largest = disparity;
      if (-disparity > largest)
        largest = -disparity;
    end
    check(counted == disparity, "running disparity equals the count of sent flag and code bits");
    check(largest <= 34, $sformatf("running disparity within 34 on random data (largest %0d)", largest));
    $display("running disparity on random data: largest magnitude %0d", largest);

    disparity = 0;
    for (int n = 0; n < 640; n++)
      void'(encode_frame(data_word(12'h02F, 12'h02F, 1'b1, 1'b1), disparity));
    check(disparity == -640 || disparity == 640,
          $sformatf("flat line of 0x02F moves the running disparity by 640 (got %0d)", disparity));
  endtask

  // bus words

  task automatic test_bus_words();
    check(pixel_word(12'hABC, 12'h123) == 32'h00123ABC, "pixel word layout");
    check(tag_word(TAG_LINE, 2, 1'b1, 1'b0, 5, 640) == 32'h94005280, "line tag layout");
    check(tag_word(TAG_FRAME_END, 3, 1'b0, 1'b1, 12, 0) == 32'hBA00C000, "frame-end tag layout");
    check(tag_word(TAG_LINE_CUT, 1, 1'b0, 1'b0, 0, 0) == 32'hC8000000, "line-cut tag layout");
    check(tag_number(32'h94005280) == 5 && tag_words(32'h94005280) == 640 && tag_link(32'h94005280) == 2
          && tag_frame_start(32'h94005280) && !tag_error(32'h94005280) && tag_kind(32'hBA00C000) == TAG_FRAME_END,
          "tag field access");
  endtask

  // expected entries

  function automatic bit same_words(bit [31:0] got[$], bit [31:0] want[$], string what);
    if (got.size() != want.size()) begin
      $display("  %s: %0d words, expected %0d", what, got.size(), want.size());
      return 1'b0;
    end
    foreach (want[i]) begin
      if (got[i] != want[i]) begin
        $display("  %s: word %0d is %s, expected %s", what, i, describe_word(got[i]), describe_word(want[i]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_entries();
    link_reference reference;
    bit [31:0] want[$];
    bit [31:0] observed[$];
    bit [34:0] frame;
    bit [34:0] damaged;
    bit [25:0] received;
    int disparity;
    int result;
    string message;

    // lines, errors and frame end
    reference = new(1);
    disparity = 0;
    for (int i = 0; i < 3; i++)
      reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h001, 12'h002, 1'b1, 1'b1));
    reference.add_word(data_word(12'h003, 12'h004, 1'b1, 1'b1));
    frame = encode_frame(data_word(12'h005, 12'h006, 1'b1, 1'b1), disparity);
    frame[20] = ~frame[20];
    reference.add_frame(frame);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h007, 12'h008, 1'b1, 1'b1));
    frame = encode_frame(data_word(12'h009, 12'h00A, 1'b0, 1'b1), disparity);
    damaged = frame;
    damaged[1] = ~damaged[1];
    received = decode_frame(damaged).data;
    reference.add_frame(damaged);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b1, 1'b1), 1'b1);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    want = '{tag_word(TAG_LINE, 1, 1'b1, 1'b0, 0, 3), pixel_word(12'h001, 12'h002), pixel_word(12'h003, 12'h004),
             pixel_word(12'h005, 12'h006),
             tag_word(TAG_LINE, 1, 1'b0, 1'b1, 1, 2), pixel_word(12'h007, 12'h008),
             pixel_word(received[11:0], received[23:12]),
             tag_word(TAG_FRAME_END, 1, 1'b0, 1'b1, 2, 0)};
    check(same_words(reference.expected, want, "lines with corrected and uncorrectable words"),
          "lines with corrected and uncorrectable words");
    check(reference.corrected_words == 1 && reference.uncorrectable_words == 2 && reference.lines_committed == 2
          && reference.frame_ends == 1, "word and entry counts");

    // lock loss in a line, then lock regained in mid-frame
    reference = new(0);
    reference.add_word(data_word(12'h011, 12'h012, 1'b1, 1'b1));
    reference.add_word(data_word(12'h013, 12'h014, 1'b1, 1'b1));
    reference.add_lock_loss();
    reference.add_word(data_word(12'h015, 12'h016, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.add_lock_loss();
    reference.build();
    want = '{tag_word(TAG_LINE, 0, 1'b1, 1'b1, 0, 2), pixel_word(12'h011, 12'h012), pixel_word(12'h013, 12'h014),
             tag_word(TAG_FRAME_END, 0, 1'b0, 1'b1, 1, 0),
             tag_word(TAG_LINE, 0, 1'b1, 1'b0, 0, 1), pixel_word(12'h015, 12'h016),
             tag_word(TAG_FRAME_END, 0, 1'b0, 1'b0, 1, 0)};
    check(same_words(reference.expected, want, "lock loss"), "lock loss ends the line and the frame with errors");
    check(reference.lock_losses == 2, "lock losses counted");

    // overflow of one line, and matching against a bus that dropped it
    reference = new(3);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    for (int line = 0; line < 3; line++) begin
      reference.add_word(data_word(12'(line), 12'h100, 1'b1, 1'b1));
      reference.add_word(data_word(12'(line), 12'h200, 1'b1, 1'b1));
      reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    end
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.dropped = '{1};
    reference.build();
    want = '{tag_word(TAG_LINE, 3, 1'b1, 1'b0, 0, 2), pixel_word(12'h000, 12'h100), pixel_word(12'h000, 12'h200),
             tag_word(TAG_LINE, 3, 1'b0, 1'b0, 2, 2), pixel_word(12'h002, 12'h100), pixel_word(12'h002, 12'h200),
             tag_word(TAG_FRAME_END, 3, 1'b0, 1'b0, 3, 0)};
    check(same_words(reference.expected, want, "dropped line"), "a dropped line leaves no entry");
    check(reference.lines_dropped == 1 && reference.lines_opened == 3, "dropped line counted");

    observed = want;
    result = reference.match(observed, 1'b0, message);
    check(result == 1, $sformatf("match finds one overflowed line (%0d) %s", result, message));
    observed[5] = pixel_word(12'h002, 12'h201);
    result = reference.match(observed, 1'b0, message);
    check(result == -1, "match rejects a wrong pixel word");
    observed = want;
    void'(observed.pop_back());
    result = reference.match(observed, 1'b0, message);
    check(result == -1, "match rejects a missing frame-end tag");
    result = reference.match(observed, 1'b1, message);
    check(result == 1, "match accepts entries not yet sent");

    // longest line that fits the ring
    reference = new(2);
    for (int i = 0; i < LINE_WORDS_MAX; i++)
      reference.add_word(data_word(12'(i), 12'h0, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    for (int i = 0; i < LINE_WORDS_MAX + 1; i++)
      reference.add_word(data_word(12'(i), 12'h0, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    check(reference.expected.size() == LINE_WORDS_MAX + 2 && reference.expected[0] == tag_word(TAG_LINE, 2, 1'b1, 1'b0, 0, 1023)
          && reference.expected[LINE_WORDS_MAX + 1] == tag_word(TAG_FRAME_END, 2, 1'b0, 1'b0, 2, 0)
          && reference.lines_dropped == 1, "a 1,023-word line fits and a 1,024-word line overflows");

    // frame start only on the first line opened in a frame, past the wrap of the line number
    reference = new(1);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    for (int line = 0; line < 4098; line++) begin
      reference.add_word(data_word(12'(line), 12'h0, 1'b1, 1'b1));
      reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    end
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    check(reference.expected.size() == 2 * 4098 + 1 && reference.expected[0] == tag_word(TAG_LINE, 1, 1'b1, 1'b0, 0, 1)
          && reference.expected[2 * 4096] == tag_word(TAG_LINE, 1, 1'b0, 1'b0, 0, 1)
          && reference.expected[2 * 4096] == 32'h8800_0001
          && reference.expected[2 * 4098] == tag_word(TAG_FRAME_END, 1, 1'b0, 1'b0, 2, 0),
          "line 4,096 of a frame is numbered 0 without frame start, and the frame end counts 4,098 lines modulo 4,096");

    // a dropped first line leaves no line with frame start
    reference = new(0);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    for (int line = 0; line < 2; line++) begin
      reference.add_word(data_word(12'(line), 12'h0, 1'b1, 1'b1));
      reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    end
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.dropped = '{0};
    reference.build();
    want = '{tag_word(TAG_LINE, 0, 1'b0, 1'b0, 1, 1), pixel_word(12'h001, 12'h000), tag_word(TAG_FRAME_END, 0, 1'b0, 1'b0, 2, 0)};
    check(same_words(reference.expected, want, "dropped first line"), "frame start stays with a dropped first line");

    // an uncorrectable word in a dropped line flags the frame, and one in a committed line only that line
    reference = new(2);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h031, 12'h032, 1'b1, 1'b1));
    reference.add_word(data_word(12'h033, 12'h034, 1'b1, 1'b1), 1'b1);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h035, 12'h036, 1'b1, 1'b1));
    reference.add_word(data_word(12'h037, 12'h038, 1'b1, 1'b1), 1'b1);
    reference.add_word(data_word(12'h039, 12'h03A, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    check(reference.expected.size() == 8 && reference.expected[7] == tag_word(TAG_FRAME_END, 2, 1'b0, 1'b0, 2, 0),
          "errors inside committed lines leave the frame-end flag clear");
    reference.dropped = '{1};
    reference.build();
    want = '{tag_word(TAG_LINE, 2, 1'b1, 1'b1, 0, 2), pixel_word(12'h031, 12'h032), pixel_word(12'h033, 12'h034),
             tag_word(TAG_FRAME_END, 2, 1'b0, 1'b1, 2, 0)};
    check(same_words(reference.expected, want, "dropped line's error"), "a dropped line's error reaches the frame-end tag");

    // a line over the ring's size is dropped, and its error so far passes to the frame
    reference = new(3);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b1));
    for (int i = 0; i < LINE_WORDS_MAX + 8; i++)
      reference.add_word(data_word(12'(i), 12'h0, 1'b1, 1'b1), i == 5);
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    check(reference.expected.size() == 1 && reference.expected[0] == tag_word(TAG_FRAME_END, 3, 1'b0, 1'b1, 1, 0)
          && reference.lines_dropped == 1, "a line over 1,023 words passes its error to the frame");

    // ring reset in mid-line resumes at the next frame start
    reference = new(0);
    reference.add_word(data_word(12'h021, 12'h022, 1'b1, 1'b1));
    reference.add_ring_reset(1'b1);
    reference.add_word(data_word(12'h023, 12'h024, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.add_word(data_word(12'h025, 12'h026, 1'b1, 1'b1));
    reference.add_word(data_word(12'h0, 12'h0, 1'b0, 1'b0));
    reference.build();
    want = '{tag_word(TAG_LINE, 0, 1'b1, 1'b0, 0, 1), pixel_word(12'h025, 12'h026),
             tag_word(TAG_FRAME_END, 0, 1'b0, 1'b0, 1, 0)};
    check(same_words(reference.expected, want, "ring reset"), "ring reset discards the line and waits for a frame start");
  endtask

  // frame gearbox

  // frames of a data sequence, as the camera sends them from a running disparity
  function automatic void gearbox_stream(ref bit stream[$], input bit [25:0] words[$], input int disparity, int skipped);
    bit [34:0] frame;

    stream.delete();
    foreach (words[i]) begin
      frame = encode_frame(words[i], disparity);
      for (int b = 0; b < 35; b++)
        stream.push_back(frame[b]);
    end
    repeat (skipped)
      void'(stream.pop_front());
  endfunction

  function automatic void feed(gearbox_reference gearbox, bit stream[$]);
    bit [17:0] chunk;
    int count;

    for (int position = 0; position < stream.size(); position += count) begin
      count = position % 2 == 0 ? 18 : 17;
      chunk = '0;
      for (int j = 0; j < count && position + j < stream.size(); j++)
        chunk[j] = stream[position + j];
      gearbox.add_bits(chunk, position + count <= stream.size() ? count : stream.size() - position);
    end
  endfunction

  function automatic int count_kind(gearbox_reference gearbox, gearbox_event_kind_t kind);
    int count;

    count = 0;
    foreach (gearbox.events[i])
      count += gearbox.events[i].kind == kind;
    return count;
  endfunction

  task automatic test_gearbox();
    gearbox_reference gearbox;
    bit [25:0] words[$];
    bit [25:0] history[6];
    bit [34:0] sent[$];
    bit stream[$];
    bit [34:0] frame;
    int disparity;
    int locks;
    int wrong;

    gearbox = new();
    check(clock_check(35'h0_0000_0001) && !clock_check(35'h4_0000_0001) && !clock_check(35'h0_0000_0000),
          "clock check on frame bits 0 and 34");
    frame = encode_frame_flag(26'h1234567, 1'b1);
    check(code_check(frame), "code check passes a flagged code word");
    frame[1] = 1'b0;
    check(!code_check(frame), "code check fails a wrong flag");
    frame = encode_frame_flag(26'h1234567, 1'b0);
    frame[9] = ~frame[9];
    check(!code_check(frame) && clock_check(frame), "code check fails a single error that the clock check passes");

    // changing data from every bit phase locks on the 16th frame and delivers the next on its alignment
    for (int skipped = 0; skipped < 35; skipped++) begin
      words.delete();
      sent.delete();
      disparity = 0;
      for (int i = 0; i < 80; i++) begin
        words.push_back(26'($urandom()));
        sent.push_back(encode_frame(words[i], disparity));
      end
      gearbox_stream(stream, words, 0, skipped);
      gearbox.clear();
      feed(gearbox, stream);
      check(gearbox.locked && gearbox.events.size() > 4 && gearbox.events[0].kind == GEARBOX_LOCK
            && count_kind(gearbox, GEARBOX_LOCK) == 1 && count_kind(gearbox, GEARBOX_LOSS) == 0,
            $sformatf("changing data from bit phase %0d gives one lock", skipped));
      if (gearbox.events.size() > 1) begin
        int first;

        first = -1;
        foreach (sent[i])
          if (first < 0 && sent[i] == gearbox.events[1].frame)
            first = i;
        check(first > 0 && gearbox.events[1].frame == sent[first] && (skipped != 0 || first == 16),
              $sformatf("first frame after lock from bit phase %0d is frame %0d", skipped, first));
        for (int e = 1; e < gearbox.events.size() && first > 0; e++)
          check(gearbox.events[e].frame == sent[first + e - 1], $sformatf("frame %0d after lock in order", e));
      end
    end

    // a repeated word never locks, even one that passes both checks at a wrong alignment
    locks = 0;
    wrong = 0;
    for (int value = 0; value < 4096; value += 37) begin
      foreach (words[i])
        words[i] = data_word(12'(value), 12'(value), 1'b0, 1'b0);
      gearbox_stream(stream, words, value % 3 == 0 ? 0 : (value % 3 == 1 ? 20 : -20), value % 35);
      gearbox.clear();
      feed(gearbox, stream);
      locks += count_kind(gearbox, GEARBOX_LOCK);
    end
    words.delete();
    for (int i = 0; i < 80; i++)
      words.push_back(data_word(12'h17f, 12'h17f, 1'b0, 1'b0));
    for (int skipped = 0; skipped < 35; skipped++) begin
      gearbox_stream(stream, words, 0, skipped);
      gearbox.clear();
      feed(gearbox, stream);
      locks += count_kind(gearbox, GEARBOX_LOCK);
      wrong += gearbox.frames_counted > 1;
    end
    check(locks == 0, $sformatf("%0d locks on a repeated word", locks));
    check(wrong == 0, "a repeated word counts at most one frame");

    // two and three words repeated count each word once, at their own alignment and at bit 22, a wrong offset
    // where every window passes
    for (int r = 0; r < 2; r++) begin
      bit [25:0] repeated[$];

      if (r == 0)
        repeated = '{26'h0135570, 26'h0732721};
      else
        repeated = '{26'h090D07F, 26'h043C4EF, 26'h0315C3F};
      words.delete();
      for (int i = 0; i < 120; i++)
        words.push_back(repeated[i % repeated.size()]);
      for (int skipped = 0; skipped <= 22; skipped += 22) begin
        gearbox_stream(stream, words, 0, skipped);
        gearbox.clear();
        feed(gearbox, stream);
        check(count_kind(gearbox, GEARBOX_LOCK) == 0 && gearbox.frames_counted == repeated.size()
              && gearbox.slips == 0,
              $sformatf("%0d words repeated from bit %0d: %0d locks, %0d frames counted, %0d slips", repeated.size(),
                        skipped, count_kind(gearbox, GEARBOX_LOCK), gearbox.frames_counted, gearbox.slips));
      end
    end

    // a passing frame that is not counted still enters the history, so A B C A D B repeated counts its 16th frame
    // at frame 29 (from 1) and delivers from frame 30
    history = '{26'h1A2B3C4, 26'h0555555, 26'h2AAAAAA, 26'h1A2B3C4, 26'h3C3C3C3, 26'h0555555};
    words.delete();
    sent.delete();
    disparity = 0;
    for (int i = 0; i < 48; i++) begin
      words.push_back(history[i % 6]);
      sent.push_back(encode_frame(words[i], disparity));
    end
    gearbox_stream(stream, words, 0, 0);
    gearbox.clear();
    feed(gearbox, stream);
    check(gearbox.events.size() == 20 && gearbox.events[0].kind == GEARBOX_LOCK && count_kind(gearbox, GEARBOX_FRAME) == 19
          && gearbox.events[1].frame == sent[29],
          $sformatf("A B C A D B repeated locks on frame 29 and delivers from frame 30 (%0d events)", gearbox.events.size()));

    // once locked, three clock failures are delivered and the fourth loses lock without a slip
    words.delete();
    sent.delete();
    disparity = 0;
    // signatures differ from those of the three words before, so that every frame counts in hunt
    for (int i = 0; i < 60; i++) begin
      bit [25:0] word;
      bit recent;

      do begin
        word = 26'($urandom());
        recent = 1'b0;
        for (int back = 1; back <= 3 && back <= i; back++)
          if (data_signature(word) == data_signature(words[i - back]))
            recent = 1'b1;
      end while (recent);
      words.push_back(word);
      sent.push_back(encode_frame(words[i], disparity));
    end
    for (int i = 20; i < 23; i++)
      sent[i][34] = 1'b1;
    for (int i = 30; i < 34; i++)
      sent[i][0] = 1'b0;
    stream.delete();
    foreach (sent[i])
      for (int b = 0; b < 35; b++)
        stream.push_back(sent[i][b]);
    gearbox.clear();
    feed(gearbox, stream);
    check(gearbox.events.size() == 30 && gearbox.events[0].kind == GEARBOX_LOCK
          && gearbox.events[1].frame == sent[16] && gearbox.events[5].frame == sent[20]
          && gearbox.events[17].frame == sent[32] && gearbox.events[18].kind == GEARBOX_LOSS
          && gearbox.events[19].kind == GEARBOX_LOCK && gearbox.events[20].frame == sent[50],
          $sformatf("three clock failures kept, the fourth loses lock, and the next 16 frames relock (%0d events)",
                    gearbox.events.size()));
    check(gearbox.slips == 0, $sformatf("%0d slips on an aligned stream", gearbox.slips));
  endtask

  // front end

  logic ref_clk = 1'b0;
  wire word_clk;
  wire [69:0] sample_bus[LINKS];
  wire [3:0] error_bus;
  logic [7:0] dac_drive[LINKS];
  logic [3:0] backchannel_drive;
  logic [3:0] analog = 4'b0;

  always #8.6955 ref_clk = ~ref_clk;

  coax_frontend u_frontend (
    .word_clk(word_clk),
    .sample0(sample_bus[0]),
    .sample1(sample_bus[1]),
    .sample2(sample_bus[2]),
    .sample3(sample_bus[3]),
    .error(error_bus),
    .dac0(dac_drive[0]),
    .dac1(dac_drive[1]),
    .dac2(dac_drive[2]),
    .dac3(dac_drive[3]),
    .backchannel(backchannel_drive),
    .ref_clk(ref_clk),
    .coax(analog),
    .avdd(analog),
    .avss(analog)
  );

  localparam int RUN_WORDS = 4000;
  localparam int SENT_FRAMES = 1500;

  bit [34:0] sent[LINKS][$];
  bit picked[LINKS][$];
  bit [69:0] words_seen[LINKS][$];
  bit errors_seen[LINKS][$];
  bit captured_backchannel[$];
  int captured_dac[$];
  realtime last_rise;
  realtime launch_delay_worst;
  realtime period_worst;
  realtime high_worst;

  // ideal picker, told the offset and phase of each link

  function automatic void pick(int link, int word_index, bit [69:0] word);
    longint first_sample;
    longint last_sample;
    longint nearest;
    real scale;
    real center;

    scale = 4.0 / (1.0 + ppm[link] * 1.0e-6);
    first_sample = 70 * longint'(word_index);
    last_sample = first_sample + 69;
    forever begin
      center = (real'(picked[link].size()) + 0.5 - phase[link]) * scale;
      nearest = center < 0.0 ? 0 : longint'(center);
      if (nearest > last_sample)
        break;
      picked[link].push_back(word[7'(nearest - first_sample)]);
    end
  endfunction

  task automatic test_frontend();
    int word_index;
    int mismatches;
    int compared;
    int echo;
    int remainder;
    int residual_mismatches;
    int error_mismatches;
    int saturated_mismatches;
    int large_words;
    int step_bit;
    decoded_frame_t decoded;

    ppm = '{0.0, 300.0, -300.0, 0.0};
    phase = '{0.5, 0.3, 0.8, 0.5};
    echo_enable = '{1'b0, 1'b0, 1'b0, 1'b1};
    echo_tap[3] = '{20, -12, 7, 5, -3, 2, 1, -1, 1, 1, 0, 0, 0, 0, 0, 1};
    for (int link = 0; link < LINKS; link++) begin
      dac_drive[link] = 8'h00;
      for (int n = 0; n < SENT_FRAMES; n++)
        sent[link].push_back(send_word(link, 26'($urandom())));
    end
    backchannel_drive = 4'b0;
    step_bit = -1;
    launch_delay_worst = 0;
    period_worst = 0;
    high_worst = 0;

    word_index = -1;
    repeat (RUN_WORDS) begin
      @(posedge word_clk);
      if (word_index >= 0) begin
        for (int link = 0; link < LINKS; link++) begin
          words_seen[link].push_back(sample_bus[link]);
          errors_seen[link].push_back(error_bus[link]);
        end
      end
      captured_backchannel.push_back(backchannel_drive[3]);
      captured_dac.push_back(int'($signed(dac_drive[3])));
      word_index++;

      // echo stays within the eye for most of the run, then the residual is pushed past it
      @(negedge word_clk);
      if (word_index == 2000)
        phase_jump[2] = -35.0;
      backchannel_drive[3] = 1'($urandom_range(1));
      if (word_index < RUN_WORDS - 400)
        dac_drive[3] = 8'($signed($urandom_range(16)) - 8);
      else if (word_index < RUN_WORDS - 200)
        dac_drive[3] = 8'd120;
      else
        dac_drive[3] = -8'sd120;
    end

    check(words_seen[0].size() == RUN_WORDS - 1, "one sample word per cycle");

    // picked bits against the frames sent
    // link 2 steps back one frame in mid-run, so from there it matches the stream 35 bits earlier
    for (int link = 0; link < 3; link++) begin
      foreach (words_seen[link][n])
        pick(link, n, words_seen[link][n]);
      mismatches = 0;
      compared = 0;
      for (int k = 0; k < picked[link].size() && k < 35 * SENT_FRAMES; k++) begin
        int source;

        source = step_bit >= 0 ? k - 35 : k;
        compared++;
        if (picked[link][k] != sent[link][source / 35][source % 35]) begin
          if (link == 2 && step_bit < 0) begin
            step_bit = k;
            source = k - 35;
            if (picked[link][k] == sent[link][source / 35][source % 35])
              continue;
          end
          mismatches++;
        end
      end
      check(compared > 35 * 1000 && mismatches == 0,
            $sformatf("link %0d at %0.0f ppm: %0d of %0d picked bits differ from the frames sent", link, ppm[link],
                      mismatches, compared));
      check(errors_seen[link].sum() with (int'(item)) == 0 && residual_large[link] == 0,
            $sformatf("link %0d without echo has no error bits", link));
    end
    check(step_bit > 34000 && step_bit < 36500, $sformatf("link 2 resends a frame after its phase step (bit %0d)", step_bit));

    // idle frames once the queue is empty
    compared = 0;
    mismatches = 0;
    for (int f = SENT_FRAMES; (f + 1) * 35 <= picked[0].size(); f++) begin
      bit [34:0] frame;

      for (int b = 0; b < 35; b++)
        frame[b] = picked[0][f * 35 + b];
      decoded = decode_frame(frame);
      compared++;
      if (!(decoded.clock_ok && decoded.data == 26'h0 && !decoded.corrected && !decoded.uncorrectable))
        mismatches++;
    end
    check(compared > 100 && mismatches == 0, $sformatf("%0d of %0d idle frames bad", mismatches, compared));
    check(idle_frames_sent[0] > 0 && frames_sent[0] == longint'(SENT_FRAMES) + idle_frames_sent[0], "frames sent counted");

    // echo and residual on link 3
    residual_mismatches = 0;
    error_mismatches = 0;
    saturated_mismatches = 0;
    large_words = 0;
    check(residual[3].size() == captured_backchannel.size(), "one residual per captured edge");
    for (int n = 0; n < captured_backchannel.size() && n < residual[3].size(); n++) begin
      echo = 0;
      for (int k = 0; k < 16; k++) begin
        if (n - 2 - 2 * k >= 0)
          echo += captured_backchannel[n - 2 - 2 * k] ? echo_tap[3][k] : -echo_tap[3][k];
        else
          echo -= echo_tap[3][k];
      end
      remainder = echo - (n >= 1 ? captured_dac[n - 1] : 0);
      if (residual[3][n] != remainder)
        residual_mismatches++;
      if (remainder > 64 || remainder < -64)
        large_words++;
      if (n < words_seen[3].size()) begin
        if (errors_seen[3][n] != (remainder > 0))
          error_mismatches++;
        if ((remainder > 64 && words_seen[3][n] != {70{1'b1}}) || (remainder < -64 && words_seen[3][n] != {70{1'b0}}))
          saturated_mismatches++;
      end
      if (backchannel_seen[3][n] != captured_backchannel[n] || dac_seen[3][n] != captured_dac[n])
        residual_mismatches++;
    end
    check(residual_mismatches == 0, $sformatf("%0d words with a residual unlike the echo model", residual_mismatches));
    check(error_mismatches == 0, $sformatf("%0d error bits unlike the sign of the residual", error_mismatches));
    check(large_words >= 390 && residual_large[3] == longint'(large_words) && saturated_mismatches == 0,
          $sformatf("residual beyond 64 in %0d words (model %0d), %0d not saturated", large_words, residual_large[3],
                    saturated_mismatches));

    foreach (words_seen[3][n])
      pick(3, n, words_seen[3][n]);
    mismatches = 0;
    for (int f = 0; (f + 1) * 35 <= 35 * (RUN_WORDS - 420) / 2 && f < SENT_FRAMES; f++)
      for (int b = 0; b < 35; b++)
        if (picked[3][f * 35 + b] != sent[3][f][b])
          mismatches++;
    check(mismatches == 0, $sformatf("link 3 with echo inside the eye: %0d picked bits differ", mismatches));

    // sample noise at one flip in ten
    sample_flip_ppm[0] = 100000;
    repeat (200)
      @(posedge word_clk);
    sample_flip_ppm[0] = 0;
    check(samples_flipped[0] > 1200 && samples_flipped[0] < 1600,
          $sformatf("%0d of 14,000 samples flipped at 10%%", samples_flipped[0]));
  endtask

  // clock and launch timing

  int launches;

  function automatic realtime distance(realtime measured, realtime wanted);
    return measured > wanted ? measured - wanted : wanted - measured;
  endfunction

  always @(posedge word_clk) begin
    if (last_rise > 0 && distance($realtime - last_rise, 8.6955) > period_worst)
      period_worst = distance($realtime - last_rise, 8.6955);
    last_rise = $realtime;
  end

  always @(negedge word_clk) begin
    if (distance($realtime - last_rise, 4.348) > high_worst)
      high_worst = distance($realtime - last_rise, 4.348);
  end

  always @(sample_bus[1]) begin
    launches++;
    if (last_rise > 0 && distance($realtime - last_rise, 3.5) > launch_delay_worst)
      launch_delay_worst = distance($realtime - last_rise, 3.5);
  end

  initial begin
    test_code_word();
    test_disparity();
    test_bus_words();
    test_entries();
    test_gearbox();
    test_frontend();
    check(period_worst < 0.002, $sformatf("word clock period off by %0.4f ns", period_worst));
    check(high_worst < 0.002, $sformatf("word clock high time off by %0.4f ns", high_worst));
    check(launches > 3000 && launch_delay_worst < 0.001,
          $sformatf("%0d launches, worst %0.4f ns away from 3.5 ns", launches, launch_delay_worst));

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end
    else begin
      $display("FAIL");
      $fatal(1, "model self-check failed");
    end
  end

endmodule
