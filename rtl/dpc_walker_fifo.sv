// Walker queue
module dpc_walker_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX_W:0] write_pointer;
  logic [INDEX_W:0] read_pointer;

  // Store on push
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[INDEX_W-1:0]] <= push_data;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head = entries[read_pointer[INDEX_W-1:0]];
  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[INDEX_W] != read_pointer[INDEX_W])
             && (write_pointer[INDEX_W-1:0] == read_pointer[INDEX_W-1:0]);

endmodule
