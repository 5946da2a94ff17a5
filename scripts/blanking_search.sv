`timescale 1ns/1ps

// Blanking sequences of two or three words that a hunting gearbox can take
// for frames at a wrong alignment. The camera repeats the sequence from a
// running disparity of 0; a wrong offset is printed when every window at that
// offset passes both checks from the sequence's second repeat on, since the
// first frame, sent at a disparity of 0, can have a flag that no repeat has.
module blanking_search;

  import mookaite_model::*;

  localparam int STREAM_FRAMES = 4096;
  localparam int POOL_WORDS = 1 << 17;
  localparam int START_DISPARITIES[3] = '{0, 20, -20};

  function automatic bit window_passes(bit [34:0] current, bit [34:0] next, int offset);
    bit [69:0] joined;
    bit [34:0] window;

    joined = {next, current};
    window = 35'(joined >> offset);
    return clock_check(window) && code_check(window);
  endfunction

  // offsets 1 to 34 whose window passes from frame first to the last frame
  function automatic bit [34:0] passing_offsets(bit [34:0] frames[$], int first, bit [34:0] offsets);
    for (int f = first; f + 1 < frames.size() && offsets != 0; f++)
      for (int offset = 1; offset < 35; offset++)
        if (offsets[offset] && !window_passes(frames[f], frames[f + 1], offset))
          offsets[offset] = 1'b0;
    return offsets;
  endfunction

  function automatic void stream(ref bit [34:0] frames[$], input bit [25:0] words[$], int disparity, int count);
    frames.delete();
    for (int f = 0; f < count; f++)
      frames.push_back(encode_frame(words[f % words.size()], disparity));
  endfunction

  // a short stream first, since few sequences pass even that
  function automatic bit [34:0] stream_offsets(bit [25:0] words[$], int disparity);
    bit [34:0] frames[$];
    bit [34:0] offsets;

    stream(frames, words, disparity, 4 * words.size());
    offsets = passing_offsets(frames, words.size(), {34'h3_ffff_ffff, 1'b0});
    if (offsets == 0)
      return offsets;
    stream(frames, words, disparity, STREAM_FRAMES);
    return passing_offsets(frames, words.size(), offsets);
  endfunction

  function automatic bit [25:0] blanking_word();
    return data_word(12'($urandom()), 12'($urandom()), 1'b0, 1'b0);
  endfunction

  function automatic string describe(bit [25:0] words[$]);
    string text;
    bit [34:0] offsets;
    string disparities;

    text = "";
    foreach (words[i])
      text = {text, $sformatf("%07h ", words[i])};
    offsets = stream_offsets(words, 0);
    text = {text, "offsets"};
    for (int offset = 1; offset < 35; offset++)
      if (offsets[offset])
        text = {text, $sformatf(" %0d", offset)};
    disparities = "";
    foreach (START_DISPARITIES[k])
      if (stream_offsets(words, START_DISPARITIES[k]) == offsets)
        disparities = {disparities, $sformatf(" %0d", START_DISPARITIES[k])};
    return {text, " start disparities", disparities};
  endfunction

  // a word whose flagged bits hold as many ones as zeros is never flagged
  function automatic bit [25:0] unflagged_word();
    bit [25:0] word;

    do
      word = blanking_word();
    while (balance_disparity(hamming_encode(word)) != 0);
    return word;
  endfunction

  bit [25:0] pool_words[$];
  bit [34:0] pool_frames[$];

  // Three words are drawn from words that are never flagged. Otherwise a flag changes between
  // repeats, because the disparity of three frames is odd and can't return to its start, and
  // then each window must pass with both flags.
  function automatic bit find_triple(ref bit [25:0] words[$], input int least_offset);
    int first;
    int second;
    bit [34:0] offsets;

    if (pool_words.size() == 0)
      for (int i = 0; i < POOL_WORDS; i++) begin
        pool_words.push_back(unflagged_word());
        pool_frames.push_back(encode_frame_flag(pool_words[i], 1'b0));
      end

    first = $urandom_range(POOL_WORDS - 1);
    second = $urandom_range(POOL_WORDS - 1);
    if (pool_words[first] == pool_words[second])
      return 1'b0;
    offsets = '0;
    for (int offset = least_offset; offset < 35; offset++)
      offsets[offset] = window_passes(pool_frames[first], pool_frames[second], offset);
    if (offsets == 0)
      return 1'b0;

    foreach (pool_frames[third])
      for (int offset = least_offset; offset < 35; offset++)
        if (offsets[offset] && pool_words[third] != pool_words[first] && pool_words[third] != pool_words[second]
            && window_passes(pool_frames[second], pool_frames[third], offset)
            && window_passes(pool_frames[third], pool_frames[first], offset)) begin
          words = '{pool_words[first], pool_words[second], pool_words[third]};
          return stream_offsets(words, 0) != 0;
        end
    return 1'b0;
  endfunction

  initial begin
    int seed;
    int pairs;
    int triples;
    int least_offset;
    int found;
    bit [25:0] words[$];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pairs=%d", pairs))
      pairs = 8;
    if (!$value$plusargs("triples=%d", triples))
      triples = 2;
    if (!$value$plusargs("least_offset=%d", least_offset))
      least_offset = 1;
    void'($urandom(seed));
    $display("seed %0d, %0d frames a stream", seed, STREAM_FRAMES);

    // a sequence given as +word0=HEX +word1=HEX [+word2=HEX] is checked alone
    words.delete();
    for (int i = 0; i < 3; i++) begin
      bit [25:0] word;

      if ($value$plusargs($sformatf("word%0d=%%h", i), word))
        words.push_back(word);
    end
    if (words.size() > 0) begin
      $display("check %s", describe(words));
    end
    else begin
      found = 0;
      while (found < pairs) begin
        words = '{blanking_word(), blanking_word()};
        if (words[0] != words[1] && (stream_offsets(words, 0) >> least_offset) != 0) begin
          $display("pair %s", describe(words));
          found++;
        end
      end

      found = 0;
      while (found < triples)
        if (find_triple(words, least_offset)) begin
          $display("triple %s", describe(words));
          found++;
        end
    end
    $finish;
  end

endmodule
