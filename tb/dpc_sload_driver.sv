// Scalar-load driver
module dpc_sload_driver
  import dpc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,

  output logic        valid,
  input  logic        ready,
  output logic [47:5] addr,
  output logic [3:0]  vmid,
  output logic [7:0]  wave,
  output logic [6:0]  sgpr
);

  localparam int STREAM = 20 + PORT;

  // Settings, changed by the test
  int unsigned gap_percent;
  int unsigned withdraw_percent;

  // Requests waiting, {vmid, half address}
  logic [51:5] waiting [$];
  logic [13:0] tag;
  logic        next_valid;
  logic [61:0] next_request;
  longint      cycle;
  longint      accepted;
  longint      last_accept_cycle;
  int unsigned seed;

  // Start idle
  initial begin
    gap_percent = 0;
    withdraw_percent = 0;
    cycle = 0;
    accepted = 0;
    last_accept_cycle = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_stream(STREAM, seed);
    tag = 14'(next_random(STREAM));
    next_valid = 1'b0;
    next_request = '0;
    valid = 1'b0;
    addr = '0;
    vmid = '0;
    wave = '0;
    sgpr = '0;
  end

  // Queue one load
  function automatic void push(input logic [47:5] half, input logic [3:0] space);
    waiting.push_back({space, half});
  endfunction

  // Count loads not yet accepted
  function automatic int backlog();
    return waiting.size() + int'(valid || next_valid);
  endfunction

  // Forget loads not yet accepted
  function automatic void flush();
    waiting.delete();
  endfunction

  // Take the next load
  function automatic void offer();
    logic [51:5] next;
    next = waiting.pop_front();
    // Wave bit 7 stays 0 so that loads never share a tag with launches.
    tag = tag + 14'd1;
    next_valid = 1'b1;
    next_request = {next, 1'b0, tag};
  endfunction

  // Decide at the rising edge
  always @(posedge clk) begin
    bit pause;
    bit take_back;

    // Draw every cycle, outside the conditions, so that each draw happens whatever they decide
    pause = chance(STREAM, gap_percent);
    take_back = chance(STREAM, withdraw_percent);
    cycle <= cycle + 1;

    // Keep offering a load that the block takes in a core reset. The reset loses it, and it is answered once it
    // is taken again after the reset.
    if (valid && ready && core_rst_n) begin
      accepted++;
      last_accept_cycle = cycle;
      next_valid = 1'b0;
      if (waiting.size() > 0 && !pause) offer();
    end else if (valid && !ready && take_back) begin
      // Take the load back and offer it later; the port may drop valid while ready is low.
      waiting.push_back({vmid, addr});
      next_valid = 1'b0;
    end else if (!valid && !next_valid && waiting.size() > 0 && !pause) begin
      offer();
    end
  end

  // Drive the port at the falling edge, away from every clock edge of the design
  always @(negedge clk) begin
    valid = next_valid;
    {vmid, addr, wave, sgpr} = next_request;
  end

endmodule
