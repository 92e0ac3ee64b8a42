// Bank stand-in with a deep clock tree
module dpc_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire middle;
  wire d_n;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_3 (.A(clk_2), .Y(clk_3));
  INVx1_ASAP7_75t_R invert (.A(d), .Y(d_n));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_3), .D(d_n), .QN(middle));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_1), .D(middle), .QN(q));
endmodule
