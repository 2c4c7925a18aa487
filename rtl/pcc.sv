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

endmodule
