// Tag codeword compare and check
module dpc_bank_tag_compare
  import dpc_pkg::*;
(
  input  logic                  lookup,
  input  logic [TAG_CODE_W-1:0] codeword,
  input  logic [TAG_CODE_W-1:0] stored0,
  input  logic [TAG_CODE_W-1:0] stored1,
  input  logic [WAYS-1:0]       way_valid,
  output logic [WAYS-1:0]       match,
  output logic [WAYS-1:0]       error_single,
  output logic [WAYS-1:0]       error_double
);

  logic [WAYS-1:0] single;
  logic [WAYS-1:0] double;

  // Compare whole codewords, so a stored word with a flipped bit misses
  assign match[0] = way_valid[0] && (stored0 == codeword);
  assign match[1] = way_valid[1] && (stored1 == codeword);

  // Check the stored words off the hit path
  dpc_secded_tag_check u_check0 (
    .codeword (stored0),
    .single   (single[0]),
    .double   (double[0])
  );

  dpc_secded_tag_check u_check1 (
    .codeword (stored1),
    .single   (single[1]),
    .double   (double[1])
  );

  assign error_single = {WAYS{lookup}} & way_valid & single;
  assign error_double = {WAYS{lookup}} & way_valid & double;

endmodule
