// Window stage: pairs accepted samples and hands one item per pclk2 cycle
//
// Every pclk cycle brings one slot from the change stage. A valid slot either
// starts a window, and is held, or closes the held one; an apply tag or a
// flush in a slot without a sample closes the held sample as a single-sample
// record. At most one record ends in any two consecutive slots, so at every
// pclk2 edge the hand-off register merges the last two slots into one item,
// the earlier one from the early registers and the latest straight from the
// change stage, whatever the pclk2 phase.
module pcc_window
  import pcc_pkg::*;
(
  input  logic                            clock_probe,
  input  logic                            reset_probe_n,
  input  logic                            clock_pack,
  input  logic                            reset_pack_n,

  input  logic [GROUPS*GROUP_BITS-1:0]    sample_value,
  input  logic [GROUPS-1:0]               sample_toggle,
  input  logic [31:0]                     sample_stamp,
  input  logic                            sample_valid,
  input  logic                            sample_flush,
  input  logic                            sample_tag,

  output logic                            item_window,
  output logic                            item_single,
  output logic                            item_forced,
  output logic                            item_mark_apply,
  output logic                            item_mark_mid,
  output logic                            item_apply,
  output logic                            item_pad,
  output logic                            item_changed,
  output logic [31:0]                     item_stamp,
  output logic [2*GROUPS-1:0]             item_toggle,
  output logic [2*GROUPS*GROUP_BITS-1:0]  item_value
);

  logic held;
  logic apply_owed;
  logic flush_owed;
  logic [GROUPS*GROUP_BITS-1:0] held_value;
  logic [GROUPS-1:0] held_toggle;
  logic [31:0] held_stamp;
  logic held_changed;
  logic later_changed;
  logic [GROUPS*GROUP_BITS-1:0] later_value;
  logic [GROUPS-1:0] later_toggle;

  logic slot_start;
  logic slot_close;
  logic flush_due;
  logic slot_single;
  logic slot_record;
  logic slot_pad;
  logic slot_mark_apply;
  logic slot_mark_mid;
  logic slot_forced;

  logic early_close;
  logic early_single;
  logic early_forced;
  logic early_mark_apply;
  logic early_mark_mid;
  logic early_apply;
  logic early_pad;

  // slot events
  assign slot_start = !held && sample_valid;
  assign slot_close = held && sample_valid;
  assign flush_due = flush_owed || sample_flush;
  assign slot_single = held && !sample_valid && (sample_tag || flush_due);
  assign slot_record = slot_close || slot_single;
  assign slot_pad = (slot_record && flush_due) || (!held && !sample_valid && sample_flush);
  assign slot_mark_apply = apply_owed && slot_record;
  assign slot_mark_mid = slot_close && sample_tag;
  assign slot_forced = slot_close && (apply_owed || sample_tag);

  // A flush in the slot that starts a window waits one slot for the partner,
  // so a pad never comes ahead of a record in the same item.
  always_ff @(posedge clock_probe) begin
    if (!reset_probe_n) begin
      held <= 1'b0;
      apply_owed <= 1'b0;
      flush_owed <= 1'b0;
    end else begin
      held <= slot_start || (held && !slot_record);
      apply_owed <= slot_record ? slot_single && sample_tag : apply_owed || sample_tag;
      flush_owed <= slot_start && sample_flush;
    end
  end

  // held sample
  always_ff @(posedge clock_probe) begin
    if (slot_start) begin
      held_value <= sample_value;
      held_toggle <= sample_toggle;
      held_stamp <= sample_stamp;
      held_changed <= |sample_toggle;
    end
  end

  // slot before the latest
  always_ff @(posedge clock_probe) begin
    later_value <= sample_value;
    later_toggle <= sample_toggle;
    later_changed <= |sample_toggle;
  end

  always_ff @(posedge clock_probe) begin
    if (!reset_probe_n) begin
      early_close <= 1'b0;
      early_single <= 1'b0;
      early_forced <= 1'b0;
      early_mark_apply <= 1'b0;
      early_mark_mid <= 1'b0;
      early_apply <= 1'b0;
      early_pad <= 1'b0;
    end else begin
      early_close <= slot_close;
      early_single <= slot_single;
      early_forced <= slot_forced;
      early_mark_apply <= slot_mark_apply;
      early_mark_mid <= slot_mark_mid;
      early_apply <= sample_tag;
      early_pad <= slot_pad;
    end
  end

  // pclk2 hand-off
  always_ff @(posedge clock_pack) begin
    if (!reset_pack_n) begin
      item_window <= 1'b0;
      item_single <= 1'b0;
      item_forced <= 1'b0;
      item_mark_apply <= 1'b0;
      item_mark_mid <= 1'b0;
      item_apply <= 1'b0;
      item_pad <= 1'b0;
    end else begin
      item_window <= early_close || slot_close;
      item_single <= early_single || slot_single;
      item_forced <= early_forced || slot_forced;
      item_mark_apply <= early_mark_apply || slot_mark_apply;
      item_mark_mid <= early_mark_mid || slot_mark_mid;
      item_apply <= early_apply || sample_tag;
      item_pad <= early_pad || slot_pad;
    end
  end

  always_ff @(posedge clock_pack) begin
    item_changed <= held_changed || (early_close ? later_changed : |sample_toggle);
    item_stamp <= held_stamp;
    item_toggle <= {early_close ? later_toggle : sample_toggle, held_toggle};
    item_value <= {early_close ? later_value : sample_value, held_value};
  end

endmodule
