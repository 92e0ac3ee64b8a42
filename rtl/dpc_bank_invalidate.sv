// Invalidate-all sequencer
module dpc_bank_invalidate (
  input  logic clk,
  input  logic rst_n,
  input  logic inv_start,
  input  logic drained,
  output logic inv_busy,
  output logic clear_all
);

  // Clear the valid bits once the bank has drained; a start while busy merges
  assign clear_all = inv_busy && drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_busy <= 1'b0;
    end else begin
      inv_busy <= inv_start || (inv_busy && !drained);
    end
  end

endmodule
