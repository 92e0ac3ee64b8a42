// SEC-DED correct stage
module dpc_bank_correct
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Data stage
  input  logic                 data_read,
  input  logic                 data_tag_corrected,
  input  logic                 data_tag_uncorrectable,
  input  logic                 data_poison,
  input  logic [1:0]           data_kind,
  input  logic [1:0]           data_dest,
  input  logic [47:6]          data_line,
  input  logic [2:0]           data_offset,
  input  logic [2:0]           data_last,
  input  logic [META_W-1:0]    data_meta,
  input  logic [HALF_BITS-1:0] data_half,
  input  logic [31:0]          data_check,

  output logic                 correct_read,
  output logic                 correct_corrected,
  output logic                 correct_uncorrectable,
  output logic                 correct_poison,
  output logic                 correct_err,
  output logic [1:0]           correct_kind,
  output logic [1:0]           correct_dest,
  output logic [47:6]          correct_line,
  output logic [2:0]           correct_offset,
  output logic [2:0]           correct_last,
  output logic [META_W-1:0]    correct_meta,
  output logic [HALF_BITS-1:0] correct_half
);

  logic [HALF_BITS-1:0] fixed;
  logic [3:0]           single;
  logic [3:0]           double;
  logic                 any_single;
  logic                 any_double;

  // Correct the four granules of the half
  for (genvar granule = 0; granule < 4; granule++) begin : g_granule
    dpc_secded_data_correct u_correct (
      .data      (data_half[64*granule +: 64]),
      .check     (data_check[8*granule +: 8]),
      .corrected (fixed[64*granule +: 64]),
      .single    (single[granule]),
      .double    (double[granule])
    );
  end

  // Count one error per read; a poisoned line counts as poison whatever the decode says
  assign any_double = (double != '0) && !data_poison;
  assign any_single = (single != '0) && !any_double && !data_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_read          <= 1'b0;
      correct_corrected     <= 1'b0;
      correct_uncorrectable <= 1'b0;
      correct_poison        <= 1'b0;
    end else begin
      correct_read          <= data_read;
      correct_corrected     <= data_tag_corrected || (data_read && any_single);
      correct_uncorrectable <= data_tag_uncorrectable || (data_read && any_double);
      correct_poison        <= data_read && data_poison;
    end
  end

  always_ff @(posedge clk) begin
    correct_err    <= data_poison || any_double;
    correct_kind   <= data_kind;
    correct_dest   <= data_dest;
    correct_line   <= data_line;
    correct_offset <= data_offset;
    correct_last   <= data_last;
    correct_meta   <= data_meta;
    correct_half   <= fixed;
  end

endmodule
