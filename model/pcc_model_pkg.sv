// Reference model of the concentrator: record streams, words and ring frames
package pcc_model_pkg;
  import pcc_pkg::*;

  localparam int MAP_BITS = 2 * GROUPS;
  localparam int TOP_NODE = 0;
  localparam int RING_NODES = LANES + 1;

  typedef bit [LANE_NETS-1:0] lane_sample_t;
  typedef bit [LANES*LANE_NETS-1:0] probe_sample_t;
  typedef bit [SELECT_BITS-1:0] select_t;
  typedef bit [WORD_BITS-1:0] word_t;
  typedef bit [MAP_BITS-1:0] map_t;

  // ring frame fields
  typedef enum bit [1:0] {OP_WRITE = 2'd0, OP_READ = 2'd1, OP_RESPONSE = 2'd2, OP_RESERVED = 2'd3} ring_op_e;
  typedef enum bit [1:0] {ST_DONE = 2'd0, ST_REFUSED = 2'd1, ST_BUSY = 2'd2, ST_NO_REGISTER = 2'd3} ring_status_e;

  // top registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_THRESHOLD = 7'h01;
  localparam bit [6:0] REG_HYSTERESIS = 7'h02;
  localparam bit [6:0] REG_LANE_ENABLE = 7'h03;
  localparam bit [6:0] REG_FLUSH = 7'h04;
  localparam bit [6:0] REG_OVERFLOW = 7'h05;
  localparam bit [6:0] REG_TOP_STATUS = 7'h06;
  localparam bit [15:0] ID_VALUE = 16'h50CC;

  // lane registers
  localparam bit [6:0] REG_APPLY = 7'h40;
  localparam bit [6:0] REG_LANE_STATUS = 7'h41;

  function automatic bit [31:0] ring_frame(bit [2:0] hop, bit [1:0] op, bit [6:0] address, bit [1:0] status,
                                           bit [15:0] data);
    return {hop, op, address, status, 2'b00, data};
  endfunction

  function automatic bit [2:0] frame_hop(bit [31:0] frame);
    return frame[31:29];
  endfunction

  function automatic bit [1:0] frame_op(bit [31:0] frame);
    return frame[28:27];
  endfunction

  function automatic bit [6:0] frame_address(bit [31:0] frame);
    return frame[26:20];
  endfunction

  function automatic bit [1:0] frame_status(bit [31:0] frame);
    return frame[19:18];
  endfunction

  function automatic bit [15:0] frame_data(bit [31:0] frame);
    return frame[15:0];
  endfunction

  // The node that answers a request, or -1 when the request passes every node.
  function automatic int ring_target(bit [31:0] frame);
    if (frame_op(frame) == OP_RESPONSE || frame_op(frame) == OP_RESERVED)
      return -1;
    if (int'(frame_hop(frame)) >= RING_NODES)
      return -1;
    return int'(frame_hop(frame));
  endfunction

  // What leaves the ring for a frame that no node answers
  function automatic bit [31:0] ring_passed(bit [31:0] frame);
    bit [31:0] result = frame;
    if (ring_target(frame) < 0 && frame_op(frame) inside {OP_WRITE, OP_READ})
      result[31:29] = 3'(int'(frame_hop(frame)) - RING_NODES);
    return result;
  endfunction

  function automatic bit [31:0] ring_response(bit [6:0] address, bit [1:0] status, bit [15:0] data);
    return ring_frame(3'd0, OP_RESPONSE, address, status, data);
  endfunction

  // One lane's record stream. Samples are taken in order; apply and flush act
  // at the boundary after the samples taken so far.
  class pcc_lane_model;
    select_t active [GROUPS];
    select_t next_selects [GROUPS];
    lane_sample_t previous;
    bit held;
    bit [7:0] held_value [GROUPS];
    bit [GROUPS-1:0] held_toggle;
    bit [31:0] held_step;
    bit held_forced;
    bit marker_pending;
    bit second_pending;
    bit [31:0] run_count;
    byte unsigned out [$];
    longint unsigned out_base;
    longint unsigned taken;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (active[slot]) begin
        active[slot] = select_t'(slot);
        next_selects[slot] = select_t'(slot);
        held_value[slot] = 0;
      end
      previous = '0;
      held = 0;
      held_toggle = '0;
      held_step = 0;
      held_forced = 0;
      marker_pending = 0;
      second_pending = 0;
      run_count = 0;
      out.delete();
      out_base = 0;
      taken = 0;
    endfunction

    // A copy of the state; with_stream = 0 leaves the made bytes behind
    // and starts the copy's stream where this one stands.
    function pcc_lane_model copy(bit with_stream = 1);
      pcc_lane_model other = new();
      other.active = active;
      other.next_selects = next_selects;
      other.previous = previous;
      other.held = held;
      other.held_value = held_value;
      other.held_toggle = held_toggle;
      other.held_step = held_step;
      other.held_forced = held_forced;
      other.marker_pending = marker_pending;
      other.second_pending = second_pending;
      other.run_count = run_count;
      if (with_stream) begin
        other.out = out;
        other.out_base = out_base;
      end else begin
        other.out_base = length();
      end
      other.taken = taken;
      return other;
    endfunction

    // stream position after the last byte made
    function longint unsigned length();
      return out_base + out.size();
    endfunction

    function byte unsigned byte_at(longint unsigned position);
      return out[position - out_base];
    endfunction

    // Drops the bytes before position, which the caller has checked.
    function void trim(longint unsigned position);
      while (out_base < position && out.size() > 0) begin
        void'(out.pop_front());
        out_base++;
      end
    endfunction

    function bit word_ready();
      return out.size() >= WORD_BYTES;
    endfunction

    function word_t pop_word();
      word_t word = '0;
      for (int k = 0; k < WORD_BYTES; k++)
        word[8*k +: 8] = out.pop_front();
      out_base += WORD_BYTES;
      return word;
    endfunction

    function void set_run_count(bit [31:0] count);
      run_count = count;
    endfunction

    // byte emission
    function void put(bit [7:0] value);
      out.push_back(value);
    endfunction

    function void put_word32(bit [31:0] value);
      for (int k = 0; k < 4; k++)
        put(value[8*k +: 8]);
    endfunction

    function void put_map(map_t map);
      for (int k = 0; k < MAP_BYTES; k++) begin
        bit [7:0] value = 0;
        for (int b = 0; b < 8; b++)
          if (8*k + b < MAP_BITS)
            value[b] = map[8*k + b];
        put(value);
      end
    endfunction

    function void put_marker(bit [7:0] kind);
      put_map('0);
      put_word32(0);
      put(kind);
    endfunction

    function void put_run();
      if (run_count != 0) begin
        put_map('0);
        put_word32(run_count);
        run_count = 0;
      end
    endfunction

    function void put_single();
      map_t map = '0;
      for (int slot = 0; slot < GROUPS; slot++)
        map[slot] = 1;
      put_marker(MARK_SINGLE);
      put_map(map);
      put_word32(held_step);
      for (int slot = 0; slot < GROUPS; slot++)
        put(held_value[slot]);
      held = 0;
    endfunction

    function void put_window(bit [7:0] second_value [GROUPS], bit [GROUPS-1:0] second_toggle, bit forced);
      map_t map = forced ? '1 : {second_toggle, held_toggle};
      if (map == '0) begin
        run_count++;
        if (run_count == '1)
          put_run();
        return;
      end
      put_run();
      put_map(map);
      put_word32(held_step);
      for (int slot = 0; slot < GROUPS; slot++)
        if (map[slot])
          put(held_value[slot]);
      for (int slot = 0; slot < GROUPS; slot++)
        if (map[GROUPS + slot])
          put(second_value[slot]);
    endfunction

    function void take(lane_sample_t data, bit [31:0] step);
      bit [7:0] value [GROUPS];
      bit [GROUPS-1:0] toggle;
      bit forced = 0;

      if (marker_pending) begin
        put_marker(MARK_APPLY);
        marker_pending = 0;
        forced = 1;
      end
      if (second_pending) begin
        put_marker(MARK_APPLY_MID);
        active = next_selects;
        second_pending = 0;
        forced = 1;
      end

      for (int slot = 0; slot < GROUPS; slot++) begin
        value[slot] = data[GROUP_BITS*active[slot] +: GROUP_BITS];
        toggle[slot] = value[slot] != previous[GROUP_BITS*active[slot] +: GROUP_BITS];
      end
      previous = data;
      taken++;

      if (!held) begin
        held = 1;
        held_value = value;
        held_toggle = toggle;
        held_step = step;
        held_forced = forced;
      end else begin
        put_window(value, toggle, forced || held_forced);
        held = 0;
      end
    endfunction

    // An apply at this boundary. second_sample says that a held sample's
    // partner is taken with the new selects (marker 0x02); otherwise a held
    // sample is closed as a single-sample record.
    function void apply(select_t selects [GROUPS], bit second_sample);
      put_run();
      if (held && second_sample) begin
        next_selects = selects;
        second_pending = 1;
      end else begin
        if (held)
          put_single();
        if (second_pending) begin
          second_pending = 0;
        end
        active = selects;
        marker_pending = 1;
      end
    endfunction

    function void flush();
      put_run();
      if (held)
        put_single();
      if (second_pending) begin
        active = next_selects;
        second_pending = 0;
        marker_pending = 1;
      end
      if (length() % WORD_BYTES != 0) begin
        put_marker(MARK_PAD);
        while (length() % WORD_BYTES != 0)
          put(0);
      end
    endfunction
  endclass

  // The four lanes behind the shared step number and the lane enables
  class pcc_model;
    pcc_lane_model lane [LANES];
    bit [LANES-1:0] enable;
    bit [31:0] step;

    function new();
      foreach (lane[index])
        lane[index] = new();
      enable = '1;
      step = 0;
    endfunction

    // pclk-family reset; the enables are top registers and stay
    function void reset();
      foreach (lane[index])
        lane[index].reset();
      step = 0;
    endfunction

    function void take(probe_sample_t probe);
      foreach (lane[index])
        if (enable[index])
          lane[index].take(probe[LANE_NETS*index +: LANE_NETS], step);
      step++;
    endfunction

    function void apply(int index, select_t selects [GROUPS], bit second_sample);
      lane[index].apply(selects, second_sample);
    endfunction

    function void flush(int index);
      lane[index].flush();
    endfunction

    function void set_enable(bit [LANES-1:0] mask);
      enable = mask;
    endfunction

    function bit word_ready(int index);
      return lane[index].word_ready();
    endfunction

    function word_t pop_word(int index);
      return lane[index].pop_word();
    endfunction
  endclass

  // Registers behind the ring, as far as they follow from the requests alone.
  // Status bits that reflect the pclk side are left to the caller.
  class pcc_ring_model;
    bit [8:0] threshold;
    bit [8:0] hysteresis;
    bit [LANES-1:0] lane_enable;
    select_t shadow [LANES][GROUPS];
    bit shadow_known [LANES][GROUPS];

    function new();
      foreach (shadow[index, slot]) begin
        shadow[index][slot] = 0;
        shadow_known[index][slot] = 0;
      end
      reset();
    endfunction

    // ring reset; the shadow selects keep their values
    function void reset();
      threshold = 9'(THRESHOLD_RESET);
      hysteresis = 9'(HYSTERESIS_RESET);
      lane_enable = '1;
    endfunction

    function void write_shadow(int index, int slot, bit [15:0] data);
      shadow[index][slot] = data[SELECT_BITS-1:0];
      shadow_known[index][slot] = 1;
    endfunction

    function bit all_known(int index);
      for (int slot = 0; slot < GROUPS; slot++)
        if (!shadow_known[index][slot])
          return 0;
      return 1;
    endfunction
  endclass

endpackage
