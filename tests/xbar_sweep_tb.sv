`timescale 1ns/1ps
// Crossbar sweep: every slot picks every one of the lane's 128 groups, each
// bit seen low and high
//
// The selects rotate through all 128 groups, so slot s takes group
// (s + rotation) mod 128, and each setting is held with a pattern and its
// complement long enough to pass both stages. +inject ties one decoded
// stage 1 select of slot 4 high, and the check must then fail.
module xbar_sweep_tb;
  import pcc_pkg::*;

  localparam int LATENCY = 2;

  logic clock = 0;
  logic reset_n = 0;
  logic [LANE_NETS-1:0] probe_nets = '0;
  logic [GROUPS*SELECT_BITS-1:0] select_active = '0;
  logic select_load = 0;
  logic [GROUPS*GROUP_BITS-1:0] slot_groups;
  logic slot_tag;

  pcc_xbar dut (
    .clock(clock),
    .reset_n(reset_n),
    .probe_nets(probe_nets),
    .select_active(select_active),
    .select_load(select_load),
    .slot_groups(slot_groups),
    .slot_tag(slot_tag)
  );

  always #0.3333 clock = ~clock;

  int errors = 0;
  int compared = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $error("%s", message);
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_value(int group, bit inverted);
    logic [GROUP_BITS-1:0] value = GROUP_BITS'(group * 37 + 5);
    return inverted ? ~value : value;
  endfunction

  initial begin
    if ($test$plusargs("inject"))
      force dut.g_slot[4].low_hot[10] = 1'b1;

    repeat (4) @(negedge clock);
    reset_n = 1;

    for (int rotation = 0; rotation < LANE_GROUPS; rotation++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        @(negedge clock);
        for (int slot = 0; slot < GROUPS; slot++)
          select_active[slot*SELECT_BITS +: SELECT_BITS] = SELECT_BITS'((slot + rotation) % LANE_GROUPS);
        for (int group = 0; group < LANE_GROUPS; group++)
          probe_nets[group*GROUP_BITS +: GROUP_BITS] = group_value(group, inverted);
        select_load = (rotation % 2 == 0) && inverted == 0;

        // the tag follows the load through both stages
        repeat (LATENCY) begin
          @(negedge clock);
          select_load = 0;
        end
        if (slot_tag !== ((rotation % 2 == 0) && inverted == 0))
          fail($sformatf("rotation %0d: slot_tag %b", rotation, slot_tag));
        for (int slot = 0; slot < GROUPS; slot++) begin
          int group = (slot + rotation) % LANE_GROUPS;
          compared++;
          if (slot_groups[slot*GROUP_BITS +: GROUP_BITS] !== group_value(group, inverted))
            fail($sformatf("slot %0d on group %0d: %h, expected %h", slot, group,
                           slot_groups[slot*GROUP_BITS +: GROUP_BITS], group_value(group, inverted)));
        end
      end
    end

    if (errors == 0)
      $display("XBAR SWEEP PASS: %0d slot values", compared);
    else
      $display("XBAR SWEEP FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5000.0);
    $error("watchdog");
    $finish;
  end
endmodule
