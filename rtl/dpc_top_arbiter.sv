// Round-robin arbiter over the four banks
module dpc_top_arbiter
  import dpc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] request,
  input  logic             advance,
  output logic [BANKS-1:0] grant
);

  logic [1:0] last;
  logic [1:0] first;
  logic [1:0] index;
  logic [1:0] winner;
  logic       found;

  // Search from the bank after the last winner. The winner is stored as is, so that the increment
  // stays off the late path from the bank responses
  assign first = last + 2'd1;

  always_comb begin
    grant  = '0;
    winner = first;
    found  = 1'b0;
    for (int offset = 0; offset < BANKS; offset++) begin
      index = first + 2'(offset);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        winner       = index;
        found        = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'(BANKS - 1);
    end else if (advance) begin
      last <= winner;
    end
  end

endmodule
