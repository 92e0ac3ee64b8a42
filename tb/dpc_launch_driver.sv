// Launch request driver
module dpc_launch_driver
  import dpc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  output logic        valid,
  input  logic        ready,
  output logic [7:0]  wave,
  output logic [3:0]  vmid,
  output logic [47:6] table_address,
  output logic [4:0]  count
);

  localparam int STREAM = 30;

  // Settings, changed by the test
  int unsigned gap_percent;
  int unsigned withdraw_percent;

  // Launches waiting, {wave, vmid, table, count}
  logic [58:0] waiting [$];
  logic        next_valid;
  logic [58:0] next_request;
  longint      cycle;
  longint      accepted;
  int unsigned seed;

  // Start idle
  initial begin
    gap_percent = 0;
    withdraw_percent = 0;
    cycle = 0;
    accepted = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_stream(STREAM, seed);
    next_valid = 1'b0;
    next_request = '0;
    valid = 1'b0;
    wave = '0;
    vmid = '0;
    table_address = '0;
    count = '0;
  end

  // Queue one launch
  function automatic void push(input logic [7:0] tag, input logic [3:0] space, input logic [47:6] address,
                               input logic [4:0] entries);
    waiting.push_back({tag, space, address, entries});
  endfunction

  // Count launches not yet accepted
  function automatic int backlog();
    return waiting.size() + int'(valid || next_valid);
  endfunction

  // Take the next launch
  function automatic void offer();
    next_request = waiting.pop_front();
    next_valid = 1'b1;
  endfunction

  // Decide at the rising edge
  always @(posedge clk) begin
    bit pause;
    bit take_back;

    // Draw every cycle, outside the conditions, so that each draw happens whatever they decide
    pause = chance(STREAM, gap_percent);
    take_back = chance(STREAM, withdraw_percent);
    cycle <= cycle + 1;

    // Keep offering a launch that the block takes in a core reset. The reset loses it, and it is answered once it
    // is taken again after the reset.
    if (valid && ready && core_rst_n) begin
      accepted++;
      next_valid = 1'b0;
      if (waiting.size() > 0 && !pause) offer();
    end else if (valid && !ready && take_back) begin
      // Put the launch back at the end of the queue; valid may drop while ready is low.
      waiting.push_back({wave, vmid, table_address, count});
      next_valid = 1'b0;
    end else if (!valid && !next_valid && waiting.size() > 0 && !pause) begin
      offer();
    end
  end

  // Drive the port at the falling edge, so that a ready that follows the request shows inside the cycle
  always @(negedge clk) begin
    valid = next_valid;
    {wave, vmid, table_address, count} = next_request;
  end

endmodule
