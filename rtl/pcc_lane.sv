// Lane partition: crossbar, change detection, packing and output queue
module pcc_lane
  import pcc_pkg::*;
(
  // clocks and resets
  input  logic                         pclk,
  input  logic                         prst_n,
  input  logic                         rclk,
  input  logic                         rrst_n,

  // probe side
  input  logic [LANE_NETS-1:0]         probe_data,
  input  logic                         probe_valid,
  input  logic                         probe_flush,
  input  logic [31:0]                  stamp_value,

  // FIFO side
  output logic                         fifo_valid,
  output logic [WORD_BITS-1:0]         fifo_data,
  input  logic                         fifo_ready,
  output logic [QUEUE_COUNT_BITS-1:0]  queue_count,
  output logic                         queue_overflow,

  // configuration ring
  input  logic                         ring_in_valid,
  input  logic [31:0]                  ring_in_data,
  output logic                         ring_in_ready,
  output logic                         ring_out_valid,
  output logic [31:0]                  ring_out_data,
  input  logic                         ring_out_ready,

  // scan
  input  logic                         sclk,
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [LANE_CHAINS-1:0]       scan_in,
  output logic [LANE_CHAINS-1:0]       scan_out
);

  localparam int MAP_BITS = 2 * GROUPS;
  localparam int ITEM_BYTES = RUN_RECORD_BYTES + 2 * MARKER_BYTES + MAP_BYTES + TAG_BYTES + MAP_BITS;
  localparam int SHIFT_BITS = $clog2(ITEM_BYTES);
  localparam int LENGTH_BITS = $clog2(ITEM_BYTES + 1);
  localparam int CHUNK_SLOTS = 16;
  localparam int SAMPLE_CHUNKS = (GROUPS + CHUNK_SLOTS - 1) / CHUNK_SLOTS;
  localparam int CHUNKS = 2 * SAMPLE_CHUNKS;

  logic clock_probe;
  logic clock_pack;
  logic clock_ring;
  logic reset_probe_n;
  logic reset_pack_n;
  logic reset_ring_n;

  logic [GROUPS*SELECT_BITS-1:0] select_active;
  logic                          select_load;

  logic [LANE_NETS-1:0]          probe_nets;
  logic [GROUPS*GROUP_BITS-1:0]  slot_groups;
  logic                          slot_tag;

  logic                          input_valid;
  logic                          input_flush;
  logic [31:0]                   input_stamp;

  logic [GROUPS*GROUP_BITS-1:0]  sample_value;
  logic [GROUPS-1:0]             sample_toggle;
  logic [31:0]                   sample_stamp;
  logic                          sample_valid;
  logic                          sample_flush;
  logic                          sample_tag;

  logic                          item_window;
  logic                          item_single;
  logic                          item_forced;
  logic                          item_mark_apply;
  logic                          item_mark_mid;
  logic                          item_apply;
  logic                          item_pad;
  logic                          item_changed;
  logic [31:0]                   item_stamp;
  logic [MAP_BITS-1:0]           item_toggle;
  logic [MAP_BITS*GROUP_BITS-1:0] item_value;

  logic                          pack_run;
  logic                          pack_mark_apply;
  logic                          pack_mark_second;
  logic                          pack_single;
  logic                          pack_record;
  logic                          pack_pad;
  logic [31:0]                   pack_count;
  logic [31:0]                   pack_stamp;
  logic [MAP_BITS-1:0]           pack_map;
  logic [MAP_BITS*GROUP_BITS-1:0] pack_value;
  logic [(CHUNKS-1)*SHIFT_BITS-1:0] pack_chunk_part;
  logic [MAP_BITS*4-1:0]         pack_local_zeros;

  logic [ITEM_BYTES*8-1:0]       compact_data;
  logic [LENGTH_BITS-1:0]        compact_length;
  logic                          compact_pad;

  logic [1:0]                    align_count;
  logic [WORD_BITS-1:0]          align_word0;
  logic [WORD_BITS-1:0]          align_word1;

  // clocks and resets
  pcc_lane_clk u_clk (
    .pclk          (pclk),
    .rclk          (rclk),
    .sclk          (sclk),
    .scan_mode     (scan_mode),
    .prst_n        (prst_n),
    .rrst_n        (rrst_n),
    .clock_probe   (clock_probe),
    .clock_pack    (clock_pack),
    .clock_ring    (clock_ring),
    .reset_probe_n (reset_probe_n),
    .reset_pack_n  (reset_pack_n),
    .reset_ring_n  (reset_ring_n)
  );

  // ring node and selects
  pcc_lane_cfg u_cfg (
    .clock_ring     (clock_ring),
    .reset_ring_n   (reset_ring_n),
    .clock_probe    (clock_probe),
    .reset_probe_n  (reset_probe_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_ready (ring_out_ready),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .select_active  (select_active),
    .select_load    (select_load)
  );

  // input registers
  always_ff @(posedge clock_probe) begin
    probe_nets <= probe_data;
  end

  always_ff @(posedge clock_probe) begin
    if (!reset_probe_n) begin
      input_valid <= 1'b0;
      input_flush <= 1'b0;
    end else begin
      input_valid <= probe_valid;
      input_flush <= probe_flush;
    end
  end

  always_ff @(posedge clock_probe) begin
    input_stamp <= stamp_value;
  end

  pcc_xbar u_xbar (
    .clock         (clock_probe),
    .reset_n       (reset_probe_n),
    .probe_nets    (probe_nets),
    .select_active (select_active),
    .select_load   (select_load),
    .slot_groups   (slot_groups),
    .slot_tag      (slot_tag)
  );

  pcc_change u_change (
    .clock         (clock_probe),
    .reset_n       (reset_probe_n),
    .slot_groups   (slot_groups),
    .slot_tag      (slot_tag),
    .probe_valid   (input_valid),
    .probe_flush   (input_flush),
    .stamp_value   (input_stamp),
    .sample_value  (sample_value),
    .sample_toggle (sample_toggle),
    .sample_stamp  (sample_stamp),
    .sample_valid  (sample_valid),
    .sample_flush  (sample_flush),
    .sample_tag    (sample_tag)
  );

  pcc_window u_window (
    .clock_probe     (clock_probe),
    .reset_probe_n   (reset_probe_n),
    .clock_pack      (clock_pack),
    .reset_pack_n    (reset_pack_n),
    .sample_value    (sample_value),
    .sample_toggle   (sample_toggle),
    .sample_stamp    (sample_stamp),
    .sample_valid    (sample_valid),
    .sample_flush    (sample_flush),
    .sample_tag      (sample_tag),
    .item_window     (item_window),
    .item_single     (item_single),
    .item_forced     (item_forced),
    .item_mark_apply (item_mark_apply),
    .item_mark_mid   (item_mark_mid),
    .item_apply      (item_apply),
    .item_pad        (item_pad),
    .item_changed    (item_changed),
    .item_stamp      (item_stamp),
    .item_toggle     (item_toggle),
    .item_value      (item_value)
  );

  pcc_packer u_packer (
    .clock             (clock_pack),
    .reset_n           (reset_pack_n),
    .item_window       (item_window),
    .item_single       (item_single),
    .item_forced       (item_forced),
    .item_mark_apply   (item_mark_apply),
    .item_mark_mid     (item_mark_mid),
    .item_apply        (item_apply),
    .item_pad          (item_pad),
    .item_changed      (item_changed),
    .item_stamp        (item_stamp),
    .item_toggle       (item_toggle),
    .item_value        (item_value),
    .pack_run          (pack_run),
    .pack_mark_apply   (pack_mark_apply),
    .pack_mark_second  (pack_mark_second),
    .pack_single       (pack_single),
    .pack_record       (pack_record),
    .pack_pad          (pack_pad),
    .pack_count        (pack_count),
    .pack_stamp        (pack_stamp),
    .pack_map          (pack_map),
    .pack_value        (pack_value),
    .pack_chunk_part   (pack_chunk_part),
    .pack_local_zeros  (pack_local_zeros)
  );

  pcc_compact u_compact (
    .clock             (clock_pack),
    .reset_n           (reset_pack_n),
    .pack_run          (pack_run),
    .pack_mark_apply   (pack_mark_apply),
    .pack_mark_second  (pack_mark_second),
    .pack_single       (pack_single),
    .pack_record       (pack_record),
    .pack_pad          (pack_pad),
    .pack_count        (pack_count),
    .pack_stamp        (pack_stamp),
    .pack_map          (pack_map),
    .pack_value        (pack_value),
    .pack_chunk_part   (pack_chunk_part),
    .pack_local_zeros  (pack_local_zeros),
    .compact_data      (compact_data),
    .compact_length    (compact_length),
    .compact_pad       (compact_pad)
  );

  pcc_align u_align (
    .clock          (clock_pack),
    .reset_n        (reset_pack_n),
    .compact_data   (compact_data),
    .compact_length (compact_length),
    .compact_pad    (compact_pad),
    .align_count    (align_count),
    .align_word0    (align_word0),
    .align_word1    (align_word1)
  );

  pcc_lane_queue u_queue (
    .clock          (clock_pack),
    .reset_n        (reset_pack_n),
    .scan_en        (scan_en),
    .align_count    (align_count),
    .align_word0    (align_word0),
    .align_word1    (align_word1),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .queue_count    (queue_count),
    .queue_overflow (queue_overflow)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
