// Sample acceptance and step numbers. A sample is accepted when probe_valid
// is high and stall has been low in some cycle since reset. The step counter
// numbers the accepted samples, and two registered stages carry each
// sample's valid, the flushes and its step number to the lanes, which add a
// third at their pins, in step with the sample's own path through the lane. The counter is split in halves to
// keep its carry inside one pclk cycle.
module pcc_stamp
  import pcc_pkg::*;
(
  input  logic             clock_probe,
  input  logic             reset_probe_n,
  input  logic             probe_valid,
  input  logic             stall,
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] flush_take,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_flush,
  output logic [31:0]      stamp_value
);

  logic             accepting;
  logic             accepted;
  logic [15:0]      step_low;
  logic [15:0]      step_high;
  logic             low_full;
  logic [LANES-1:0] flush_taken;

  // acceptance and step counter
  always_ff @(posedge clock_probe) begin
    if (!reset_probe_n) begin
      accepting <= 1'b0;
      step_low <= '0;
      step_high <= '0;
      low_full <= 1'b0;
    end else begin
      accepting <= accepting || !stall;
      if (accepted) begin
        step_low <= step_low + 16'd1;
        low_full <= (step_low == 16'hFFFE);
        if (low_full)
          step_high <= step_high + 16'd1;
      end
    end
  end

  // stage 1 at the spine
  always_ff @(posedge clock_probe) begin
    accepted <= probe_valid && (accepting || !stall);
    flush_taken <= flush_take;
  end

  // stage 2 toward the lanes
  always_ff @(posedge clock_probe) begin
    lane_valid <= {LANES{accepted}} & lane_enable;
    stamp_value <= {step_high, step_low};
    lane_flush <= flush_taken;
  end

endmodule
