// Tag SEC-DED encoder
module dpc_secded_tag_encode
  import dpc_pkg::*;
(
  input  logic [VMID_W+TAG_W-1:0] data,
  output logic [6:0]              check
);

  // Hsiao (46,39): weight-3 columns, then four of weight 5
  localparam logic [6:0] COLUMN [39] = '{
    7'h07, 7'h0b, 7'h0d, 7'h0e, 7'h13, 7'h15, 7'h16, 7'h19,
    7'h1a, 7'h1c, 7'h23, 7'h25, 7'h26, 7'h29, 7'h2a, 7'h2c,
    7'h31, 7'h32, 7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49,
    7'h4a, 7'h4c, 7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62,
    7'h64, 7'h68, 7'h70, 7'h1f, 7'h2f, 7'h37, 7'h3b
  };

  always_comb begin
    check = '0;
    for (int index = 0; index < VMID_W + TAG_W; index++) begin
      if (data[index]) begin
        check = check ^ COLUMN[index];
      end
    end
  end

endmodule
