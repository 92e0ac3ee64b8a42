// Walker stand-in
module dpc_walker (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_1;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));
  DFFHQNx1_ASAP7_75t_R only (.CLK(clk_1), .D(d), .QN(q));
endmodule
