`timescale 1ns/1ps
// Run count saturation at the egress: a count that reaches 2^32 - 1 is sent
// at once and a new run starts
//
// Lane 0 idles until its packer holds a pending run, the count is deposited
// a few windows below the limit, and a known number of idle windows follows,
// then dense windows that push the run records out. The egress stream of
// lane 0 must start with the saturated run, the new run and the first data
// record. +inject holds the packer's one-below-the-limit flag low, which
// lets the count wrap, and the check must then fail.
module run_saturation_tb;
  import pcc_pkg::*;

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
  localparam logic [31:0] DEPOSIT = 32'hFFFF_FFF0;
  localparam int PRST_MIN_PCLK = 32;
  localparam int IDLE_BEFORE = 6;
  localparam int IDLE_AFTER = 20;
  localparam int DENSE_WINDOWS = 6;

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
  bit inject;
  bit [7:0] stream [$];
  bit [31:0] step = 0;
  bit [31:0] dense_step;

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

  // The count is set between pclk2 edges while a run is pending, so its flags
  // stay consistent. Force then release leaves the register holding the value.
  task automatic deposit_run_count();
    @(negedge pclk);
    if (dut.g_lane[0].u_lane.u_packer.run_pending !== 1'b1) begin
      fail("lane 0 holds no pending run before the deposit");
      return;
    end
    force dut.g_lane[0].u_lane.u_packer.run_count = DEPOSIT;
    #0.01;
    release dut.g_lane[0].u_lane.u_packer.run_count;
  endtask

  function automatic bit [31:0] field32(int at);
    return {stream[at + 3], stream[at + 2], stream[at + 1], stream[at]};
  endfunction

  // The stream must open with the saturated run, the new run and the first
  // dense window's data record.
  task automatic check_stream();
    int at = 0;
    bit [31:0] expected [3];
    string what [3];
    expected[0] = SATURATED;
    expected[1] = 32'(IDLE_AFTER) - (SATURATED - DEPOSIT);
    expected[2] = dense_step;
    what[0] = "saturated run";
    what[1] = "new run";
    what[2] = "data record tag";
    if (stream.size() < 3 * (MAP_BYTES + TAG_BYTES)) begin
      fail($sformatf("lane 0 sent only %0d bytes", stream.size()));
      return;
    end
    for (int record = 0; record < 3; record++) begin
      bit map_set = 0;
      for (int k = 0; k < MAP_BYTES; k++)
        map_set |= stream[at + k] != 0;
      if (map_set != (record == 2))
        fail($sformatf("record %0d at byte %0d: the map is %0s where the %0s is due", record, at,
                       map_set ? "set" : "clear", what[record]));
      else if (field32(at + MAP_BYTES) != expected[record])
        fail($sformatf("record %0d at byte %0d: %0s %08h, expected %08h", record, at, what[record],
                       field32(at + MAP_BYTES), expected[record]));
      else
        $display("record %0d at byte %0d: %0s %08h", record, at, what[record], expected[record]);
      at += MAP_BYTES + TAG_BYTES;
    end
  endtask

  initial begin
    inject = $test$plusargs("inject");
    if (inject)
      force dut.g_lane[0].u_lane.u_packer.run_last = 1'b0;

    // both resets, then the first low stall
    repeat (PRST_MIN_PCLK + 8) @(negedge pclk);
    rrst_n = 1;
    prst_n = 1;
    wait (stall === 1'b0);

    // a pending run in lane 0, its count set near the limit once the pipeline is empty
    send(2 * IDLE_BEFORE, '0);
    repeat (40) @(negedge pclk);
    deposit_run_count();

    // idle windows past the limit, then dense windows
    send(2 * IDLE_AFTER, '0);
    dense_step = step;
    for (int window = 0; window < DENSE_WINDOWS; window++) begin
      send(1, '1);
      send(1, '0);
    end
    repeat (400) @(negedge pclk);

    check_stream();
    if (errors == 0)
      $display("RUN SATURATION PASS: %0d bytes of lane 0", stream.size());
    else
      $display("RUN SATURATION FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5000.0);
    $error("watchdog");
    $finish;
  end
endmodule
