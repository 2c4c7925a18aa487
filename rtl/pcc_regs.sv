// Top registers behind the top's ring node, and their crossings. THRESHOLD
// and the release level are read by the stall compare in pclk without
// synchronizers, because they are written while the pclk family is idle and
// a change in mid-traffic can only move the stall by up to one rclk cycle.
// Lane enables are synchronized bit by bit, and FLUSH bits are four-phase
// requests whose pclk acknowledge follows the synchronized request, so a take
// is a one-cycle pulse that a pclk reset suppresses. Overflow events come
// back from pclk2 by four-phase requests too, and events that arrive during
// a handshake wait for the next one.
module pcc_regs
  import pcc_pkg::*;
(
  // ring side
  input  logic                 clock_ring,
  input  logic                 reset_ring_n,
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [6:0]           access_address,
  input  logic [15:0]          access_data,
  output logic [1:0]           access_status,
  output logic [15:0]          access_result,
  output logic [FILL_BITS-1:0] threshold,
  output logic [FILL_BITS-1:0] release_level,

  // pclk side
  input  logic                 clock_probe,
  input  logic                 reset_probe_n,
  input  logic                 stall,
  output logic [LANES-1:0]     lane_enable,
  output logic [LANES-1:0]     flush_take,

  // pclk2 side
  input  logic                 clock_write,
  input  logic                 reset_write_n,
  input  logic [LANES-1:0]     lane_overflow
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_THRESHOLD = 7'h01;
  localparam logic [6:0] ADDRESS_HYSTERESIS = 7'h02;
  localparam logic [6:0] ADDRESS_LANE_ENABLE = 7'h03;
  localparam logic [6:0] ADDRESS_FLUSH = 7'h04;
  localparam logic [6:0] ADDRESS_OVERFLOW = 7'h05;
  localparam logic [6:0] ADDRESS_STATUS = 7'h06;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_MISSING = 2'd3;

  localparam logic [15:0] ID_VALUE = 16'h50CC;

  logic                 register_write;
  logic [FILL_BITS-1:0] hysteresis;
  logic [LANES-1:0]     enable_bits;
  logic                 probe_running;
  logic                 stall_synced;

  logic [LANES-1:0]     flush_request;
  logic [LANES-1:0]     flush_request_synced;
  logic [LANES-1:0]     flush_ack;
  logic [LANES-1:0]     flush_ack_synced;
  logic [LANES-1:0]     flush_busy;
  logic [LANES-1:0]     flush_start;

  logic [LANES-1:0]     overflow;
  logic [LANES-1:0]     overflow_next;
  logic [LANES-1:0]     overflow_clear;
  logic [LANES-1:0]     overflow_request;
  logic [LANES-1:0]     overflow_pending;
  logic [LANES-1:0]     overflow_launch;
  logic [LANES-1:0]     overflow_request_synced;
  logic [LANES-1:0]     overflow_seen;
  logic [LANES-1:0]     overflow_ack_synced;
  logic [LANES-1:0]     overflow_event;

  assign register_write = access_valid && access_write;

  // register decode
  always_comb begin
    access_status = STATUS_DONE;
    access_result = '0;
    case (access_address)
      ADDRESS_ID:
        access_result = ID_VALUE;
      ADDRESS_THRESHOLD:
        access_result[FILL_BITS-1:0] = access_write ? access_data[FILL_BITS-1:0] : threshold;
      ADDRESS_HYSTERESIS:
        access_result[FILL_BITS-1:0] = access_write ? access_data[FILL_BITS-1:0] : hysteresis;
      ADDRESS_LANE_ENABLE:
        access_result[LANES-1:0] = access_write ? access_data[LANES-1:0] : enable_bits;
      ADDRESS_FLUSH:
        access_result[LANES-1:0] = access_write ? flush_busy | access_data[LANES-1:0] : flush_busy;
      ADDRESS_OVERFLOW:
        access_result[LANES-1:0] = overflow_next;
      ADDRESS_STATUS:
        access_result[1:0] = {stall_synced, !probe_running};
      default:
        access_status = STATUS_MISSING;
    endcase
  end

  // configuration registers
  always_ff @(posedge clock_ring) begin
    if (!reset_ring_n) begin
      threshold <= FILL_BITS'(THRESHOLD_RESET);
      hysteresis <= FILL_BITS'(HYSTERESIS_RESET);
      enable_bits <= '1;
    end else if (register_write) begin
      if (access_address == ADDRESS_THRESHOLD)
        threshold <= access_data[FILL_BITS-1:0];
      if (access_address == ADDRESS_HYSTERESIS)
        hysteresis <= access_data[FILL_BITS-1:0];
      if (access_address == ADDRESS_LANE_ENABLE)
        enable_bits <= access_data[LANES-1:0];
    end
  end

  // The release level follows the two registers one rclk cycle later. A
  // hysteresis above the threshold gives level 0, which no fill is below.
  always_ff @(posedge clock_ring) begin
    if (threshold > hysteresis)
      release_level <= threshold - hysteresis;
    else
      release_level <= '0;
  end

  // status seen from the ring
  pcc_sync u_running_sync (
    .clock  (clock_ring),
    .data   (reset_probe_n),
    .synced (probe_running)
  );

  pcc_sync u_stall_sync (
    .clock  (clock_ring),
    .data   (stall),
    .synced (stall_synced)
  );

  // flush requests
  assign flush_busy = flush_request | flush_ack_synced;
  assign flush_start = (register_write && (access_address == ADDRESS_FLUSH)) ? access_data[LANES-1:0] & ~flush_busy : '0;

  always_ff @(posedge clock_ring) begin
    if (!reset_ring_n)
      flush_request <= '0;
    else
      flush_request <= (flush_request & ~flush_ack_synced) | flush_start;
  end

  always_ff @(posedge clock_probe) begin
    flush_ack <= flush_request_synced;
  end

  assign flush_take = flush_request_synced & ~flush_ack & {LANES{reset_probe_n}};

  // overflow flags
  assign overflow_event = overflow_request_synced & ~overflow_seen;
  assign overflow_clear = (register_write && (access_address == ADDRESS_OVERFLOW)) ? access_data[LANES-1:0] : '0;
  assign overflow_next = (overflow & ~overflow_clear) | overflow_event;

  always_ff @(posedge clock_ring) begin
    if (!reset_ring_n)
      overflow <= '0;
    else
      overflow <= overflow_next;
  end

  // The seen register is the acknowledge, and it follows the request in a
  // ring reset too, so that the reset creates no event.
  always_ff @(posedge clock_ring) begin
    overflow_seen <= overflow_request_synced;
  end

  assign overflow_launch = ~overflow_request & ~overflow_ack_synced & (overflow_pending | lane_overflow);

  always_ff @(posedge clock_write) begin
    if (!reset_write_n) begin
      overflow_request <= '0;
      overflow_pending <= '0;
    end else begin
      overflow_request <= overflow_launch | (overflow_request & ~overflow_ack_synced);
      overflow_pending <= (overflow_pending | lane_overflow) & ~overflow_launch;
    end
  end

  // per-lane synchronizers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcc_sync u_enable_sync (
      .clock  (clock_probe),
      .data   (enable_bits[lane]),
      .synced (lane_enable[lane])
    );

    pcc_sync u_flush_sync (
      .clock  (clock_probe),
      .data   (flush_request[lane]),
      .synced (flush_request_synced[lane])
    );

    pcc_sync u_flush_ack_sync (
      .clock  (clock_ring),
      .data   (flush_ack[lane]),
      .synced (flush_ack_synced[lane])
    );

    pcc_sync u_overflow_sync (
      .clock  (clock_ring),
      .data   (overflow_request[lane]),
      .synced (overflow_request_synced[lane])
    );

    pcc_sync u_overflow_ack_sync (
      .clock  (clock_write),
      .data   (overflow_seen[lane]),
      .synced (overflow_ack_synced[lane])
    );
  end

endmodule
