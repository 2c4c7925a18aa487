// Reset synchronizers and the pclk reset pipeline. The dividers run while the
// reset is asserted, so the pclk2 and pclk4 logic is reset on running edges,
// and are held at zero for DIVIDER_HOLD cycles as the reset rises in the
// pipeline. The top's counter takes its hold from divider_enable, and each
// lane's divider from its prst_n port through a delay line of the same length
// in pcc_lane_clk, so all of them start on the same pclk edge. The logic
// resets release RESET_STRETCH cycles after that tap rises.
module pcc_rst
  import pcc_pkg::*;
(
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

  // The lanes' prst_n is one tap, and each lane registers its hold once more
  // before its divider, as divider_run does in pcc_clk.
  assign lane_reset_n = reset_pipe[1];
  assign divider_enable = !(reset_pipe[1] && !reset_pipe[DIVIDER_HOLD+1]);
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
