// Clock gate copy fed from its original's nets through a buffer and a pair
// of inverters: tools/equiv_netlist.py --fold-gate-copies folds it
module rpb (clock, enable, test, d, q0, q1);
  input clock, enable, test, d;
  output q0, q1;
  wire gated;
  wire gated_copy;
  wire clock_buffered;
  wire enable_low;
  wire enable_again;
  BUFx12f_ASAP7_75t_SL clock_tree (.A(clock), .Y(clock_buffered));
  INVx2_ASAP7_75t_R enable_inverted (.A(enable), .Y(enable_low));
  CKINVDCx14_ASAP7_75t_L enable_restored (.A(enable_low), .Y(enable_again));
  ICGx4_ASAP7_75t_SL \u_gate.u_icg  (.ENA(enable), .GCLK(gated), .SE(test), .CLK(clock));
  ICGx4_ASAP7_75t_SL \u_gate.u_icg_copy  (.ENA(enable_again), .GCLK(gated_copy), .SE(test), .CLK(clock_buffered));
  DFFHQNx1_ASAP7_75t_R \r0  (.CLK(gated), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r1  (.CLK(gated_copy), .D(d), .QN(q1));
endmodule
