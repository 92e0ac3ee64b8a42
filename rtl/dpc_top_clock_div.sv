// Control clock divider
module dpc_top_clock_div (
  input  logic clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic control_rst_n,
  output logic control_clk,
  output logic control_phase
);

  logic pass_next;

  // Toggle the gate enable every core cycle. Both resets together hold it at 1, which gives it a known
  // phase and lets every pulse through, so the control flops see their reset even when both domains
  // start in reset. Either reset alone leaves the control clock divided
  always_ff @(posedge clk) begin
    if (!core_rst_n && !control_rst_n) begin
      pass_next <= 1'b1;
    end else begin
      pass_next <= ~pass_next;
    end
  end

  // Pass every second pulse of clk, and every pulse in scan test. The clock is gated rather than taken
  // from a flop, so that simulation clocks both domains in the same step, as the balanced trees do
  dpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pass_next),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  // Mark the core cycle that follows a control edge
  assign control_phase = ~pass_next;

endmodule
