// Tag SEC-DED check
module dpc_secded_tag_check (
  input  logic [45:0] codeword,
  output logic        single,
  output logic        double
);

  logic [6:0] expected;
  logic [6:0] syndrome;

  dpc_secded_tag_encode u_encode (
    .data  (codeword[38:0]),
    .check (expected)
  );

  // Classify by syndrome weight: odd is one flipped bit
  assign syndrome = codeword[45:39] ^ expected;
  assign single   = ^syndrome;
  assign double   = (syndrome != '0) && !single;

endmodule
