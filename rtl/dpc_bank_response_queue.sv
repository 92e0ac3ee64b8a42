// Response queue
module dpc_bank_response_queue
  import dpc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write_valid,
  input  logic [1:0]               write_kind,
  input  logic [1:0]               write_dest,
  input  logic [HALF_BITS-1:0]     write_data,
  input  logic [7:0]               write_mask,
  input  logic [META_W-1:0]        write_meta,
  input  logic                     write_err,

  output logic                     resp_valid,
  input  logic                     resp_ready,
  output logic [1:0]               resp_kind,
  output logic [1:0]               resp_dest,
  output logic [HALF_BITS-1:0]     resp_data,
  output logic [7:0]               resp_mask,
  output logic [META_W-1:0]        resp_meta,
  output logic                     resp_err,

  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int ENTRY_W = 2 + 2 + HALF_BITS + 8 + META_W + 1;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic               pop;

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    dpc_bank_gated_register #(.WIDTH(ENTRY_W)) u_entry (
      .clk     (clk),
      .enable  (write_valid && (write_pointer == INDEX_W'(index))),
      .scan_en (scan_en),
      .d       ({write_kind, write_dest, write_mask, write_meta, write_err, write_data}),
      .q       (entry[index])
    );
  end

  assign resp_valid = (count != '0);
  assign pop        = resp_valid && resp_ready;
  assign {resp_kind, resp_dest, resp_mask, resp_meta, resp_err, resp_data} = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + INDEX_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + INDEX_W'(1);
      end
      count <= count + (INDEX_W+1)'(write_valid) - (INDEX_W+1)'(pop);
    end
  end

endmodule
