// Reset synchronizers and the pclk reset pipeline. Every divider of the pclk
// family runs while either of two taps of the pipeline is high: the top's
// counter here through divider_enable, and each lane's pclk2 flop through
// its prst_n port and the delay line of the same length in pcc_lane_clk. So
// all of them start on the same pclk edge, and stop RESET_STRETCH cycles
// after the logic resets have asserted. The logic resets release
// RESET_STRETCH cycles after the dividers start, which gives the pclk2 and
// pclk4 logic several edges of reset while its clocks run.
module pcc_rst (
  input  logic clock_pclk,
  input  logic clock_write,
  input  logic clock_read,
  input  logic clock_ring,
  input  logic prst_n,
  input  logic rrst_n,
  output logic reset_sync_n,
  output logic lane_reset_n,
  output logic divider_enable,
  output logic reset_probe_n,
  output logic reset_write_n,
  output logic reset_read_n,
  output logic ring_reset_sync_n,
  output logic reset_ring_n
);

  // Must equal the stretch in pcc_lane_clk.
  localparam int RESET_STRETCH = 16;

  logic [RESET_STRETCH+1:0] reset_pipe;
  logic                     logic_release;

  // pclk family
  pcc_sync u_probe_sync (
    .clock  (clock_pclk),
    .data   (prst_n),
    .synced (reset_sync_n)
  );

  always_ff @(posedge clock_pclk) begin
    reset_pipe <= {reset_pipe[RESET_STRETCH:0], reset_sync_n};
  end

  // The lanes' prst_n is one tap, and each lane registers it once more before
  // its divider, as divider_run does here.
  assign lane_reset_n = reset_pipe[1];
  assign divider_enable = reset_pipe[1] || reset_pipe[RESET_STRETCH+1];
  assign logic_release = reset_pipe[1] && reset_pipe[RESET_STRETCH+1];

  always_ff @(posedge clock_pclk) begin
    reset_probe_n <= logic_release;
  end

  always_ff @(posedge clock_write) begin
    reset_write_n <= logic_release;
  end

  always_ff @(posedge clock_read) begin
    reset_read_n <= logic_release;
  end

  // ring, one register after the synchronizer as in every lane
  pcc_sync u_ring_sync (
    .clock  (clock_ring),
    .data   (rrst_n),
    .synced (ring_reset_sync_n)
  );

  always_ff @(posedge clock_ring) begin
    reset_ring_n <= ring_reset_sync_n;
  end

endmodule
