// Change detection: compares each slot with the previous accepted sample
//
// The crossbar output is compared with the last sample that was accepted,
// and one toggle bit per slot is registered with the sample. The lane's
// probe_valid, probe_flush and stamp_value arrive in the same cycle as the
// crossbar output of their sample and are registered alongside it. The
// previous sample resets to zero, so the first sample after reset is taken
// against an all-zero sample.
module pcc_change
  import pcc_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,

  input  logic [GROUPS*GROUP_BITS-1:0]  slot_groups,
  input  logic                          slot_tag,
  input  logic                          probe_valid,
  input  logic                          probe_flush,
  input  logic [31:0]                   stamp_value,

  output logic [GROUPS*GROUP_BITS-1:0]  sample_value,
  output logic [GROUPS-1:0]             sample_toggle,
  output logic [31:0]                   sample_stamp,
  output logic                          sample_valid,
  output logic                          sample_flush,
  output logic                          sample_tag
);

  logic [GROUPS*GROUP_BITS-1:0] previous;

  // last accepted sample
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      previous <= '0;
    end else if (probe_valid) begin
      previous <= slot_groups;
    end
  end

  // toggles and sample
  always_ff @(posedge clock) begin
    for (int s = 0; s < GROUPS; s++) begin
      sample_toggle[s] <= slot_groups[s*GROUP_BITS +: GROUP_BITS] != previous[s*GROUP_BITS +: GROUP_BITS];
    end
    sample_value <= slot_groups;
    sample_stamp <= stamp_value;
  end

  // slot controls
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_flush <= 1'b0;
      sample_tag <= 1'b0;
    end else begin
      sample_valid <= probe_valid;
      sample_flush <= probe_flush;
      sample_tag <= slot_tag;
    end
  end

endmodule
