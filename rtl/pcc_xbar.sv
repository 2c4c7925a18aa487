// Group crossbar of the lane, two registered mux stages per slot
//
// Each slot picks one of the lane's 128 groups. Stage 1 picks, in every block
// of 16 groups, the group given by select bits 3:0, and registers the eight
// candidates together with select bits 6:4. Stage 2 picks the candidate of
// the block given by those registered bits, so a select change never mixes
// the old and new value of one slot. The tag marks the first sample that
// stage 1 took with new selects. Both stages are AND-OR trees on decoded
// selects, which map onto the kit's AO222 cells better than mux trees.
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
  logic                  pick_tag;

  // group view of the input register
  always_comb begin
    for (int g = 0; g < LANE_GROUPS; g++) begin
      probe_group[g] = probe_nets[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  for (genvar s = 0; s < GROUPS; s++) begin : g_slot
    logic [BLOCK_GROUPS-1:0] low_hot;
    logic [GROUP_BITS-1:0]   low_pick [BLOCKS];
    logic [GROUP_BITS-1:0]   block_pick [BLOCKS];
    logic [HIGH_BITS-1:0]    block_select;
    logic [BLOCKS-1:0]       block_hot;
    logic [GROUP_BITS-1:0]   slot_pick;

    // stage 1: 16:1 in every block
    assign low_hot = BLOCK_GROUPS'(1) << select_active[s*SELECT_BITS +: LOW_BITS];

    always_comb begin
      for (int b = 0; b < BLOCKS; b++) begin
        low_pick[b] = '0;
        for (int g = 0; g < BLOCK_GROUPS; g++) begin
          low_pick[b] = low_pick[b] | (probe_group[b*BLOCK_GROUPS + g] & {GROUP_BITS{low_hot[g]}});
        end
      end
    end

    always_ff @(posedge clock) begin
      block_pick <= low_pick;
      block_select <= select_active[s*SELECT_BITS + LOW_BITS +: HIGH_BITS];
    end

    // stage 2: 8:1 over the blocks
    assign block_hot = BLOCKS'(1) << block_select;

    always_comb begin
      slot_pick = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        slot_pick = slot_pick | (block_pick[b] & {GROUP_BITS{block_hot[b]}});
      end
    end

    always_ff @(posedge clock) begin
      slot_groups[s*GROUP_BITS +: GROUP_BITS] <= slot_pick;
    end
  end

  // tag of the first sample under new selects
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pick_tag <= 1'b0;
      slot_tag <= 1'b0;
    end else begin
      pick_tag <= select_load;
      slot_tag <= pick_tag;
    end
  end

endmodule
