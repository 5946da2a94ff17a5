`timescale 1ns/1ps

module coax_frontend (
  output logic word_clk,
  output logic [69:0] sample0,
  output logic [69:0] sample1,
  output logic [69:0] sample2,
  output logic [69:0] sample3,
  output logic [3:0] error,
  input wire [7:0] dac0,
  input wire [7:0] dac1,
  input wire [7:0] dac2,
  input wire [7:0] dac3,
  input wire [3:0] backchannel,
  input wire ref_clk,
  input wire [3:0] coax,
  input wire [3:0] avdd,
  input wire [3:0] avss
);

  import mookaite_model::*;
  import frontend_stimulus_pkg::*;

  localparam int SAMPLES = 70;
  localparam longint FRAME_BITS = 35;
  localparam int LEVEL = 64;
  localparam real POSITION_UNIT = 4294967296.0;

  // the high time is a quarter of the 17.391 ns reference period
  localparam realtime WORD_HIGH = 4.348;
  localparam realtime LAUNCH_DELAY = 3.5;

  longint position[LINKS] = '{default: 0};
  longint frame_base[LINKS] = '{default: 0};
  bit [34:0] wire_frame[LINKS] = '{default: '0};
  bit [34:0] wire_frame_before[LINKS] = '{default: '0};
  bit [33:0] backchannel_history[LINKS] = '{default: '0};
  int dac_previous[LINKS] = '{default: 0};
  bit started = 1'b0;

  logic [69:0] next_sample[LINKS];
  logic [3:0] next_error;

  initial begin
    word_clk = 1'b0;
    sample0 = '0;
    sample1 = '0;
    sample2 = '0;
    sample3 = '0;
    error = '0;
  end

  // word clock on both reference edges

  always @(posedge ref_clk or negedge ref_clk) begin
    word_clk = 1'b1;
    #WORD_HIGH;
    word_clk = 1'b0;
  end

  function automatic int dac_code(int link);
    case (link)
      0: return int'($signed(dac0));
      1: return int'($signed(dac1));
      2: return int'($signed(dac2));
      default: return int'($signed(dac3));
    endcase
  endfunction

  function automatic void load_frame(int link);
    wire_frame_before[link] = wire_frame[link];
    if (frames[link].size() > 0) begin
      wire_frame[link] = frames[link].pop_front();
    end
    else begin
      wire_frame[link] = encode_frame(idle_word[link], disparity[link]);
      idle_frames_sent[link]++;
    end
    frames_sent[link]++;
    frame_base[link] += FRAME_BITS;
  endfunction

  function automatic void start_links();
    for (int link = 0; link < LINKS; link++) begin
      position[link] = longint'(phase[link] * POSITION_UNIT);
      frame_base[link] = -FRAME_BITS;
      backchannel_history[link] = '0;
      dac_previous[link] = 0;
    end
  endfunction

  // one word of one link, captured at this edge

  function automatic void run_link(int link);
    longint step;
    longint bit_index;
    int offset;
    int echo;
    int remainder;
    logic [69:0] word;

    backchannel_history[link] = {backchannel_history[link][32:0], backchannel[link]};

    echo = 0;
    if (echo_enable[link]) begin
      for (int k = 0; k < ECHO_TAPS_MAX; k++)
        echo += backchannel_history[link][2 + 2 * k] ? echo_tap[link][k] : -echo_tap[link][k];
    end
    remainder = echo - dac_previous[link];
    dac_previous[link] = dac_code(link);

    if (phase_jump[link] != 0.0) begin
      position[link] += longint'(phase_jump[link] * POSITION_UNIT);
      phase_jump[link] = 0.0;
    end
    step = longint'((1.0 + ppm[link] * 1.0e-6) * POSITION_UNIT / 4.0);

    for (int i = 0; i < SAMPLES; i++) begin
      bit_index = position[link] >>> 32;
      while (bit_index >= frame_base[link] + FRAME_BITS)
        load_frame(link);
      offset = int'(bit_index - frame_base[link]);
      if (offset >= 0)
        word[i] = wire_frame[link][offset];
      else
        word[i] = wire_frame_before[link][offset + 35];
      position[link] += step;
    end

    if (remainder > LEVEL)
      word = '1;
    else if (remainder < -LEVEL)
      word = '0;

    if (sample_flip_ppm[link] > 0) begin
      for (int i = 0; i < SAMPLES; i++) begin
        if ($urandom_range(999999) < sample_flip_ppm[link]) begin
          word[i] = ~word[i];
          samples_flipped[link]++;
        end
      end
    end

    next_sample[link] = word;
    next_error[link] = remainder > 0;

    if (remainder > LEVEL || remainder < -LEVEL)
      residual_large[link]++;
    backchannel_now[link] = backchannel[link];
    dac_now[link] = dac_previous[link];
    error_now[link] = next_error[link];
    if (record_enable) begin
      backchannel_seen[link].push_back(backchannel[link]);
      dac_seen[link].push_back(dac_previous[link]);
      residual[link].push_back(remainder);
    end
  endfunction

  // capture at the edge, launch 3.5 ns later

  always @(posedge word_clk) begin
    if (!started) begin
      start_links();
      started = 1'b1;
    end
    for (int link = 0; link < LINKS; link++)
      run_link(link);
    word_count++;

    #LAUNCH_DELAY;
    sample0 = next_sample[0];
    sample1 = next_sample[1];
    sample2 = next_sample[2];
    sample3 = next_sample[3];
    error = next_error;
  end

endmodule
