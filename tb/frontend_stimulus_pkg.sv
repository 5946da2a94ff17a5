`timescale 1ns/1ps

// Shared state between the testbench and the front end's behavioural model.
//
// Written by the testbench
//   frames[link][$]        35-bit frames to send, bit 0 first on the wire
//   idle_word[link]        26-bit data word encoded and sent whenever frames[link]
//                          is empty (default 0, both valids low)
//   disparity[link]        the camera's running disparity, shared by send_word and
//                          the idle frames so that the stream stays balanced
//   ppm[link]              camera bit rate offset in ppm (real, may change at run time)
//   phase[link]            wire position of sample 0 of the first word, in bits (real,
//                          0 or more, read once when word_clk starts; 0.5 puts it mid-bit)
//   phase_jump[link]       bits added once to the wire position, then cleared by the model
//                          (-35 to +35; a negative jump resends bits)
//   echo_tap[link][k]      echo taps h[k] in DAC units, k = 0 to 15
//   echo_enable[link]      echo added to the samples (the DAC code is always subtracted)
//   sample_flip_ppm[link]  random sample flips per million samples
//   record_enable          history queues below are filled while set
//
// Written by the model
//   word_count             word_clk rising edges so far
//   backchannel_seen[link][$]  back-channel input captured at each edge
//   dac_seen[link][$]      DAC code captured at each edge (-128 to 127)
//   residual[link][$]      r(n) of each word handed over
//   residual_large[link]   words with |r(n)| > 64
//   frames_sent[link]      frames started on the wire, idle ones included
//   idle_frames_sent[link] idle frames among them
//   samples_flipped[link]  samples inverted by sample_flip_ppm
//   backchannel_now[link], dac_now[link], error_now[link]
//                          back-channel bit and DAC code captured at the latest edge, and
//                          the error bit handed over with that edge's word, whatever
//                          record_enable is
//
// Helpers
//   bit [34:0] send_word(int link, bit [25:0] data, bit [34:0] flip = '0)
//              encodes with disparity[link], XORs flip into the frame, queues it,
//              and returns the frame as sent
//   bit [34:0] send_pixels(int link, bit [11:0] first, bit [11:0] second,
//                          bit line_valid, bit frame_valid)
//   void send_idle(int link, int count)     idle_word[link] count times
//   void send_raw(int link, bit [34:0] frame)
//   void clear_history()
package frontend_stimulus_pkg;

  import mookaite_model::*;

  localparam int LINKS = 4;
  localparam int ECHO_TAPS_MAX = 16;

  // testbench to model

  bit [34:0] frames[LINKS][$];
  bit [25:0] idle_word[LINKS] = '{default: '0};
  int disparity[LINKS] = '{default: 0};
  real ppm[LINKS] = '{default: 0.0};
  real phase[LINKS] = '{0.5, 0.5, 0.5, 0.5};
  real phase_jump[LINKS] = '{default: 0.0};
  int echo_tap[LINKS][ECHO_TAPS_MAX] = '{default: '{default: 0}};
  bit echo_enable[LINKS] = '{default: 1'b0};
  int sample_flip_ppm[LINKS] = '{default: 0};
  bit record_enable = 1'b1;

  // model to testbench

  longint word_count = 0;
  bit backchannel_seen[LINKS][$];
  int dac_seen[LINKS][$];
  int residual[LINKS][$];
  longint residual_large[LINKS] = '{default: 0};
  longint frames_sent[LINKS] = '{default: 0};
  longint idle_frames_sent[LINKS] = '{default: 0};
  longint samples_flipped[LINKS] = '{default: 0};
  bit backchannel_now[LINKS] = '{default: 1'b0};
  int dac_now[LINKS] = '{default: 0};
  bit error_now[LINKS] = '{default: 1'b0};

  function automatic bit [34:0] send_word(int link, bit [25:0] data, bit [34:0] flip = '0);
    bit [34:0] frame;

    frame = encode_frame(data, disparity[link]) ^ flip;
    frames[link].push_back(frame);
    return frame;
  endfunction

  function automatic bit [34:0] send_pixels(int link, bit [11:0] first, bit [11:0] second, bit line_valid,
                                            bit frame_valid);
    return send_word(link, data_word(first, second, line_valid, frame_valid));
  endfunction

  function automatic void send_idle(int link, int count);
    for (int i = 0; i < count; i++)
      void'(send_word(link, idle_word[link]));
  endfunction

  function automatic void send_raw(int link, bit [34:0] frame);
    frames[link].push_back(frame);
  endfunction

  function automatic void clear_history();
    for (int link = 0; link < LINKS; link++) begin
      backchannel_seen[link].delete();
      dac_seen[link].delete();
      residual[link].delete();
    end
  endfunction

endpackage
