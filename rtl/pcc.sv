// Holzminden-PCC compressing probe concentrator, top level
module pcc
  import pcc_pkg::*;
(
  // probe clock and array side
  input  logic                        pclk,
  input  logic                        prst_n,
  input  logic [LANES*LANE_NETS-1:0]  probe_data,
  input  logic                        probe_valid,
  output logic                        stall,

  // trace egress
  output logic                        egress_phase,
  output logic                        egress_valid,
  output logic [WORD_BITS-1:0]        egress_data,
  output logic [1:0]                  egress_lane,
  input  logic                        egress_ready,

  // configuration ring
  input  logic                        rclk,
  input  logic                        rrst_n,
  input  logic                        ring_in_valid,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_in_ready,
  output logic                        ring_out_valid,
  output logic [31:0]                 ring_out_data,
  input  logic                        ring_out_ready,

  // scan
  input  logic                        sclk,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int POINTER_BITS = FIFO_ADDR_BITS + 1;

  // clocks and resets
  logic                              clock_pclk;
  logic                              clock_write;
  logic                              clock_read;
  logic                              clock_ring;
  logic                              divider_enable;
  logic                              reset_sync_n;
  logic                              lane_reset_n;
  logic                              reset_probe_n;
  logic                              reset_write_n;
  logic                              reset_read_n;
  logic                              ring_reset_sync_n;
  logic                              reset_ring_n;

  // probe side
  logic [LANES-1:0]                  lane_enable;
  logic [LANES-1:0]                  flush_take;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0]                  lane_flush;
  logic [31:0]                       stamp_value;
  logic [FILL_BITS-1:0]              threshold;
  logic [FILL_BITS-1:0]              release_level;

  // lanes to FIFOs
  logic [LANES-1:0]                  fifo_valid;
  logic [LANES*WORD_BITS-1:0]        fifo_data;
  logic [LANES-1:0]                  fifo_ready;
  logic [LANES*QUEUE_COUNT_BITS-1:0] queue_count;
  logic [LANES-1:0]                  queue_overflow;
  logic [LANES*POINTER_BITS-1:0]     write_pointer;
  logic [LANES*POINTER_BITS-1:0]     read_pointer;

  // FIFOs to merger
  logic [LANES-1:0]                  head_valid;
  logic [LANES*WORD_BITS-1:0]        head_data;
  logic [LANES-1:0]                  head_pop;

  // ring, link i enters lane i and link LANES is ring_out
  logic                              access_valid;
  logic                              access_write;
  logic [6:0]                        access_address;
  logic [15:0]                       access_data;
  logic [1:0]                        access_status;
  logic [15:0]                       access_result;
  logic [LANES:0]                    link_valid;
  logic [LANES:0]                    link_ready;
  logic [31:0]                       link_data [LANES+1];

  pcc_clk u_clk (
    .pclk           (pclk),
    .rclk           (rclk),
    .sclk           (sclk),
    .scan_mode      (scan_mode),
    .divider_enable (divider_enable),
    .clock_pclk     (clock_pclk),
    .clock_write    (clock_write),
    .clock_read     (clock_read),
    .clock_ring     (clock_ring),
    .egress_phase   (egress_phase)
  );

  pcc_rst u_rst (
    .clock_pclk        (clock_pclk),
    .clock_write       (clock_write),
    .clock_read        (clock_read),
    .clock_ring        (clock_ring),
    .prst_n            (prst_n),
    .rrst_n            (rrst_n),
    .reset_sync_n      (reset_sync_n),
    .lane_reset_n      (lane_reset_n),
    .divider_enable    (divider_enable),
    .reset_probe_n     (reset_probe_n),
    .reset_write_n     (reset_write_n),
    .reset_read_n      (reset_read_n),
    .ring_reset_sync_n (ring_reset_sync_n),
    .reset_ring_n      (reset_ring_n)
  );

  // timestamp and probe pipeline
  pcc_stamp u_stamp (
    .clock_probe   (clock_pclk),
    .reset_probe_n (reset_probe_n),
    .probe_valid   (probe_valid),
    .stall         (stall),
    .lane_enable   (lane_enable),
    .flush_take    (flush_take),
    .lane_valid    (lane_valid),
    .lane_flush    (lane_flush),
    .stamp_value   (stamp_value)
  );

  // stall
  pcc_stall u_stall (
    .clock_probe   (clock_pclk),
    .clock_write   (clock_write),
    .reset_sync_n  (reset_sync_n),
    .reset_probe_n (reset_probe_n),
    .write_pointer (write_pointer),
    .fifo_valid    (fifo_valid),
    .read_pointer  (read_pointer),
    .queue_count   (queue_count),
    .lane_enable   (lane_enable),
    .threshold     (threshold),
    .release_level (release_level),
    .stall         (stall)
  );

  // top ring node and registers
  pcc_ring_node u_node (
    .clock          (clock_ring),
    .reset_n        (reset_ring_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .in_ready       (ring_in_ready),
    .out_valid      (link_valid[0]),
    .out_data       (link_data[0]),
    .out_ready      (link_ready[0]),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_status  (access_status),
    .access_result  (access_result)
  );

  pcc_regs u_regs (
    .clock_ring     (clock_ring),
    .reset_ring_n   (reset_ring_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_status  (access_status),
    .access_result  (access_result),
    .threshold      (threshold),
    .release_level  (release_level),
    .clock_probe    (clock_pclk),
    .reset_probe_n  (reset_probe_n),
    .stall          (stall),
    .lane_enable    (lane_enable),
    .flush_take     (flush_take),
    .clock_write    (clock_write),
    .reset_write_n  (reset_write_n),
    .lane_overflow  (queue_overflow)
  );

  // lanes and their FIFOs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcc_lane u_lane (
      .pclk           (pclk),
      .prst_n         (lane_reset_n),
      .rclk           (rclk),
      .rrst_n         (ring_reset_sync_n),
      .probe_data     (probe_data[lane*LANE_NETS +: LANE_NETS]),
      .probe_valid    (lane_valid[lane]),
      .probe_flush    (lane_flush[lane]),
      .stamp_value    (stamp_value),
      .fifo_valid     (fifo_valid[lane]),
      .fifo_data      (fifo_data[lane*WORD_BITS +: WORD_BITS]),
      .fifo_ready     (fifo_ready[lane]),
      .queue_count    (queue_count[lane*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS]),
      .queue_overflow (queue_overflow[lane]),
      .ring_in_valid  (link_valid[lane]),
      .ring_in_data   (link_data[lane]),
      .ring_in_ready  (link_ready[lane]),
      .ring_out_valid (link_valid[lane+1]),
      .ring_out_data  (link_data[lane+1]),
      .ring_out_ready (link_ready[lane+1]),
      .sclk           (sclk),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TOP_CHAINS+lane*LANE_CHAINS +: LANE_CHAINS]),
      .scan_out       (scan_out[TOP_CHAINS+lane*LANE_CHAINS +: LANE_CHAINS])
    );

    pcc_fifo u_fifo (
      .clock_write   (clock_write),
      .reset_write_n (reset_write_n),
      .fifo_valid    (fifo_valid[lane]),
      .fifo_data     (fifo_data[lane*WORD_BITS +: WORD_BITS]),
      .fifo_ready    (fifo_ready[lane]),
      .write_pointer (write_pointer[lane*POINTER_BITS +: POINTER_BITS]),
      .clock_read    (clock_read),
      .reset_read_n  (reset_read_n),
      .scan_en       (scan_en),
      .head_valid    (head_valid[lane]),
      .head_data     (head_data[lane*WORD_BITS +: WORD_BITS]),
      .head_pop      (head_pop[lane]),
      .read_pointer  (read_pointer[lane*POINTER_BITS +: POINTER_BITS])
    );
  end

  assign ring_out_valid = link_valid[LANES];
  assign ring_out_data = link_data[LANES];
  assign link_ready[LANES] = ring_out_ready;

  // merger and egress
  pcc_merge u_merge (
    .clock_read   (clock_read),
    .reset_read_n (reset_read_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_lane  (egress_lane),
    .egress_ready (egress_ready)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
