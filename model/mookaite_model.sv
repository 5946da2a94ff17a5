`timescale 1ns/1ps

// Reference model of the link data path, from camera word to output-bus words.
//
// Code word and frame
//   bit [25:0] data_word(bit [11:0] first, bit [11:0] second, bit line_valid, bit frame_valid)
//   bit [31:0] hamming_encode(bit [25:0] data)            c[i] is bit i
//   bit [25:0] hamming_data(bit [31:0] code)              data bits, no correction
//   bit [4:0]  hamming_syndrome(bit [31:0] code)          over c[1] to c[31]
//   bit        hamming_parity(bit [31:0] code)            over c[0] to c[31]
//   int        balance_disparity(bit [31:0] code)         ones minus zeros of c[2] to c[31]
//   bit [34:0] encode_frame(bit [25:0] data, inout int disparity)
//              DC balance with the camera's running disparity, which is updated
//   bit        balance_flag(int word_disparity, int disparity)   the flag that encode_frame sets
//   bit [34:0] encode_frame_flag(bit [25:0] data, bit flag)
//              forced flag, disparity untouched
//   int        frame_disparity(bit [34:0] frame)          flag and code bits only
//   decoded_frame_t decode_frame(bit [34:0] frame)
//              clock check, flag undone, syndrome, parity, correction; data holds
//              the corrected bits, or the bits as received for an uncorrectable word
//
// Frame gearbox
//   bit clock_check(bit [34:0] frame)              frame bit 0 is 1 and bit 34 is 0
//   bit code_check(bit [34:0] frame)               flag undone, zero syndrome, even parity
//   gearbox_reference gearbox = new();
//   gearbox.add_bits(bit [17:0] bits, int count)   picked bits, bit 0 first on the wire;
//                                                  every frame that the bits complete is
//                                                  checked, counted, delivered or dropped
//   gearbox.clear()                                back to hunt with no bits held
//   events[$]: GEARBOX_LOCK, GEARBOX_FRAME (with the delivered frame) and
//   GEARBOX_LOSS in order; locked, slips, frames_counted
//   In hunt a frame needs both checks, and a passing frame counts toward the 16
//   for lock only when it is the first since hunt began or since a failing frame,
//   or when the 8-bit signature of its data bits differs from those of each of
//   the three passing frames before it (of each one that passed since then, when
//   fewer than three did); data_signature() gives it.
//
// Output bus words
//   bit [31:0] pixel_word(bit [11:0] first, bit [11:0] second)
//   bit [31:0] tag_word(bit [1:0] kind, int link, bit frame_start, bit error,
//                       int number, int words)
//   kind is TAG_LINE, TAG_FRAME_END or TAG_LINE_CUT; number is the line number
//   (line tag) or the lines in the frame (frame-end tag); words is the pixel
//   words that follow (line tag only)
//   bit is_tag(bit [31:0] word), tag_kind, tag_link, tag_frame_start, tag_error,
//   tag_number, tag_words: field access
//   string describe_word(bit [31:0] word)
//
// Expected entries of one link
//   link_reference reference = new(link);
//   reference.add_frame(bit [34:0] received)     decoded here, errors included
//   reference.add_word(bit [25:0] data, bit uncorrectable = 0, bit corrected = 0)
//   reference.add_lock_loss()                    loss of frame lock
//   reference.add_ring_reset(bit link_reset = 0) software reset of the ring; with
//                                                link_reset the decoder's previous
//                                                valids clear as well
//   reference.build()                            fills expected[$] (each tag with its
//                                                link field, then its pixel words)
//                                                and the counts below
//   int reference.match(bit [31:0] observed[$], bit allow_unsent_tail, output string message)
//              compares the link's bus words in order, treating a line as overflowed
//              where that explains the difference; returns the number of such lines,
//              or -1 with message; allow_unsent_tail accepts observed stopping at
//              an entry boundary; match() sets dropped[$] itself
//   counts after build(): corrected_words, uncorrectable_words, lines_opened,
//   lines_committed, lines_dropped, frame_ends, lock_losses
//   dropped[$]: ordinals of lines to treat as overflowed (every line opened since
//   the start counts, from 0); a line of more than LINE_WORDS_MAX pixel words
//   always overflows
//   Frame start is set on the first line opened in a frame only. After a lock
//   loss the next word with frame valid starts a frame; after a ring reset the
//   writer waits for frame valid to be seen low and then high. A dropped line's
//   error flag, and an uncorrectable word anywhere in a dropped line, set the
//   frame-end entry's error flag.
//   Writer behaviour that can be switched, with its default:
//     count_dropped_lines = 1       line numbers and frame-end counts include dropped lines
//     frame_end_without_frame = 0   a lock loss outside a frame writes no frame-end entry
//     line_error_in_frame_end = 0   a line's error flag does not reach the frame-end tag
//     keep_idle_error = 0           an uncorrectable word between frames flags nothing
//
// Interrupt registers
//   interrupt_reference registers = new();
//   registers.chip_reset()                       rst_n
//   registers.irq_event(bit [11:0] events)       IRQ_STATUS bits set by hardware
//   registers.frame_sent(int link)               a control frame sent to its end
//   registers.write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = 0, bit accepted = 1)
//              an SPI write; sent gives the links whose frames end in its cycle,
//              and accepted tells whether a BC_TX write was taken (its link
//              neither busy nor in reset)
//   bit [15:0] registers.read(bit [6:0] address)  IRQ_STATUS to BC_CONTROL
//   bit registers.irq()
//   A done bit is set one cycle after the frame's parity cell ends, and irq
//   follows one cycle later (DONE_SET_CYCLES, IRQ_CYCLES). With AUTO_CLEAR set,
//   an accepted BC_TX write clears its link's done bit, a done of a frame that
//   ends in the write's cycle included.
//
// Back-channel line after a reset
//   void reset_line(output bit chips[$], input bit fsync, bit control, bit [7:0] value, int count)
//              count line values from the first cycle out of reset on: the idle cell
//              held through the reset, then a frame sync, then a control frame of
//              value, each only if its request reached the framer in the first cell,
//              then idle cells
package mookaite_model;

  localparam bit [1:0] TAG_LINE = 2'd0;
  localparam bit [1:0] TAG_FRAME_END = 2'd1;
  localparam bit [1:0] TAG_LINE_CUT = 2'd2;

  localparam int RING_WORDS = 1024;
  localparam int LINE_WORDS_MAX = RING_WORDS - 1;

  typedef struct packed {
    bit clock_ok;
    bit flag;
    bit [31:0] received;
    bit [4:0] syndrome;
    bit parity;
    bit corrected;
    bit uncorrectable;
    bit [31:0] code;
    bit [25:0] data;
  } decoded_frame_t;

  typedef enum int {
    EVENT_WORD,
    EVENT_LOCK_LOSS,
    EVENT_RING_RESET,
    EVENT_LINK_RESET
  } link_event_kind_t;

  typedef struct packed {
    link_event_kind_t kind;
    bit [25:0] data;
    bit uncorrectable;
    bit corrected;
  } link_event_t;

  // code word

  function automatic bit [25:0] data_word(bit [11:0] first, bit [11:0] second, bit line_valid, bit frame_valid);
    return {frame_valid, line_valid, second, first};
  endfunction

  function automatic bit [31:0] hamming_encode(bit [25:0] data);
    bit [31:0] code;
    int next;

    code = '0;
    next = 0;
    for (int p = 1; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = data[next];
        next++;
      end
    end

    for (int j = 0; j < 5; j++) begin
      bit check;
      check = 1'b0;
      for (int p = 1; p < 32; p++) begin
        if (((p >> j) & 1) == 1 && p != (1 << j))
          check ^= code[p];
      end
      code[1 << j] = check;
    end

    code[0] = ^code[31:1];
    return code;
  endfunction

  function automatic bit [25:0] hamming_data(bit [31:0] code);
    bit [25:0] data;
    int next;

    next = 0;
    for (int p = 1; p < 32; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[next] = code[p];
        next++;
      end
    end
    return data;
  endfunction

  function automatic bit [4:0] hamming_syndrome(bit [31:0] code);
    bit [4:0] syndrome;

    syndrome = '0;
    for (int p = 1; p < 32; p++) begin
      if (code[p])
        syndrome ^= p[4:0];
    end
    return syndrome;
  endfunction

  function automatic bit hamming_parity(bit [31:0] code);
    return ^code;
  endfunction

  // dc balance

  function automatic int balance_disparity(bit [31:0] code);
    int ones;

    ones = $countones(code[31:2]);
    return 2 * ones - 30;
  endfunction

  function automatic bit [34:0] encode_frame_flag(bit [25:0] data, bit flag);
    bit [31:0] code;

    code = hamming_encode(data);
    if (flag)
      code[31:2] = ~code[31:2];
    return {1'b0, code, flag, 1'b1};
  endfunction

  function automatic int frame_disparity(bit [34:0] frame);
    int ones;

    ones = $countones(frame[33:1]);
    return 2 * ones - 33;
  endfunction

  function automatic bit balance_flag(int word_disparity, int disparity);
    return word_disparity != 0 && disparity != 0 && ((word_disparity > 0) == (disparity > 0));
  endfunction

  function automatic bit [34:0] encode_frame(bit [25:0] data, inout int disparity);
    bit [34:0] frame;
    bit flag;

    flag = balance_flag(balance_disparity(hamming_encode(data)), disparity);
    frame = encode_frame_flag(data, flag);
    disparity += frame_disparity(frame);
    return frame;
  endfunction

  // decoder

  function automatic decoded_frame_t decode_frame(bit [34:0] frame);
    decoded_frame_t result;

    result = '0;
    result.clock_ok = frame[0] == 1'b1 && frame[34] == 1'b0;
    result.flag = frame[1];
    result.received = frame[33:2];
    result.code = frame[33:2];
    if (result.flag)
      result.code[31:2] = ~result.code[31:2];

    result.syndrome = hamming_syndrome(result.code);
    result.parity = hamming_parity(result.code);
    if (result.parity) begin
      result.corrected = 1'b1;
      result.code[result.syndrome] = ~result.code[result.syndrome];
    end
    else if (result.syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end

    result.data = hamming_data(result.code);
    return result;
  endfunction

  // frame gearbox

  localparam int GEARBOX_FRAMES_TO_LOCK = 16;
  localparam int GEARBOX_FAILS_TO_LOSE = 4;

  typedef enum int {
    GEARBOX_FRAME,
    GEARBOX_LOCK,
    GEARBOX_LOSS
  } gearbox_event_kind_t;

  typedef struct packed {
    gearbox_event_kind_t kind;
    bit [34:0] frame;
  } gearbox_event_t;

  function automatic bit clock_check(bit [34:0] frame);
    return frame[0] == 1'b1 && frame[34] == 1'b0;
  endfunction

  function automatic bit code_check(bit [34:0] frame);
    decoded_frame_t decoded;

    decoded = decode_frame(frame);
    return decoded.syndrome == 0 && decoded.parity == 1'b0;
  endfunction

  function automatic bit [7:0] data_signature(bit [25:0] data);
    return data[7:0] ^ data[15:8] ^ data[23:16] ^ {6'd0, data[25:24]};
  endfunction

  class gearbox_reference;
    bit locked;
    int slips;
    int frames_counted;
    gearbox_event_t events[$];

    local bit held[$];
    local int counted;
    local bit [7:0] passed_signatures[$];
    local int failures_in_row;

    function new();
      clear();
    endfunction

    function void clear();
      held.delete();
      events.delete();
      locked = 1'b0;
      slips = 0;
      frames_counted = 0;
      counted = 0;
      passed_signatures.delete();
      failures_in_row = 0;
    endfunction

    local function void start_hunt();
      locked = 1'b0;
      counted = 0;
      passed_signatures.delete();
      failures_in_row = 0;
    endfunction

    local function void push_event(gearbox_event_kind_t kind, bit [34:0] frame);
      gearbox_event_t item;

      item.kind = kind;
      item.frame = frame;
      events.push_back(item);
    endfunction

    // passed_signatures holds the signatures of the passing frames since hunt began or a frame failed,
    // newest first
    local function void hunt_frame(bit [34:0] frame);
      bit [25:0] data;
      bit repeated;

      if (!clock_check(frame) || !code_check(frame)) begin
        repeat (36)
          void'(held.pop_front());
        counted = 0;
        passed_signatures.delete();
        slips++;
        return;
      end

      repeat (35)
        void'(held.pop_front());
      data = decode_frame(frame).data;
      repeated = 1'b0;
      foreach (passed_signatures[i])
        if (passed_signatures[i] == data_signature(data))
          repeated = 1'b1;
      if (!repeated) begin
        counted++;
        frames_counted++;
      end
      passed_signatures.push_front(data_signature(data));
      if (passed_signatures.size() > 3)
        void'(passed_signatures.pop_back());
      if (counted == GEARBOX_FRAMES_TO_LOCK) begin
        start_hunt();
        locked = 1'b1;
        push_event(GEARBOX_LOCK, frame);
      end
    endfunction

    local function void locked_frame(bit [34:0] frame);
      repeat (35)
        void'(held.pop_front());
      failures_in_row = clock_check(frame) ? 0 : failures_in_row + 1;
      if (failures_in_row == GEARBOX_FAILS_TO_LOSE) begin
        start_hunt();
        push_event(GEARBOX_LOSS, frame);
      end
      else begin
        push_event(GEARBOX_FRAME, frame);
      end
    endfunction

    // a frame is checked in hunt once 36 bits are held, so that a failing one can drop the bit after it
    function void add_bits(bit [17:0] bits, int count);
      bit [34:0] frame;

      for (int i = 0; i < count; i++)
        held.push_back(bits[i]);
      while (held.size() >= (locked ? 35 : 36)) begin
        for (int b = 0; b < 35; b++)
          frame[b] = held[b];
        if (locked)
          locked_frame(frame);
        else
          hunt_frame(frame);
      end
    endfunction
  endclass

  // bus words

  function automatic bit [31:0] pixel_word(bit [11:0] first, bit [11:0] second);
    return {8'h00, second, first};
  endfunction

  function automatic bit [31:0] tag_word(bit [1:0] kind, int link, bit frame_start, bit error, int number, int words);
    bit [1:0] link_field;
    bit [11:0] number_field;
    bit [11:0] words_field;

    link_field = link[1:0];
    number_field = number[11:0];
    words_field = words[11:0];
    return {1'b1, kind, link_field, frame_start, error, 1'b0, number_field, words_field};
  endfunction

  function automatic bit is_tag(bit [31:0] word);
    return word[31];
  endfunction

  function automatic bit [1:0] tag_kind(bit [31:0] word);
    return word[30:29];
  endfunction

  function automatic int tag_link(bit [31:0] word);
    return int'(word[28:27]);
  endfunction

  function automatic bit tag_frame_start(bit [31:0] word);
    return word[26];
  endfunction

  function automatic bit tag_error(bit [31:0] word);
    return word[25];
  endfunction

  function automatic int tag_number(bit [31:0] word);
    return int'(word[23:12]);
  endfunction

  function automatic int tag_words(bit [31:0] word);
    return int'(word[11:0]);
  endfunction

  function automatic string describe_word(bit [31:0] word);
    string kind;

    if (!is_tag(word))
      return $sformatf("pixels %03h %03h%s", word[11:0], word[23:12], word[30:24] != 0 ? " (upper bits set)" : "");
    case (tag_kind(word))
      TAG_LINE: kind = "line";
      TAG_FRAME_END: kind = "frame end";
      TAG_LINE_CUT: kind = "line cut";
      default: kind = "unknown";
    endcase
    return $sformatf("%s tag link %0d start %0d error %0d number %0d words %0d%s", kind, tag_link(word),
                     tag_frame_start(word), tag_error(word), tag_number(word), tag_words(word),
                     word[24] ? " (bit 24 set)" : "");
  endfunction

  // expected entries of one link

  class link_reference;
    int link;

    bit count_dropped_lines = 1'b1;
    bit frame_end_without_frame = 1'b0;
    bit line_error_in_frame_end = 1'b0;
    bit keep_idle_error = 1'b0;

    link_event_t events[$];
    int dropped[$];

    bit [31:0] expected[$];
    int expected_ordinal[$];

    int corrected_words;
    int uncorrectable_words;
    int lines_opened;
    int lines_committed;
    int lines_dropped;
    int frame_ends;
    int lock_losses;

    local bit decoder_line_valid;
    local bit decoder_frame_valid;
    local bit writer_frame_valid;
    local bit waiting_frame_start;
    local bit line_open;
    local bit line_dropping;
    local bit line_first;
    local bit line_error;
    local bit frame_error;
    local int line_ordinal;
    local int ordinal_next;
    local int line_number;
    local int opened_in_frame;
    local int frame_lines;
    local bit [31:0] line_words[$];

    function new(int link_number);
      link = link_number;
    endfunction

    function void add_word(bit [25:0] data, bit uncorrectable = 1'b0, bit corrected = 1'b0);
      link_event_t item;

      item.kind = EVENT_WORD;
      item.data = data;
      item.uncorrectable = uncorrectable;
      item.corrected = corrected;
      events.push_back(item);
    endfunction

    function void add_frame(bit [34:0] received);
      decoded_frame_t decoded;

      decoded = decode_frame(received);
      add_word(decoded.data, decoded.uncorrectable, decoded.corrected);
    endfunction

    function void add_lock_loss();
      link_event_t item;

      item = '0;
      item.kind = EVENT_LOCK_LOSS;
      events.push_back(item);
    endfunction

    function void add_ring_reset(bit link_reset = 1'b0);
      link_event_t item;

      item = '0;
      item.kind = link_reset ? EVENT_LINK_RESET : EVENT_RING_RESET;
      events.push_back(item);
    endfunction

    local function bit is_dropped(int ordinal);
      foreach (dropped[i])
        if (dropped[i] == ordinal)
          return 1'b1;
      return 1'b0;
    endfunction

    local function void commit_line();
      int number;

      number = count_dropped_lines ? line_number : frame_lines;
      expected.push_back(tag_word(TAG_LINE, link, count_dropped_lines ? line_first : number == 0, line_error, number,
                                  line_words.size()));
      expected_ordinal.push_back(line_ordinal);
      foreach (line_words[i]) begin
        expected.push_back(line_words[i]);
        expected_ordinal.push_back(-1);
      end
      if (line_error_in_frame_end && line_error)
        frame_error = 1'b1;
      line_words.delete();
      line_open = 1'b0;
      lines_committed++;
      frame_lines++;
    endfunction

    local function void drop_line();
      if (line_error)
        frame_error = 1'b1;
      line_words.delete();
      line_open = 1'b0;
      line_dropping = 1'b1;
      lines_dropped++;
    endfunction

    local function void end_frame(bit error);
      expected.push_back(tag_word(TAG_FRAME_END, link, 1'b0, error, count_dropped_lines ? opened_in_frame : frame_lines, 0));
      expected_ordinal.push_back(-1);
      frame_error = 1'b0;
      frame_ends++;
    endfunction

    local function void write_word(bit line_valid, bit frame_valid, bit [31:0] pixels, bit uncorrectable);
      bit frame_rise;
      bit frame_fall;
      bit active;

      if (waiting_frame_start) begin
        if (!(frame_valid && !writer_frame_valid)) begin
          writer_frame_valid = frame_valid;
          return;
        end
        waiting_frame_start = 1'b0;
      end

      frame_rise = frame_valid && !writer_frame_valid;
      frame_fall = !frame_valid && writer_frame_valid;
      writer_frame_valid = frame_valid;
      active = line_valid && frame_valid;

      if (!active) begin
        if (line_open)
          commit_line();
        line_dropping = 1'b0;
      end

      if (frame_fall)
        end_frame(frame_error);

      if (frame_rise) begin
        opened_in_frame = 0;
        frame_lines = 0;
        if (!keep_idle_error)
          frame_error = 1'b0;
      end

      if (active && !line_open && !line_dropping) begin
        line_open = 1'b1;
        line_first = opened_in_frame == 0;
        line_error = 1'b0;
        line_number = opened_in_frame;
        line_ordinal = ordinal_next;
        lines_opened++;
        opened_in_frame++;
        ordinal_next++;
        if (is_dropped(line_ordinal))
          drop_line();
      end

      if (line_open) begin
        if (line_words.size() >= LINE_WORDS_MAX) begin
          drop_line();
        end
        else begin
          line_words.push_back(pixels);
          if (uncorrectable)
            line_error = 1'b1;
        end
      end

      // the model drops a line from its first word. An uncorrectable word before the drop point reaches the
      // frame through the line's flag and one after it directly, so any word of a dropped line does
      if (!line_open && uncorrectable && (line_dropping || !active))
        frame_error = 1'b1;
    endfunction

    function void build();
      expected.delete();
      expected_ordinal.delete();
      line_words.delete();
      corrected_words = 0;
      uncorrectable_words = 0;
      lines_opened = 0;
      lines_committed = 0;
      lines_dropped = 0;
      frame_ends = 0;
      lock_losses = 0;
      decoder_line_valid = 1'b0;
      decoder_frame_valid = 1'b0;
      writer_frame_valid = 1'b0;
      waiting_frame_start = 1'b0;
      line_open = 1'b0;
      line_dropping = 1'b0;
      line_first = 1'b0;
      line_error = 1'b0;
      frame_error = 1'b0;
      line_ordinal = -1;
      ordinal_next = 0;
      line_number = 0;
      frame_lines = 0;
      opened_in_frame = 0;

      foreach (events[i]) begin
        case (events[i].kind)
          EVENT_WORD: begin
            bit line_valid;
            bit frame_valid;

            if (events[i].corrected)
              corrected_words++;
            if (events[i].uncorrectable) begin
              uncorrectable_words++;
              line_valid = decoder_line_valid;
              frame_valid = decoder_frame_valid;
            end
            else begin
              line_valid = events[i].data[24];
              frame_valid = events[i].data[25];
            end
            decoder_line_valid = line_valid;
            decoder_frame_valid = frame_valid;
            write_word(line_valid, frame_valid, pixel_word(events[i].data[11:0], events[i].data[23:12]),
                       events[i].uncorrectable);
          end

          EVENT_LOCK_LOSS: begin
            lock_losses++;
            if (!waiting_frame_start) begin
              if (line_open) begin
                line_error = 1'b1;
                commit_line();
              end
              line_dropping = 1'b0;
              if (writer_frame_valid || frame_end_without_frame)
                end_frame(1'b1);
              writer_frame_valid = 1'b0;
            end
          end

          default: begin
            line_words.delete();
            line_open = 1'b0;
            line_dropping = 1'b0;
            waiting_frame_start = 1'b1;
            writer_frame_valid = 1'b1;
            if (events[i].kind == EVENT_LINK_RESET) begin
              decoder_line_valid = 1'b0;
              decoder_frame_valid = 1'b0;
            end
          end
        endcase
      end
    endfunction

    function int match(bit [31:0] observed[$], bit allow_unsent_tail, output string message);
      int position;
      string first_difference;

      message = "";
      first_difference = "";
      dropped.delete();
      build();
      position = 0;

      forever begin
        while (position < observed.size() && position < expected.size() && observed[position] == expected[position])
          position++;

        if (position == observed.size() && position == expected.size())
          return dropped.size();

        if (position == observed.size()) begin
          if (allow_unsent_tail && is_tag(expected[position]))
            return dropped.size();
          message = $sformatf("link %0d: bus ended after %0d words, expected %0d; next expected %s", link,
                              observed.size(), expected.size(), describe_word(expected[position]));
          return -1;
        end

        if (first_difference == "")
          first_difference = $sformatf("link %0d word %0d: got %s, expected %s", link, position,
                                       describe_word(observed[position]),
                                       position < expected.size() ? describe_word(expected[position]) : "nothing");

        if (position < expected.size() && expected_ordinal[position] >= 0 && is_tag(observed[position])) begin
          dropped.push_back(expected_ordinal[position]);
          build();
        end
        else begin
          message = dropped.size() == 0 ? first_difference
                    : $sformatf("%s (after treating %0d lines as overflowed, word %0d: got %s, expected %s)",
                                first_difference, dropped.size(), position, describe_word(observed[position]),
                                position < expected.size() ? describe_word(expected[position]) : "nothing");
          return -1;
        end
      end
    endfunction
  endclass

  // interrupt registers

  localparam bit [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam bit [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam bit [6:0] ADDRESS_REVISION = 7'h05;
  localparam bit [6:0] ADDRESS_BC_DONE = 7'h06;
  localparam bit [6:0] ADDRESS_BC_DONE_ENABLE = 7'h07;
  localparam bit [6:0] ADDRESS_BC_CONTROL = 7'h08;
  localparam bit [7:0] REVISION_ALL_LAYER = 8'h04;
  localparam bit [7:0] REVISION_METAL = 8'h00;
  localparam bit [15:0] REVISION = {REVISION_ALL_LAYER, REVISION_METAL};

  localparam int CONTROL_FRAME_CYCLES = 44;
  localparam int DONE_SET_CYCLES = 1;
  localparam int IRQ_CYCLES = 1;

  // BC_TX[i] at 0x14 + 8i
  function automatic int bc_tx_link(bit [6:0] address);
    if (address >= 7'h10 && address < 7'h30 && address[2:0] == 3'd4)
      return int'(address[5:3]) - 2;
    return -1;
  endfunction

  class interrupt_reference;
    bit [11:0] irq_status;
    bit [11:0] irq_enable;
    bit [3:0] done;
    bit [3:0] done_enable;
    bit auto_clear;

    function void chip_reset();
      irq_status = '0;
      irq_enable = '0;
      done = '0;
      done_enable = '0;
      auto_clear = 1'b0;
    endfunction

    function void irq_event(bit [11:0] events);
      irq_status |= events;
    endfunction

    function void frame_sent(int link);
      done[link] = 1'b1;
    endfunction

    // a bit that hardware sets in the write's own cycle stays set, except
    // against the clear of an accepted control byte, whose new frame makes
    // the previous frame's done stale
    function void write(bit [6:0] address, bit [15:0] data, bit [3:0] sent = '0, bit accepted = 1'b1);
      bit [3:0] cleared;
      int link;

      cleared = '0;
      link = bc_tx_link(address);
      case (address)
        ADDRESS_IRQ_STATUS: irq_status &= ~data[11:0];
        ADDRESS_IRQ_ENABLE: irq_enable = data[11:0];
        ADDRESS_BC_DONE: done &= ~data[3:0];
        ADDRESS_BC_DONE_ENABLE: done_enable = data[3:0];
        ADDRESS_BC_CONTROL: auto_clear = data[0];
        default: ;
      endcase
      if (link >= 0 && accepted && auto_clear)
        cleared[link] = 1'b1;
      done = (done | sent) & ~cleared;
    endfunction

    function bit [15:0] read(bit [6:0] address);
      case (address)
        ADDRESS_IRQ_STATUS: return {4'h0, irq_status};
        ADDRESS_IRQ_ENABLE: return {4'h0, irq_enable};
        ADDRESS_REVISION: return REVISION;
        ADDRESS_BC_DONE: return {12'h000, done};
        ADDRESS_BC_DONE_ENABLE: return {12'h000, done_enable};
        ADDRESS_BC_CONTROL: return {15'h0000, auto_clear};
        default: return '0;
      endcase
    endfunction

    function bit irq();
      return |(irq_status & irq_enable) || |(done & done_enable);
    endfunction
  endclass

  // back-channel line after a reset

  localparam bit [3:0] CELL_ZERO = 4'b0011;
  localparam bit [3:0] CELL_ONE = 4'b1100;
  localparam bit [3:0] CELL_HIGH = 4'b1111;
  localparam bit [3:0] CELL_LOW = 4'b0000;

  function automatic void reset_line(output bit chips[$], input bit fsync, bit control, bit [7:0] value, int count);
    bit [3:0] cells[$];

    cells.push_back(CELL_ZERO);
    if (fsync) begin
      cells.push_back(CELL_LOW);
      cells.push_back(CELL_HIGH);
    end
    if (control) begin
      cells.push_back(CELL_HIGH);
      cells.push_back(CELL_LOW);
      for (int i = 0; i < 8; i++)
        cells.push_back(value[i] ? CELL_ONE : CELL_ZERO);
      cells.push_back(^value ? CELL_ONE : CELL_ZERO);
    end
    chips.delete();
    while (chips.size() < count) begin
      bit [3:0] pattern;

      pattern = cells.size() > 0 ? cells.pop_front() : CELL_ZERO;
      for (int i = 3; i >= 0 && chips.size() < count; i--)
        chips.push_back(pattern[i]);
    end
  endfunction

endpackage
