// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int LONGEST = 256;
  localparam int CYCLES  = LONGEST + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0]       table_rows [CHAINS];
  string             table_file;
  int                failures;

  // Hold the design in shift, every other input left open
  `SCAN_TOP dut (
    .clk       (clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Compare one chain with its expected length and polarity
  function automatic int check_chain(int chain, int length, logic inverted);
    int mismatches;
    mismatches = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - length][chain] ^ inverted)) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // Find the delay that the chain really has, for the report
  function automatic int measured_length(int chain, logic inverted);
    for (int length = 0; length <= LONGEST; length++) begin
      if (check_chain(chain, length, inverted) == 0) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift_tb: +chains=FILE is missing");
    end
    $readmemh(table_file, table_rows);
    $display("scan_shift_tb: %0d chains of %m.dut, %0d shift cycles", CHAINS, CYCLES);

    // Shift a random pattern in, sampling the outputs before each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      sent[cycle] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Check each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      int found_plain;
      int found_inverted;
      length   = int'(table_rows[chain][15:0]);
      inverted = table_rows[chain][16];
      if (check_chain(chain, length, inverted) == 0) begin
        $display("scan_shift_tb: chain %0d passes, %0d flops, %s", chain, length, inverted ? "inverting" : "not inverting");
      end
      else begin
        failures++;
        found_plain    = measured_length(chain, 1'b0);
        found_inverted = measured_length(chain, 1'b1);
        $error("scan_shift_tb: chain %0d fails: listed %0d flops %s, shifts as %0d plain or %0d inverting (-1: neither)",
               chain, length, inverted ? "inverting" : "not inverting", found_plain, found_inverted);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
