// Output register with skid entry
module dpc_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             pop;
  logic             advance;

  assign accept  = in_valid & in_ready;
  assign pop     = main_valid & out_ready;
  assign advance = ~main_valid | pop;

  // Refill the output register from the skid entry first
  assign skid_valid_next = advance ? 1'b0 : (skid_valid | accept);

  // Keep ready in a flop, so that it never depends on out_ready in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Load the output register only when it moves on; out_ready reaches its enables, not in_valid
  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
