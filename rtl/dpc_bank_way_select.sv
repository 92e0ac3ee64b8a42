// Way select and data read control
module dpc_bank_way_select (
  input  logic       lookup,
  input  logic       reads,
  input  logic [4:0] set,
  input  logic       half,
  input  logic [1:0] match,

  // Fill write buffer
  input  logic       buffer_valid,
  input  logic [5:0] buffer_row,

  output logic       hit,
  output logic       hit_way,
  output logic       collision,
  output logic       buffer_write,

  // Data and check macros
  output logic [1:0] data_chip_select,
  output logic       data_write_enable,
  output logic [5:0] data_address,
  output logic       check_read_enable,
  output logic [5:0] check_read_address
);

  logic data_read;

  assign hit       = lookup && (match != '0);
  assign hit_way   = match[1];
  assign data_read = reads && (match != '0);

  // Write the buffer when no read needs the port, or over a read of its own line
  assign collision    = data_read && buffer_valid && ({set, hit_way} == buffer_row);
  assign buffer_write = buffer_valid && (!data_read || collision);

  // Enable the macros before the compare is known, so only the row and write enable wait for it
  assign data_chip_select[0] = buffer_valid || (reads && !half);
  assign data_chip_select[1] = buffer_valid || (reads && half);
  assign data_write_enable   = buffer_write;
  assign data_address        = (buffer_valid && !data_read) ? buffer_row : {set, hit_way};
  assign check_read_enable   = reads;
  assign check_read_address  = {set, hit_way};

endmodule
