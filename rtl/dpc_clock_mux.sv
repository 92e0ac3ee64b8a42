// Control clock select
module dpc_clock_mux (
  input  logic divided_clk,
  input  logic fast_clk,
  input  logic select_fast,
  output logic clk_out
);

  logic select_slow;

  // Build the mux from kit cells so that the generated clock has a fixed pin
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_fast),
    .Y (select_slow)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (fast_clk),
    .A2 (select_fast),
    .B1 (divided_clk),
    .B2 (select_slow),
    .Y  (clk_out)
  );

endmodule
