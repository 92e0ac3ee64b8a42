// Data and check register
module dpc_bank_data_read
  import dpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Compare stage
  input  logic                 compare_valid,
  input  logic                 compare_read,
  input  logic                 compare_tag_corrected,
  input  logic                 compare_tag_uncorrectable,
  input  logic [WAYS-1:0]      compare_poison,
  input  logic                 compare_way,
  input  logic [1:0]           compare_kind,
  input  logic [1:0]           compare_dest,
  input  logic [47:2]          compare_addr,
  input  logic [2:0]           compare_last,
  input  logic [META_W-1:0]    compare_meta,

  // Macro outputs
  input  logic [HALF_BITS-1:0] half0_data,
  input  logic [HALF_BITS-1:0] half1_data,
  input  logic [63:0]          check_data,

  output logic                 data_read,
  output logic                 data_tag_corrected,
  output logic                 data_tag_uncorrectable,
  output logic                 data_poison,
  output logic [1:0]           data_kind,
  output logic [1:0]           data_dest,
  output logic [47:6]          data_line,
  output logic [2:0]           data_offset,
  output logic [2:0]           data_last,
  output logic [META_W-1:0]    data_meta,
  output logic [HALF_BITS-1:0] data_half,
  output logic [31:0]          data_check
);

  // Carry tag errors of every lookup, so that all error events leave from one stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_read              <= 1'b0;
      data_tag_corrected     <= 1'b0;
      data_tag_uncorrectable <= 1'b0;
    end else begin
      data_read              <= compare_read;
      data_tag_corrected     <= compare_valid && compare_tag_corrected;
      data_tag_uncorrectable <= compare_valid && compare_tag_uncorrectable;
    end
  end

  // Take the half and its four check bytes
  always_ff @(posedge clk) begin
    data_poison <= compare_poison[compare_way];
    data_kind   <= compare_kind;
    data_dest   <= compare_dest;
    data_line   <= compare_addr[47:6];
    data_offset <= compare_addr[4:2];
    data_last   <= compare_last;
    data_meta   <= compare_meta;
    data_half   <= compare_addr[5] ? half1_data : half0_data;
    data_check  <= compare_addr[5] ? check_data[63:32] : check_data[31:0];
  end

endmodule
