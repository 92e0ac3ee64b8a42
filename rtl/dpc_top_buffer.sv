// Two-entry buffer
module dpc_top_buffer #(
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

  logic [1:0]            valid;
  logic [1:0]            valid_next;
  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  accept;
  logic                  pop;

  assign accept    = in_valid & in_ready;
  assign pop       = out_valid & out_ready;
  assign out_valid = valid[read_pointer];
  assign out_data  = entry[read_pointer];

  always_comb begin
    valid_next = valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  // Keep ready in a flop, so that it never depends on either side's handshake in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      valid         <= valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= ~&valid_next;
    end
  end

  // Load the free entry under the write pointer in every cycle, so that in_valid enables no data flop
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (!valid[index] && write_pointer == 1'(index)) begin
        entry[index] <= in_data;
      end
    end
  end

endmodule
