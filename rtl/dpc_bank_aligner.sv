// Dword aligner
module dpc_bank_aligner
  import dpc_pkg::*;
(
  input  logic [HALF_BITS-1:0] half,
  input  logic [2:0]           offset,
  input  logic [2:0]           last,
  output logic [HALF_BITS-1:0] data,
  output logic [7:0]           mask
);

  // Rotate dword offset to lane 0 and keep lanes up to the last dword
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      data[32*lane +: 32] = half[32*(3'(offset + 3'(lane))) +: 32];
      mask[lane]          = ({1'b0, offset} + 4'(lane)) <= {1'b0, last};
    end
  end

endmodule
