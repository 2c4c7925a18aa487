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

endmodule
