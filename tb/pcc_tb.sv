`timescale 1ns/1ps
// Self-checking testbench of the concentrator
module pcc_tb;
  import pcc_pkg::*;
  import pcc_model_pkg::*;
  import pcc_check_pkg::*;

  // The write latency W runs from the pin cycle of a window's second sample
  // to the SRAM write of the word it completes: 17 pclk when the sample's
  // edge 5 is a pclk2 edge, else 18. MADE_LATENCY_MAX and
  // DOWNSTREAM_WORDS_MAX are loose bounds for the fill estimates.
  localparam int WRITE_LATENCY_PCLK2_EDGE = 17;
  localparam int STALL_LATENCY_LIMIT = 4;
  localparam int MADE_LATENCY_MAX = 48;
  localparam int DOWNSTREAM_WORDS_MAX = 8;
  localparam int PRST_MIN_PCLK = 32;
  localparam int RRST_MIN_RCLK = 8;
  localparam int RESET_OUTPUT_CYCLES = 4;
  localparam int EGRESS_RESET_CYCLES = 12;
  localparam int STALL_RELEASE_CYCLES = 8;
  localparam int PCLK4_FIRST_EDGE = 10;
  localparam int STALL_QUIET_CYCLES = 16;
  localparam int READY_RELEASE_RCLK = 4;

  // merger order: words queued per busy lane before the egress opens, grants
  // left out at the start, and words per lane below which the order is not judged
  localparam int ORDER_FILL = 60;
  localparam int ORDER_SKIP = 8;
  localparam int ORDER_MARGIN = 8;

  localparam int MODE_IDLE = 0;
  localparam int MODE_DENSE = 1;
  localparam int MODE_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPACED = 3;

  // clocks
  real pclk_period;
  real rclk_period;
  real sclk_period;
  real rclk_offset;
  logic pclk;
  logic rclk;
  logic sclk;

  // ports
  logic prst_n;
  logic rrst_n;
  logic [LANES*LANE_NETS-1:0] probe_data;
  logic probe_valid;
  logic stall;
  logic egress_phase;
  logic egress_valid;
  logic [WORD_BITS-1:0] egress_data;
  logic [1:0] egress_lane;
  logic egress_ready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic ring_out_ready;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pcc dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .probe_data(probe_data),
    .probe_valid(probe_valid),
    .stall(stall),
    .egress_phase(egress_phase),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_lane(egress_lane),
    .egress_ready(egress_ready),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .sclk(sclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  bit trace = $test$plusargs("trace");
  int seed;
  int errors;
  real watchdog_ns;

  initial begin
    pclk = 0;
    rclk = 0;
    sclk = 0;
    if (!$value$plusargs("period_ns=%f", pclk_period))
      pclk_period = 0.6666;
    rclk_period = 4.0;
    sclk_period = 10.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rclk_offset = real'($urandom % 4000) / 1000.0;
  end

  initial begin
    #(pclk_period / 2.0);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    #(rclk_offset + 0.01);
    forever #(rclk_period / 2.0) rclk = ~rclk;
  end

  initial begin
    #(sclk_period / 4.0);
    forever #(sclk_period / 2.0) sclk = ~sclk;
  end

  function automatic void bench_error(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s", message);
  endfunction

  // ---------------------------------------------------------------------
  // pclk side: probe driver, acceptance, egress and stall monitors

  longint cycle;
  realtime prst_fell_at;
  realtime prst_rose_at;
  longint prst_fell_cycle;
  longint prst_rose_cycle;
  bit pclk_family_held;
  bit accepting;
  bit stall_previous;
  bit [31:0] step;
  bit [LANES-1:0] lane_enabled;
  lane_checker check [LANES];
  int epoch;
  bit checkers_closing;
  longint closing_cycle;

  // traffic
  bit traffic_on;
  bit obey_stall;
  int valid_percent;
  int lane_mode [LANES];
  int lane_rate [LANES];
  probe_sample_t lane_data;
  bit script_valid [$];
  probe_sample_t script_data [$];
  bit force_valid_low;
  bit shift_clocking;

  // egress
  int ready_mode;
  int ready_percent;
  int ready_spacing;
  longint pclk4_edges;
  longint egressed [LANES];
  longint egress_words;
  bit egress_seen_phase;
  longint phase_last_cycle;
  bit egress_hold_pending;
  logic [WORD_BITS-1:0] egress_hold_data;
  logic [1:0] egress_hold_lane;
  logic egress_last_valid;
  logic [WORD_BITS-1:0] egress_last_data;
  logic [1:0] egress_last_lane;
  bit egress_last_phase;
  int last_egress_lane;
  longint last_egress_cycle;
  longint egress_idle_cycles;
  bit order_check;
  bit [LANES-1:0] order_busy;
  int order_skip;
  int order_last;
  longint order_judged;
  int order_errors;
  string order_trace;

  // stall bookkeeping
  longint stall_rise_cycle;
  longint stall_fall_cycle;
  longint stall_cycles;
  longint quiet_cycles;
  longint settings_cycle;
  bit stall_required_check;
  longint stall_missing_cycles;
  longint made_history [LANES][64];
  longint written_estimate [LANES];
  longint peak_occupancy;
  longint peak_occupancy_lane [LANES];
  longint last_write_cycle [LANES];
  longint samples_accepted;

  // last sample edge per completed word, for the latency measurement
  longint word_done_cycle [LANES][$];

  // A sample driven in cycle c is on the pins until edge c + 1, which counts
  // as its edge 1. The cycle in which egress_phase is high ends on a pclk4
  // edge, and every other pclk edge from there is a pclk2 edge.
  function automatic bit pclk2_edge(longint edge_number);
    return ((edge_number - phase_last_cycle - 1) & 1) == 0;
  endfunction

  function automatic int write_latency(longint sample_cycle);
    return pclk2_edge(sample_cycle + 5) ? WRITE_LATENCY_PCLK2_EDGE : WRITE_LATENCY_PCLK2_EDGE + 1;
  endfunction

  function automatic probe_sample_t next_lane_data();
    probe_sample_t data = lane_data;
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane_mode[lane])
        MODE_DENSE:
          data[LANE_NETS*lane +: LANE_NETS] = ~lane_data[LANE_NETS*lane +: LANE_NETS];
        MODE_RANDOM: begin
          int changes = lane_rate[lane] / 1000;
          if (int'($urandom % 1000) < lane_rate[lane] % 1000)
            changes++;
          for (int k = 0; k < changes; k++) begin
            int group = int'($urandom % LANE_GROUPS);
            data[LANE_NETS*lane + GROUP_BITS*group +: GROUP_BITS] = 8'($urandom);
          end
        end
        default: ;
      endcase
    end
    return data;
  endfunction

  function automatic void open_checkers();
    epoch++;
    foreach (check[lane])
      check[lane] = new(lane, $sformatf("epoch %0d", epoch));
    step = 0;
    foreach (made_history[lane, slot])
      made_history[lane][slot] = 0;
    foreach (written_estimate[lane]) begin
      written_estimate[lane] = 0;
      egressed[lane] = 0;
      last_write_cycle[lane] = 0;
      word_done_cycle[lane].delete();
    end
  endfunction

  function automatic longint made_words(int lane);
    return check[lane].model_length() / WORD_BYTES;
  endfunction

  function automatic void accept(probe_sample_t data);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_enabled[lane]) begin
        longint made_before = made_words(lane);
        check[lane].take(data[LANE_NETS*lane +: LANE_NETS], step);
        for (longint word = made_before; word < made_words(lane); word++)
          word_done_cycle[lane].push_back(cycle);
      end
    step++;
    samples_accepted++;
  endfunction

  task automatic pclk_side();
    bit valid;
    probe_sample_t data;
    cycle++;

    // sclk drives and checks the block in shift mode
    if (shift_clocking)
      return;

    // reset windows at the ports
    if (cycle > RESET_OUTPUT_CYCLES && !prst_n && cycle - prst_fell_cycle > RESET_OUTPUT_CYCLES) begin
      if (stall !== 1'b1)
        bench_error($sformatf("cycle %0d: stall is %b in pclk-family reset", cycle, stall));
    end
    if (cycle > EGRESS_RESET_CYCLES && !prst_n && cycle - prst_fell_cycle > EGRESS_RESET_CYCLES
        && egress_valid !== 1'b0)
      bench_error($sformatf("cycle %0d: egress_valid is %b in pclk-family reset", cycle, egress_valid));
    if (prst_n && prst_rose_cycle > 0 && cycle - prst_rose_cycle < STALL_RELEASE_CYCLES && stall !== 1'b1)
      bench_error($sformatf("cycle %0d: stall fell %0d cycles after prst_n rose", cycle, cycle - prst_rose_cycle));

    // acceptance starts with the first low stall after reset
    if (prst_n && !accepting && stall === 1'b0 && cycle - prst_rose_cycle > 1)
      accepting = 1;

    // probe driver; the array holds its samples back from the second edge after stall
    valid = 0;
    data = lane_data;
    if ((obey_stall && stall_previous) || !prst_n || force_valid_low) begin
      valid = 0;
    end else if (script_valid.size() > 0) begin
      valid = script_valid.pop_front();
      data = script_data.pop_front();
    end else if (traffic_on && int'($urandom % 100) < valid_percent) begin
      valid = 1;
      data = next_lane_data();
    end
    if (valid) begin
      lane_data = data;
      probe_data <= data;
    end else begin
      probe_data <= lane_data ^ {LANES*LANE_NETS/32{32'($urandom)}};
    end
    probe_valid <= valid;
    if (valid && accepting)
      accept(data);
    if (stall === 1'b1 && !stall_previous)
      stall_rise_cycle = cycle;
    if (stall !== 1'b1 && stall_previous)
      stall_fall_cycle = cycle;
    stall_previous = (stall === 1'b1);

    // egress
    egress_monitor();

    // stall against the fill
    stall_monitor();

    if (checkers_closing && cycle - closing_cycle > EGRESS_RESET_CYCLES)
      checkers_closing = 0;
  endtask

  task automatic egress_monitor();
    bit ready;
    if (cycle <= EGRESS_RESET_CYCLES)
      return;
    if (!prst_n)
      egress_hold_pending = 0;

    // The dividers are held as the reset ends and start 11 cycles before the
    // logic leaves reset after the 21st edge, so pclk4 first rises on the
    // 10th edge after prst_n rises. The phase pattern is checked from there.
    if (!prst_n || cycle - prst_rose_cycle < PCLK4_FIRST_EDGE - 1)
      egress_seen_phase = 0;
    if (prst_n && prst_rose_cycle > 0 && cycle - prst_rose_cycle == PCLK4_FIRST_EDGE - 1 && egress_phase !== 1'b1)
      bench_error($sformatf("cycle %0d: egress_phase is %b ahead of the first pclk4 edge after prst_n rose", cycle,
                            egress_phase));

    // the egress changes only at the pclk4 edges that egress_phase marks
    if (prst_n && cycle - prst_rose_cycle > 2 && !egress_last_phase) begin
      if (egress_valid !== egress_last_valid || egress_lane !== egress_last_lane
          || (egress_valid === 1'b1 && egress_data !== egress_last_data))
        bench_error($sformatf("cycle %0d: egress changed away from a pclk4 edge", cycle));
    end
    if (egress_phase === 1'b1 && egress_seen_phase
        && cycle - phase_last_cycle != 4)
      bench_error($sformatf("cycle %0d: egress_phase after %0d cycles", cycle, cycle - phase_last_cycle));
    if (egress_phase === 1'b1 && prst_n && cycle - prst_rose_cycle >= PCLK4_FIRST_EDGE - 1) begin
      egress_seen_phase = 1;
      phase_last_cycle = cycle;
    end
    if (egress_seen_phase && egress_phase !== 1'b1
        && cycle - phase_last_cycle >= 4)
      bench_error($sformatf("cycle %0d: no egress_phase for %0d cycles", cycle, cycle - phase_last_cycle));
    egress_last_valid = egress_valid;
    egress_last_data = egress_data;
    egress_last_lane = egress_lane;
    egress_last_phase = (egress_phase === 1'b1);
    if (egress_phase !== 1'b1)
      return;
    pclk4_edges++;

    case (ready_mode)
      READY_NEVER: ready = 0;
      READY_RANDOM: ready = int'($urandom % 100) < ready_percent;
      READY_SPACED: ready = pclk4_edges % ready_spacing == 0;
      default: ready = 1;
    endcase
    egress_ready <= ready;

    // a word offered and not taken must still be offered
    if (egress_hold_pending && prst_n) begin
      if (egress_valid !== 1'b1 || egress_data !== egress_hold_data || egress_lane !== egress_hold_lane)
        bench_error($sformatf("cycle %0d: egress word changed while egress_ready was low", cycle));
    end
    egress_hold_pending = (egress_valid === 1'b1) && !ready;
    egress_hold_data = egress_data;
    egress_hold_lane = egress_lane;

    if (egress_valid === 1'b1 && ready) begin
      int lane = int'(egress_lane);
      if (!prst_n && !checkers_closing) begin
        bench_error($sformatf("cycle %0d: egress word taken in pclk-family reset", cycle));
      end else begin
        if (order_check)
          merger_order(lane);
        check[lane].word(egress_data);
        egressed[lane]++;
        egress_words++;
        last_egress_lane = lane;
        last_egress_cycle = cycle;
      end
      egress_idle_cycles = 0;
    end else begin
      egress_idle_cycles += 4;
    end
  endtask

  // Merger order with the lanes of order_busy backlogged: each word must
  // come from the next of them after the lane of the word before, in lane
  // order. A lane whose words are in its FIFO but not yet in its prefetch
  // buffer has nothing to send and is rightly skipped. We therefore judge
  // only while every backlogged lane still has ORDER_MARGIN words or more to
  // send, and stop for good at the first grant where one has fewer.
  function automatic void merger_order(int lane);
    int expected;
    for (int other = 0; other < LANES; other++)
      if (order_busy[other] && made_words(other) - egressed[other] < ORDER_MARGIN)
        order_check = 0;
    if (!order_check)
      return;

    // words granted before every busy lane had filled
    if (order_skip > 0) begin
      order_skip--;
      order_last = lane;
      return;
    end

    expected = order_last;
    do
      expected = (expected + 1) % LANES;
    while (!order_busy[expected]);
    if (lane != expected) begin
      order_errors++;
      if (order_errors <= 2)
        bench_error($sformatf("cycle %0d: merger grant %0d went to lane %0d after lane %0d, expected lane %0d",
                              cycle, order_judged, lane, order_last, expected));
    end
    if (order_trace.len() < 400)
      order_trace = {order_trace, $sformatf("%0d", lane)};
    order_judged++;
    order_last = lane;
  endfunction

  task automatic stall_monitor();
    bit asked = 0;
    if (!prst_n || cycle - prst_rose_cycle < 16 || checkers_closing)
      return;
    if (stall === 1'b1)
      stall_cycles++;

    // Estimate of the words in each FIFO and behind it. Writes fall on pclk2
    // edges, so at edge cycle the words of samples up to the last pclk2 edge
    // less W are written.
    for (int lane = 0; lane < LANES; lane++) begin
      longint made = made_words(lane);
      longint lower;
      longint occupancy;
      int lookback = pclk2_edge(cycle) ? WRITE_LATENCY_PCLK2_EDGE : WRITE_LATENCY_PCLK2_EDGE + 1;
      made_history[lane][cycle % 64] = made;
      if (cycle - last_write_cycle[lane] >= 2 && cycle >= lookback
          && written_estimate[lane] < made_history[lane][(cycle - lookback + 64) % 64]) begin
        written_estimate[lane]++;
        last_write_cycle[lane] = cycle;
      end
      occupancy = written_estimate[lane] - egressed[lane];
      if (occupancy > peak_occupancy_lane[lane])
        peak_occupancy_lane[lane] = occupancy;
      if (occupancy > peak_occupancy)
        peak_occupancy = occupancy;
      lower = made_history[lane][(cycle - MADE_LATENCY_MAX + 64) % 64] - egressed[lane] - DOWNSTREAM_WORDS_MAX;
      if (lane_enabled[lane] && lower >= longint'(ring.threshold))
        asked = 1;
    end
    if (trace && cycle % 50 == 0)
      $display("trace %0d: stall %b, lane 0 made %0d, written %0d, taken %0d", cycle, stall, made_words(0),
               written_estimate[0], egressed[0]);
    // Every word made and not yet taken bounds a lane's fill from above, so
    // with every lane below the release level and the queue stall the stall
    // must be low. Settings written lately are not trusted yet.
    begin
      longint level = longint'(ring.threshold) - longint'(ring.hysteresis);
      bit quiet = 1;
      if (level > QUEUE_STALL)
        level = QUEUE_STALL;
      for (int lane = 0; lane < LANES; lane++)
        if (made_words(lane) - egressed[lane] >= level)
          quiet = 0;
      quiet_cycles = quiet ? quiet_cycles + 1 : 0;
      if (quiet_cycles > STALL_QUIET_CYCLES && stall === 1'b1 && accepting && rrst_n
          && cycle - settings_cycle > STALL_QUIET_CYCLES && rcycle - rrst_rose_rcycle > 8)
        bench_error($sformatf("cycle %0d: stall high with every lane below %0d words", cycle, level));
    end

    if (stall_required_check && asked && stall !== 1'b1)
      stall_missing_cycles++;
    else
      stall_missing_cycles = 0;
    if (stall_missing_cycles == 16)
      bench_error($sformatf("cycle %0d: a lane is past its threshold and stall is low", cycle));
  endtask

  always @(negedge pclk)
    pclk_side();

  // ---------------------------------------------------------------------
  // ring side

  pcc_ring_model ring;
  select_t projected [LANES][GROUPS];
  longint rcycle;
  realtime rrst_fell_at;
  realtime rrst_rose_at;
  longint rrst_fell_rcycle;
  longint rrst_rose_rcycle;
  bit [31:0] ring_queue [$];
  int ring_queue_ticket [$];
  bit [31:0] ring_sent_frame [$];
  int ring_sent_ticket [$];
  realtime ring_sent_time [$];
  bit ring_in_fire;
  bit ring_reset_pending;
  int ring_ready_percent;
  int next_ticket;
  bit [31:0] ring_result [int];
  bit ring_lost [int];
  bit ring_must_busy [int];
  realtime ring_queued_time [int];
  bit [LANES-1:0] overflow_allowed;
  bit [LANES-1:0] flush_outstanding;
  longint ring_responses;

  // pclk-family reset seen over a span of time: 1 held, 0 running, -1 either
  function automatic int prst_state_over(realtime from, realtime to);
    if (!prst_n && prst_fell_at + 4 * rclk_period <= from)
      return 1;
    if (prst_n && prst_rose_at + 6 * rclk_period <= from)
      return 0;
    return -1;
  endfunction

  function automatic void check_response(int ticket, bit [31:0] request, bit [31:0] response, realtime sent);
    int node = ring_target(request);
    bit [6:0] address = frame_address(request);
    bit [15:0] data = frame_data(response);
    bit [1:0] status = frame_status(response);
    bit write = frame_op(request) == OP_WRITE;
    int reset_state = prst_state_over(sent, $realtime);
    string where = $sformatf("ring request %08h (ticket %0d), response %08h", request, ticket, response);

    if (node < 0) begin
      if (response != ring_passed(request))
        bench_error({where, ": a frame that no node answers came out changed"});
      return;
    end
    if (frame_hop(response) != 0 || frame_op(response) != OP_RESPONSE || frame_address(response) != address
        || response[17:16] != 0) begin
      bench_error({where, ": malformed response"});
      return;
    end

    if (node == TOP_NODE) begin
      case (address)
        REG_ID: begin
          if (data != ID_VALUE || (!write && status != ST_DONE) || (write && status > ST_REFUSED))
            bench_error({where, ": ID"});
        end
        REG_THRESHOLD, REG_HYSTERESIS, REG_LANE_ENABLE: begin
          bit [15:0] mask = (address == REG_LANE_ENABLE) ? 16'h000F : 16'h01FF;
          bit [15:0] expected;
          if (write) begin
            settings_cycle = cycle;
            if (address == REG_THRESHOLD)
              ring.threshold = 9'(request[8:0]);
            else if (address == REG_HYSTERESIS)
              ring.hysteresis = 9'(request[8:0]);
            else
              ring.lane_enable = request[3:0];
          end
          expected = (address == REG_THRESHOLD) ? 16'(ring.threshold)
                   : (address == REG_HYSTERESIS) ? 16'(ring.hysteresis) : 16'(ring.lane_enable);
          if (status != ST_DONE || data != (expected & mask))
            bench_error($sformatf("%s: expected data %04h", where, expected & mask));
        end
        REG_FLUSH: begin
          if (status != ST_DONE || data[15:4] != 0)
            bench_error({where, ": FLUSH"});
          else if (write && reset_state == 0 && (data[3:0] & request[3:0]) != request[3:0])
            bench_error({where, ": a requested flush does not read 1"});
          else if ((data[3:0] & ~(flush_outstanding | (write ? request[3:0] : 4'h0))) != 0)
            bench_error({where, ": FLUSH reads 1 for a lane with no flush"});
        end
        REG_OVERFLOW: begin
          if (status != ST_DONE || data[15:4] != 0 || (data[3:0] & ~overflow_allowed) != 0)
            bench_error({where, ": OVERFLOW"});
          else if (write && (data[3:0] & request[3:0]) != 0 && (overflow_allowed & request[3:0]) == 0)
            bench_error({where, ": OVERFLOW bit not cleared"});
        end
        REG_TOP_STATUS: begin
          if (!write && (status != ST_DONE || data[15:2] != 0
                         || (reset_state >= 0 && data[0] != reset_state[0])))
            bench_error({where, ": STATUS"});
        end
        default: begin
          if (status != ST_NO_REGISTER)
            bench_error({where, ": expected no such register"});
        end
      endcase
      return;
    end

    begin
      int lane = node - 1;
      if (address < GROUPS) begin
        if (write) begin
          if (ring_must_busy[ticket] && status != ST_BUSY)
            bench_error({where, ": SELECT write during an apply not answered busy"});
          if (status == ST_DONE) begin
            if (data != 16'(request[SELECT_BITS-1:0]))
              bench_error({where, ": SELECT write data"});
            ring.write_shadow(lane, int'(address), request[15:0]);
          end else if (status == ST_BUSY) begin
            if (ring.shadow_known[lane][address] && data != 16'(ring.shadow[lane][address]))
              bench_error({where, ": busy SELECT write changed the shadow"});
          end else begin
            bench_error({where, ": SELECT write status"});
          end
        end else begin
          if (status != ST_DONE || data[15:SELECT_BITS] != 0
              || (ring.shadow_known[lane][address] && data != 16'(ring.shadow[lane][address])))
            bench_error({where, ": SELECT read"});
          else if (!ring.shadow_known[lane][address])
            ring.write_shadow(lane, int'(address), data);
        end
      end else if (address == REG_APPLY) begin
        if (!write)
          return;
        if (reset_state == 1 && status != ST_REFUSED)
          bench_error({where, ": APPLY in pclk-family reset not refused"});
        else if (reset_state == 0 && ring_must_busy[ticket] && status != ST_BUSY)
          bench_error({where, ": APPLY during an apply not answered busy"});
        else if (reset_state == 0 && !ring_must_busy[ticket] && status == ST_REFUSED)
          bench_error({where, ": APPLY refused with the pclk family running"});
        else if (status == ST_NO_REGISTER)
          bench_error({where, ": APPLY status"});
      end else if (address == REG_LANE_STATUS) begin
        if (!write && (status != ST_DONE || data[15:2] != 0 || (reset_state >= 0 && data[1] != reset_state[0])))
          bench_error({where, ": lane STATUS"});
      end else begin
        if (status != ST_NO_REGISTER)
          bench_error({where, ": expected no such register"});
      end
    end
  endfunction

  task automatic ring_side();
    bit out_ready;
    rcycle++;

    // sclk drives the ring in shift mode
    if (shift_clocking)
      return;

    // reset windows at the ring ports
    if (rcycle > RESET_OUTPUT_CYCLES && !rrst_n && rcycle - rrst_fell_rcycle > RESET_OUTPUT_CYCLES) begin
      if (ring_in_ready !== 1'b0)
        bench_error($sformatf("rclk %0d: ring_in_ready is %b in ring reset", rcycle, ring_in_ready));
      if (ring_out_valid !== 1'b0)
        bench_error($sformatf("rclk %0d: ring_out_valid is %b in ring reset", rcycle, ring_out_valid));
    end
    if (rrst_n && rrst_rose_rcycle > 0 && rcycle - rrst_rose_rcycle < READY_RELEASE_RCLK && ring_in_ready !== 1'b0)
      bench_error($sformatf("rclk %0d: ring_in_ready rose %0d rclk after rrst_n", rcycle, rcycle - rrst_rose_rcycle));

    // a frame taken at the last edge
    if (ring_in_fire) begin
      ring_sent_frame.push_back(ring_queue.pop_front());
      ring_sent_ticket.push_back(ring_queue_ticket.pop_front());
      ring_sent_time.push_back($realtime);
    end

    // frames still in the ring once it is quiet in reset are lost
    if (ring_reset_pending && !rrst_n && rcycle - rrst_fell_rcycle > RESET_OUTPUT_CYCLES) begin
      foreach (ring_sent_ticket[index])
        ring_lost[ring_sent_ticket[index]] = 1;
      ring_sent_frame.delete();
      ring_sent_ticket.delete();
      ring_sent_time.delete();
      ring_reset_pending = 0;
    end
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_queue[0];
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 32'($urandom);
    end
    ring_in_fire = ring_queue.size() > 0 && ring_in_ready === 1'b1 && rcycle > RESET_OUTPUT_CYCLES;

    // responses
    out_ready = int'($urandom % 100) < ring_ready_percent;
    ring_out_ready <= out_ready;
    if (rcycle > RESET_OUTPUT_CYCLES && ring_out_valid === 1'b1 && out_ready) begin
      if (ring_sent_frame.size() == 0) begin
        bench_error($sformatf("rclk %0d: frame %08h left the ring with nothing sent", rcycle, ring_out_data));
      end else begin
        bit [31:0] request = ring_sent_frame.pop_front();
        int ticket = ring_sent_ticket.pop_front();
        realtime sent = ring_sent_time.pop_front();
        if (trace)
          $display("trace ring: ticket %0d, request %08h sent at %0t, response %08h", ticket, request, sent,
                   ring_out_data);
        check_response(ticket, request, ring_out_data, sent);
        ring_result[ticket] = ring_out_data;
        ring_responses++;
      end
    end
  endtask

  always @(negedge rclk)
    ring_side();

  // ---------------------------------------------------------------------
  // register access

  task automatic ring_send(bit [31:0] frame, bit must_busy, output int ticket);
    ticket = next_ticket++;
    ring_must_busy[ticket] = must_busy;
    ring_queued_time[ticket] = $realtime;
    ring_queue.push_back(frame);
    ring_queue_ticket.push_back(ticket);
  endtask

  // Waits for the frame's response; lost is set when a ring reset took it.
  task automatic ring_wait(int ticket, output bit [31:0] response, output bit lost);
    realtime start = $realtime;
    forever begin
      if (ring_result.exists(ticket)) begin
        response = ring_result[ticket];
        lost = 0;
        return;
      end
      if (ring_lost.exists(ticket)) begin
        response = 0;
        lost = 1;
        return;
      end
      if ($realtime - start > 2000.0) begin
        bench_error($sformatf("ring ticket %0d: no response", ticket));
        response = 0;
        lost = 1;
        return;
      end
      @(negedge rclk);
    end
  endtask

  task automatic reg_access(int node, bit write, bit [6:0] address, bit [15:0] data, output bit [1:0] status,
                            output bit [15:0] value);
    int ticket;
    bit [31:0] response;
    bit lost;
    ring_send(ring_frame(3'(node), write ? OP_WRITE : OP_READ, address, 2'b00, data), 0, ticket);
    ring_wait(ticket, response, lost);
    status = lost ? ST_REFUSED : frame_status(response);
    value = frame_data(response);
  endtask

  task automatic reg_write(int node, bit [6:0] address, bit [15:0] data);
    bit [1:0] status;
    bit [15:0] value;
    reg_access(node, 1, address, data, status, value);
  endtask

  task automatic reg_read(int node, bit [6:0] address, output bit [15:0] value);
    bit [1:0] status;
    reg_access(node, 0, address, 16'h0, status, value);
  endtask

  // frames back to back, then every response
  task automatic write_selects(int lane, select_t selects [GROUPS]);
    int tickets [$];
    for (int slot = 0; slot < GROUPS; slot++) begin
      int ticket;
      ring_send(ring_frame(3'(lane + 1), OP_WRITE, 7'(slot), 2'b00, 16'(selects[slot])), 0, ticket);
      tickets.push_back(ticket);
      projected[lane][slot] = selects[slot];
    end
    foreach (tickets[index]) begin
      bit [31:0] response;
      bit lost;
      ring_wait(tickets[index], response, lost);
    end
  endtask

  function automatic void random_selects(output select_t selects [GROUPS]);
    foreach (selects[slot])
      selects[slot] = select_t'($urandom % LANE_GROUPS);
  endfunction

  // Starts an apply and waits until the lane reports it done. accepted
  // tells whether the write was taken.
  lane_event apply_event [LANES];

  task automatic apply_start(int lane, output int ticket);
    select_t selects [GROUPS];
    foreach (selects[slot])
      selects[slot] = projected[lane][slot];
    ring_send(ring_frame(3'(lane + 1), OP_WRITE, REG_APPLY, 2'b00, 16'h0), 0, ticket);
    apply_event[lane] = (prst_n && !checkers_closing) ? check[lane].open_event(EVENT_APPLY, selects, 0) : null;
  endtask

  task automatic apply_finish(int lane, int ticket, output bit accepted);
    bit [31:0] response;
    bit lost;
    lane_event item = apply_event[lane];
    ring_wait(ticket, response, lost);
    accepted = !lost && frame_status(response) == ST_DONE;
    if (item != null && !accepted && !lost)
      check[lane].cancel_event(item);
    if (item != null && lost)
      check[lane].make_optional(item);
    wait_apply_idle(lane);
    if (item != null)
      check[lane].close_event(item);
    apply_event[lane] = null;
  endtask

  task automatic apply(int lane, output bit accepted);
    int ticket;
    apply_start(lane, ticket);
    apply_finish(lane, ticket, accepted);
  endtask

  task automatic wait_apply_idle(int lane);
    bit [15:0] value;
    repeat (40) begin
      reg_read(lane + 1, REG_LANE_STATUS, value);
      if (value[0] == 0)
        return;
    end
    bench_error($sformatf("lane %0d: apply still in progress after 40 polls", lane));
  endtask

  lane_event flush_event [LANES];

  task automatic flush(bit [LANES-1:0] mask);
    bit [15:0] value;
    int polls = 0;
    lane_checker owner [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      owner[lane] = check[lane];
      flush_event[lane] = null;
      if (mask[lane] && prst_n && !checkers_closing)
        flush_event[lane] = check[lane].open_event(EVENT_FLUSH, projected[lane], 0);
    end
    flush_outstanding |= mask;
    reg_write(TOP_NODE, REG_FLUSH, 16'(mask));
    do begin
      reg_read(TOP_NODE, REG_FLUSH, value);
      polls++;
    end while ((value[3:0] & mask) != 0 && polls < 40);
    if (polls >= 40)
      bench_error($sformatf("flush %b not taken after 40 polls", mask));
    flush_outstanding &= ~mask;
    for (int lane = 0; lane < LANES; lane++)
      if (flush_event[lane] != null)
        owner[lane].close_event(flush_event[lane]);
  endtask

  // ---------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_rclk(int count);
    repeat (count) @(negedge rclk);
  endtask

  task automatic set_modes(int mode, int rate);
    foreach (lane_mode[lane]) begin
      lane_mode[lane] = mode;
      lane_rate[lane] = rate;
    end
  endtask

  task automatic pclk_reset_assert();
    @(negedge pclk);
    #(pclk_period * 0.1);
    prst_n = 0;
    force_valid_low = 1;
    prst_fell_at = $realtime;
    prst_fell_cycle = cycle;
    accepting = 0;
    checkers_closing = 1;
    closing_cycle = cycle;
  endtask

  task automatic pclk_reset_release();
    @(negedge pclk);
    #(pclk_period * 0.1);
    prst_n = 1;
    prst_rose_at = $realtime;
    prst_rose_cycle = cycle;
    force_valid_low = 0;
    wait (!checkers_closing);
    open_checkers();
  endtask

  task automatic ring_reset_assert();
    @(negedge rclk);
    #(rclk_period * 0.1);
    rrst_n = 0;
    rrst_fell_at = $realtime;
    rrst_fell_rcycle = rcycle;
    ring_reset_pending = 1;
    settings_cycle = cycle;
    ring.reset();
    flush_outstanding = 0;
  endtask

  task automatic ring_reset_release();
    @(negedge rclk);
    #(rclk_period * 0.1);
    rrst_n = 1;
    rrst_rose_at = $realtime;
    rrst_rose_rcycle = rcycle;
  endtask

  // Stops the traffic, flushes every enabled lane and waits until the
  // egress has carried every word.
  task automatic sync_point(string where);
    bit saved = traffic_on;
    int saved_ready = ready_mode;
    longint drain_start;
    traffic_on = 0;
    wait (script_valid.size() == 0);
    wait_pclk(8);
    flush(lane_enabled);
    ready_mode = READY_ALWAYS;
    egress_idle_cycles = 0;
    drain_start = cycle;
    wait_pclk(8);
    while (egress_idle_cycles < 200 && cycle - drain_start < 20000)
      wait_pclk(4);
    if (egress_idle_cycles < 200)
      bench_error($sformatf("%s: the egress did not drain", where));
    foreach (check[lane])
      check[lane].drained();
    traffic_on = saved;
    ready_mode = saved_ready;
  endtask

  // ---------------------------------------------------------------------
  // start and end

  task automatic start_block();
    prst_n = 0;
    rrst_n = 0;
    probe_valid = 0;
    probe_data = '0;
    egress_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_out_ready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    force_valid_low = 1;
    prst_fell_cycle = 0;
    rrst_fell_rcycle = 0;
    wait_pclk(PRST_MIN_PCLK + 8);
    wait_rclk(RRST_MIN_RCLK + 2);
    ring_reset_release();
    pclk_reset_release();
    wait (accepting);
    wait (rcycle - rrst_rose_rcycle > 2 * READY_RELEASE_RCLK);
  endtask

  function automatic void init_state();
    errors = 0;
    cycle = 0;
    rcycle = 0;
    epoch = 0;
    accepting = 0;
    stall_previous = 1;
    lane_enabled = '1;
    traffic_on = 0;
    shift_clocking = 0;
    obey_stall = 1;
    valid_percent = 100;
    lane_data = '0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_spacing = 1;
    pclk4_edges = 0;
    egress_words = 0;
    egress_seen_phase = 0;
    phase_last_cycle = 0;
    egress_hold_pending = 0;
    egress_last_valid = 0;
    egress_last_data = '0;
    egress_last_lane = 0;
    egress_last_phase = 0;
    last_egress_lane = -1;
    last_egress_cycle = 0;
    egress_idle_cycles = 0;
    order_check = 0;
    order_errors = 0;
    stall_cycles = 0;
    stall_rise_cycle = 0;
    stall_fall_cycle = 0;
    quiet_cycles = 0;
    settings_cycle = 0;
    stall_required_check = 1;
    stall_missing_cycles = 0;
    peak_occupancy = 0;
    foreach (peak_occupancy_lane[lane])
      peak_occupancy_lane[lane] = 0;
    samples_accepted = 0;
    prst_rose_cycle = 0;
    rrst_rose_rcycle = 0;
    prst_fell_at = 0;
    prst_rose_at = 0;
    rrst_fell_at = 0;
    rrst_rose_at = 0;
    checkers_closing = 0;
    closing_cycle = 0;
    next_ticket = 0;
    ring_in_fire = 0;
    ring_reset_pending = 0;
    ring_ready_percent = 100;
    overflow_allowed = 0;
    flush_outstanding = 0;
    ring_responses = 0;
    ring = new();
    foreach (projected[lane, slot])
      projected[lane][slot] = select_t'(slot);
    foreach (lane_mode[lane]) begin
      lane_mode[lane] = MODE_IDLE;
      lane_rate[lane] = 0;
      apply_event[lane] = null;
      flush_event[lane] = null;
    end
    open_checkers();
  endfunction

  // the selects are not reset, so every one is written before its first apply
  task automatic write_default_selects();
    select_t selects [GROUPS];
    foreach (selects[slot])
      selects[slot] = select_t'(slot);
    for (int lane = 0; lane < LANES; lane++)
      write_selects(lane, selects);
  endtask

  function automatic int lane_errors();
    int total = 0;
    foreach (check[lane])
      total += check[lane].errors;
    return total;
  endfunction

  task automatic finish_bench();
    bit [15:0] value;
    if (prst_n && !checkers_closing) begin
      sync_point("end");
      reg_read(TOP_NODE, REG_OVERFLOW, value);
    end
    $display("bench %s: %0d samples, %0d egress words, %0d ring responses, %0d stall cycles", test_name,
             samples_accepted, egress_words, ring_responses, stall_cycles);
    foreach (check[lane])
      $display("lane %0d: %0d words, %0d data and %0d run records, markers pad %0d apply %0d second %0d single %0d",
               lane, check[lane].words_checked, check[lane].data_records, check[lane].run_records,
               check[lane].marker_count[0], check[lane].marker_count[1], check[lane].marker_count[2],
               check[lane].marker_count[3]);
    if (errors == 0 && lane_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d bench errors, %0d stream errors", errors, lane_errors());
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    init_state();
    watchdog_ns = test_limit_ns(test_name);
    start_block();
    run_test();
    finish_bench();
  end

  // watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog, %s still running at %0t", test_name, $realtime);
    $finish;
  end

  `include "pcc_tb_tests.svh"

endmodule
