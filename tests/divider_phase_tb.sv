`timescale 1ns/1ps
// Divider phase check: every pclk2 divider and the pclk4 divider leave each
// pclk-family reset in the same phase, from a random start state
module divider_phase_tb;
  import pcc_pkg::*;

  localparam int PRST_MIN_PCLK = 32;
  localparam int RELEASE_LIMIT = 40;
  localparam int PULSES = 12;

  logic pclk = 0;
  logic rclk = 0;
  logic sclk = 0;
  logic prst_n = 0;
  logic rrst_n = 0;
  logic [LANES*LANE_NETS-1:0] probe_data = '0;
  logic probe_valid = 0;
  logic egress_ready = 1;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_ready = 1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic stall;
  logic egress_phase;
  logic egress_valid;
  logic [WORD_BITS-1:0] egress_data;
  logic [1:0] egress_lane;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  pcc dut (
    .pclk(pclk), .prst_n(prst_n), .probe_data(probe_data), .probe_valid(probe_valid), .stall(stall),
    .egress_phase(egress_phase), .egress_valid(egress_valid), .egress_data(egress_data),
    .egress_lane(egress_lane), .egress_ready(egress_ready),
    .rclk(rclk), .rrst_n(rrst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_in_ready(ring_in_ready), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .ring_out_ready(ring_out_ready),
    .sclk(sclk), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.3333 pclk = ~pclk;
  always #2.0 rclk = ~rclk;
  always #5.0 sclk = ~sclk;

  // the six divided clocks, upright; the divider registers hold their complement
  function automatic logic [5:0] dividers();
    return ~{dut.g_lane[3].u_lane.u_clk.divided_clock_n, dut.g_lane[2].u_lane.u_clk.divided_clock_n,
            dut.g_lane[1].u_lane.u_clk.divided_clock_n, dut.g_lane[0].u_lane.u_clk.divided_clock_n,
            dut.u_clk.divider_n};
  endfunction

  int errors = 0;
  int releases = 0;
  int checked_cycles = 0;
  bit inject = 0;
  bit injected = 0;
  logic stuck_value;
  logic [5:0] start_state;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $error("%s", message);
  endfunction

  // One reset pulse, then watch the dividers until the next one.
  task automatic pulse_and_watch(int length, int watch);
    logic [5:0] now;
    logic [5:0] last;
    bit held = 0;
    bit started = 0;
    bit phase_due = 0;
    int since = 0;

    #($urandom % 600 / 1000.0);
    prst_n = 0;
    repeat (length) @(negedge pclk);
    #($urandom % 600 / 1000.0);
    prst_n = 1;
    last = dividers();
    repeat (watch) begin
      @(negedge pclk);
      since++;
      now = dividers();
      if (!started) begin
        if (now == '0)
          held = 1;
        else if (held) begin
          started = 1;
          releases++;
          if (now[1:0] != 2'b11)
            fail($sformatf("the top divider left reset at %b, not with both bits rising", now[1:0]));
        end
        if (!started && since > RELEASE_LIMIT)
          fail($sformatf("dividers not released %0d cycles after prst_n rose (now %b)", since, now));
      end
      if (started) begin
        checked_cycles++;
        for (int lane = 0; lane < LANES; lane++)
          if (now[2 + lane] !== now[0])
            fail($sformatf("lane %0d pclk2 is %b where the top's is %b, %0d cycles after prst_n rose",
                           lane, now[2 + lane], now[0], since));
        if (now[1] && !last[1] && !(now[0] && !last[0]))
          fail("pclk4 rose away from a pclk2 rising edge");
        if (phase_due != (now[1] && !last[1]))
          fail($sformatf("egress_phase %b before a pclk4 edge %b", phase_due, now[1] && !last[1]));
        if (inject && !injected && checked_cycles > 20) begin
          injected = 1;
          stuck_value = now[3];
          force dut.g_lane[1].u_lane.u_clk.divided_clock_n = !stuck_value;
          @(negedge pclk);
          release dut.g_lane[1].u_lane.u_clk.divided_clock_n;
          now = dividers();
        end
      end
      phase_due = egress_phase;
      last = now;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    inject = $test$plusargs("inject");

    // a lane divider that is never held runs on through every reset
    if ($test$plusargs("free_run"))
      force dut.g_lane[0].u_lane.u_clk.divider_run = 1'b1;

    // both resets from power-up, then pulses of the pclk-family reset
    #0.1;
    start_state = dividers();
    rrst_n = 0;
    repeat (8) @(negedge rclk);
    rrst_n = 1;
    for (int pulse = 0; pulse < PULSES; pulse++)
      pulse_and_watch(PRST_MIN_PCLK + int'($urandom % 24), 80 + int'($urandom % 80));

    if (releases != PULSES)
      fail($sformatf("%0d of %0d releases seen", releases, PULSES));
    if (errors == 0)
      $display("DIVIDER PHASE PASS: %0d releases, %0d cycles checked, dividers started at %b", releases,
               checked_cycles, start_state);
    else
      $display("DIVIDER PHASE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20000.0);
    $error("watchdog");
    $finish;
  end
endmodule
