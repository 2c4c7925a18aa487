`timescale 1ns/1ps
// Counters at their limits, seen at the egress: the run count saturates and
// the step number carries into its high half and wraps
//
// Lane 0 idles until its packer holds a pending run, the count is deposited
// a few windows below 2^32 - 1, and idle windows follow past the limit. Then
// the step counter is deposited below a carry into its high half, and below
// its wrap, each time ahead of a few dense windows. The egress stream must
// hold the saturated run, the new run and every data record's tag.
// +inject=run or +inject=step holds the limit flag of the counter low, and
// the check must then fail.
module counter_limits_tb;
  import pcc_pkg::*;

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
  localparam logic [31:0] RUN_DEPOSIT = 32'hFFFF_FFF0;
  localparam int PRST_MIN_PCLK = 32;
  localparam int IDLE_BEFORE = 6;
  localparam int IDLE_AFTER = 20;
  localparam int STEP_WINDOWS = 4;
  localparam int TRAILING_WINDOWS = 4;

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

  int errors = 0;
  string inject;
  bit [7:0] stream [$];
  bit [31:0] step = 0;
  bit [31:0] expected_tags [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $error("%s", message);
  endfunction

  // lane 0's egress words, taken at the pclk4 edge that egress_phase marks
  always @(negedge pclk)
    if (prst_n && egress_phase === 1'b1 && egress_valid === 1'b1 && egress_lane === 2'd0)
      for (int k = 0; k < WORD_BYTES; k++)
        stream.push_back(egress_data[8*k +: 8]);

  task automatic send(int count, logic [LANE_NETS-1:0] lane_value);
    repeat (count) begin
      @(negedge pclk);
      probe_data[LANE_NETS-1:0] <= lane_value;
      probe_valid <= 1;
      step++;
    end
    @(negedge pclk);
    probe_valid <= 0;
  endtask

  // windows in which every group toggles in both samples
  task automatic send_dense(int windows, bit check_tags);
    repeat (windows) begin
      if (check_tags)
        expected_tags.push_back(step);
      send(1, '1);
      send(1, '0);
    end
  endtask

  // Each counter is set between edges while nothing is in flight toward it,
  // so its flags stay consistent. Force then release leaves the register
  // holding the value.
  task automatic deposit_run_count(logic [31:0] value);
    repeat (40) @(negedge pclk);
    if (dut.g_lane[0].u_lane.u_packer.run_pending !== 1'b1) begin
      fail("lane 0 holds no pending run before the deposit");
      return;
    end
    force dut.g_lane[0].u_lane.u_packer.run_count = value;
    #0.01;
    release dut.g_lane[0].u_lane.u_packer.run_count;
  endtask

  task automatic deposit_step(logic [31:0] value);
    repeat (8) @(negedge pclk);
    force dut.u_stamp.step_low = value[15:0];
    force dut.u_stamp.step_high = value[31:16];
    #0.01;
    release dut.u_stamp.step_low;
    release dut.u_stamp.step_high;
    step = value;
  endtask

  function automatic bit [31:0] field32(int at);
    return {stream[at + 3], stream[at + 2], stream[at + 1], stream[at]};
  endfunction

  // The stream must open with the saturated run and the new run, then hold
  // the data records of the dense windows with their tags.
  task automatic check_stream();
    int at = 0;
    bit [31:0] runs [2];
    runs[0] = SATURATED;
    runs[1] = 32'(IDLE_AFTER) - (SATURATED - RUN_DEPOSIT);
    foreach (runs[index]) begin
      bit map_set = 0;
      if (at + MAP_BYTES + TAG_BYTES > stream.size()) begin
        fail($sformatf("lane 0 sent only %0d bytes", stream.size()));
        return;
      end
      for (int k = 0; k < MAP_BYTES; k++)
        map_set |= stream[at + k] != 0;
      if (map_set)
        fail($sformatf("byte %0d: a data record where run %0d is due", at, index));
      else if (field32(at + MAP_BYTES) != runs[index])
        fail($sformatf("byte %0d: %0s %08h, expected %08h", at, index == 0 ? "saturated run" : "new run",
                       field32(at + MAP_BYTES), runs[index]));
      else
        $display("byte %0d: run %08h", at, runs[index]);
      at += MAP_BYTES + TAG_BYTES;
    end
    foreach (expected_tags[index]) begin
      int values = 0;
      if (at + MAP_BYTES + TAG_BYTES > stream.size()) begin
        fail($sformatf("lane 0 sent only %0d bytes", stream.size()));
        return;
      end
      for (int k = 0; k < MAP_BYTES; k++)
        values += $countones(stream[at + k]);
      if (values == 0) begin
        fail($sformatf("byte %0d: no data record where tag %08h is due", at, expected_tags[index]));
        return;
      end
      if (field32(at + MAP_BYTES) != expected_tags[index])
        fail($sformatf("byte %0d: data record tag %08h, expected %08h", at, field32(at + MAP_BYTES),
                       expected_tags[index]));
      else
        $display("byte %0d: data record tag %08h", at, expected_tags[index]);
      at += MAP_BYTES + TAG_BYTES + values;
    end
  endtask

  initial begin
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (inject == "run")
      force dut.g_lane[0].u_lane.u_packer.run_last = 1'b0;
    if (inject == "step")
      force dut.u_stamp.low_full = 1'b0;

    // both resets, then the first low stall
    repeat (PRST_MIN_PCLK + 8) @(negedge pclk);
    rrst_n = 1;
    prst_n = 1;
    wait (stall === 1'b0);

    // a pending run in lane 0, its count set near the limit, then idle windows past it
    send(2 * IDLE_BEFORE, '0);
    deposit_run_count(RUN_DEPOSIT);
    send(2 * IDLE_AFTER, '0);

    // the step number across the carry into its high half, then across its wrap
    deposit_step(32'hFFFE_FFFC);
    send_dense(STEP_WINDOWS, 1);
    deposit_step(32'hFFFF_FFFC);
    send_dense(STEP_WINDOWS, 1);
    send_dense(TRAILING_WINDOWS, 0);
    repeat (400) @(negedge pclk);

    check_stream();
    if (errors == 0)
      $display("COUNTER LIMITS PASS: %0d bytes of lane 0", stream.size());
    else
      $display("COUNTER LIMITS FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5000.0);
    $error("watchdog");
    $finish;
  end
endmodule
