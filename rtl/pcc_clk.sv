// Top clock roots, the pclk2 and pclk4 divider and egress_phase. The divider
// register holds the complement of the clocks, because ASAP7's flops drive
// only QN: its QN pins then carry pclk2 and pclk4 upright to the clock
// selects. It counts up from 3 after its hold, so both clocks rise on the
// first pclk edge after release, and pclk4 rises on every other pclk2 rising
// edge. egress_phase is high in each cycle whose ending edge takes the
// counter from 2 to 3, the cycle just before release included.
module pcc_clk (
  input  logic pclk,
  input  logic rclk,
  input  logic sclk,
  input  logic scan_mode,
  input  logic divider_enable,
  output logic clock_pclk,
  output logic clock_write,
  output logic clock_read,
  output logic clock_ring,
  output logic egress_phase
);

  logic       divider_run;
  logic [1:0] divider_n;

  // pclk and rclk roots
  pcc_clock_mux u_pclk_root (
    .functional_clock (pclk),
    .scan_clock       (sclk),
    .scan_mode        (scan_mode),
    .selected_clock   (clock_pclk)
  );

  pcc_clock_mux u_rclk_root (
    .functional_clock (rclk),
    .scan_clock       (sclk),
    .scan_mode        (scan_mode),
    .selected_clock   (clock_ring)
  );

  // Divider, complement of pclk2 (bit 0) and pclk4 (bit 1). Keep the hold in
  // the else arm: the run flag is unknown for a few cycles after power-up,
  // and a four-state simulation then loads 2'b11, so the divided clocks run
  // known through the reset. The gates are the same in either order.
  always_ff @(posedge clock_pclk) begin
    divider_run <= divider_enable;
    if (divider_run)
      divider_n <= divider_n + 2'b01;
    else
      divider_n <= 2'b11;
  end

  // egress_phase comes from a copy of the run flag and the count, held in
  // registers of its own. The divider's registers are clocked at the root
  // of the pclk tree, ahead of every other register, and egress_phase's
  // register, which drives a port, must be clocked with the other port
  // registers: reading the divider itself, it had to sit between the two,
  // 109 ps from their mean against a limit of 33 ps. The copy is kept from
  // being merged into the divider's registers, which it equals.
  (* keep *) logic       phase_run;
  (* keep *) logic [1:0] phase_n;

  always_ff @(posedge clock_pclk) begin
    phase_run <= divider_enable;
    if (phase_run)
      phase_n <= phase_n + 2'b01;
    else
      phase_n <= 2'b11;
  end

  always_ff @(posedge clock_pclk) begin
    egress_phase <= divider_enable && (!phase_run || (phase_n == 2'b10));
  end

  // divided roots
  pcc_clock_mux u_pclk2_root (
    .functional_clock (!divider_n[0]),
    .scan_clock       (sclk),
    .scan_mode        (scan_mode),
    .selected_clock   (clock_write)
  );

  pcc_clock_mux u_pclk4_root (
    .functional_clock (!divider_n[1]),
    .scan_clock       (sclk),
    .scan_mode        (scan_mode),
    .selected_clock   (clock_read)
  );

endmodule
