// Merger case: round-robin within each lane pair, then between the pairs
// Egress merger on pclk4. Lanes 0/1 and lanes 2/3 each have a pair register
// that refills from its two prefetch heads in round-robin order whenever it
// is empty or being emptied, and the spine takes the two pair registers in
// round-robin order into the egress register. A skid register catches the
// word taken in a cycle in which the egress holds. The spine takes nothing
// while the skid is full, so no grant depends on egress_ready.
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

  logic [PAIRS-1:0]     pair_valid;
  logic [PAIRS-1:0]     pair_odd;
  logic [PAIRS-1:0]     pair_taken;
  logic [WORD_BITS-1:0] pair_data [PAIRS];

  logic                 spine_odd;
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

  // Pair stage. pair_odd is the lane of the word last granted, which is also
  // the word held in the pair register.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic even_valid;
    logic odd_valid;
    logic pair_free;
    logic grant_even;
    logic grant_odd;
    logic pair_clock;
    logic [WORD_BITS-1:0] pair_word;

    assign even_valid = head_valid[2*pair];
    assign odd_valid = head_valid[2*pair+1];
    assign pair_free = !pair_valid[pair] || pair_taken[pair];
    assign grant_even = pair_free && even_valid && (!odd_valid || pair_odd[pair]);
    assign grant_odd = pair_free && odd_valid && (!even_valid || !pair_odd[pair]);
    assign head_pop[2*pair] = grant_even;
    assign head_pop[2*pair+1] = grant_odd;

    always_ff @(posedge clock_read) begin
      if (!reset_read_n) begin
        pair_valid[pair] <= 1'b0;
        pair_odd[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= grant_even || grant_odd || !pair_free;
        if (grant_even || grant_odd)
          pair_odd[pair] <= grant_odd;
      end
    end

    pcc_clock_gate u_pair_gate (
      .clock       (clock_read),
      .enable      (grant_even || grant_odd),
      .test_enable (scan_en),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_word <= grant_odd ? head_data[(2*pair+1)*WORD_BITS +: WORD_BITS] : head_data[2*pair*WORD_BITS +: WORD_BITS];
    end

    assign pair_data[pair] = pair_word;
  end

  // spine grant
  assign pair_taken[0] = !skid_valid && pair_valid[0] && (!pair_valid[1] || spine_odd);
  assign pair_taken[1] = !skid_valid && pair_valid[1] && (!pair_valid[0] || !spine_odd);
  assign incoming_valid = pair_taken[0] || pair_taken[1];
  assign incoming_data = pair_taken[1] ? pair_data[1] : pair_data[0];
  assign incoming_lane = pair_taken[1] ? {1'b1, pair_odd[1]} : {1'b0, pair_odd[0]};

  // egress and skid control
  assign egress_free = !egress_valid || egress_ready;
  assign load_egress = egress_free && (skid_valid || incoming_valid);
  assign load_skid = !egress_free && incoming_valid;

  always_ff @(posedge clock_read) begin
    if (!reset_read_n) begin
      spine_odd <= 1'b0;
      skid_valid <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      if (incoming_valid)
        spine_odd <= pair_taken[1];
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
