// Valid and payload hold checker for an output link
module dpc_hold_check
  import dpc_tb_pkg::*;
#(
  parameter string NAME  = "link",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             armed,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);

  logic             waiting;
  logic [WIDTH-1:0] held;

  // Start idle
  initial begin
    waiting = 1'b0;
    held = '0;
  end

  // Check every cycle once reset has acted
  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && valid !== 1'b0) fail($sformatf("%s: valid high in reset", NAME));
      waiting = 1'b0;
    end else if (armed) begin
      if ($isunknown(valid)) fail($sformatf("%s: valid unknown", NAME));
      if (waiting && valid !== 1'b1) fail($sformatf("%s: valid dropped before the transfer", NAME));
      if (waiting && payload !== held) fail($sformatf("%s: payload changed before the transfer", NAME));
      waiting = valid && !ready;
      held = payload;
    end
  end

endmodule
