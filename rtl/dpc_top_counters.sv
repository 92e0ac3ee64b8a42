// Event counters
module dpc_top_counters
  import dpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,

  // Bank events
  input  logic [BANKS-1:0]           event_hit,
  input  logic [BANKS-1:0]           event_miss,
  input  logic [BANKS-1:0]           event_fill,
  input  logic [BANKS-1:0]           event_corrected,
  input  logic [BANKS-1:0]           event_uncorrectable,
  input  logic [BANKS-1:0]           event_poison,
  input  logic [BANKS-1:0][47:6]     event_addr,

  // Counter values, in register order from HIT_COUNT
  output logic [5:0][31:0]           count,
  output logic [47:6]                error_address
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][BANKS-1:0] events;
  logic [BANKS-1:0]               error_bank;
  logic                           error_valid_q;
  logic [47:6]                    error_selected;
  logic [47:6]                    error_selected_q;
  logic [COUNTERS-1:0][2:0]       increment;
  logic [COUNTERS-1:0][2:0]       increment_q;

  assign events     = {event_poison, event_uncorrectable, event_corrected, event_fill, event_miss, event_hit};
  assign error_bank = event_corrected | event_uncorrectable | event_poison;

  // Take the error address of the lowest bank
  always_comb begin
    error_selected = event_addr[BANKS-1];
    for (int bank = BANKS - 2; bank >= 0; bank--) begin
      if (error_bank[bank]) begin
        error_selected = event_addr[bank];
      end
    end
  end

  // Count the events of each kind
  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      increment[counter] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        increment[counter] = increment[counter] + 3'(events[counter][bank]);
      end
    end
  end

  // Register the event counts near the banks' pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q   <= '0;
      error_valid_q <= 1'b0;
    end else begin
      increment_q   <= increment;
      error_valid_q <= |error_bank;
    end
  end

  always_ff @(posedge clk) begin
    error_selected_q <= error_selected;
  end

  // Add the counts, unless a clear comes in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count[counter] <= count[counter] + 32'(increment_q[counter]);
      end
    end
  end

  // Keep the address of the last counted error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_address <= '0;
    end else if (error_valid_q) begin
      error_address <= error_selected_q;
    end
  end

endmodule
