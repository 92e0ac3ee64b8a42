// Wave slot allocator
module dpc_gate_slots
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Allocation at launch
  output logic               slot_available,
  output logic               slot_spare,
  output logic [SLOT_W-1:0]  allocate_slot,
  input  logic               allocate,
  input  logic [2:0]         allocate_halves,

  // Table halves walked
  input  logic               half_done,
  input  logic [SLOT_W-1:0]  half_slot,

  // Free after the grant
  input  logic               free_valid,
  input  logic [SLOT_W-1:0]  free_slot,

  output logic [WAVES-1:0]   walked
);

  logic [WAVES-1:0] busy;
  logic [WAVES-1:0] busy_next;
  logic [WAVES-1:0] free_next;
  logic [2:0]       halves_left [WAVES];

  // Pick the lowest free slot
  always_comb begin
    allocate_slot = '0;
    for (int index = WAVES - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        allocate_slot = SLOT_W'(index);
      end
    end
  end

  // Flag one and two free slots for the next cycle
  // The launch ready comes from these flags, so it leaves the partition almost straight from flops.
  always_comb begin
    busy_next = busy;
    if (allocate) begin
      busy_next[allocate_slot] = 1'b1;
    end
    if (free_valid) begin
      busy_next[free_slot] = 1'b0;
    end
  end

  assign free_next = ~busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_available <= 1'b1;
      slot_spare <= 1'b1;
    end else begin
      slot_available <= |free_next;
      slot_spare <= |(free_next & (free_next - WAVES'(1)));
    end
  end

  // Track each slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      for (int index = 0; index < WAVES; index++) begin
        halves_left[index] <= '0;
      end
    end else begin
      busy <= busy_next;
      if (allocate) begin
        halves_left[allocate_slot] <= allocate_halves;
      end
      if (half_done) begin
        halves_left[half_slot] <= halves_left[half_slot] - 3'd1;
      end
    end
  end

  // Mark walks whose table halves are all done
  always_comb begin
    for (int index = 0; index < WAVES; index++) begin
      walked[index] = busy[index] && halves_left[index] == 3'd0;
    end
  end

endmodule
