// Four-state case: rtl/pcc_merge.sv with the reset of egress_valid removed
// Egress merger on pclk4. One round-robin order over the four lanes decides
// every grant: the pair stage takes the next lane in that order whose
// prefetch head is valid into the register of its pair, and the spine takes
// the two pair registers in the order in which they were filled. A skid
// register catches the word taken in a cycle in which the egress holds. The
// spine takes nothing while the skid is full, so no grant depends on
// egress_ready.
module pcc_merge
  import pcc_pkg::*;
(
  input  logic                       clock_read,
  input  logic                       reset_read_n,
  input  logic                       scan_en,

  // prefetch heads
  input  logic [LANES-1:0]           head_valid,
  input  logic [LANES*WORD_BITS-1:0] head_data,
  output logic [LANES-1:0]           head_pop,

  // egress
  output logic                       egress_valid,
  output logic [WORD_BITS-1:0]       egress_data,
  output logic [1:0]                 egress_lane,
  input  logic                       egress_ready
);

  localparam int PAIRS = LANES / 2;

  logic [1:0]           last_lane;
  logic [1:0]           next_lane;
  logic                 next_valid;
  logic                 grant;
  logic [LANES-1:0]     lane_grant;

  logic [PAIRS-1:0]     pair_valid;
  logic [PAIRS-1:0]     pair_odd;
  logic [PAIRS-1:0]     pair_free;
  logic [PAIRS-1:0]     pair_taken;
  logic [WORD_BITS-1:0] pair_data [PAIRS];

  logic                 older_pair;
  logic                 take_pair;
  logic                 spine_take;
  logic                 incoming_valid;
  logic [WORD_BITS-1:0] incoming_data;
  logic [1:0]           incoming_lane;
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic [1:0]           skid_lane;
  logic                 egress_free;
  logic                 load_egress;
  logic                 load_skid;
  logic                 egress_clock;
  logic                 skid_clock;

  // Round-robin pick. The lane after the last one granted comes first, and
  // the last one granted comes last.
  always_comb begin
    next_valid = 1'b0;
    next_lane = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      if (head_valid[2'(last_lane + 2'(step))]) begin
        next_valid = 1'b1;
        next_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  // A lane whose pair register is full and not being taken waits, and so do
  // the lanes after it, to keep the order.
  assign grant = next_valid && pair_free[next_lane[1]];
  assign lane_grant = grant ? LANES'(1) << next_lane : '0;
  assign head_pop = lane_grant;

  always_ff @(posedge clock_read) begin
    if (!reset_read_n) begin
      last_lane <= 2'(LANES - 1);
      older_pair <= 1'b0;
    end else if (grant) begin
      last_lane <= next_lane;
      older_pair <= !next_lane[1];
    end
  end

  // pair stage
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic pair_grant;
    logic grant_odd;
    logic pair_clock;
    logic [WORD_BITS-1:0] pair_word;

    assign pair_free[pair] = !pair_valid[pair] || pair_taken[pair];
    assign grant_odd = lane_grant[2*pair+1];
    assign pair_grant = lane_grant[2*pair] || grant_odd;

    always_ff @(posedge clock_read) begin
      if (!reset_read_n) begin
        pair_valid[pair] <= 1'b0;
        pair_odd[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= pair_grant || !pair_free[pair];
        if (pair_grant)
          pair_odd[pair] <= grant_odd;
      end
    end

    pcc_clock_gate u_pair_gate (
      .clock       (clock_read),
      .enable      (pair_grant),
      .test_enable (scan_en),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_word <= grant_odd ? head_data[(2*pair+1)*WORD_BITS +: WORD_BITS] : head_data[2*pair*WORD_BITS +: WORD_BITS];
    end

    assign pair_data[pair] = pair_word;
  end

  // spine, older word first
  assign take_pair = (pair_valid[0] && pair_valid[1]) ? older_pair : pair_valid[1];
  assign spine_take = !skid_valid && (pair_valid[0] || pair_valid[1]);
  assign pair_taken[0] = spine_take && !take_pair;
  assign pair_taken[1] = spine_take && take_pair;
  assign incoming_valid = spine_take;
  assign incoming_data = take_pair ? pair_data[1] : pair_data[0];
  assign incoming_lane = {take_pair, pair_odd[take_pair]};

  // egress and skid control
  assign egress_free = !egress_valid || egress_ready;
  assign load_egress = egress_free && (skid_valid || incoming_valid);
  assign load_skid = !egress_free && incoming_valid;

  always_ff @(posedge clock_read) begin
    if (!reset_read_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= load_skid || (skid_valid && !egress_free);
      if (egress_free)
        egress_valid <= skid_valid || incoming_valid;
    end
  end

  // egress and skid registers
  pcc_clock_gate u_egress_gate (
    .clock       (clock_read),
    .enable      (load_egress),
    .test_enable (scan_en),
    .gated_clock (egress_clock)
  );

  pcc_clock_gate u_skid_gate (
    .clock       (clock_read),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge egress_clock) begin
    egress_data <= skid_valid ? skid_data : incoming_data;
    egress_lane <= skid_valid ? skid_lane : incoming_lane;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= incoming_data;
    skid_lane <= incoming_lane;
  end

endmodule
