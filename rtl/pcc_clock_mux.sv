// Clock root select: the scan clock in shift mode, else the functional clock
module pcc_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic selected_clock
);

  assign selected_clock = scan_mode ? scan_clock : functional_clock;

endmodule
