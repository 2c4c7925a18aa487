// Group crossbar of the lane, two registered mux stages per slot
//
// Each slot picks one of the lane's 128 groups. Stage 1 picks, in every block
// of 16 groups, the group given by select bits 3:0, and registers the eight
// candidates together with select bits 6:4. Stage 2 picks the candidate of
// the block given by those registered bits, so a select change never mixes
// the old and new value of one slot. The tag marks the first sample that
// stage 1 took with new selects.
module pcc_xbar
  import pcc_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,

  input  logic [LANE_NETS-1:0]           probe_nets,
  input  logic [GROUPS*SELECT_BITS-1:0]  select_active,
  input  logic                           select_load,

  output logic [GROUPS*GROUP_BITS-1:0]   slot_groups,
  output logic                           slot_tag
);

  localparam int BLOCKS = 8;
  localparam int BLOCK_GROUPS = LANE_GROUPS / BLOCKS;
  localparam int LOW_BITS = $clog2(BLOCK_GROUPS);
  localparam int HIGH_BITS = SELECT_BITS - LOW_BITS;

  logic [GROUP_BITS-1:0] probe_group [LANE_GROUPS];
  logic [GROUP_BITS-1:0] block_pick [GROUPS][BLOCKS];
  logic [HIGH_BITS-1:0]  block_select [GROUPS];
  logic                  pick_tag;

  // group view of the input register
  always_comb begin
    for (int g = 0; g < LANE_GROUPS; g++) begin
      probe_group[g] = probe_nets[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  // stage 1: 16:1 in every block
  always_ff @(posedge clock) begin
    for (int s = 0; s < GROUPS; s++) begin
      for (int b = 0; b < BLOCKS; b++) begin
        block_pick[s][b] <= probe_group[b*BLOCK_GROUPS + int'(select_active[s*SELECT_BITS +: LOW_BITS])];
      end
      block_select[s] <= select_active[s*SELECT_BITS + LOW_BITS +: HIGH_BITS];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pick_tag <= 1'b0;
    end else begin
      pick_tag <= select_load;
    end
  end

  // stage 2: 8:1 over the blocks
  always_ff @(posedge clock) begin
    for (int s = 0; s < GROUPS; s++) begin
      slot_groups[s*GROUP_BITS +: GROUP_BITS] <= block_pick[s][block_select[s]];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_tag <= 1'b0;
    end else begin
      slot_tag <= pick_tag;
    end
  end

endmodule
