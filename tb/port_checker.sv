`timescale 1ns/1ps

module port_checker (
  input logic ref_clk,
  input logic out_clk,
  input logic rst_n,
  input logic test_mode,
  input logic spi_sck,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso,
  input logic [31:0] out_data,
  input logic out_valid,
  input logic irq,
  input logic [3:0] fsync
);

  import frontend_stimulus_pkg::*;

  localparam int TAPS = 11;
  localparam int SLOTS = 8;
  localparam int STATES_MAX = 256;
  localparam int ACCESS_CYCLES = 5;
  localparam int DAC_SETTLE = 4;
  localparam real SELECT_AFTER_RESET_NS = 20.0;

  int failures = 0;
  string first_failure = "";
  longint bus_idle_cycles = 0;
  longint miso_zero_bits = 0;
  longint irq_known_edges = 0;
  longint irq_free_edges = 0;
  longint link_edges = 0;
  longint dac_edges = 0;
  int timings_most = 0;

  function automatic void report();
    $display("[%0.1f ns] ports checked: %0d idle bus cycles, %0d spi_miso zero bits, irq at %0d edges (free at %0d), %0d back-channel bits and %0d DAC codes over the links, at most %0d timings held",
             $realtime, bus_idle_cycles, miso_zero_bits, irq_known_edges, irq_free_edges, link_edges, dac_edges,
             timings_most);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 20)
      $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  // output bus

  int out_reset_edges = 0;
  bit bus_known = 1'b0;
  bit [31:0] bus_held = '0;

  always @(posedge out_clk)
    out_reset_edges = rst_n ? 0 : (out_reset_edges < 2 ? out_reset_edges + 1 : 2);

  // rst_n clears the bus registers at once
  always @(negedge rst_n)
    bus_held = '0;

  always @(negedge out_clk) begin
    if (!rst_n) begin
      if (out_reset_edges >= 2) begin
        bus_known = 1'b1;
        bus_held = '0;
      end
    end
    else if (bus_known) begin
      if (out_valid)
        bus_held = out_data;
      else begin
        bus_idle_cycles++;
        if (out_data !== bus_held)
          fail($sformatf("out_data %08h while out_valid is low, expected the last word sent, %08h", out_data, bus_held));
      end
    end
  end

  // word-clock edges

  longint edge_index = -1;
  int word_reset_edges = 0;
  bit word_known = 1'b0;
  longint release_edge = 0;
  real rise_ns = -1.0e9;

  always @(posedge rst_n) begin
    rise_ns = $realtime;
    // the third edge after the rise is the first that updates, and word_count is the next edge's index
    release_edge = word_count + 2;
  end

  // spi frames

  int spi_bits = 0;
  bit [31:0] spi_in = '0;
  bit [15:0] spi_out = '0;
  bit spi_reset_seen = 1'b0;
  bit spi_uncertain = 1'b0;
  bit [6:0] read_address = '0;

  always @(negedge rst_n)
    spi_reset_seen = 1'b1;

  always @(negedge spi_cs_n) begin
    spi_bits = 0;
    spi_in = '0;
    spi_out = '0;
    spi_reset_seen = !rst_n;
    spi_uncertain = rst_n && $realtime - rise_ns < SELECT_AFTER_RESET_NS;
  end

  // spi_miso is 0 in every bit but the 16 data bits of a read, and in every bit after rst_n within a frame
  always @(posedge spi_sck) begin
    if (!spi_cs_n && !test_mode) begin
      if (!spi_uncertain) begin
        if (spi_reset_seen || spi_bits < 16 || spi_bits >= 32 || !spi_in[spi_bits - 1]) begin
          miso_zero_bits++;
          if (spi_miso !== 1'b0)
            fail($sformatf("spi_miso %b at bit %0d of a %s frame, expected 0", spi_miso, spi_bits,
                           spi_reset_seen ? "reset" : (spi_bits > 0 && spi_in[spi_bits - 1] ? "read" : "write")));
        end
        else begin
          spi_out = {spi_out[14:0], spi_miso};
        end
      end
      spi_in = {spi_in[30:0], spi_mosi};
      spi_bits++;
      if (!spi_reset_seen) begin
        if (spi_bits == 8 && spi_in[7])
          read_address = spi_in[6:0];
        if (spi_bits == 24 && !spi_in[23])
          register_write(spi_in[22:16], spi_in[15:0], word_count, !spi_uncertain);
        if (spi_bits == 32 && spi_in[31] && !spi_uncertain)
          register_read(read_address, spi_out);
      end
    end
  end

  // link reference: back-channel cells and the echo canceller
  // where the interface gives an input only a window (an SPI access, a frame-sync edge, a link reset), each
  // link keeps one state for every timing that the window allows, and drops those that the pins contradict

  localparam bit [1:0] MODE_IDLE = 2'd0;
  localparam bit [1:0] MODE_CONTROL = 2'd1;
  localparam bit [1:0] MODE_FSYNC = 2'd2;
  localparam bit [3:0] CELL_ONE = 4'b1100;
  localparam bit [3:0] CELL_ZERO = 4'b0011;
  localparam bit [3:0] CELL_HIGH = 4'b1111;
  localparam bit [3:0] CELL_LOW = 4'b0000;

  // one timing of a link; reset_phase is 0 with no link reset, 1 once SOFT_RESET is set, 2 while the
  // datapath is cleared and 3 in the cycle after the clear
  class link_model;
    bit [1:0] phase;
    bit [3:0] pattern;
    bit [1:0] mode;
    bit [3:0] cell_number;
    bit [7:0] control_byte;
    bit control_pending;
    bit fsync_pending;
    bit byte_write;
    bit [7:0] byte_value;
    bit busy_seen;
    bit [1:0] reset_phase;
    bit [SLOTS-1:0] applied;
    bit [SLOTS-1:0] accepted;
    bit adapt;
    bit cancel;
    bit [1:0] step;
    bit [24:0] chips;
    bit error_register;
    int weight[TAPS];
    int weight_before[3][TAPS];
    int dac;
    int settle;

    // framer state that a link clear resets
    function void clear_framer();
      phase = 2'd0;
      pattern = CELL_ZERO;
      mode = MODE_IDLE;
      cell_number = 4'd0;
      control_byte = 8'd0;
      control_pending = 1'b0;
      fsync_pending = 1'b0;
      byte_write = 1'b0;
    endfunction

    function new();
      clear_framer();
      byte_value = 8'd0;
      busy_seen = 1'b0;
      reset_phase = 2'd0;
      applied = '0;
      accepted = '0;
      adapt = 1'b1;
      cancel = 1'b1;
      step = 2'd2;
      clear_echo();
    endfunction

    function void clear_echo();
      chips = '0;
      error_register = 1'b0;
      for (int k = 0; k < TAPS; k++) begin
        weight[k] = 0;
        for (int d = 0; d < 3; d++)
          weight_before[d][k] = 0;
      end
      dac = 0;
      settle = 0;
    endfunction

    function link_model copy();
      link_model other;

      other = new();
      other.phase = phase;
      other.pattern = pattern;
      other.mode = mode;
      other.cell_number = cell_number;
      other.control_byte = control_byte;
      other.control_pending = control_pending;
      other.fsync_pending = fsync_pending;
      other.byte_write = byte_write;
      other.byte_value = byte_value;
      other.busy_seen = busy_seen;
      other.reset_phase = reset_phase;
      other.applied = applied;
      other.accepted = accepted;
      other.adapt = adapt;
      other.cancel = cancel;
      other.step = step;
      other.chips = chips;
      other.error_register = error_register;
      other.weight = weight;
      other.weight_before = weight_before;
      other.dac = dac;
      other.settle = settle;
      return other;
    endfunction

    function bit same(link_model other);
      if ({phase, pattern, mode, cell_number, control_byte, control_pending, fsync_pending, byte_write, byte_value,
           busy_seen, reset_phase, applied, accepted, adapt, cancel, step, chips, error_register}
          != {other.phase, other.pattern, other.mode, other.cell_number, other.control_byte, other.control_pending,
              other.fsync_pending, other.byte_write, other.byte_value, other.busy_seen, other.reset_phase,
              other.applied, other.accepted, other.adapt, other.cancel, other.step, other.chips,
              other.error_register}
          || dac != other.dac || settle != other.settle)
        return 1'b0;
      for (int k = 0; k < TAPS; k++) begin
        if (weight[k] != other.weight[k])
          return 1'b0;
        for (int d = 0; d < 3; d++)
          if (weight_before[d][k] != other.weight_before[d][k])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit busy();
      return control_pending || mode == MODE_CONTROL;
    endfunction

    // one edge: the code captured next and the weights after the error bit, then the cells, where each
    // fourth edge loads the next cell; byte_slot is the BC_TX access taken at this edge, or -1
    function void advance(bit fsync_pulse, bit error_in, int byte_slot, bit [7:0] byte_data);
      bit clear;
      bit busy_before;
      bit byte_accept;
      bit fsync_request;
      bit control_request;
      bit control_active;
      bit control_last;
      bit [3:0] next_cell;
      bit [10:0] cells;
      bit [24:0] chips_next;
      int sum;
      int code;
      int moved;

      clear = reset_phase == 2'd2;
      busy_before = busy();
      busy_seen = busy_before && !clear;

      if (clear) begin
        clear_echo();
      end
      else begin
        chips_next = {chips[23:0], pattern[3]};
        sum = 32 + (chips_next[0] ? weight[0] : -weight[0]);
        for (int k = 1; k < TAPS; k++)
          sum += chips_next[2 * k] ? weight_before[(k - 1) / 4][k] : -weight_before[(k - 1) / 4][k];
        code = sum >>> 6;
        if (code > 127)
          code = 127;
        if (code < -128)
          code = -128;
        dac = cancel ? code : 0;
        for (int d = 2; d > 0; d--)
          weight_before[d] = weight_before[d - 1];
        weight_before[0] = weight;
        if (adapt) begin
          for (int k = 0; k < TAPS; k++) begin
            moved = weight[k] + (error_register == chips_next[4 + 2 * k] ? (1 << step) : -(1 << step));
            weight[k] = moved > 8191 ? 8191 : (moved < -8192 ? -8192 : moved);
          end
        end
        chips = chips_next;
        error_register = error_in;
        if (settle < 7)
          settle++;
      end

      if (clear) begin
        clear_framer();
      end
      else begin
        byte_accept = byte_write && !busy_before;
        fsync_request = fsync_pending || fsync_pulse;
        control_request = control_pending || byte_accept;
        control_active = mode == MODE_CONTROL;
        control_last = cell_number == 4'd10;
        if (byte_accept)
          control_byte = byte_value;
        byte_write = 1'b0;
        next_cell = cell_number + 4'd1;
        cells = {^control_byte, control_byte, 2'b00};
        if (phase != 2'd3) begin
          pattern = {pattern[2:0], 1'b0};
          fsync_pending = fsync_request;
          control_pending = control_request;
        end
        else if (fsync_request) begin
          pattern = CELL_LOW;
          mode = MODE_FSYNC;
          cell_number = 4'd0;
          fsync_pending = 1'b0;
          control_pending = control_request || (control_active && !control_last);
        end
        else if (mode == MODE_FSYNC && cell_number != 4'd1) begin
          pattern = CELL_HIGH;
          cell_number = next_cell;
          control_pending = control_request;
        end
        else if (control_active && !control_last) begin
          pattern = next_cell == 4'd1 ? CELL_LOW : (cells[next_cell] ? CELL_ONE : CELL_ZERO);
          cell_number = next_cell;
          control_pending = control_request;
        end
        else if (control_request) begin
          pattern = CELL_HIGH;
          mode = MODE_CONTROL;
          cell_number = 4'd0;
          control_pending = 1'b0;
        end
        else begin
          pattern = CELL_ZERO;
          mode = MODE_IDLE;
          cell_number = 4'd0;
        end
        phase = phase + 2'd1;
      end

      // a control byte is taken at its access when the link is neither busy nor in reset
      if (byte_slot >= 0 && !busy_before && reset_phase == 2'd0) begin
        byte_write = 1'b1;
        byte_value = byte_data;
        accepted[byte_slot] = 1'b1;
      end
    endfunction
  endclass

  typedef enum int {
    EVENT_BYTE,
    EVENT_ECHO,
    EVENT_RESET,
    EVENT_FSYNC
  } event_kind;

  typedef struct {
    bit used;
    event_kind kind;
    longint first;
    longint last;
    bit [15:0] data;
    bit mandatory;
    int record;
  } link_event;

  link_model states[LINKS][$];
  link_event events[LINKS][SLOTS];
  int events_used[LINKS] = '{default: 0};
  bit tracking[LINKS] = '{default: 1'b0};
  bit reset_open[LINKS] = '{default: 1'b0};
  bit error_before[LINKS] = '{default: 1'b0};
  bit fsync_before[LINKS] = '{default: 1'b0};
  // done set of each link at the latest edge: 0, 1, or 2 when the timings disagree
  int done_set[LINKS] = '{default: 0};

  function automatic int add_event(int link, event_kind kind, longint first, longint last, bit [15:0] data,
                                   bit mandatory, int record = -1);
    if (!tracking[link])
      return -1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (!events[link][slot].used) begin
        events[link][slot].used = 1'b1;
        events[link][slot].kind = kind;
        events[link][slot].first = first;
        events[link][slot].last = last;
        events[link][slot].data = data;
        events[link][slot].mandatory = mandatory;
        events[link][slot].record = record;
        events_used[link]++;
        return slot;
      end
    $display("[%0.1f ns] note: link %0d reference has no free event slot, checking stops until rst_n", $realtime, link);
    tracking[link] = 1'b0;
    return -1;
  endfunction

  function automatic void keep_new(ref link_model result[$], input link_model state);
    foreach (result[i])
      if (result[i].same(state))
        return;
    result.push_back(state);
  endfunction

  // every timing of the open events and of a running link reset, one edge on
  function automatic void expand(int link, link_model state, longint edge_now, ref link_model result[$]);
    int open_slots[$];

    for (int s = 0; s < SLOTS; s++)
      if (events[link][s].used && !state.applied[s] && edge_now >= events[link][s].first
          && edge_now <= events[link][s].last)
        open_slots.push_back(s);

    // each subset of the open events is taken at this edge, and a closing mandatory one always
    for (int subset = 0; subset < (1 << open_slots.size()); subset++) begin
      link_model taken;
      link_model other;
      bit skip;
      bit fsync_pulse;
      int byte_slot;

      skip = 1'b0;
      foreach (open_slots[j])
        if (!subset[j] && edge_now == events[link][open_slots[j]].last && events[link][open_slots[j]].mandatory)
          skip = 1'b1;
      if (skip)
        continue;
      taken = state.copy();
      fsync_pulse = 1'b0;
      byte_slot = -1;
      foreach (open_slots[j]) begin
        link_event item;

        if (!subset[j])
          continue;
        item = events[link][open_slots[j]];
        taken.applied[open_slots[j]] = 1'b1;
        case (item.kind)
          EVENT_ECHO: begin
            taken.adapt = item.data[0];
            taken.cancel = item.data[1];
            taken.step = item.data[3:2];
          end
          EVENT_RESET:
            if (taken.reset_phase == 2'd0)
              taken.reset_phase = 2'd1;
          EVENT_FSYNC:
            fsync_pulse = 1'b1;
          default:
            byte_slot = open_slots[j];
        endcase
      end
      step_phases(taken, fsync_pulse, error_before[link], byte_slot,
                  byte_slot >= 0 ? events[link][byte_slot].data[7:0] : 8'd0, result);
    end
  endfunction

  // a running link reset may move on at any edge
  function automatic void step_phases(link_model state, bit fsync_pulse, bit error_in, int byte_slot,
                                      bit [7:0] byte_data, ref link_model result[$]);
    link_model other;
    bit [1:0] phase_before;

    phase_before = state.reset_phase;
    state.advance(fsync_pulse, error_in, byte_slot, byte_data);
    case (phase_before)
      2'd1, 2'd2: begin
        other = state.copy();
        other.reset_phase = phase_before + 2'd1;
        keep_new(result, other);
      end
      2'd3: state.reset_phase = 2'd0;
      default: ;
    endcase
    keep_new(result, state);
  endfunction

  // rst_n and the start of a run hold every link in its reset state

  function automatic void hold_links();
    link_model state;

    for (int link = 0; link < LINKS; link++) begin
      state = new();
      states[link].delete();
      states[link].push_back(state);
      for (int s = 0; s < SLOTS; s++)
        events[link][s].used = 1'b0;
      events_used[link] = 0;
      tracking[link] = 1'b1;
      reset_open[link] = 1'b0;
      done_set[link] = 0;
    end
    if (timings_most < 1)
      timings_most = 1;
  endfunction

  function automatic bit dac_checked(link_model state);
    return state.settle == 0 || state.settle >= DAC_SETTLE;
  endfunction

  // the first sums after a reset lack the rounding half
  function automatic bit dac_fits(link_model state, int dac);
    if (dac_checked(state))
      return state.dac == dac;
    return dac == state.dac || dac == state.dac - 1;
  endfunction

  function automatic void link_edge(int link, longint edge_now, bit line, int dac, bit active);
    link_model kept[$];
    link_model result[$];
    link_model state;
    bit open;
    int ones;

    if (!tracking[link])
      return;

    // windows that end
    if (events_used[link] > 0)
      for (int s = 0; s < SLOTS; s++) begin
        if (!events[link][s].used || events[link][s].last >= edge_now)
          continue;
        kept.delete();
        foreach (states[link][i])
          if (states[link][i].applied[s] || !events[link][s].mandatory)
            kept.push_back(states[link][i]);
        if (kept.size() == 0) begin
          fail($sformatf("link %0d: no back-channel timing takes the %s of edges %0d to %0d", link,
                         event_name(events[link][s].kind), events[link][s].first, events[link][s].last));
          tracking[link] = 1'b0;
          return;
        end
        if (events[link][s].kind == EVENT_BYTE)
          byte_outcome(link, s, kept);
        foreach (kept[i]) begin
          kept[i].applied[s] = 1'b0;
          kept[i].accepted[s] = 1'b0;
        end
        states[link] = kept;
        events[link][s].used = 1'b0;
        events_used[link]--;
      end

    // the pins against each timing
    if (states[link].size() == 1) begin
      state = states[link][0];
      if (state.pattern[3] != line) begin
        fail($sformatf("link %0d: back-channel bit %b at edge %0d, expected %b", link, line, edge_now,
                       state.pattern[3]));
        tracking[link] = 1'b0;
        return;
      end
      if (!dac_fits(state, dac)) begin
        fail($sformatf("link %0d: DAC code %0d at edge %0d, expected %0d", link, dac, edge_now, state.dac));
        tracking[link] = 1'b0;
        return;
      end
    end
    else begin
      kept.delete();
      foreach (states[link][i])
        if (states[link][i].pattern[3] == line)
          kept.push_back(states[link][i]);
      if (kept.size() == 0) begin
        fail($sformatf("link %0d: back-channel bit %b at edge %0d, expected %b", link, line, edge_now,
                       states[link][0].pattern[3]));
        tracking[link] = 1'b0;
        return;
      end
      states[link] = kept;
      kept.delete();
      foreach (states[link][i])
        if (dac_fits(states[link][i], dac))
          kept.push_back(states[link][i]);
      if (kept.size() == 0) begin
        fail($sformatf("link %0d: DAC code %0d at edge %0d, expected %0d", link, dac, edge_now,
                       states[link][0].dac));
        tracking[link] = 1'b0;
        return;
      end
      states[link] = kept;
    end
    link_edges++;
    if (dac_checked(states[link][0]))
      dac_edges++;

    // BC_DONE set at this edge
    ones = 0;
    foreach (states[link][i])
      if (states[link][i].busy_seen && !states[link][i].busy())
        ones++;
    done_set[link] = ones == 0 ? 0 : (ones == states[link].size() ? 1 : 2);

    if (!active) begin
      state = new();
      states[link].delete();
      states[link].push_back(state);
      return;
    end

    // one timing and nothing open moves on in place
    open = 1'b0;
    if (events_used[link] > 0)
      for (int s = 0; s < SLOTS; s++)
        if (events[link][s].used && edge_now >= events[link][s].first && edge_now <= events[link][s].last)
          open = 1'b1;
    if (states[link].size() == 1 && !open && states[link][0].reset_phase == 2'd0) begin
      states[link][0].advance(1'b0, error_before[link], -1, 8'd0);
      return;
    end

    foreach (states[link][i])
      expand(link, states[link][i], edge_now, result);
    if (result.size() > STATES_MAX) begin
      $display("[%0.1f ns] note: link %0d reference holds %0d timings, checking stops until rst_n", $realtime, link,
               result.size());
      tracking[link] = 1'b0;
      return;
    end
    states[link] = result;
    if (result.size() > timings_most)
      timings_most = result.size();
  endfunction

  function automatic string event_name(event_kind kind);
    case (kind)
      EVENT_BYTE: return "BC_TX write";
      EVENT_ECHO: return "ECHO_CTRL write";
      EVENT_RESET: return "link reset";
      default: return "frame-sync edge";
    endcase
  endfunction

  // interrupt reference
  // IRQ_STATUS bits are set by hardware at times the bench does not know, so a bit is known only while a
  // read has shown it set; the other registers are known outside the window of a write

  bit [11:0] status_set = '0;
  bit [11:0] enable_value = '0;
  bit [11:0] enable_known = '0;
  bit [3:0] done_value = '0;
  bit [3:0] done_known = '0;
  bit [3:0] done_enable_value = '0;
  bit [3:0] done_enable_known = '0;
  bit auto_value = 1'b0;
  bit auto_known = 1'b0;

  typedef struct {
    bit [6:0] address;
    bit [15:0] data;
    longint last;
    bit certain;
    bit [3:0] done_touched;
    int byte_link;
    int byte_result;
  } register_record;

  register_record records[$];
  int record_serial = 0;
  int record_ids[$];

  function automatic void registers_reset();
    status_set = '0;
    enable_value = '0;
    enable_known = '1;
    done_value = '0;
    done_known = '1;
    done_enable_value = '0;
    done_enable_known = '1;
    auto_value = 1'b0;
    auto_known = 1'b1;
    records.delete();
    record_ids.delete();
  endfunction

  function automatic int irq_expected();
    bit [11:0] status_on;
    bit [11:0] status_off;
    bit [3:0] done_on;
    bit [3:0] done_off;

    status_on = status_set & enable_value & enable_known;
    status_off = enable_known & ~enable_value;
    done_on = done_value & done_known & done_enable_value & done_enable_known;
    done_off = (done_known & ~done_value) | (done_enable_known & ~done_enable_value);
    if (status_on != 0 || done_on != 0)
      return 1;
    if (status_off == 12'hFFF && done_off == 4'hF)
      return 0;
    return 2;
  endfunction

  function automatic int find_record(int id);
    foreach (record_ids[i])
      if (record_ids[i] == id)
        return i;
    return -1;
  endfunction

  function automatic void byte_outcome(int link, int slot, ref link_model kept[$]);
    int taken;
    int index;

    index = find_record(events[link][slot].record);
    if (index < 0)
      return;
    taken = 0;
    foreach (kept[i])
      if (kept[i].accepted[slot])
        taken++;
    records[index].byte_result = taken == 0 ? 0 : (taken == kept.size() ? 1 : 2);
  endfunction

  // the register file takes an access within five edges of the request toggle
  function automatic void register_write(bit [6:0] address, bit [15:0] data, longint next_edge, bit certain);
    register_record record;
    int link;
    longint first;
    longint last;

    if (!word_known)
      return;
    first = next_edge;
    last = next_edge + ACCESS_CYCLES;
    record.address = address;
    record.data = data;
    record.last = last;
    record.certain = certain;
    record.done_touched = '0;
    record.byte_link = -1;
    record.byte_result = 2;

    case (address)
      7'h01:
        for (link = 0; link < LINKS; link++)
          if (data[link]) begin
            reset_open[link] = 1'b1;
            void'(add_event(link, EVENT_RESET, first + 1, last + 1, data, certain));
          end
      7'h03: status_set &= ~data[11:0];
      7'h04: enable_known &= ~(enable_value ^ data[11:0]);
      7'h06: done_known &= ~data[3:0];
      7'h07: done_enable_known &= ~(done_enable_value ^ data[3:0]);
      7'h08: auto_known &= auto_value == data[0];
      default: begin
        if (address >= 7'h10 && address < 7'h30) begin
          link = int'(address[5:3]) - 2;
          if (address[2:0] == 3'd4) begin
            record.byte_link = link;
            if (auto_value || !auto_known)
              done_known[link] = 1'b0;
            void'(add_event(link, EVENT_BYTE, first, last, data, certain, record_serial));
          end
          if (address[2:0] == 3'd5)
            void'(add_event(link, EVENT_ECHO, first + 1, last + 1, data, certain));
        end
      end
    endcase
    records.push_back(record);
    record_ids.push_back(record_serial);
    record_serial++;
  endfunction

  // a write in its window may still clear the link's done bit
  function automatic bit done_pending(int link);
    foreach (records[i])
      if ((records[i].address == 7'h06 && records[i].data[link])
          || (records[i].byte_link == link && (auto_value || !auto_known)))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void register_settle(longint edge_now);
    int i;

    i = 0;
    while (i < records.size()) begin
      register_record record;

      record = records[i];
      for (int link = 0; link < LINKS; link++)
        if (done_set[link] != 0)
          records[i].done_touched[link] = 1'b1;
      if (record.last > edge_now) begin
        i++;
        continue;
      end
      record = records[i];
      if (record.certain) begin
        case (record.address)
          7'h04: begin
            enable_value = record.data[11:0];
            enable_known = '1;
          end
          7'h06: begin
            done_value &= ~record.data[3:0];
            for (int link = 0; link < LINKS; link++)
              if (record.data[link] && !record.done_touched[link] && tracking[link])
                done_known[link] = 1'b1;
          end
          7'h07: begin
            done_enable_value = record.data[3:0];
            done_enable_known = '1;
          end
          7'h08: begin
            auto_value = record.data[0];
            auto_known = 1'b1;
          end
          default:
            // an accepted byte with AUTO_CLEAR clears its done bit, unless a done met the window
            if (record.byte_link >= 0 && auto_known && auto_value && record.byte_result == 1
                && !record.done_touched[record.byte_link] && tracking[record.byte_link]) begin
              done_value[record.byte_link] = 1'b0;
              done_known[record.byte_link] = 1'b1;
            end
        endcase
      end
      records.delete(i);
      record_ids.delete(i);
    end
  endfunction

  function automatic void register_read(bit [6:0] address, bit [15:0] value);
    if (!word_known)
      return;
    case (address)
      7'h01:
        for (int link = 0; link < LINKS; link++)
          if (!value[link] && reset_open[link]) begin
            reset_open[link] = 1'b0;
            close_reset(link);
          end
      7'h03: status_set |= value[11:0];
      7'h06: begin
        done_value |= value[3:0];
        done_known |= value[3:0];
      end
      default: ;
    endcase
  endfunction

  // SOFT_RESET reads 0 only after the link's clear has ended
  function automatic void close_reset(int link);
    link_model kept[$];

    if (!tracking[link])
      return;
    foreach (states[link][i])
      if (states[link][i].reset_phase == 2'd0 || states[link][i].reset_phase == 2'd3)
        kept.push_back(states[link][i]);
    if (kept.size() == 0) begin
      fail($sformatf("link %0d: SOFT_RESET reads 0 before the link's clear has ended", link));
      tracking[link] = 1'b0;
      return;
    end
    states[link] = kept;
  endfunction

  // frame-sync edges at the pins
  always @(fsync) begin
    for (int link = 0; link < LINKS; link++) begin
      if (fsync[link] && !fsync_before[link] && rst_n && word_known)
        void'(add_event(link, EVENT_FSYNC, word_count, word_count + 3, 16'h0000,
                        word_count > release_edge + 4));
      fsync_before[link] = fsync[link];
    end
  end

  // each edge, after the front end has captured it

  always @(ref_clk) begin
    #1.0;
    edge_index = word_count - 1;
    if (!rst_n) begin
      word_reset_edges = word_reset_edges < 2 ? word_reset_edges + 1 : 2;
      if (word_reset_edges >= 2) begin
        word_known = 1'b1;
        registers_reset();
        hold_links();
        release_edge = word_count + 1000000000;
      end
    end
    else begin
      word_reset_edges = 0;
    end

    // an asynchronous rst_n is judged from its second edge on
    if (word_known && (rst_n || word_reset_edges >= 2)) begin
      int expected;

      expected = rst_n ? irq_expected() : 0;
      if (expected == 2)
        irq_free_edges++;
      else
        irq_known_edges++;
      if (expected != 2 && irq !== expected[0])
        fail($sformatf("irq %b after edge %0d, expected %0d", irq, edge_index, expected));
      for (int link = 0; link < LINKS; link++)
        link_edge(link, edge_index, backchannel_now[link], dac_now[link], rst_n && edge_index >= release_edge);
      for (int link = 0; link < LINKS; link++) begin
        if (done_set[link] == 1 && !done_pending(link)) begin
          done_value[link] = 1'b1;
          done_known[link] = 1'b1;
        end
        else if (done_set[link] != 0 && !(done_known[link] && done_value[link])) begin
          done_known[link] = 1'b0;
        end
        if (!tracking[link] && !(done_known[link] && done_value[link]))
          done_known[link] = 1'b0;
      end
      register_settle(edge_index);
    end
    for (int link = 0; link < LINKS; link++)
      error_before[link] = error_now[link];
  end

endmodule
