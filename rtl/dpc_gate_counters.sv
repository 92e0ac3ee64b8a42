// Outstanding-fetch counters
module dpc_gate_counters
  import dpc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Fetches on the lane
  input  logic                     lane_valid,
  input  logic                     lane_ready,
  input  logic [1:0]               lane_kind,
  input  logic [SLOT_W-1:0]        lane_slot,

  // Fetch completions
  input  logic [BANKS-1:0]         done_valid,
  input  logic [BANKS*SLOT_W-1:0]  done_slot,

  // Slots with no fetch left after this cycle
  output logic [WAVES-1:0]         settled
);

  // A wave can own two fetches per entry, 32 in all.
  localparam int COUNT_W = 6;

  logic [COUNT_W-1:0]  count [WAVES];
  logic                lane_fetch;
  logic [BANKS-1:0]    hit [WAVES];
  logic [2:0]          done_count [WAVES];
  logic [WAVES-1:0]    low_sum;
  logic [WAVES-1:0]    low_both;
  logic [WAVES-1:0]    high_sum;
  logic [WAVES-1:0]    high_both;
  logic [BANKS:0]      exactly [WAVES];

  assign lane_fetch = lane_valid && lane_kind == KIND_FETCH;

  // Decode the done events per slot
  always_comb begin
    for (int index = 0; index < WAVES; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        hit[index][bank] = done_valid[bank] && done_slot[bank*SLOT_W +: SLOT_W] == SLOT_W'(index);
      end
      done_count[index] = 3'(hit[index][0]) + 3'(hit[index][1]) + 3'(hit[index][2]) + 3'(hit[index][3]);
    end
  end

  // Compare the count with each possible number of done events
  // The zero test must not wait for the subtraction: it feeds the release pick in the same cycle.
  always_comb begin
    for (int index = 0; index < WAVES; index++) begin
      low_sum[index] = hit[index][0] ^ hit[index][1];
      low_both[index] = hit[index][0] && hit[index][1];
      high_sum[index] = hit[index][2] ^ hit[index][3];
      high_both[index] = hit[index][2] && hit[index][3];
      exactly[index][0] = hit[index] == '0;
      exactly[index][1] = (low_sum[index] && !high_sum[index] && !high_both[index])
                       || (high_sum[index] && !low_sum[index] && !low_both[index]);
      exactly[index][2] = (low_both[index] && !high_sum[index] && !high_both[index])
                       || (high_both[index] && !low_sum[index] && !low_both[index])
                       || (low_sum[index] && high_sum[index]);
      exactly[index][3] = (low_both[index] && high_sum[index]) || (high_both[index] && low_sum[index]);
      exactly[index][4] = low_both[index] && high_both[index];
      settled[index] = 1'b0;
      for (int events = 0; events <= BANKS; events++) begin
        if (count[index] == COUNT_W'(events) && exactly[index][events]) begin
          settled[index] = 1'b1;
        end
      end
      if (lane_fetch && lane_slot == SLOT_W'(index)) begin
        settled[index] = 1'b0;
      end
    end
  end

  // Count fetches sent and completed
  always_ff @(posedge clk) begin
    for (int index = 0; index < WAVES; index++) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else begin
        count[index] <= count[index]
                      + COUNT_W'(lane_fetch && lane_ready && lane_slot == SLOT_W'(index))
                      - COUNT_W'(done_count[index]);
      end
    end
  end

endmodule
