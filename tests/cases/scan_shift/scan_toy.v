// Two short scan chains
module scan_toy (clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire clk_a;
  wire clk_b;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain1_q3;

  BUFx2_ASAP7_75t_R clock_a (.A(clk), .Y(clk_a));
  BUFx2_ASAP7_75t_SL clock_b (.A(clk_a), .Y(clk_b));
  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk_a), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_2 (.CLK(clk_b), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk_b), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk_a), .D(1'b1), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  SDFHx1_ASAP7_75t_R chain1_3 (.CLK(clk_a), .D(1'b1), .SE(scan_en), .SI(chain1_q2), .QN(chain1_q3));
  TAPCELL_ASAP7_75t_R tap_0 ();
  assign scan_out[0] = chain0_q2;
  assign scan_out[1] = chain1_q3;
endmodule
