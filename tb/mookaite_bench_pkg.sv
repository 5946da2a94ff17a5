`timescale 1ns/1ps

package mookaite_bench_pkg;

  import mookaite_model::*;

  // bus words of one link between two ring resets, and what they are checked against
  class link_epoch;
    link_reference reference;
    link_reference candidates[$];
    int candidate_delivered[$];
    bit [31:0] observed[$];
    bit [31:0] cut_words[$];
    bit [31:0] cut_tag;
    bit cut;
    bit emptied;
    bit overflow_allowed;
    bit unchecked;
    int dropped;

    function new(int link);
      reference = new(link);
    endfunction
  endclass

  class bus_record;
    int link;
    bit [1:0] kind;
    int words;
    real start_ns;
    real end_ns;
  endclass

  typedef enum int {
    LINE_CONTROL,
    LINE_FSYNC,
    LINE_CUT
  } line_event_kind;

  class line_event;
    line_event_kind kind;
    longint cycle;
    int value;
    bit parity_ok;
  endclass

endpackage
