// Runs of the concentrator testbench, one per +test value

function automatic real test_limit_ns(string name);
  case (name)
    "workload": return 12000.0;
    "reset_sweep": return 40000.0;
    "flush": return 80000.0;
    "apply": return 60000.0;
    "resets": return 30000.0;
    "stall": return 40000.0;
    "merger": return 30000.0;
    "flush_load": return 60000.0;
    default: return 20000.0;
  endcase
endfunction

// script helpers

function automatic void push_sample(bit valid, probe_sample_t data);
  script_valid.push_back(valid);
  script_data.push_back(data);
endfunction

function automatic probe_sample_t toggled(probe_sample_t base, int lane, int groups);
  probe_sample_t data = base;
  for (int group = 0; group < groups; group++)
    data[LANE_NETS*lane + GROUP_BITS*group +: GROUP_BITS] = ~base[LANE_NETS*lane + GROUP_BITS*group +: GROUP_BITS];
  return data;
endfunction

task automatic wait_script();
  while (script_valid.size() > 0)
    wait_pclk(1);
endtask

task automatic wait_egress_idle(int cycles);
  egress_idle_cycles = 0;
  while (egress_idle_cycles < cycles)
    wait_pclk(4);
endtask

task automatic wait_stall_low(int limit, string where);
  int waited = 0;
  while (stall === 1'b1 && waited < limit) begin
    wait_pclk(1);
    waited++;
  end
  if (stall === 1'b1)
    bench_error($sformatf("%s: stall still high after %0d cycles", where, limit));
endtask

task automatic write_lane_enable(bit [LANES-1:0] mask);
  bit saved = traffic_on;
  traffic_on = 0;
  wait_script();
  wait_pclk(4);
  reg_write(TOP_NODE, REG_LANE_ENABLE, 16'(mask));
  wait_pclk(16);
  lane_enabled = mask;
  traffic_on = saved;
endtask

task automatic check_overflow_clear(string where);
  bit [15:0] value;
  reg_read(TOP_NODE, REG_OVERFLOW, value);
  if (value[3:0] != 0)
    bench_error($sformatf("%s: OVERFLOW reads %h", where, value[3:0]));
endtask

task automatic apply_random(int lane);
  select_t selects [GROUPS];
  bit accepted;
  random_selects(selects);
  write_selects(lane, selects);
  apply(lane, accepted);
  if (!accepted)
    bench_error($sformatf("lane %0d: apply not accepted", lane));
endtask

// ---------------------------------------------------------------------
// workload: four lanes in turn send 128-word bursts of the densest windows
// over sparse traffic, at about one record word per pclk4 in all

task automatic test_workload();
  int period = 2200;
  int burst = 2 * BURST_WINDOWS;
  longint start_cycle;
  longint made_start [LANES];
  longint made_total;
  longint words_start;
  longint first_cycle;
  longint stall_start;
  real offered;
  real egress_rate;
  set_modes(MODE_RANDOM, 30);
  traffic_on = 1;
  wait_pclk(200);
  start_cycle = cycle;
  foreach (made_start[lane])
    made_start[lane] = made_words(lane);
  words_start = egress_words;
  stall_start = stall_cycles;
  first_cycle = 0;
  for (int tick = 0; tick < 2 * period; tick++) begin
    for (int lane = 0; lane < LANES; lane++) begin
      int phase = (tick + period - lane * period / LANES) % period;
      if (phase < burst)
        lane_mode[lane] = MODE_DENSE;
      else
        lane_mode[lane] = MODE_RANDOM;
    end
    wait_pclk(1);
    if (first_cycle == 0 && egress_words > words_start)
      first_cycle = last_egress_cycle;
  end
  set_modes(MODE_RANDOM, 30);
  made_total = 0;
  foreach (made_start[lane])
    made_total += made_words(lane) - made_start[lane];
  offered = real'(made_total) / (real'(cycle - start_cycle) / 4.0);
  wait_egress_idle(16);
  traffic_on = 0;
  wait_egress_idle(64);
  egress_rate = real'(egress_words - words_start) / (real'(last_egress_cycle - first_cycle) / 4.0 + 1.0);
  $display("FIGURE offered_words_per_pclk4 %0.3f", offered);
  $display("FIGURE egress_words_per_pclk4 %0.3f", egress_rate);
  $display("FIGURE stall_cycles %0d", stall_cycles - stall_start);
  $display("FIGURE peak_fifo_words %0d", peak_occupancy);
  if (offered < 0.95)
    bench_error($sformatf("workload offered only %0.3f words per pclk4", offered));
endtask

// ---------------------------------------------------------------------
// stall: latency from the FIFO write that crosses the threshold, words
// made after the crossing, release with hysteresis, merger order

// One window of 64 bytes with its run record: 20 groups toggle in both
// samples after idle windows, so each completes exactly one word.
task automatic push_word_event(int lane, int idle_windows);
  probe_sample_t data = lane_data;
  if (script_data.size() > 0)
    data = script_data[script_data.size() - 1];
  repeat (2 * idle_windows)
    push_sample(1, data);
  data = toggled(data, lane, 20);
  push_sample(1, data);
  data = toggled(data, lane, 20);
  push_sample(1, data);
endtask

task automatic test_stall();
  int latency_max = -1000;
  int pin_max = -1000;
  int downstream = -1;
  int after_crossing;
  set_modes(MODE_IDLE, 0);
  stall_required_check = 1;

  // latency, at both pclk2 phases of the completing sample
  reg_write(TOP_NODE, REG_THRESHOLD, 16'd6);
  reg_write(TOP_NODE, REG_HYSTERESIS, 16'd2);
  for (int trial = 0; trial < 4; trial++) begin
    longint rise_before = stall_rise_cycle;
    int events = 0;
    ready_mode = READY_NEVER;
    while (stall_rise_cycle == rise_before && events < 40) begin
      push_word_event(0, 23);

      // the completing sample of every event lands on the pclk2 phase of this trial
      if (events == 0 && (cycle + script_valid.size() + 1 - phase_last_cycle) % 2 != trial % 2) begin
        script_valid.push_front(0);
        script_data.push_front(lane_data);
      end
      while (script_valid.size() > 0 && stall_rise_cycle == rise_before)
        wait_pclk(1);
      wait_pclk(2);
      events++;
    end
    script_valid.delete();
    script_data.delete();
    if (stall_rise_cycle == rise_before) begin
      bench_error($sformatf("stall trial %0d: no stall after %0d words", trial, events));
    end else begin
      longint done = -1;
      int index = -1;
      foreach (word_done_cycle[0][word])
        if (word_done_cycle[0][word] < stall_rise_cycle) begin
          done = word_done_cycle[0][word];
          index = word;
        end
      // The stall's first high cycle at the port, counted from the sample's
      // pin cycle, less the write latency W of the word
      if (done >= 0) begin
        int pin = int'(stall_rise_cycle - done);
        int write = write_latency(done);
        int latency = pin - write;
        $display("stall trial %0d: word %0d from the sample taken at edge %0d, edge 5 %0s pclk2, W %0d, stall high from cycle %0d, latency %0d pclk",
                 trial, index, done + 1, pclk2_edge(done + 5) ? "on" : "off", write, pin, latency);
        if (pin > pin_max)
          pin_max = pin;
        if (latency > latency_max)
          latency_max = latency;
        if (downstream < 0 || index + 1 - 6 > downstream)
          downstream = index + 1 - 6;
      end
    end
    ready_mode = READY_ALWAYS;
    wait_stall_low(2000, "stall release");
    sync_point("stall trial");
    foreach (word_done_cycle[lane])
      word_done_cycle[lane].delete();
  end
  $display("FIGURE stall_pin_latency_pclk %0d", pin_max);
  $display("FIGURE stall_latency_pclk %0d", latency_max);
  $display("FIGURE downstream_words %0d", downstream);
  if (latency_max > STALL_LATENCY_LIMIT)
    bench_error($sformatf("stall latency %0d pclk after the FIFO write", latency_max));

  // words made after the crossing at the reset threshold, egress blocked
  reg_write(TOP_NODE, REG_THRESHOLD, 16'(THRESHOLD_RESET));
  reg_write(TOP_NODE, REG_HYSTERESIS, 16'(HYSTERESIS_RESET));
  ready_mode = READY_NEVER;
  lane_mode[0] = MODE_DENSE;
  traffic_on = 1;
  begin
    longint rise_before = stall_rise_cycle;
    int waited = 0;
    while (stall_rise_cycle == rise_before && waited < 2000) begin
      wait_pclk(1);
      waited++;
    end
    wait_pclk(100);
    after_crossing = int'(made_words(0)) - (THRESHOLD_RESET + downstream);
    $display("FIGURE words_after_crossing %0d", after_crossing);
    if (stall_rise_cycle == rise_before)
      bench_error("no stall with the egress blocked");
  end

  // the other lanes fill too, then the merger must take them in turn
  lane_mode[0] = MODE_IDLE;
  for (int lane = 1; lane < LANES; lane++)
    lane_mode[lane] = MODE_DENSE;
  obey_stall = 0;
  valid_percent = 100;
  repeat (200)
    wait_pclk(1);
  traffic_on = 0;
  obey_stall = 1;
  wait_pclk(64);
  merger_order_judge(4'b1111);

  // lane 1 keeps asking while lane 0 drains: the stall stays high
  set_modes(MODE_IDLE, 0);
  lane_mode[1] = MODE_DENSE;
  obey_stall = 0;
  valid_percent = 22;
  traffic_on = 1;
  wait_pclk(600);
  traffic_on = 0;
  obey_stall = 1;
  valid_percent = 100;
  wait_stall_low(4000, "stall after two lanes");
  check_overflow_clear("stall");

  merger_order_trials();
endtask

// ---------------------------------------------------------------------
// merger: grant order with two, three and four lanes backlogged, also at
// the end of the stall run

// Opens the egress and judges the grants until a busy lane runs low.
task automatic merger_order_judge(bit [LANES-1:0] busy);
  longint start = cycle;
  string lanes = "";
  for (int lane = 0; lane < LANES; lane++)
    if (busy[lane])
      lanes = {lanes, $sformatf("%0d", lane)};
  order_busy = busy;
  order_skip = ORDER_SKIP;
  order_last = -1;
  order_judged = 0;
  order_errors = 0;
  order_trace = "";
  order_check = 1;
  ready_mode = READY_ALWAYS;
  while (order_check && cycle - start < 8000)
    wait_pclk(4);
  order_check = 0;
  $display("merger grants with lanes %s waiting: %0d judged, %0d out of order: %s", lanes, order_judged, order_errors,
           order_trace);
  if (order_judged < 4 * $countones(busy))
    bench_error($sformatf("lanes %s waiting: only %0d merger grants judged", lanes, order_judged));
  if (order_errors != 0)
    bench_error($sformatf("lanes %s waiting: %0d of %0d merger grants out of round-robin order", lanes,
                          order_errors, order_judged));
endtask

// The busy lanes fill with every selected group toggling and the egress
// blocked, the others hold still. The samples then stop and the egress
// takes a word in every pclk4 cycle.
task automatic merger_order_trial(bit [LANES-1:0] busy);
  longint start;
  bit filled = 0;
  sync_point("merger order");
  set_modes(MODE_IDLE, 0);
  foreach (lane_mode[lane])
    if (busy[lane])
      lane_mode[lane] = MODE_DENSE;
  ready_mode = READY_NEVER;
  valid_percent = 100;
  traffic_on = 1;
  start = cycle;
  while (!filled && cycle - start < 2000) begin
    wait_pclk(1);
    filled = 1;
    foreach (busy[lane])
      if (busy[lane] && made_words(lane) - egressed[lane] < ORDER_FILL)
        filled = 0;
  end
  traffic_on = 0;
  set_modes(MODE_IDLE, 0);
  if (!filled)
    bench_error($sformatf("lanes %b did not fill for the merger order", busy));
  wait_pclk(64);
  merger_order_judge(busy);
endtask

task automatic merger_order_trials();
  bit [LANES-1:0] sets [] = '{4'b0011, 4'b0110, 4'b1001, 4'b1110, 4'b0111, 4'b1011, 4'b1101, 4'b1111};
  foreach (sets[index])
    merger_order_trial(sets[index]);
  check_overflow_clear("merger order");
endtask

task automatic test_merger();
  merger_order_trials();
endtask

// ---------------------------------------------------------------------
// burst: a 128-word burst of the densest windows in lane 0 while the other
// lanes hold words, started at each pclk offset after a lane 0 grant

task automatic test_burst();
  longint peak = 0;
  longint burst_stalls = 0;
  for (int offset = 0; offset < 8; offset++) begin
    longint stall_start;

    // lanes 1 to 3 fill with the egress blocked, lane 0 makes two words
    ready_mode = READY_NEVER;
    set_modes(MODE_IDLE, 0);
    for (int lane = 1; lane < LANES; lane++) begin
      lane_mode[lane] = MODE_RANDOM;
      lane_rate[lane] = 6000;
    end
    traffic_on = 1;
    while (made_words(1) < egressed[1] + 40 || made_words(2) < egressed[2] + 40 || made_words(3) < egressed[3] + 40)
      wait_pclk(1);
    set_modes(MODE_IDLE, 0);
    traffic_on = 0;
    begin
      probe_sample_t data = lane_data;
      repeat (2) begin
        data = toggled(data, 0, GROUPS);
        push_sample(1, data);
        data = toggled(data, 0, GROUPS);
        push_sample(1, data);
      end
      wait_script();
    end
    wait_pclk(64);

    // release the egress and start the burst after a lane 0 grant
    ready_mode = READY_ALWAYS;
    begin
      longint granted = egressed[0];
      while (egressed[0] == granted)
        wait_pclk(1);
    end
    wait_pclk(offset);
    foreach (peak_occupancy_lane[lane])
      peak_occupancy_lane[lane] = 0;
    stall_start = stall_cycles;
    lane_mode[0] = MODE_DENSE;
    traffic_on = 1;
    wait_pclk(2 * BURST_WINDOWS);
    lane_mode[0] = MODE_IDLE;
    wait_pclk(300);
    traffic_on = 0;
    burst_stalls += stall_cycles - stall_start;
    if (peak_occupancy_lane[0] > peak)
      peak = peak_occupancy_lane[0];
    $display("burst offset %0d: lane 0 peak %0d words, %0d stall cycles", offset, peak_occupancy_lane[0],
             stall_cycles - stall_start);
    sync_point("burst");
  end
  $display("FIGURE stall_cycles %0d", burst_stalls);
  $display("FIGURE peak_fifo_words %0d", peak);
  if (burst_stalls != 0)
    bench_error($sformatf("the burst of the densest windows stalled for %0d cycles", burst_stalls));
  check_overflow_clear("burst");
endtask

// ---------------------------------------------------------------------
// queue: lane 0 alone with the densest windows and the egress open; the
// queue stall must come before the FIFO nears its threshold

task automatic test_queue();
  longint rise_before = stall_rise_cycle;
  longint start = cycle;
  longint occupancy;
  set_modes(MODE_IDLE, 0);
  lane_mode[0] = MODE_DENSE;
  ready_mode = READY_ALWAYS;
  traffic_on = 1;
  while (stall_rise_cycle == rise_before && cycle - start < 1200)
    wait_pclk(1);
  occupancy = written_estimate[0] - egressed[0];
  $display("queue stall after %0d cycles, %0d words in the FIFO and behind it", cycle - start, occupancy);
  $display("FIGURE queue_stall_fifo_words %0d", occupancy);
  if (stall_rise_cycle == rise_before)
    bench_error("no queue stall with one dense lane");
  else if (occupancy >= THRESHOLD_RESET - 16)
    bench_error($sformatf("stall came only with %0d words in the FIFO", occupancy));
  wait_pclk(3000);
  traffic_on = 0;
  wait_stall_low(3000, "queue");
  check_overflow_clear("queue");
endtask

// ---------------------------------------------------------------------
// apply in mid-traffic at each pclk offset, with and without gaps, in idle
// traffic and with a held sample

task automatic test_apply();
  bit accepted;
  int second_applies = 0;
  int busy_applies = 0;
  write_default_selects();
  set_modes(MODE_RANDOM, 3000);
  traffic_on = 1;
  for (int trial = 0; trial < 24; trial++) begin
    int lane = trial % LANES;
    select_t selects [GROUPS];
    int ticket;
    int busy_ticket;
    int second_ticket;
    lane_event second_event;
    random_selects(selects);
    write_selects(lane, selects);
    case (trial % 6)
      0, 1: begin
        valid_percent = 100;
        set_modes(MODE_RANDOM, 3000);
      end
      2: begin
        valid_percent = 55;
        set_modes(MODE_RANDOM, 3000);
      end
      3: begin
        valid_percent = 100;
        set_modes(MODE_IDLE, 0);
      end
      4: begin
        // a held sample and no partner
        traffic_on = 0;
        wait_script();
        wait_pclk(4);
        if (check[lane].sample_count() % 2 == 0)
          push_sample(1, next_lane_data());
        wait_script();
        wait_pclk(4);
      end
      default: begin
        traffic_on = 0;
        wait_pclk(6);
      end
    endcase
    wait (egress_phase === 1'b1);
    wait_pclk(trial % 12);
    apply_start(lane, ticket);

    // A write right behind the apply must be answered busy. The apply
    // written after it may find the handshake done and start again.
    if (trial % 2 == 0)
      ring_send(ring_frame(3'(lane + 1), OP_WRITE, 7'(trial % GROUPS), 2'b00, 16'h7F), 1, busy_ticket);
    else
      ring_send(ring_frame(3'(lane + 1), OP_WRITE, REG_APPLY, 2'b00, 16'h0), 1, busy_ticket);
    ring_send(ring_frame(3'(lane + 1), OP_WRITE, REG_APPLY, 2'b00, 16'h0), 0, second_ticket);
    second_event = check[lane].open_event(EVENT_APPLY, selects, 0);
    apply_finish(lane, ticket, accepted);
    if (!accepted)
      bench_error($sformatf("apply %0d not accepted", trial));
    begin
      bit [31:0] response;
      bit lost;
      ring_wait(busy_ticket, response, lost);
      ring_wait(second_ticket, response, lost);
      if (frame_status(response) == ST_DONE) begin
        second_applies++;
        wait_apply_idle(lane);
        check[lane].close_event(second_event);
      end else begin
        busy_applies++;
        check[lane].cancel_event(second_event);
      end
    end
    if (trial % 6 >= 4) begin
      wait_pclk(20);
      set_modes(MODE_RANDOM, 3000);
      valid_percent = 100;
      traffic_on = 1;
    end
    wait_pclk(40 + int'($urandom % 40));
    if (trial % 4 == 3)
      sync_point("apply");
  end
  sync_point("apply end");
  begin
    longint kinds [4];
    longint runs = 0;
    foreach (kinds[kind])
      kinds[kind] = 0;
    foreach (check[lane]) begin
      foreach (kinds[kind])
        kinds[kind] += check[lane].marker_count[kind];
      runs += check[lane].run_before_marker;
    end
    $display("apply markers: 0x01 %0d, 0x02 %0d, 0x03 %0d, run ahead of a marker %0d", kinds[1], kinds[2],
             kinds[3], runs);
    $display("apply written again behind a busy write: %0d started, %0d busy", second_applies, busy_applies);
    if (kinds[1] == 0 || kinds[2] == 0 || kinds[3] == 0 || runs == 0)
      bench_error("not every apply case was seen");
  end
endtask

// ---------------------------------------------------------------------
// runs and flush: long idle runs, a flush with a pending run, with a held
// sample, in mid-traffic, together with an apply, and lane enables

task automatic test_flush();
  bit accepted;
  write_default_selects();

  // a long idle run takes the step number past 2^16, then a data window
  set_modes(MODE_IDLE, 0);
  traffic_on = 1;
  while (step < 32'h0001_0400)
    wait_pclk(64);
  traffic_on = 0;
  begin
    probe_sample_t data = lane_data;
    data = toggled(data, 0, 3);
    data = toggled(data, 2, 1);
    push_sample(1, data);
    push_sample(1, data);
  end
  wait_script();

  // a flush with a pending idle run and with a held sample
  set_modes(MODE_IDLE, 0);
  traffic_on = 1;
  wait_pclk(101);
  traffic_on = 0;
  wait_pclk(8);
  if (check[0].sample_count() % 2 == 0)
    push_sample(1, lane_data);
  wait_script();
  wait_pclk(4);
  flush(4'b1111);
  set_modes(MODE_RANDOM, 3000);
  push_sample(1, next_lane_data());
  wait_script();
  wait_pclk(4);
  flush(4'b0101);

  // flush in mid-traffic at each offset
  traffic_on = 1;
  for (int trial = 0; trial < 12; trial++) begin
    valid_percent = (trial % 3 == 2) ? 60 : 100;
    wait_pclk(trial + 17);
    flush(4'(1 << (trial % LANES)));
  end
  valid_percent = 100;
  sync_point("mid-traffic flush");

  // apply and flush at the same boundary
  for (int trial = 0; trial < 4; trial++) begin
    int lane = trial;
    select_t selects [GROUPS];
    int ticket;
    random_selects(selects);
    write_selects(lane, selects);
    traffic_on = 0;
    wait_pclk(8);
    if (trial % 2 == 1 && check[lane].sample_count() % 2 == 0)
      push_sample(1, next_lane_data());
    wait_script();
    wait_pclk(4);
    apply_start(lane, ticket);
    flush(4'(1 << lane));
    apply_finish(lane, ticket, accepted);
    traffic_on = 1;
    wait_pclk(60);
  end
  sync_point("apply with flush");

  // An apply with no sample held, then a flush behind the next sample: the
  // 0x01 marker, then the 0x03 marker and the sample as a single record.
  for (int lane = 0; lane < LANES; lane++) begin
    select_t selects [GROUPS];
    random_selects(selects);
    write_selects(lane, selects);
    traffic_on = 0;
    wait_script();
    wait_pclk(8);
    flush(4'(1 << lane));
    apply(lane, accepted);
    if (!accepted)
      bench_error($sformatf("lane %0d: apply ahead of a single record not accepted", lane));
    push_sample(1, next_lane_data());
    wait_script();
    wait_pclk(4);
    flush(4'(1 << lane));
    traffic_on = 1;
    wait_pclk(60);
  end
  sync_point("apply ahead of a single record");

  // lane enables, written while the array is idle
  write_lane_enable(4'b1010);
  wait_pclk(300);
  write_lane_enable(4'b0111);
  wait_pclk(300);
  write_lane_enable(4'b1111);
  wait_pclk(300);
  sync_point("lane enables");
endtask

// ---------------------------------------------------------------------
// each reset alone in mid-traffic, accesses in the first cycle after it

task automatic test_resets();
  bit accepted;
  bit [15:0] value;
  bit [1:0] status;
  select_t selects [GROUPS];
  int ticket;
  bit [31:0] response;
  bit lost;

  write_default_selects();
  set_modes(MODE_RANDOM, 3000);
  traffic_on = 1;
  for (int lane = 0; lane < LANES; lane++)
    apply_random(lane);
  wait_pclk(200);

  // pclk-family reset alone: default selects after it, ring side unchanged
  reg_write(TOP_NODE, REG_THRESHOLD, 16'd100);
  pclk_reset_assert();
  wait_pclk(PRST_MIN_PCLK + 4);

  // an apply while the pclk family is in reset is refused
  reg_access(1, 1, REG_APPLY, 16'h0, status, value);
  if (status != ST_REFUSED)
    bench_error($sformatf("APPLY in pclk-family reset answered %0d", status));
  reg_read(1, REG_LANE_STATUS, value);
  if (value[1] != 1)
    bench_error("lane STATUS does not show the pclk-family reset");
  reg_read(TOP_NODE, REG_TOP_STATUS, value);
  reg_read(TOP_NODE, REG_THRESHOLD, value);
  if (value != 100)
    bench_error("THRESHOLD changed by the pclk-family reset");

  // probe and ring access in the first cycle after the reset
  pclk_reset_release();
  ring_send(ring_frame(3'd1, OP_WRITE, REG_APPLY, 2'b00, 16'h0), 0, ticket);
  apply_event[0] = check[0].open_event(EVENT_APPLY, projected[0], 0);
  apply_finish(0, ticket, accepted);
  $display("apply in the first cycles after prst_n: %s", accepted ? "taken" : "refused");
  wait_pclk(300);
  sync_point("pclk reset");

  // an apply in progress when prst_n falls is dropped
  apply_random(1);
  random_selects(selects);
  write_selects(2, selects);
  apply_start(2, ticket);
  wait_rclk(3);
  pclk_reset_assert();
  wait_pclk(PRST_MIN_PCLK);
  pclk_reset_release();
  apply_finish(2, ticket, accepted);
  wait_pclk(300);
  sync_point("apply cut by prst_n");

  // ring reset alone: traffic and active selects unchanged
  for (int lane = 0; lane < LANES; lane++)
    apply_random(lane);
  reg_write(TOP_NODE, REG_HYSTERESIS, 16'd5);
  wait_pclk(100);
  ring_reset_assert();
  wait_rclk(RRST_MIN_RCLK + 2);
  ring_send(ring_frame(3'd0, OP_READ, REG_HYSTERESIS, 2'b00, 16'h0), 0, ticket);
  ring_reset_release();
  ring_wait(ticket, response, lost);
  if (lost || frame_data(response) != HYSTERESIS_RESET)
    bench_error($sformatf("first read after rrst_n: %08h", response));
  wait_pclk(200);
  sync_point("ring reset");

  // an apply cut by the ring reset happens whole or not at all
  for (int trial = 0; trial < 6; trial++) begin
    int lane = trial % LANES;
    random_selects(selects);
    write_selects(lane, selects);
    apply_start(lane, ticket);
    wait_rclk(1 + trial);
    ring_reset_assert();
    if (apply_event[lane] != null)
      check[lane].make_optional(apply_event[lane]);
    wait_rclk(RRST_MIN_RCLK);
    ring_reset_release();
    wait_rclk(2 * READY_RELEASE_RCLK);
    apply_finish(lane, ticket, accepted);
    wait_pclk(100);
    sync_point("apply cut by rrst_n");
  end

  shift_mode_run();
  check_overflow_clear("resets");
endtask

// Shift mode with scan_en low, entered and left in a pclk-family reset.
// sclk then clocks every register through the clock selects, so dense
// samples on sclk must bring words of every lane to the egress, and a read
// of lane 3 must pass every ring node. The stream is not checked, because
// the pclk2 and pclk4 logic runs at the pclk rate.
localparam int SHIFT_SAMPLES = 32;
localparam int SHIFT_WAIT_SCLK = 128;

task automatic shift_mode_run();
  longint words [LANES];
  probe_sample_t data = lane_data;
  int waited = 0;
  bit every_lane = 0;
  bit answered;
  bit taken;
  bit [31:0] request;
  bit [31:0] response;

  // into shift mode
  traffic_on = 0;
  wait_script();
  sync_point("before shift mode");
  pclk_reset_assert();
  wait_pclk(PRST_MIN_PCLK);
  shift_clocking = 1;
  @(negedge sclk);
  scan_mode = 1;
  probe_valid = 0;
  egress_ready = 1;
  repeat (PRST_MIN_PCLK) @(negedge sclk);
  prst_n = 1;
  while (stall !== 1'b0 && waited < SHIFT_WAIT_SCLK) begin
    @(negedge sclk);
    waited++;
  end
  if (stall !== 1'b0)
    bench_error("shift mode: stall still high after the reset");

  // dense samples on sclk, words counted as the egress takes them
  foreach (words[lane])
    words[lane] = 0;
  for (waited = 0; waited < SHIFT_WAIT_SCLK && !every_lane; waited++) begin
    if (waited < SHIFT_SAMPLES) begin
      data = ~data;
      probe_data = data;
      probe_valid = 1;
    end else begin
      probe_valid = 0;
    end
    @(negedge sclk);
    if (egress_valid === 1'b1)
      words[egress_lane]++;
    every_lane = waited >= SHIFT_SAMPLES;
    foreach (words[lane])
      if (words[lane] == 0)
        every_lane = 0;
  end
  probe_valid = 0;
  $display("shift mode: egress words by lane %0d %0d %0d %0d after %0d sclk cycles", words[0], words[1], words[2],
           words[3], waited);
  foreach (words[lane])
    if (words[lane] == 0)
      bench_error($sformatf("shift mode: no word of lane %0d reached the egress", lane));

  // lane 3's STATUS through the ring on sclk
  request = ring_frame(3'(LANES), OP_READ, REG_LANE_STATUS, 2'b00, 16'h0);
  ring_in_data = request;
  ring_in_valid = 1;
  ring_out_ready = 1;
  answered = 0;
  for (waited = 0; waited < SHIFT_WAIT_SCLK && !answered; waited++) begin
    taken = ring_in_valid && ring_in_ready === 1'b1;
    @(negedge sclk);
    if (taken)
      ring_in_valid = 0;
    if (ring_out_valid === 1'b1) begin
      answered = 1;
      response = ring_out_data;
    end
  end
  ring_in_valid = 0;
  if (!answered)
    bench_error($sformatf("shift mode: no ring response in %0d sclk cycles", SHIFT_WAIT_SCLK));
  else if (response != ring_frame(3'd0, OP_RESPONSE, REG_LANE_STATUS, 2'b00, 16'h0))
    bench_error($sformatf("shift mode: ring request %08h answered %08h", request, response));

  // back to the pclk family
  prst_n = 0;
  repeat (PRST_MIN_PCLK) @(negedge sclk);
  scan_mode = 0;
  shift_clocking = 0;
  wait_pclk(PRST_MIN_PCLK + 8);
  pclk_reset_release();
  set_modes(MODE_RANDOM, 3000);
  traffic_on = 1;
  wait_pclk(300);
  sync_point("after shift mode");
endtask

// ---------------------------------------------------------------------
// both resets at their minimum length after random traffic, started in
// each cycle of an apply or a flush handshake

bit sweep_flush_done;

task automatic test_reset_sweep();
  bit accepted;
  bit [15:0] value;
  select_t written [LANES][GROUPS];
  write_default_selects();
  foreach (written[lane, slot])
    written[lane][slot] = select_t'(slot);
  for (int trial = 0; trial < 24; trial++) begin
    int lane = trial % LANES;
    int delay = trial / 2;
    int ticket;
    select_t selects [GROUPS];

    // random state from the ports
    set_modes(MODE_RANDOM, 1000 + int'($urandom % 8000));
    valid_percent = 50 + int'($urandom % 51);
    ready_mode = READY_RANDOM;
    ready_percent = 50 + int'($urandom % 51);
    traffic_on = 1;
    reg_write(TOP_NODE, REG_THRESHOLD, 16'(60 + $urandom % 60));
    random_selects(selects);
    write_selects(lane, selects);
    foreach (selects[slot])
      written[lane][slot] = selects[slot];
    wait_pclk(int'($urandom % 200));

    // reset in cycle delay of the handshake
    if (trial % 2 == 0) begin
      apply_start(lane, ticket);
      while (ring_queue.size() > 0)
        wait_rclk(1);
      wait_rclk(delay);
    end else begin
      sweep_flush_done = 0;
      fork
        begin
          flush(4'(1 << lane));
          sweep_flush_done = 1;
        end
      join_none
      wait_rclk(1 + delay);
    end
    fork
      begin
        pclk_reset_assert();
        wait_pclk(PRST_MIN_PCLK);
      end
      begin
        ring_reset_assert();
        wait_rclk(RRST_MIN_RCLK);
      end
    join
    fork
      pclk_reset_release();
      ring_reset_release();
    join
    if (trial % 2 == 0) begin
      apply_event[lane] = null;
      apply_finish(lane, ticket, accepted);
    end else begin
      wait (sweep_flush_done);
    end

    // after both resets: registers at reset, shadows kept, default selects
    ready_mode = READY_ALWAYS;
    reg_read(TOP_NODE, REG_THRESHOLD, value);
    if (value != THRESHOLD_RESET)
      bench_error($sformatf("THRESHOLD %0d after both resets", value));
    for (int probe_slot = 0; probe_slot < 3; probe_slot++) begin
      int slot = int'($urandom % GROUPS);
      reg_read(lane + 1, 7'(slot), value);
      if (value != 16'(written[lane][slot]))
        bench_error($sformatf("lane %0d SELECT[%0d] reads %0d after both resets, %0d written", lane, slot, value,
                              written[lane][slot]));
    end
    wait_pclk(100);
    sync_point("reset sweep");
  end
  check_overflow_clear("reset sweep");
endtask

// ---------------------------------------------------------------------
// overflow: the array ignores the stall with the egress blocked, then
// trickling

task automatic test_overflow();
  bit [15:0] value;
  longint rise_before = stall_rise_cycle;
  stall_required_check = 0;
  check[0].lossy = 1;
  overflow_allowed = 4'b0001;
  set_modes(MODE_IDLE, 0);
  lane_mode[0] = MODE_DENSE;
  ready_mode = READY_NEVER;
  obey_stall = 0;
  traffic_on = 1;
  wait_pclk(500);

  // The egress takes a word in every fourth pclk4 cycle while lane 0 makes
  // words faster, so the full queue moves on by a read or two at a time and
  // loses words at each entry it stops at. Short runs of back-to-back grants
  // between the spells shift the entries it stops at. The values are random,
  // so no two words are alike and a word put in the wrong place is seen.
  lane_mode[0] = MODE_RANDOM;
  lane_rate[0] = 64000;
  ready_spacing = 4;
  for (int grants = 1; grants <= 3; grants++) begin
    ready_mode = READY_SPACED;
    wait_pclk(700);
    ready_mode = READY_ALWAYS;
    wait_pclk(4 * grants);
  end
  traffic_on = 0;
  obey_stall = 1;
  ready_mode = READY_NEVER;
  if (stall_rise_cycle == rise_before)
    bench_error("no stall while lane 0 overflowed");
  reg_read(TOP_NODE, REG_OVERFLOW, value);
  if (value[3:0] != 4'b0001)
    bench_error($sformatf("OVERFLOW reads %h after lane 0 overflowed", value[3:0]));
  ready_mode = READY_ALWAYS;
  wait_stall_low(4000, "overflow");
  sync_point("overflow");
  $display("FIGURE lost_words %0d", check[0].lost_words);
  if (check[0].lost_words == 0)
    bench_error("no word lost with the queue full");
  reg_write(TOP_NODE, REG_OVERFLOW, 16'h0001);
  overflow_allowed = 0;
  check_overflow_clear("overflow cleared");
endtask

// ---------------------------------------------------------------------
// gaps: random probe_valid gaps, stalls, egress backpressure, applies
// and flushes; every tag is checked

task automatic test_gaps();
  write_default_selects();
  traffic_on = 1;
  for (int phase = 0; phase < 16; phase++) begin
    int lane = int'($urandom % LANES);
    set_modes(MODE_RANDOM, int'($urandom % 12000));
    if (phase % 4 == 1)
      lane_mode[lane] = MODE_DENSE;
    valid_percent = 20 + int'($urandom % 81);
    ready_mode = READY_RANDOM;
    ready_percent = 20 + int'($urandom % 81);
    case ($urandom % 3)
      0: apply_random(lane);
      1: flush(4'($urandom));
      default: wait_pclk(100);
    endcase
    wait_pclk(200 + int'($urandom % 200));
    if (phase % 8 == 7)
      sync_point("gaps");
  end
  check_overflow_clear("gaps");
endtask

// ---------------------------------------------------------------------
// ring: every register, frames that pass every node, backpressure

task automatic test_ring();
  bit [15:0] value;
  bit [1:0] status;
  int tickets [$];
  ring_ready_percent = 40;
  write_default_selects();

  // top registers
  reg_read(TOP_NODE, REG_ID, value);
  reg_access(TOP_NODE, 1, REG_ID, 16'h1234, status, value);
  reg_access(TOP_NODE, 1, REG_THRESHOLD, 16'hFFFF, status, value);
  reg_access(TOP_NODE, 1, REG_HYSTERESIS, 16'hFE03, status, value);
  reg_access(TOP_NODE, 1, REG_LANE_ENABLE, 16'hFFF5, status, value);
  wait_pclk(16);
  lane_enabled = 4'b0101;
  reg_write(TOP_NODE, REG_LANE_ENABLE, 16'hF);
  wait_pclk(16);
  lane_enabled = 4'b1111;
  reg_write(TOP_NODE, REG_THRESHOLD, 16'(THRESHOLD_RESET));
  reg_write(TOP_NODE, REG_HYSTERESIS, 16'(HYSTERESIS_RESET));
  reg_read(TOP_NODE, REG_OVERFLOW, value);
  reg_read(TOP_NODE, REG_FLUSH, value);
  reg_read(TOP_NODE, REG_TOP_STATUS, value);
  for (int address = 7; address < 128; address += 13)
    reg_read(TOP_NODE, 7'(address), value);

  // Lane registers, back to back. With a step of 15 the slots walk down the
  // low picks and up the blocks, so every low pick and every block is used.
  // The lanes start three blocks apart.
  for (int lane = 0; lane < LANES; lane++) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      int ticket;
      int group = (slot * 15 + lane * 24 + 1) % LANE_GROUPS;
      ring_send(ring_frame(3'(lane + 1), OP_WRITE, 7'(slot), 2'b00, 16'(16'hFF80 | group)), 0, ticket);
      projected[lane][slot] = select_t'(group);
      tickets.push_back(ticket);
      ring_send(ring_frame(3'(lane + 1), OP_READ, 7'(slot), 2'b00, 16'h0), 0, ticket);
      tickets.push_back(ticket);
    end
    for (int address = GROUPS; address < 128; address += 9) begin
      int ticket;
      if (address == REG_APPLY)
        continue;
      ring_send(ring_frame(3'(lane + 1), OP_READ, 7'(address), 2'b00, 16'h0), 0, ticket);
      tickets.push_back(ticket);
    end
  end

  // frames that pass every node, and responses and reserved frames in the stream
  for (int hop = 5; hop < 8; hop++) begin
    int ticket;
    ring_send(ring_frame(3'(hop), OP_WRITE, 7'h01, 2'b00, 16'h0011), 0, ticket);
    tickets.push_back(ticket);
    ring_send(ring_frame(3'(hop), OP_READ, 7'h41, 2'b00, 16'h0), 0, ticket);
    tickets.push_back(ticket);
  end
  begin
    int ticket;
    ring_send(ring_frame(3'd0, OP_RESPONSE, 7'h03, 2'b01, 16'hBEEF), 0, ticket);
    tickets.push_back(ticket);
    ring_send(ring_frame(3'd2, OP_RESERVED, 7'h40, 2'b10, 16'h1234), 0, ticket);
    tickets.push_back(ticket);
  end
  foreach (tickets[index]) begin
    bit [31:0] response;
    bit lost;
    ring_wait(tickets[index], response, lost);
  end

  // Traffic with the new selects. Two samples first take every probe net to
  // both levels, so a stuck bit on a picked path shows in the forced window.
  ring_ready_percent = 100;
  for (int lane = 0; lane < LANES; lane++) begin
    bit accepted;
    apply(lane, accepted);
  end
  begin
    probe_sample_t data = ~lane_data;
    push_sample(1, data);
    push_sample(1, ~data);
    wait_script();
  end
  set_modes(MODE_RANDOM, 4000);
  traffic_on = 1;
  ring_ready_percent = 25;
  wait_pclk(400);
  ring_ready_percent = 100;
  check_overflow_clear("ring");
endtask

// ---------------------------------------------------------------------
// flush_load: flushes and applies under light traffic never raise the
// stall. A flush that sends a run record, a single-sample record and a pad
// can complete two words in one aligner cycle at some stream offsets, so
// the offset of the flush is swept. The sign-off list has no room for this
// run, so the own tests run it at several GROUPS.

task automatic test_flush_load();
  bit held [LANES];
  bit offset_seen [WORD_BYTES];
  int offsets = 0;
  int flushes = 0;
  int applies = 0;
  longint stall_start = stall_cycles;
  longint rise_before = stall_rise_cycle;
  longint rise_trial;
  string stalled_offsets = "";
  probe_sample_t data = lane_data;
  write_default_selects();
  set_modes(MODE_IDLE, 0);
  ready_mode = READY_ALWAYS;
  foreach (held[lane])
    held[lane] = check[lane].sample_count() % 2;
  foreach (offset_seen[offset])
    offset_seen[offset] = 0;

  // One lane at a time: 1 to 12 samples that toggle a few groups, idle
  // windows so that a run is pending, then a sample held as the first half
  // of a window, and a flush 60 cycles later.
  for (int trial = 0; trial < 72; trial++) begin
    int lane = trial % LANES;
    int samples = 1 + trial % 12;
    int groups = 1 + trial / 12;
    int idle = 6 + (held[lane] + samples) % 2;
    int offset;
    repeat (samples) begin
      data = toggled(data, lane, groups);
      push_sample(1, data);
    end
    repeat (idle)
      push_sample(1, data);
    data = toggled(data, lane, 1);
    push_sample(1, data);
    foreach (held[other])
      held[other] = (held[other] + samples + idle + 1) % 2;
    wait_script();
    wait_pclk(60);
    offset = int'(check[lane].model_length() % WORD_BYTES);
    if (!offset_seen[offset])
      offsets++;
    offset_seen[offset] = 1;
    rise_trial = stall_rise_cycle;
    flush(4'(1 << lane));
    wait_pclk(40);
    if (stall_rise_cycle != rise_trial)
      stalled_offsets = {stalled_offsets, $sformatf(" %0d", offset)};
    held[lane] = 0;
    flushes++;
  end
  if (stalled_offsets.len() > 0)
    $display("flush_load: the stall rose after flushes at stream offsets%s", stalled_offsets);

  // light traffic on every lane, a flush or an apply every 50 to 300 cycles
  set_modes(MODE_RANDOM, 8000);
  valid_percent = 30;
  traffic_on = 1;
  for (int round = 0; round < 24; round++) begin
    int lane = int'($urandom % LANES);
    wait_pclk(50 + int'($urandom % 251));
    if (round % 3 == 2) begin
      apply_random(lane);
      applies++;
    end else begin
      flush(4'(1 << lane));
      flushes++;
    end
  end
  traffic_on = 0;
  valid_percent = 100;
  set_modes(MODE_IDLE, 0);

  $display("flush_load: %0d flushes, %0d word offsets ahead of a held sample, %0d applies, %0d stall cycles",
           flushes, offsets, applies, stall_cycles - stall_start);
  if (stall_rise_cycle != rise_before || stall_cycles != stall_start)
    bench_error($sformatf("stall rose at cycle %0d under light traffic, %0d cycles high in all", stall_rise_cycle,
                          stall_cycles - stall_start));
  check_overflow_clear("flush_load");
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "stall": test_stall();
    "burst": test_burst();
    "queue": test_queue();
    "apply": test_apply();
    "flush": test_flush();
    "resets": test_resets();
    "reset_sweep": test_reset_sweep();
    "overflow": test_overflow();
    "gaps": test_gaps();
    "ring": test_ring();
    "merger": test_merger();
    "flush_load": test_flush_load();
    default: bench_error({"unknown test ", test_name});
  endcase
endtask
