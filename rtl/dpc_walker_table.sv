// Bind-table reader
module dpc_walker_table
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Launch queue head
  input  logic               launch_empty,
  output logic               launch_pop,
  input  logic [4:0]         launch_count,
  input  logic [47:6]        launch_table,

  // Table read lookup
  output logic               read_valid,
  input  logic               read_taken,
  output logic [47:2]        read_address,
  output logic [1:0]         read_last_entry,

  // Response buffer entry freed
  input  logic               response_done
);

  // Table reads in flight or buffered never exceed the response buffer.
  localparam logic [1:0] CREDITS = 2'd2;

  logic [1:0] credits;
  logic [1:0] half;
  logic [3:0] last_entry;
  logic [1:0] last_half;
  logic [41:0] line;

  // Locate the last entry and its half
  assign last_entry = 4'(launch_count - 5'd1);
  assign last_half = last_entry[3:2];

  // Address the half
  assign line = launch_table + {41'd0, half[1]};
  assign read_address = {line, half[0], 3'b000};
  assign read_last_entry = (half == last_half) ? last_entry[1:0] : 2'd3;

  assign read_valid = !launch_empty && credits != 2'd0;
  assign launch_pop = read_taken && half == last_half;

  // Step through the halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= '0;
    end else if (read_taken) begin
      half <= launch_pop ? 2'd0 : half + 2'd1;
    end
  end

  // Count response buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (read_taken != response_done) begin
      credits <= read_taken ? credits - 2'd1 : credits + 2'd1;
    end
  end

endmodule
