// Invalidate and error injection on the core clock
module dpc_top_maintenance
  import dpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      control_phase,

  // Writes from the control registers, one control cycle long
  input  logic                      invalidate_write,
  input  logic                      clear_write,
  input  logic                      inject_write,
  input  logic [2:0]                inject_write_arm,
  input  logic [1:0]                inject_write_bank,

  // Banks
  output logic                      inv_start,
  input  logic [BANKS-1:0]          inv_busy,
  output logic [BANKS-1:0][2:0]     inject_arm,
  input  logic [BANKS-1:0][2:0]     inject_used,

  // Counters and status
  output logic                      clear_counters,
  output logic                      busy,
  output logic [2:0]                armed,
  output logic [1:0]                armed_bank
);

  // Take each control write once, in the core cycle after the control edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_start      <= 1'b0;
      clear_counters <= 1'b0;
      busy           <= 1'b0;
    end else begin
      inv_start      <= invalidate_write & control_phase;
      clear_counters <= clear_write & control_phase;
      busy           <= inv_start | (|inv_busy);
    end
  end

  // Keep the armed bits on the core clock, so that a use clears them in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= '0;
      armed_bank <= '0;
    end else if (inject_write && control_phase) begin
      armed      <= inject_write_arm;
      armed_bank <= inject_write_bank;
    end else begin
      armed      <= armed & ~inject_used[armed_bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      inject_arm[bank] = (armed_bank == 2'(bank)) ? armed : 3'b000;
    end
  end

endmodule
