// Age matrix and release
module dpc_gate_age
  import dpc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Slot allocated and freed
  input  logic               allocate,
  input  logic [SLOT_W-1:0]  allocate_slot,
  input  logic               free_valid,
  input  logic [SLOT_W-1:0]  free_slot,

  // Walked slots with no fetch left
  input  logic [WAVES-1:0]   candidate,

  // Released wave
  output logic               release_valid,
  output logic [SLOT_W-1:0]  release_slot
);

  logic [WAVES-1:0] older [WAVES];
  logic [WAVES-1:0] allocate_onehot;
  logic [WAVES-1:0] free_onehot;
  logic [WAVES-1:0] pending;
  logic [WAVES-1:0] released;
  logic [WAVES-1:0] fresh;
  logic [WAVES-1:0] pick_pending;
  logic [WAVES-1:0] pick_fresh;
  logic [WAVES-1:0] pick;
  logic [WAVES-1:0] release_onehot;

  assign allocate_onehot = allocate ? WAVES'(1) << allocate_slot : '0;
  assign free_onehot = free_valid ? WAVES'(1) << free_slot : '0;

  // Keep one order bit per pair of slots
  // Slot i is older than slot j when it launched first, or when it became ready in an earlier cycle.
  for (genvar i = 0; i < WAVES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < WAVES; j++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (allocate_onehot[j]) begin
          first <= 1'b1;
        end else if (allocate_onehot[i]) begin
          first <= 1'b0;
        end else if (fresh[i] && pending[j]) begin
          first <= 1'b0;
        end else if (fresh[j] && pending[i]) begin
          first <= 1'b1;
        end
      end

      assign older[i][j] = first;
      assign older[j][i] = !first;
    end
  end

  // Find waves that became ready this cycle
  assign fresh = candidate & ~pending & ~released;

  // Pick the oldest ready wave
  // Waves left over from an earlier cycle go first, so the pick over fresh waves is the only part behind the done events.
  always_comb begin
    for (int index = 0; index < WAVES; index++) begin
      pick_pending[index] = pending[index];
      pick_fresh[index] = fresh[index];
      for (int other = 0; other < WAVES; other++) begin
        if (older[other][index] && pending[other]) begin
          pick_pending[index] = 1'b0;
        end
        if (older[other][index] && fresh[other]) begin
          pick_fresh[index] = 1'b0;
        end
      end
    end
  end

  assign pick = (|pending) ? pick_pending : pick_fresh;

  // Register the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      released <= '0;
      release_onehot <= '0;
    end else begin
      pending <= (pending | fresh) & ~pick & ~free_onehot;
      released <= (released | pick) & ~free_onehot;
      release_onehot <= pick;
    end
  end

  // Encode the released slot
  always_comb begin
    release_slot = '0;
    for (int index = 0; index < WAVES; index++) begin
      if (release_onehot[index]) begin
        release_slot = release_slot | SLOT_W'(index);
      end
    end
  end

  assign release_valid = |release_onehot;

endmodule
