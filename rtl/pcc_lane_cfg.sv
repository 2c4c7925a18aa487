// Lane configuration: the lane's ring node with its SELECT shadow, APPLY and
// STATUS registers, and the apply handshake into pclk. An accepted APPLY
// raises a request that stays high until the acknowledge comes back. The
// pclk side copies the shadow into the active selects on the synchronized
// request's rising edge and acknowledges by following the request, so a pclk
// reset still completes the handshake but copies nothing. SELECT writes are
// answered busy until both sides are idle, which keeps the shadow stable
// during the copy.
module pcc_lane_cfg
  import pcc_pkg::*;
(
  input  logic                          clock_ring,
  input  logic                          reset_ring_n,
  input  logic                          clock_probe,
  input  logic                          reset_probe_n,
  input  logic                          ring_in_valid,
  input  logic [31:0]                   ring_in_data,
  output logic                          ring_in_ready,
  output logic                          ring_out_valid,
  output logic [31:0]                   ring_out_data,
  input  logic                          ring_out_ready,
  output logic [GROUPS*SELECT_BITS-1:0] select_active,
  output logic                          select_load
);

  localparam logic [6:0] ADDRESS_APPLY = 7'h40;
  localparam logic [6:0] ADDRESS_STATUS = 7'h41;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_MISSING = 2'd3;

  logic                          access_valid;
  logic                          access_write;
  logic [6:0]                    access_address;
  logic [15:0]                   access_data;
  logic [1:0]                    access_status;
  logic [15:0]                   access_result;

  logic [GROUPS*SELECT_BITS-1:0] shadow;
  logic [SELECT_BITS-1:0]        shadow_read;
  logic                          select_hit;
  logic                          apply_request;
  logic                          apply_ack;
  logic                          ack_synced;
  logic                          request_synced;
  logic                          probe_running;
  logic                          apply_busy;
  logic                          apply_start;
  logic                          copy;

  // ring node
  pcc_ring_node u_node (
    .clock          (clock_ring),
    .reset_n        (reset_ring_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .in_ready       (ring_in_ready),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .out_ready      (ring_out_ready),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_status  (access_status),
    .access_result  (access_result)
  );

  // pclk side seen from the ring
  pcc_sync u_ack_sync (
    .clock  (clock_ring),
    .data   (apply_ack),
    .synced (ack_synced)
  );

  pcc_sync u_running_sync (
    .clock  (clock_ring),
    .data   (reset_probe_n),
    .synced (probe_running)
  );

  assign apply_busy = apply_request || ack_synced;

  // register decode
  assign select_hit = access_address < 7'(GROUPS);

  always_comb begin
    shadow_read = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (access_address == 7'(slot))
        shadow_read = shadow[slot*SELECT_BITS +: SELECT_BITS];
    end
  end

  always_comb begin
    access_status = STATUS_DONE;
    access_result = '0;
    if (select_hit) begin
      access_result[SELECT_BITS-1:0] = shadow_read;
      if (access_write && apply_busy)
        access_status = STATUS_BUSY;
      else if (access_write)
        access_result[SELECT_BITS-1:0] = access_data[SELECT_BITS-1:0];
    end else if (access_address == ADDRESS_APPLY) begin
      if (access_write && !probe_running)
        access_status = STATUS_REFUSED;
      else if (access_write && apply_busy)
        access_status = STATUS_BUSY;
    end else if (access_address == ADDRESS_STATUS) begin
      access_result[1:0] = {!probe_running, apply_busy};
    end else begin
      access_status = STATUS_MISSING;
    end
  end

  // shadow selects, never reset
  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_shadow
    always_ff @(posedge clock_ring) begin
      if (access_valid && access_write && !apply_busy && (access_address == 7'(slot)))
        shadow[slot*SELECT_BITS +: SELECT_BITS] <= access_data[SELECT_BITS-1:0];
    end
  end

  // apply request
  assign apply_start = access_valid && access_write && (access_address == ADDRESS_APPLY) && probe_running && !apply_busy;

  always_ff @(posedge clock_ring) begin
    if (!reset_ring_n)
      apply_request <= 1'b0;
    else if (apply_start)
      apply_request <= 1'b1;
    else if (ack_synced)
      apply_request <= 1'b0;
  end

  // pclk side of the handshake
  pcc_sync u_request_sync (
    .clock  (clock_probe),
    .data   (apply_request),
    .synced (request_synced)
  );

  assign copy = request_synced && !apply_ack && reset_probe_n;

  always_ff @(posedge clock_probe) begin
    apply_ack <= request_synced;
    select_load <= copy;
  end

  // active selects, slot s on group s after reset
  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_active
    always_ff @(posedge clock_probe) begin
      if (!reset_probe_n)
        select_active[slot*SELECT_BITS +: SELECT_BITS] <= SELECT_BITS'(slot);
      else if (copy)
        select_active[slot*SELECT_BITS +: SELECT_BITS] <= shadow[slot*SELECT_BITS +: SELECT_BITS];
    end
  end

endmodule
