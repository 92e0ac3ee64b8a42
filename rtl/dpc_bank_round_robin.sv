// Round-robin pick
module dpc_bank_round_robin #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] masked;

  // Prefer requesters above the last grant, then wrap to the lowest
  assign masked = request & upper;
  assign grant  = (masked != '0) ? (masked & (~masked + WIDTH'(1)))
                                 : (request & (~request + WIDTH'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (advance) begin
      upper <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
