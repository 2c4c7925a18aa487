// Four of ten cells in SLVT, over the 35% that a level may hold
module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire [7:0] n;
  NAND2xp5_ASAP7_75t_SL u0 (.A(a), .B(b), .Y(n[0]));
  NAND2xp5_ASAP7_75t_SL u1 (.A(n[0]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_SL u2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_L u7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u8 (.A(n[7]), .Y(y));
  TIEHIx1_ASAP7_75t_R u9 ();
endmodule
