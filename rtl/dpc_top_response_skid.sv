// Bank response skid entry
module dpc_top_response_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Bank response
  input  logic             bank_valid,
  output logic             bank_ready,
  input  logic [WIDTH-1:0] bank_payload,

  // Offer to the arbiters
  output logic             offer_valid,
  input  logic             offer_taken,
  output logic [WIDTH-1:0] offer_payload
);

  logic             held;
  logic [WIDTH-1:0] entry;

  // Pass the bank's response straight on while the entry is empty. Ready comes from the entry flop
  // alone, so no grant reaches back into the bank in the cycle it is made
  assign bank_ready    = ~held;
  assign offer_valid   = held | bank_valid;
  assign offer_payload = held ? entry : bank_payload;

  // Hold an offer that was not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= offer_valid & ~offer_taken;
    end
  end

  // Load the entry in every cycle in which it is empty, so that the grant enables no data flop
  always_ff @(posedge clk) begin
    if (!held) begin
      entry <= bank_payload;
    end
  end

endmodule
